# Extracts a routed layout with the kit's layer and via resistances and writes its SPEF.
# ODB_FILE, TECH_LEF, RCX_RULES and SPEF_FILE come from the environment, with the level's
# routing layers and vias a mm for set_rc.tcl.
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] set_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
