include = "signoff/cem_partition.limits.toml"
design = "designs/cem_partition.json"

# The layout and macros of cem_partition.toml, which this file must follow.
# That file can't be included, because its decks.extra_rules can't be
# overridden by an including file.
[files]
def = "build/layout/cem_partition/final.def"
gds = "build/layout/cem_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
extra_rules = true
