# CORE CLOCK
create_clock -name core_clk -period 7.299 [get_ports core_clk]
set_clock_uncertainty -setup 0.219 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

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

# PORT BUDGETS
# Every port is registered inside, and the budgets are derived in the
# specification (Port budgets): 2.2 ns at most on each side, and at least
# -0.5 ns on the inputs and -0.6 ns on the outputs, which cover the 0.5 ns
# that a top register may be clocked apart from the partition's. The static
# test inputs get the same budget, so that the reset mux behind test_mode is
# timed.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set core_inputs [list core_rst_n frame_start ctrl_run ctrl_clear slot_valid slot_cavity* slot_drive_new slot_drive_iq* \
                     noise_sample* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in* scan_en test_mode]
set core_outputs [list cfg_rvalid cfg_rdata* cfg_error field_valid field_cavity* field_iq* field_detuning* scan_out*]
set_input_delay {*}$core_reference -max 2.2 [get_ports $core_inputs]
set_input_delay {*}$core_reference -min -0.5 [get_ports $core_inputs]
set_output_delay {*}$core_reference -max 2.2 [get_ports $core_outputs]
set_output_delay {*}$core_reference -min -0.6 [get_ports $core_outputs]
