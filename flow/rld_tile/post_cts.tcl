# port budgets follow the tree
# The constraints are read again once the tree stands, so that every port delay counts from the
# mean clock arrival at the tile registers, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# power recovery on the slack above the margin, then the repair
repair_timing -recover_power 100 -setup_margin $::env(CTS_RECOVER_POWER_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# insertion delay and skew at the tile registers
set report [open [file join $::env(WORK_HOME) reports clock_tree.txt] w]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        puts $report [format "%s at %s: mean insertion delay %.3f ns" $clock_name $corner [mean_clock_arrival $clock_name $corner]]
        with_output_to_variable text [list report_clock_latency -clock $clock_name -scenes $corner -digits 3]
        puts $report $text
    }
}
with_output_to_variable text [list report_clock_skew -digits 3]
puts $report $text
close $report

# slack after the repair, from placement estimates
puts [format "cts: setup WNS %.3f ns, hold WNS %.3f ns after repair" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
