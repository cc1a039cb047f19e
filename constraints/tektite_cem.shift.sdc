# CLOCKS
# Scan shift runs both port clocks at 25 MHz. The divider's gate is held open,
# so the AXI flops shift on core_clk.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name conv_clk -period 40.0 [get_ports conv_clk]
set_clock_uncertainty -setup 1.2 [get_clocks conv_clk]
set_clock_uncertainty -hold 0.05 [get_clocks conv_clk]

# The open gate forwards the core clock to the AXI clock port.
create_generated_clock -name axi_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports axi_clk_out]
set_clock_uncertainty -setup 1.2 [get_clocks axi_clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk_out]

# MODE
# Scan shift: test mode opens every clock gate and hands each reset to its port.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ELECTRICAL
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# The tester's scan data take a quarter of the shift period on each side.
# Chains 0 to 18 run on the core clock and chain 19 on the converter clock.
set core_reference [at_mean_arrival core_clk]
set conv_reference [at_mean_arrival conv_clk]
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_reference -max 10.0 $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max 10.0 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$conv_reference -max 10.0 [get_ports {scan_in[19]}]
set_input_delay {*}$conv_reference -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$conv_reference -max 10.0 [get_ports {scan_out[19]}]
set_output_delay {*}$conv_reference -min 0.0 [get_ports {scan_out[19]}]

# FUNCTIONAL PORTS
# These carry no shift data; they keep the same share of the period, so that
# no port is left unconstrained.
set_input_delay {*}$conv_reference -max 10.0 [get_ports {drive_valid drive_cavity* drive_iq*}]
set_input_delay {*}$conv_reference -min 0.0 [get_ports {drive_valid drive_cavity* drive_iq*}]
set_output_delay {*}$conv_reference -max 10.0 [get_ports {probe_valid probe_cavity* probe_iq*}]
set_output_delay {*}$conv_reference -min 0.0 [get_ports {probe_valid probe_cavity* probe_iq*}]
set axi_reference [at_mean_arrival axi_clk_out]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_reference -max 10.0 $axi_inputs
set_input_delay {*}$axi_reference -min 0.0 $axi_inputs
set_output_delay {*}$axi_reference -max 10.0 $axi_outputs
set_output_delay {*}$axi_reference -min 0.0 $axi_outputs

# FORWARDED AXI CLOCK
# As in the functional mode, the clock port is timed as data of the core
# registers' clock, with the shift budget for setup and 1.5 ns for hold.
set_output_delay {*}$core_reference -max 10.0 [get_ports axi_clk_out]
set_output_delay {*}$core_reference -min 1.5 [get_ports axi_clk_out]

# RESET PORTS
# In shift the test muxes hand each reset port to every clear of its domain,
# the partitions' included. The tester drives the resets like the scan data,
# a quarter period after the rising edge of the shift clock that clocks the
# domain, so recovery and removal are timed at every clear. The AXI flops
# shift on core_clk, so axi_rst_n is timed against it too.
set_input_delay {*}$core_reference -max 10.0 [get_ports {core_rst_n axi_rst_n}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {core_rst_n axi_rst_n}]
set_input_delay {*}$conv_reference -max 10.0 [get_ports conv_rst_n]
set_input_delay {*}$conv_reference -min 0.0 [get_ports conv_rst_n]

# CLOCK DOMAIN CROSSINGS
# The crossings of the functional mode keep their bounds, and hold is not
# checked on them, since in shift the two clocks come from the tester with no
# set phase. The functional data pins capture nothing while scan_en is high.
# The FIFO late flags set nothing in test mode, so they have no path here.

# Drive FIFO write pointer, conv_clk to core_clk
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_drive_fifo.wr_gray*] -to [get_cells u_drive_fifo.u_wr_gray_sync.meta*]
# Hold not checked
set_false_path -hold -from [get_cells u_drive_fifo.wr_gray*] -to [get_cells u_drive_fifo.u_wr_gray_sync.meta*]
# Drive FIFO read pointer, core_clk to conv_clk
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_drive_fifo.rd_gray*] -to [get_cells u_drive_fifo.u_rd_gray_sync.meta*]
# Hold not checked
set_false_path -hold -from [get_cells u_drive_fifo.rd_gray*] -to [get_cells u_drive_fifo.u_rd_gray_sync.meta*]
# Drive FIFO write side flush flag
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_drive_fifo.u_wr_flush.flush*] -to [get_cells u_drive_fifo.u_rd_flush.u_peer_sync.meta*]
# Hold not checked
set_false_path -hold -from [get_cells u_drive_fifo.u_wr_flush.flush*] -to [get_cells u_drive_fifo.u_rd_flush.u_peer_sync.meta*]
# Drive FIFO read side flush flag
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_drive_fifo.u_rd_flush.flush*] -to [get_cells u_drive_fifo.u_wr_flush.u_peer_sync.meta*]
# Hold not checked
set_false_path -hold -from [get_cells u_drive_fifo.u_rd_flush.flush*] -to [get_cells u_drive_fifo.u_wr_flush.u_peer_sync.meta*]
# Drive FIFO words, read only after the synchronized write pointer shows them.
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_drive_fifo.memory*] -to [get_cells u_drive_fifo.rd_data*]
# Hold not checked
set_false_path -hold -from [get_cells u_drive_fifo.memory*] -to [get_cells u_drive_fifo.rd_data*]

# Probe FIFO write pointer, core_clk to conv_clk
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_probe_fifo.wr_gray*] -to [get_cells u_probe_fifo.u_wr_gray_sync.meta*]
# Hold not checked
set_false_path -hold -from [get_cells u_probe_fifo.wr_gray*] -to [get_cells u_probe_fifo.u_wr_gray_sync.meta*]
# Probe FIFO read pointer, conv_clk to core_clk
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_probe_fifo.rd_gray*] -to [get_cells u_probe_fifo.u_rd_gray_sync.meta*]
# Hold not checked
set_false_path -hold -from [get_cells u_probe_fifo.rd_gray*] -to [get_cells u_probe_fifo.u_rd_gray_sync.meta*]
# Probe FIFO write side flush flag
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_probe_fifo.u_wr_flush.flush*] -to [get_cells u_probe_fifo.u_rd_flush.u_peer_sync.meta*]
# Hold not checked
set_false_path -hold -from [get_cells u_probe_fifo.u_wr_flush.flush*] -to [get_cells u_probe_fifo.u_rd_flush.u_peer_sync.meta*]
# Probe FIFO read side flush flag
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_probe_fifo.u_rd_flush.flush*] -to [get_cells u_probe_fifo.u_wr_flush.u_peer_sync.meta*]
# Hold not checked
set_false_path -hold -from [get_cells u_probe_fifo.u_rd_flush.flush*] -to [get_cells u_probe_fifo.u_wr_flush.u_peer_sync.meta*]
# Probe FIFO words, read only after the synchronized write pointer shows them.
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_probe_fifo.memory*] -to [get_cells u_probe_fifo.rd_data*]
# Hold not checked
set_false_path -hold -from [get_cells u_probe_fifo.memory*] -to [get_cells u_probe_fifo.rd_data*]
