# clock arrival at each of the top's clk registers, one corner a session, with its branch of the tree
read_liberty $::env(CORNER_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] set_rc.tcl]
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# first clock gate behind a clock pin, through the tree's buffers, and the cells passed
proc gate_behind {iterm} {
    set cells 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return [list port $cells]
        }
        incr cells
        if {[string match *lgcp* [[$driver getMaster] getName]]} {
            return [list [$driver getName] $cells]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            error "clock branches: [$driver getName] in the clock tree is no buffer"
        }
        set net [$input getNet]
    }
    error "clock branches: [$iterm getName] has no driver"
}

set out [open $::env(OUT_FILE) w]
puts $out "register\tearly\tlate\tgate\tcells\tx\ty"
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq $::env(SRAM_MASTER) || $cell eq $::env(TILE_MASTER)} {
        continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [gate_behind $iterm] gate cells
    lassign [[$iterm getInst] getLocation] x y
    puts $out [join [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
        $gate $cells [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \t]
}
close $out
