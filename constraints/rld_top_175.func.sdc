# 175 MHz speed grade: the functional constraints of release 1.2 with the core clock at 5.714 ns
# Only the period of clk moves. pclk, the scan shift clock, uncertainty, derates and the ports' external
# delays in ns stay; every figure derived from the core period is derived again below at 5.714 ns.
# clocks
create_clock -name clk -period 5.714 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: the test controls are held low by the chip
set_case_analysis 0 [get_ports test_mode]
# scan enable low, so only the functional data pins of the scan flops are timed
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {prdata[*] pready pslverr irq}]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# stream slaves and master, with the DMA just south
set stream_inputs [get_ports {win_tdata[*] win_tvalid win_tlast cmp_tdata[*] cmp_tvalid cmp_tlast out_tready}]
set stream_outputs [get_ports {win_tready cmp_tready out_tdata[*] out_tvalid out_tlast}]
set_input_delay {*}$core -max 2.7 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 3.0 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# APB slave and interrupt, with the bridge across the die
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan chains, static in functional mode; a chain holds flops of either clock
set_input_delay {*}$core -max 1.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$apb -max 1.0 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$apb -min 0.0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$apb -max 1.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$apb -min 0.0 -add_delay [get_ports {scan_out[*]}]

# resets
# presetn asserts asynchronously and is released through a two-flop synchronizer, so only a bound on its
# spread is needed; one core clock period (5.714 ns) keeps the assertion well inside the minimum reset
# length of 10 pclk cycles (200 ns, 35 core cycles at 5.714 ns)
set_max_delay -ignore_clock_latency 5.714 -from [get_ports presetn]
# its arrival is counted from the mean pclk arrival like the APB inputs, which the bound above overrides
set_input_delay {*}$apb 0.0 [get_ports presetn]
# the synchronizer takes the release, so the hold check from presetn has no meaning
set_false_path -hold -from [get_ports presetn]
# rst_n comes from the chip's reset controller, which releases it from a register on clk, so the port is
# timed to clk like any clocked input, removal included, and the block's two-flop synchronizer still takes a
# release that comes without that register. test_mode gets the same budget beside its case analysis, because
# both reach every clear of the core through the test bypass of the synchronizer. Synthesis infers no clock
# gate for an enable read from registers whose clear has an untimed or excepted input.
set_input_delay {*}$core -max 1.0 [get_ports {rst_n test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {rst_n test_mode}]

# slew
# Long top-level wires driven by small cells reached 2.3 ns of slew within the library's 2.5 ns limit, and
# their delays then depended on the extraction (0.18 ns apart between the layout's and sign-off's on one
# path); data nets are held to 15% of the period, 0.857 ns at 5.714 ns. Clock nets are left to the tree
# builder and sign-off's clock slew limit.
set_max_transition 0.857 -data_path [all_clocks]

# crossings between clk and pclk
# start, abort and the configuration words cross into clk behind four-phase handshakes and two-flop
# synchronizers; the configuration is stable from the request to the acknowledge, so the crossing only needs
# to settle within one core clock period (5.714 ns), ahead of the synchronized request
set_max_delay -ignore_clock_latency 5.714 -from [get_clocks pclk] -to [get_clocks clk]
# the receiving synchronizer or handshake decides when the value is taken, so no hold relation exists
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# done, the held error flags, core busy and core in reset cross into pclk the same way; the flags are held
# while done_req is high, so one core clock period (5.714 ns) bounds their skew against the synchronized
# request
set_max_delay -ignore_clock_latency 5.714 -from [get_clocks clk] -to [get_clocks pclk]
# the receiving synchronizer or handshake decides when the value is taken, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
