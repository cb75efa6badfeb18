# one mode and one corner a session, the top's netlist linked with the tile's under each tile instance
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design $::env(DESIGN)

set tile_names [lsort [lmap tile [get_cells -filter "ref_name == $::env(TILE_MASTER)" *] { get_full_name $tile }]]
set tiles [lmap name $tile_names { get_cells $name }]
if {![llength $tiles]} {
    error "no instance of $::env(TILE_MASTER) in $::env(TOP_NETLIST)"
}

# parasitics of each level
read_spef $::env(TOP_SPEF)
foreach name $tile_names {
    read_spef -path $name $::env(TILE_SPEF)
}

# The port budgets of the constraints count from the mean arrival of the built tree, and there is no
# tree before the top's clock tree stage.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
proc record {args} {
    puts $::summary [join $args \t]
}
proc ns {value} {
    format %.3f $value
}
proc inside_tile {name} {
    foreach tile $::tile_names {
        if {[string first $tile/ $name] == 0} {
            return $tile
        }
    }
    return ""
}

# whole design
report_checks -path_delay max -group_path_count 20 -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $out/hold.rpt
record tiles [llength $tiles] {*}$tile_names
record setup [ns [sta::time_sta_ui [sta::worst_slack_cmd max]]] [ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
record hold [ns [sta::time_sta_ui [sta::worst_slack_cmd min]]] [ns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# drivers without parasitics, other than tie cells and unloaded ports
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set listed 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ partially} $line]} {
        break
    }
    if {[regexp {^Found (\d+) unannotated} $line -> count]} {
        set listed 1
        continue
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} {
        continue
    }
    set driver [get_pins -quiet $name]
    set port [expr {![llength $driver]}]
    if {$port} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        lappend missing $name
        continue
    }
    if {$port} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects $driver]
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
    }
    if {!$port && [string match -nocase *tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    lappend missing $name
}
if {!$listed} {
    error "report_parasitic_annotation printed no count"
}
record unannotated [llength $missing] {*}[lrange $missing 0 9]

# worst paths across the tile boundary
proc tile_pins {patterns {tiles ""}} {
    if {$tiles eq ""} {
        set tiles $::tiles
    }
    set found {}
    foreach tile $tiles {
        foreach pin [get_pins -of_objects $tile] {
            set port [get_name $pin]
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    lappend found $pin
                    break
                }
            }
        }
    }
    return $found
}

proc worst_path {name delay throughs} {
    set options {}
    foreach through $throughs {
        lappend options -through $through
    }
    set side [dict get {max setup min hold} $delay]
    report_checks -path_delay $delay {*}$options -group_path_count 3 -format full_clock_expanded -digits 3 \
        > $::out/${name}_$side.rpt
    set worst ""
    foreach path [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        record path $name $side none
    } else {
        record path $name $side [ns [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]
    }
}

# Every y_lanes bit is driven by a y_out of some tile, so the exchange is timed through y_lanes alone.
# Two through lists on one flat net, as where no buffer stands between two tiles, match nothing in OpenSTA.
set y_lanes [tile_pins {y_lanes*}]
set tile_inputs [tile_pins {in_* cfg_* rst_n}]
set companion [tile_pins {cmp_pixel*}]
set tile_results [tile_pins {out_pixel* out_valid}]
foreach delay {max min} {
    worst_path exchange $delay [list $y_lanes]
    worst_path tile_inputs $delay [list $tile_inputs]
    worst_path companion $delay [list $companion]
    worst_path tile_results $delay [list $tile_results]
}

# clock arrival at register clock pins, midway between early and late
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || ![string is double $early] || ![string is double $late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc clock_pins {instances} {
    set found {}
    foreach instance $instances {
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
                lappend found $pin
            }
        }
    }
    return $found
}

proc spread {pins} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return [list 0 - - -]
    }
    list [llength $times] [ns [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
        [ns [tcl::mathfunc::min {*}$times]] [ns [tcl::mathfunc::max {*}$times]]
}

# top registers that launch into a tile's inputs or capture its outputs
proc top_registers {pins direction {skip {}}} {
    if {![llength $pins]} {
        return {}
    }
    if {$direction eq "in"} {
        set ends [get_fanin -to $pins -startpoints_only -flat]
    } else {
        set ends [get_fanout -from $pins -endpoints_only -flat]
    }
    set found {}
    foreach pin $ends {
        if {[get_property $pin is_port]} {
            continue
        }
        set instance [get_cells -of_objects $pin]
        if {[inside_tile [get_full_name $instance]] ne "" || [get_full_name $instance] in $skip} {
            continue
        }
        lappend found [get_full_name $instance]
    }
    set registers {}
    foreach name [lsort -unique $found] {
        set instance [get_cells $name]
        if {![clock_source $instance]} {
            lappend registers $instance
        }
    }
    return $registers
}

# clock gates and buffers drive a clock and are no registers of the path
proc clock_source {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "output" && [get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}

set register_clocks {}
foreach pin [all_registers -clock_pins] {
    dict lappend register_clocks [inside_tile [get_full_name $pin]] $pin
}
foreach tile $tiles name $tile_names {
    set inputs [tile_pins {in_* cfg_* rst_n cmp_pixel*} [list $tile]]
    set outputs [tile_pins {out_pixel* out_valid} [list $tile]]
    record clock tile $name {*}[spread [dict get $register_clocks $name]]
    record clock launch $name {*}[spread [clock_pins [top_registers $inputs in]]]
    record clock capture $name {*}[spread [clock_pins [top_registers $outputs out]]]
}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[inside_tile [get_full_name $pin]] eq "" && [get_property [$pin instance] ref_name] ne $::env(SRAM_MASTER)} {
            lappend pins $pin
        }
    }
    record clock top $clock {*}[spread $pins]
}

# SRAM clock pins against the registers on their inputs and outputs
foreach sram_name [lsort [lmap sram [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] { get_full_name $sram }]] {
    set sram [get_cells $sram_name]
    set clock_pin ""
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $sram] {
        if {[get_property $pin is_register_clock]} {
            set clock_pin $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    if {$clock_pin eq ""} {
        error "no clock pin on [get_full_name $sram]"
    }
    set at [arrival $clock_pin]
    if {$at eq ""} {
        set at -
    } else {
        set at [ns $at]
    }
    set name [get_full_name $sram]
    record sram $name $at {*}[spread [clock_pins [top_registers $inputs in $name]]] \
        {*}[spread [clock_pins [top_registers $outputs out $name]]]
}

close $summary
