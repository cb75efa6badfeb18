
# layout only: the shift paths are timed in functional mode too, so that hold repair covers them
# and scan_en gets a buffer tree. The tree spans the die, so the enable is given most of the cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 1.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
