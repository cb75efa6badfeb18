# Extracts a routed layout with the kit's layer resistances and writes its SPEF.
# ODB_FILE, TECH_LEF, RCX_RULES and SPEF_FILE come from the environment.
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] kit_resistances.tcl]
rld_kit_resistances $::env(TECH_LEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
