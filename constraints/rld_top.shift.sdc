# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: test mode opens every clock gate, bypasses the reset synchronizers and holds the SRAM enables low
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {prdata[*] pready pslverr irq}]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# scan controls and chains from the tester; scan_en stays timed rather than held at 1, so that shift and
# capture paths are both checked
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 10.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_input_delay {*}$apb -max 10.0 -add_delay $scan_inputs
set_input_delay {*}$apb -min 0.0 -add_delay $scan_inputs
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$apb -max 10.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$apb -min 0.0 -add_delay [get_ports {scan_out[*]}]

# functional ports keep their functional budgets for the capture cycle
set stream_inputs [get_ports {win_tdata[*] win_tvalid win_tlast cmp_tdata[*] cmp_tvalid cmp_tlast out_tready}]
set stream_outputs [get_ports {win_tready cmp_tready out_tdata[*] out_tvalid out_tlast}]
set_input_delay {*}$core -max 2.7 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 3.0 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# asynchronous resets
# with test mode the resets reach every flop straight from the ports, and the tester changes them only with
# the clocks stopped, so half a shift period bounds their spread
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n presetn}]
# the tester holds the clocks while a reset changes, so the hold check from the reset ports has no meaning
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between clk and pclk
# both clocks come from the tester at the same rate but from separate ports, so the functional bound of one
# core clock period is kept on the crossings that capture cycles exercise
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks pclk] -to [get_clocks clk]
# chains hold flops of one clock each, and the crossings end in synchronizers, so no hold relation exists
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the same bound for crossings from clk into pclk
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk] -to [get_clocks pclk]
# chains hold flops of one clock each, and the crossings end in synchronizers, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
