
# layout only: the shift paths are timed in functional mode too, so that hold repair covers them
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 4.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
