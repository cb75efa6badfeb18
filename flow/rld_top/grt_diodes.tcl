# After the repairs of the global route stage: diodes for the macro pins and tile-driven gates that
# those repairs left without one, then antenna repair with a margin on the global routes
# (edge_diodes.tcl).
source [file join [file dirname [info script]] edge_diodes.tcl]
set block [ord::get_db_block]
global_route -start_incremental
set diodes [rld_edge_diodes $block grt_antenna]
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "grt: $diodes antenna diodes added at the macros' edges after repair"
set nets [rld_margin_diodes $block]
global_connect
check_placement -verbose
puts "grt: [llength $nets] nets given a diode by antenna repair with a margin of $::env(RLD_ANTENNA_MARGIN)%"
