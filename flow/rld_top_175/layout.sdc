
# layout only: scan_en at 5.714 ns
# The enable's tree crosses the die and reaches the clock gates ahead of the tree's leaves; at 5.714 ns
# its 1.0 ns of outside delay left the gates' test enables and the far scan flops up to 0.9 ns short
# (grade top run 3), where sign-off times the enable only in the shift mode at 40 ns. The layout
# gives it the whole period, and cuts the copy against pclk from the clk flops, which at 5.714 ns fell
# under the one-period bound from pclk into clk and drew a chain of 40 buffers (grade top run 2).
set_input_delay {*}$core -max 0.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb -max 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0.0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
