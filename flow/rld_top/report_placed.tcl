foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] .. .. scripts set_rc.tcl]
if { [info exists ::env(CLOCK_TREE_BUILT)] } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out

# timing at the slow corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields { slew cap fanout } \
  -digits 3 > $out/worst_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

set summary [open $out/summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns, %d endpoints failing" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max]]
puts $summary [format "hold WNS %.3f ns at the slow corner" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "slew, capacitance, fanout violations %d, %d, %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# cell area, all bands together
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [$master isFiller] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
puts $summary [format "cells %d, cell area %.0f um2" $cells $cell_area]

# congestion from a global route of the placed cells
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
close $summary
