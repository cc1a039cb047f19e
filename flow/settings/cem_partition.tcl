# FLOORPLAN
set site CoreSite
set core_utilization 53.0          ;# percent, cells with their scan twins plus the SRAMs
set core_margin {4.8 3.78}         ;# x, y in microns: ten sites, one row
# The height is fixed so that four partitions, their channels and the top
# column make a block about 1.5 times as wide as tall. The width follows from
# the utilization.
set core_rows 127

# MACROS
# The SRAMs line the north edge of the core, west to east in this order, with
# their pins on their south edge facing the logic band.
set sram_order {state_x coef state_y}
set sram_orient R0
set sram_gap 20.0                  ;# between neighbouring SRAMs
set sram_halo {10.0 10.0}          ;# rows kept this far from each SRAM, x and y

# PINS
set pin_side west
set pin_layer Metal3
set pin_pitch 0.84                 ;# two Metal3 tracks
set pin_group_gap 4.2
set pin_start 10.08                ;# first pin above the core's south edge
set pin_groups {
  clock_reset   {core_clk core_rst_n}
  frame         {frame_start ctrl_run ctrl_clear}
  slot          {slot_valid slot_cavity slot_drive_new slot_drive_iq}
  noise         {noise_sample}
  configuration {cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata cfg_error}
  field_result  {field_valid field_cavity field_iq field_detuning}
  test          {scan_en test_mode scan_in scan_out}
}

# POWER GRID
# The TopMetal1 straps must keep the top's pitch and offset, both measured
# from the die's west edge, so that the top's straps run exactly over them.
set rail_width 0.44
set strap_width 2.2
set strap_pitch 60.0
set strap_offset 10.0
set sram_strap_width 2.0
set sram_strap_pitch 10.0
set sram_strap_offset 2.0

# SCAN
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable scan_en
set scan_chains {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
  {core_clk scan_in[2] scan_out[2]}
  {core_clk scan_in[3] scan_out[3]}
}
set scan_sync_first_stages {}
set scan_band 30.0                 ;# height of the bands that the stitching walks

# PLACEMENT
set place_density 0.55
set place_setup_margin 0.45        ;# ns, the flow margin after placement
set min_routing_layer Metal2
set max_routing_layer Metal5
