# extracted timing of the routed tile
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set spef_file [file join $::env(RESULTS_DIR) 5_route.spef]

# the timer sees extracted wires only once they are read back, each corner from its own scaled copy
proc extract {spef_file} {
    rld_read_extracted $spef_file
}
extract $spef_file

proc worst {side} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
}

# each net's pins and the places of their cells
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

set report_file [file join $::env(WORK_HOME) reports eco.txt]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [format "routed: setup WNS %.3f ns, hold WNS %.3f ns, %d limit violations" \
    [worst max] [worst min] [limit_violations]]

if {[worst max] >= 0 && [worst min] >= 0 && [limit_violations] == 0} {
    puts $report "nothing to repair"
    close $report
    return
}

# repair in place
# Only the nets whose pins change or move lose their wires, so the rest of the routing stays as it is.
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_pins $net]
    }
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

# wires of nets whose pins changed or moved are routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

extract $spef_file
puts $report [format "after repair: setup WNS %.3f ns, hold WNS %.3f ns, %d limit violations, %d nets routed again" \
    [worst max] [worst min] [limit_violations] $rerouted]
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
