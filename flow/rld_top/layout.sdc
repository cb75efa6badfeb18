
# layout only: the shift paths are timed in functional mode too, so that hold repair covers them
# and scan_en gets a buffer tree. The tree spans the die, so the enable is given most of the cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 1.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
# The enable reaches the scan flops of pclk as well, which the shift times against pclk. Launched
# against clk, it fell under the one-period bound between the clocks, and with the clock gates' test
# enables on its tree too that bound failed by 0.81 ns (top run 10). Against pclk it has that
# clock's period; the copy against clk is cut from pclk's flops.
set_input_delay {*}$apb -max 1.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0.0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
