read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] .. .. scripts set_rc.tcl]
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out

# timing at the slow corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 > $out/worst_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

set summary [open $out/summary.txt w]
puts $summary [format "setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold WNS %.3f ns (slow corner, before the clock tree)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary "setup endpoints failing [sta::endpoint_violation_count max]"

# area and utilization
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]
puts $summary [format "die %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "cells %d, cell area %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $cell_area $core_area [expr {100 * $cell_area / $core_area}]]

# congestion from a global route of the placed cells
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
puts $summary "global route: see congestion.rpt and the log for overflow by layer"
close $summary
