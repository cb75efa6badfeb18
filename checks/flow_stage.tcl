# what the flow's logs leave out, from the database of the last step that ran
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] .. scripts set_rc.tcl]

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
proc record {args} {
    puts $::summary [join $args \t]
}
set block [ord::get_db_block]
# constraints
# An input port that drives nothing has no path through it, yet check_setup lists it as an unconstrained
# endpoint. Such ports are counted apart, and the judge holds them to the inputs that the design leaves unread.
set unread {}
foreach flag {unconstrained_endpoints no_input_delay no_output_delay no_clock loops} {
    with_output_to_variable text { check_setup -verbose -$flag }
    set count 0
    foreach line [split $text \n] {
        if {[regexp {There (?:are|is) (\d+) } $line -> found]} {
            incr count $found
        } elseif {$flag eq "unconstrained_endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
            set port [$block findBTerm $name]
            if {$port ne "NULL" && [$port getIoType] eq "INPUT"
                    && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
                lappend unread $name
                incr count -1
            }
        } elseif {[string trim $line] ne "" && ![string is space [string index $line 0]] && ![string match {\[*\]*} $line]} {
            error "check_setup -$flag printed what this script cannot read: $line"
        }
    }
    record setup $flag $count
    if {$count} {
        set listing [open $out/$flag.txt w]
        puts $listing $text
        close $listing
    }
}
record unread_inputs [llength $unread] {*}$unread

# placement
if {[catch {check_placement -verbose -report_file_name $out/placement.txt} message]} {
    record placement fail [string map {\n { } \t { }} $message]
} else {
    record placement pass
}

# macros: placed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set unplaced {}
set outside {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
set overlapping {}
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            lappend overlapping "[$first getName]+[$second getName]"
        }
    }
}
record macros [llength $macros] [llength $unplaced] [llength $outside] [llength $overlapping] \
    {*}[lrange [concat $unplaced $outside $overlapping] 0 4]

# supplies
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
record supply_pins [llength $unconnected] {*}[lrange $unconnected 0 4]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[catch {check_power_grid -net $name -error_file $out/grid_$name.txt} message]} {
        record grid $name fail [string map {\n { } \t { }} $message]
    } else {
        record grid $name pass
    }
}

# routing
if {$::env(ROUTED)} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    record unrouted [llength $unrouted] {*}[lrange $unrouted 0 4]
}

# slack at each corner
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
if {$::env(CLOCK_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks ideal
}
record parasitics $parasitics $clocks
foreach corner {slow fast} {
    foreach delay {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        record slack $corner [dict get {max setup min hold} $delay] [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
    }
}
record tns setup [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
record tns hold [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 10 -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/hold.rpt

close $summary
