# 175 MHz speed grade: the top's shift constraints of release 1.2; both clocks shift at 25 MHz as in the
# 150 MHz macro, and the crossings keep the bound of one core period, 5.714 ns in this grade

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
# scan_en is held at 1, so every flop takes its scan input and only the chains are timed
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {prdata[*] pready pslverr irq}]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# scan chains from the tester, each against the clock of its flops: chain 16 holds the pclk flops,
# every other chain clk flops
set pclk_chain_in [get_ports {scan_in[16]}]
set pclk_chain_out [get_ports {scan_out[16]}]
set clk_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set clk_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
set_input_delay {*}$core -max 10.0 $clk_chains_in
set_input_delay {*}$core -min 0.0 $clk_chains_in
set_output_delay {*}$core -max 10.0 $clk_chains_out
set_output_delay {*}$core -min 0.0 $clk_chains_out
set_input_delay {*}$apb -max 10.0 $pclk_chain_in
set_input_delay {*}$apb -min 0.0 $pclk_chain_in
set_output_delay {*}$apb -max 10.0 $pclk_chain_out
set_output_delay {*}$apb -min 0.0 $pclk_chain_out

# functional ports keep their functional budgets
# The scan flops' setup and hold checks on D carry no condition on SCE in the kit's Liberty, so with
# scan_en held at 1 the paths into D are still timed, at the test clock's 40 ns. The capture cycle is
# timed so, with every clock gate open.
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

# slew
# data nets are held to the functional mode's 0.857 ns, so that both modes time the same layout alike
set_max_transition 0.857 -data_path [all_clocks]

# crossings between clk and pclk
# The paths into the flops' functional inputs are timed here too, since the kit's scan flops check D
# whatever SCE holds, and the crossings among them keep the functional bound of one core period.
set_max_delay -ignore_clock_latency 5.714 -from [get_clocks pclk] -to [get_clocks clk]
# the crossings end in synchronizers or in registers that a synchronized handshake enables, so no hold relation exists
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the same bound for crossings from clk into pclk
set_max_delay -ignore_clock_latency 5.714 -from [get_clocks clk] -to [get_clocks pclk]
# the crossings end in synchronizers or in registers that a synchronized handshake enables, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
