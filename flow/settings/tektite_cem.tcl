# FLOORPLAN
# The die follows from the partition's abstract: four partitions stacked with
# their channels set the height, and the top column west of them the width.
set site CoreSite
set channel 20.16                  ;# between partitions, 48 Metal3 tracks
set keepout_share 0.25             ;# side of the keep-out over the die height
set corridor_min 135.0             ;# east of the keep-out, partition 0's wires only
set partitions {u_partition_0 MX u_partition_1 R0 u_partition_2 MX u_partition_3 R0}
set macro_halo 10.0                ;# rows kept this far from partitions and SRAMs

# CAPTURE SRAMS
# Both stand upright in the north-west corner of the column, pins facing
# east, with a lane for the western one's wires between them. The rest of the
# column stays open for the wires between the partitions' ports, the FIFOs
# and the AXI slave. Their places put a VDD strap over each one's VDDARRAY
# band (the western 73.3 um of the turned SRAM).
set capture_srams {u_capture_probe u_capture_detuning}
set capture_orient R90
set capture_x 10.0                 ;# west edge of the western SRAM
set capture_gap 80.0
set capture_top_space 20.0         ;# from the die's north edge

# PINS
set west_pin_layer Metal3
set west_pin_pitch 1.68
set west_pin_start 40.32           ;# above the keep-out
set west_pin_groups {
  converter {conv_clk conv_rst_n}
  drive     {drive_valid drive_cavity drive_iq}
  probe     {probe_valid probe_cavity probe_iq}
}
set north_pin_layer Metal2
set north_pin_pitch 1.44           ;# three Metal2 tracks
set north_pin_start 360.0          ;# from the die's west edge, east of the capture SRAMs
set north_pin_groups {
  clock_reset    {core_clk core_rst_n axi_clk_out axi_rst_n}
  write_address  {s_axi_awaddr s_axi_awvalid s_axi_awready}
  write_data     {s_axi_wdata s_axi_wvalid s_axi_wready}
  write_response {s_axi_bresp s_axi_bvalid s_axi_bready}
  read_address   {s_axi_araddr s_axi_arvalid s_axi_arready}
  read_data      {s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready}
  test           {scan_en test_mode scan_in scan_out}
}
set pin_group_gap 5.04

# PLACEMENT REGIONS
# Each partition's launch and capture registers are the top's registers on
# its pins. They and its noise generator go in a region beside those pins,
# the FIFOs in one by the west pins and the AXI slave in one under the north
# pins.
set region_density 0.4
set port_region_width 150.0
set noise_generators {u_noise_0 u_noise_1 u_noise_2 u_noise_3}
set fifo_units {u_drive_fifo u_probe_fifo}
set fifo_region_width 440.0
set axi_units {u_axi_slave}

# POWER GRID
# Pitch and offset of the TopMetal1 straps are the partition's, measured from
# the die's west edge, and the column width is a whole number of pitches.
set rail_width 0.44
set strap_width 2.2
set strap_pitch 60.0
set strap_offset 10.0
set bridge_width 1.6               ;# Metal5 straps in the channels

# SCAN
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable scan_en
set scan_chains {
  {core_clk scan_in[16] scan_out[16]}
  {core_clk scan_in[17] scan_out[17]}
  {core_clk scan_in[18] scan_out[18]}
  {conv_clk scan_in[19] scan_out[19]}
}
set scan_sync_first_stages {*sync.meta*}
set scan_band 30.0                 ;# height of the bands that the stitching walks

# PLACEMENT
set place_density 0.55
set place_setup_margin 0.45        ;# ns, the flow margin after placement
set min_routing_layer Metal2
set max_routing_layer Metal5
