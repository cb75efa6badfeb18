# every port faces the feeder band on the south edge
proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_name $port}]
}

set block [ord::get_db_block]
set tile_width [expr {[[$block getDieArea] xMax] / double([$block getDefUnits])}]

# scan and test controls on the western end, nearest the top's scan ports
set_io_pin_constraint -region bottom:0-48 \
    -pin_names [port_names {scan_in[*] scan_out[*] scan_en test_mode}]

# clock and reset in the middle, where the top's tree arrives
set centre [expr {$tile_width / 2}]
set_io_pin_constraint -region bottom:[expr {$centre - 12}]-[expr {$centre + 12}] \
    -pin_names [port_names {clk rst_n lane_id[*]}]

# The x-tap exchange, the taps, the configuration and both pixel ports are spread along the rest
# of the edge, each pin placed over its own logic, so the exchange with the other tiles stays short.
set_io_pin_constraint -region bottom:48-$tile_width \
    -pin_names [port_names {y_out[*] y_lanes[*] cmp_pixel[*] out_pixel[*] out_valid in_valid in_row[*] in_group[*] in_taps[*] cfg_load cfg_mode cfg_coef[*]}]
