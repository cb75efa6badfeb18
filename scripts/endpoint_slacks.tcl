# Setup and recovery slack of every endpoint at or under SLACK_MAX, with its worst path's startpoint, one
# corner and mode a session. The design is read either from a database with its extracted wires
# (ODB_FILE, SPEF_FILE; without SPEF_FILE, wires estimated from placement) or flat from the top's and the tile's netlists with each level's extracted wires
# (TOP_NETLIST, TOP_SPEF, TILE_NETLIST, TILE_SPEF, TILE_MASTER, DESIGN).
# Writes OUT_FILE: slack, startpoint, endpoint, launch clock, capture clock, tab-separated.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[info exists ::env(ODB_FILE)]} {
    read_db $::env(ODB_FILE)
    source [file join [file dirname [info script]] set_rc.tcl]
}
if {[info exists ::env(ODB_FILE)] && [info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} elseif {![info exists ::env(ODB_FILE)]} {
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(TILE_NETLIST)
    link_design $::env(DESIGN)
    read_spef $::env(TOP_SPEF)
    foreach tile [get_cells -filter "ref_name == $::env(TILE_MASTER)" *] {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
}
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(ODB_FILE)] && ![info exists ::env(SPEF_FILE)]} {
    estimate_parasitics -placement
}

set limit [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set out [open $::env(OUT_FILE) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    puts $out [join [list [format %.3f [get_property $path slack]] [get_full_name $start] [get_full_name $end] \
        [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]] \t]
    incr count
}
close $out
puts "endpoint slacks: $count endpoints at or under $limit ns, worst [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
