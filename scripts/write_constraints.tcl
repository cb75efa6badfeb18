# one mode's constraints, written out on the final netlist with its extracted wires and built tree
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT_FILE)
