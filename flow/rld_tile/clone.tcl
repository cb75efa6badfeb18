# Registers named in CLONE_REGISTERS (bits of a bus share their name) get a copy placed beside half of
# their loads when the worst placed path through them has less setup slack than CLONE_SLACK (ns).
set block [ord::get_db_block]
set threshold $::env(CLONE_SLACK)
set report_file [file join $::env(WORK_HOME) reports clones.txt]
file mkdir [file dirname $report_file]
estimate_parasitics -placement
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# load pins at the ends of a buffer tree
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend loads {*}[tree_loads [[output_iterm $inst] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# buffers left without loads once their loads have moved
proc sweep_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[output_iterm $inst] getNet]
        sweep_buffers $output
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}

set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set base [regsub {(\\?\[|\$).*$} [$inst getName] {}]
    if {$base in $::env(CLONE_REGISTERS)} {
        lappend registers $inst
    }
}

set rows {}
set clones 0
foreach inst $registers {
    set name [$inst getName]
    set q_pin [get_pins $name/Q]
    set slack [get_property $q_pin slack_max]
    set net [[$inst findITerm Q] getNet]
    set loads [tree_loads $net]
    set d_net [[$inst findITerm D] getNet]

    # the scan chain and the register's own hold path stay on the original
    set movable {}
    foreach iterm $loads {
        set load [$iterm getInst]
        set drives_d [expr {[output_iterm $load] ne "NULL" && [[output_iterm $load] getNet] eq $d_net}]
        if {[[$iterm getMTerm] getName] ne "SCD" && !$drives_d} {
            lappend movable $iterm
        }
    }
    if {$slack >= $threshold || [llength $movable] < 2} {
        lappend rows [list $name [llength $loads] $slack "" ""]
        continue
    }

    # split the loads at the median along their wider spread
    set xs [lmap iterm $movable {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $movable {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $movable]
    set half [expr {[llength $sorted] / 2}]
    set kept [lrange $sorted 0 [expr {$half - 1}]]
    set moved [lrange $sorted $half end]

    incr clones
    set clone [odb::dbInst_create $block [$inst getMaster] "${name}_clone"]
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {[$iterm isOutputSignal] || [$iterm isSpecial] || $pin_net eq "NULL"} {
            continue
        }
        [$clone findITerm [[$iterm getMTerm] getName]] connect $pin_net
    }
    set clone_net [odb::dbNet_create $block "clone_net_$clones"]
    [$clone findITerm Q] connect $clone_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $clone_net
    }
    sweep_buffers $net

    $clone setLocation {*}[centre $moved]
    $clone setPlacementStatus PLACED
    $inst setLocation {*}[centre $kept]
    lappend rows [list $name [llength $loads] $slack [$clone getName] [llength $moved]]
}

if {$clones} {
    repair_design
    estimate_parasitics -placement
}

set report [open $report_file w]
puts $report [format "placed setup WNS %.3f ns, threshold %.3f ns" $wns $threshold]
puts $report [format "%-32s %6s %9s %9s  %s" register loads slack after clone]
foreach row [lsort -real -index 2 $rows] {
    lassign $row name loads slack clone moved
    set after [get_property [get_pins $name/Q] slack_max]
    if {$clone eq ""} {
        puts $report [format "%-32s %6d %9.3f %9s  -" $name $loads $slack ""]
    } else {
        set clone_slack [get_property [get_pins $clone/Q] slack_max]
        puts $report [format "%-32s %6d %9.3f %9.3f  %s (%d loads, %.3f)" $name $loads $slack $after $clone $moved $clone_slack]
    }
}
if {!$clones} {
    puts $report "no register was cloned: every path through them has at least $threshold ns of setup slack"
}
close $report
puts "clone: $clones registers cloned, see $report_file"
