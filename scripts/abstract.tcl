# one corner a session, so that each view gets its own corner's delays
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] set_rc.tcl]

# a routed layout is timed from its extracted wires and its built tree
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(ABSTRACT_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(ABSTRACT_SDC)
    estimate_parasitics -placement
}

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(CORNER) -cell_name $name $::env(LIB_FILE)
if {[info exists ::env(LEF_FILE)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
