# one corner a session, timed from the extracted wires with the tree built
read_liberty $::env(CORNER_LIB)
if {[info exists ::env(MACRO_LIBS)]} {
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] set_rc.tcl]
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set out $::env(REPORT_DIR)
file mkdir $out
set corner $::env(CORNER)
report_checks -path_delay max -group_path_count 10 -digits 3 > $out/setup_$corner.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/hold_$corner.txt

set summary [open $out/summary_$corner.txt w]
puts $summary [format "%s setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# cell area without fill, over the core
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isFiller]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    puts $summary [format "cells %d, cell area %.0f um2, utilization %.1f%%" \
        $cells $cell_area [expr {100 * $cell_area / $core_area}]]
}

# static drop from a vectorless power estimate, fed over the whole of the supply pins
# This is only a guide until the workload's activity is available.
if {[info exists ::env(SUPPLY_VOLTS)]} {
    foreach net {VDD VSS} {
        set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(SUPPLY_VOLTS) : 0.0}]
        analyze_power_grid -net $net -source_type FULL -voltage_file $out/ir_$net.csv
        set worst 0.0
        set file [open $out/ir_$net.csv]
        gets $file
        while {[gets $file line] >= 0} {
            set drop [expr {abs([lindex [split $line ,] end] - ($net eq "VDD" ? $::env(SUPPLY_VOLTS) : 0.0))}]
            set worst [expr {max($worst, $drop)}]
        }
        close $file
        puts $summary [format "%s static drop %.2f%% (%.1f mV), vectorless estimate" \
            $net [expr {100 * $worst / $::env(SUPPLY_VOLTS)}] [expr {1000 * $worst}]]
    }
}
close $summary
