# CORE CLOCK
create_clock -name core_clk -period 7.299 [get_ports core_clk]
set_clock_uncertainty -setup 0.219 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# AXI CLOCK
# The divider's scan clock gate passes every other core clock pulse, so the
# AXI clock rises on core edges 1, 5, 9 and keeps the core clock's high time.
# The gate has no arc from its enable to its output, so the latency is traced
# through the clock pin alone.
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_gate.u_gate/GCLK]
set_clock_uncertainty -setup 0.438 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# The AXI clock is forwarded to the chip's master on the north edge.
create_generated_clock -name axi_clk_out -source [get_pins u_clock_divider.u_gate.u_gate/GCLK] \
    -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]
set_clock_uncertainty -setup 0.438 [get_clocks axi_clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk_out]

# CONVERTER CLOCK
create_clock -name conv_clk -period 10.0 [get_ports conv_clk]
set_clock_uncertainty -setup 0.3 [get_clocks conv_clk]
set_clock_uncertainty -hold 0.05 [get_clocks conv_clk]

# MODE
# Functional mode: scan shift off and the test muxes on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ELECTRICAL
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# CONVERTER STREAMS
set conv_reference [at_mean_arrival conv_clk]
set_input_delay {*}$conv_reference -max 4.0 [get_ports {drive_valid drive_cavity* drive_iq*}]
set_input_delay {*}$conv_reference -min 0.0 [get_ports {drive_valid drive_cavity* drive_iq*}]
set_output_delay {*}$conv_reference -max 4.0 [get_ports {probe_valid probe_cavity* probe_iq*}]
set_output_delay {*}$conv_reference -min 0.0 [get_ports {probe_valid probe_cavity* probe_iq*}]

# AXI4-LITE
# The master times the slave's ports against the forwarded clock at the pins.
set axi_reference [at_mean_arrival axi_clk_out]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_reference -max 7.3 $axi_inputs
set_input_delay {*}$axi_reference -min 0.0 $axi_inputs
set_output_delay {*}$axi_reference -max 7.3 $axi_outputs
set_output_delay {*}$axi_reference -min 0.0 $axi_outputs

# TEST PORTS
# The static test inputs are timed like the scan data, so that the reset
# muxes behind test_mode count as timed logic. Chains 0 to 18 run on the
# core clock and chain 19 on the converter clock.
set core_reference [at_mean_arrival core_clk]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_reference -max 2.0 $core_test_inputs
set_input_delay {*}$core_reference -min 0.0 $core_test_inputs
set_output_delay {*}$core_reference -max 2.0 $core_test_outputs
set_output_delay {*}$core_reference -min 0.0 $core_test_outputs
set_input_delay {*}$conv_reference -max 2.0 [get_ports {scan_in[19]}]
set_input_delay {*}$conv_reference -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$conv_reference -max 2.0 [get_ports {scan_out[19]}]
set_output_delay {*}$conv_reference -min 0.0 [get_ports {scan_out[19]}]

# FORWARDED AXI CLOCK
# The clock port is also timed as data of the core registers' clock. The
# least delay lets the forwarded clock lead them by up to 1.45 ns, and the
# falling edge, 3.65 ns after the rising one, lets it trail them by up to
# 1.9 ns. Its own generated clock can't be the reference, because the timer
# refuses a delay against a clock defined on the same pin.
set_output_delay {*}$core_reference -max 1.5 [get_ports axi_clk_out]
set_output_delay {*}$core_reference -min 1.5 [get_ports axi_clk_out]

# RESET PORTS
# The resets may switch at any time. Here each one reaches only the two-flop
# reset synchronizer and the level synchronizer of its domain, since
# test_mode holds the test muxes on the synchronized resets. The input delays
# give the timer an origin and no reference pin, and the bound ignores clock
# latency, so it is a plain delay from the pin (specification, Reset
# exceptions).
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock conv_clk 0.0 [get_ports conv_rst_n]
set_input_delay -clock axi_clk_out 0.0 [get_ports axi_rst_n]
# Asynchronous reset ports: both edges reach both synchronizers within 5 ns, under every clock period.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {core_rst_n conv_rst_n axi_rst_n}]
# Asynchronous reset ports: no hold or removal check, since both synchronizers take either edge at any time.
set_false_path -hold -from [get_ports {core_rst_n conv_rst_n axi_rst_n}]

