read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# PLACEMENT
# The supply nets and the TopMetal1 straps are left out, so that the cells,
# macros, regions and blockages show.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  $::env(IMAGE_PREFIX)_place.png
