# 175 MHz speed grade: the tile's functional constraints of release 1.2 with the core clock at 5.714 ns
# Uncertainty, derates, drivers and loads stay. The port budgets are derived again at 5.714 ns in the
# specification (Speed grades, Tile port budgets at 5.714 ns): a register-to-register path across the
# tile's edge has 5.714 - 0.2 = 5.514 ns, split between the top (the port delay) and the tile.

# clocks
create_clock -name clk -period 5.714 [get_ports clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: the test controls are held low in the top
set_case_analysis 0 [get_ports test_mode]
# scan enable low, so only the functional data pins of the scan flops are timed
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets, counted from the mean clock arrival at the tile registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# feeder band: top registers at E2 and the configuration copy, 0.4 mm at most from the pins
set feeder [get_ports {cfg_load cfg_mode cfg_coef[*] in_valid in_row[*] in_group[*] in_taps[*]}]
set_input_delay {*}$outside -max 2.5 $feeder
set_input_delay {*}$outside -min 0.0 $feeder

# core reset from the top's synchronizer, which reaches all four tiles: the top keeps 3.2 ns for its
# buffer tree across the tile row, and the tile 2.314 ns for its own reset tree to every register
set_input_delay {*}$outside -max 3.2 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# lane number, tied by cells in the top beside the tile's pins
set_input_delay {*}$outside -max 0.1 [get_ports {lane_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {lane_id[*]}]

# inputs that cross the top
# x-tap exchange: 1.2 ns in the sending tile, 3.114 ns in the top, 1.2 ns in this tile
set_input_delay {*}$outside -max 4.314 [get_ports {y_lanes[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {y_lanes[*]}]
# companion pixel: the ring's read register across the SRAM and feeder bands, 0.9 ns in this tile
set_input_delay {*}$outside -max 4.614 [get_ports {cmp_pixel[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmp_pixel[*]}]
# scan chains, static in this mode: the top's 1.0 ns and its route from the west edge
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]

# register outputs to the other tiles and to the transport register: 1.2 ns in this tile
set results [get_ports {y_out[*] out_pixel[*] out_valid}]
set_output_delay {*}$outside -max 4.314 $results
set_output_delay {*}$outside -min 0.0 $results

# scan outputs, whose last flop is placed by the chain order and not at the pin
set_output_delay {*}$outside -max 3.466 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
