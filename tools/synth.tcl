set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(NUM_CORES)

# libraries: the standard cells first, since they set the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)

# scan flops come in after the floorplan, so every register starts as a plain flop
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Paths between registers are built 5% (about 0.3 ns) short of the clock. The scan flops that replace
# the plain flops after the floorplan need about 0.13 ns more setup, and placed wires come out longer
# than the estimate.
# Nets that reach 16 or more data pins of registers are buffered here rather than left to layout. Behind
# inferred clock gates such nets drive the registers directly, and unbuffered they came out as chains of
# inverters at the fanout limit.
set_layout_estimate -figures {derate 0.05 pin_trees 16}

# sources
set options {}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}] {
    lappend options -define $define
}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_SOURCES)

# registers stay as written and store the value of the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# clock gates of the source stay as placed
set root_gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $root_gates]} {
    set_dont_touch $root_gates
}

# register-level clock gates
# sg13g2_slgcp_1 is taken over sg13g2_lgcp_1 for its SCE pin: the scan step of each level ties it
# to scan_en, which opens every gate in shift mode. Eight registers a gate keep the gate within the
# fanout limit.
set gated {}
if {[llength $root_gates]} {
    set behind [get_fanout -from [get_pins -of_objects $root_gates -filter "direction == output"] -endpoints_only -only_cells]
    foreach register $behind {
        if {[get_property $register ref_name] eq "register"} {
            lappend gated [regsub {\$_[A-Z0-9_]+$} [get_full_name $register] {}]
        }
    }
    if {![llength $gated]} {
        error "no register found behind the clock gates [lmap gate $root_gates {get_full_name $gate}]"
    }
    puts "clock gating: [llength $gated] registers behind [llength $root_gates] gates of the source"
}
set exclude [expr {[info exists ::env(SYNTH_CLOCK_GATE_EXCLUDE)] ? $::env(SYNTH_CLOCK_GATE_EXCLUDE) : {}}]
set gating [list -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8]
if {[llength $exclude]} {
    lappend gating -except $exclude
}
set_clock_gating {*}$gating {*}$gated

synthesize -stages $out/stages
write_netlist $out/synth.v

# reports
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt

set macro_names [expr {[info exists ::env(SYNTH_MACROS)] ? $::env(SYNTH_MACROS) : {}}]
set cells 0
set macros 0
set area 0.0
set registers 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $macro_names || [get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr cells
    set area [expr {$area + [get_property $cell area]}]
}
foreach register [all_registers -cells] {
    if {[get_property $register ref_name] ni $macro_names} {
        incr registers
    }
}
set summary [open $out/synth_count.txt w]
puts $summary "design $top"
puts $summary "cells $cells"
puts $summary "registers $registers"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "macros $macros"
close $summary