# CLOCK DOMAIN CROSSINGS
# Only the FIFO pointers, the FIFO flush and late flags and the FIFO words cross
# between core_clk and conv_clk. Each crossing is bounded to 5 ns, below the
# shorter period, so the bits of a Gray pointer reach their synchronizer
# within one cycle of either clock. Hold is not checked on these paths,
# because the two clocks are asynchronous and no pair of their edges is fixed.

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
# Drive FIFO write side late flag, onto the set of the other side's pair
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_drive_fifo.u_wr_flush.late*] -to [get_cells {u_drive_fifo.u_rd_flush.late_meta* u_drive_fifo.u_rd_flush.late_seen*}]
# Hold and removal not checked
set_false_path -hold -from [get_cells u_drive_fifo.u_wr_flush.late*] -to [get_cells {u_drive_fifo.u_rd_flush.late_meta* u_drive_fifo.u_rd_flush.late_seen*}]
# Drive FIFO read side flush flag
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_drive_fifo.u_rd_flush.flush*] -to [get_cells u_drive_fifo.u_wr_flush.u_peer_sync.meta*]
# Hold not checked
set_false_path -hold -from [get_cells u_drive_fifo.u_rd_flush.flush*] -to [get_cells u_drive_fifo.u_wr_flush.u_peer_sync.meta*]
# Drive FIFO read side late flag, onto the set of the other side's pair
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_drive_fifo.u_rd_flush.late*] -to [get_cells {u_drive_fifo.u_wr_flush.late_meta* u_drive_fifo.u_wr_flush.late_seen*}]
# Hold and removal not checked
set_false_path -hold -from [get_cells u_drive_fifo.u_rd_flush.late*] -to [get_cells {u_drive_fifo.u_wr_flush.late_meta* u_drive_fifo.u_wr_flush.late_seen*}]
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
# Probe FIFO write side late flag, onto the set of the other side's pair
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_probe_fifo.u_wr_flush.late*] -to [get_cells {u_probe_fifo.u_rd_flush.late_meta* u_probe_fifo.u_rd_flush.late_seen*}]
# Hold and removal not checked
set_false_path -hold -from [get_cells u_probe_fifo.u_wr_flush.late*] -to [get_cells {u_probe_fifo.u_rd_flush.late_meta* u_probe_fifo.u_rd_flush.late_seen*}]
# Probe FIFO read side flush flag
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_probe_fifo.u_rd_flush.flush*] -to [get_cells u_probe_fifo.u_wr_flush.u_peer_sync.meta*]
# Hold not checked
set_false_path -hold -from [get_cells u_probe_fifo.u_rd_flush.flush*] -to [get_cells u_probe_fifo.u_wr_flush.u_peer_sync.meta*]
# Probe FIFO read side late flag, onto the set of the other side's pair
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_probe_fifo.u_rd_flush.late*] -to [get_cells {u_probe_fifo.u_wr_flush.late_meta* u_probe_fifo.u_wr_flush.late_seen*}]
# Hold and removal not checked
set_false_path -hold -from [get_cells u_probe_fifo.u_rd_flush.late*] -to [get_cells {u_probe_fifo.u_wr_flush.late_meta* u_probe_fifo.u_wr_flush.late_seen*}]
# Probe FIFO words, read only after the synchronized write pointer shows them.
set_max_delay -ignore_clock_latency 5.0 -from [get_cells u_probe_fifo.memory*] -to [get_cells u_probe_fifo.rd_data*]
# Hold not checked
set_false_path -hold -from [get_cells u_probe_fifo.memory*] -to [get_cells u_probe_fifo.rd_data*]
