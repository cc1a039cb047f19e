# CORE CLOCK
# Scan shift runs every clock at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Scan shift: test mode opens every clock gate and hands the reset to the port.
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

# PORT BUDGETS
# The tester's scan data and the top's chain registers take a quarter of the
# shift period on each side. The functional ports keep their budgets of the
# functional mode, so that no input or output is left unconstrained. The
# least delays are those of the functional mode on every port, since the
# levels' clock trees are the same in both modes (specification, Port
# budgets).
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set scan_inputs [list scan_in*]
set scan_outputs [list scan_out*]
set core_inputs [list core_rst_n frame_start ctrl_run ctrl_clear slot_valid slot_cavity* slot_drive_new slot_drive_iq* \
                     noise_sample* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_en test_mode]
set core_outputs [list cfg_rvalid cfg_rdata* cfg_error field_valid field_cavity* field_iq* field_detuning*]
set_input_delay {*}$core_reference -max 10.0 [get_ports $scan_inputs]
set_input_delay {*}$core_reference -min -0.5 [get_ports $scan_inputs]
set_output_delay {*}$core_reference -max 10.0 [get_ports $scan_outputs]
set_output_delay {*}$core_reference -min -0.6 [get_ports $scan_outputs]
set_input_delay {*}$core_reference -max 2.2 [get_ports $core_inputs]
set_input_delay {*}$core_reference -min -0.5 [get_ports $core_inputs]
set_output_delay {*}$core_reference -max 2.2 [get_ports $core_outputs]
set_output_delay {*}$core_reference -min -0.6 [get_ports $core_outputs]
