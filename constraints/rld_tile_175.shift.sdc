# 175 MHz speed grade: the tile's shift constraints of release 1.2, with the functional ports at the
# grade's functional budgets (constraints of the grade's functional mode); scan shift stays at 25 MHz

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: scan_en opens every clock gate, and test_mode bypasses the reset synchronizers in the top
set_case_analysis 1 [get_ports test_mode]
# scan_en is held at 1, so every flop takes its scan input and only the chains are timed
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets, counted from the mean clock arrival at the tile registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains, routed straight from the top's west edge
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 15.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 15.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports keep their functional budgets
# The scan flops' setup and hold checks on D carry no condition on SCE in the kit's Liberty, so with
# scan_en held at 1 the paths into D are still timed, at the test clock's 40 ns. The capture cycle is
# timed so, with every clock gate open.
set feeder [get_ports {cfg_load cfg_mode cfg_coef[*] in_valid in_row[*] in_group[*] in_taps[*]}]
set_input_delay {*}$outside -max 2.5 $feeder
set_input_delay {*}$outside -min 0.0 $feeder
set_input_delay {*}$outside -max 3.2 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# lane number, tied by cells in the top beside the tile's pins
set_input_delay {*}$outside -max 0.1 [get_ports {lane_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {lane_id[*]}]
set_input_delay {*}$outside -max 4.314 [get_ports {y_lanes[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {y_lanes[*]}]
set_input_delay {*}$outside -max 4.614 [get_ports {cmp_pixel[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmp_pixel[*]}]
set results [get_ports {y_out[*] out_pixel[*] out_valid}]
set_output_delay {*}$outside -max 4.314 $results
set_output_delay {*}$outside -min 0.0 $results
