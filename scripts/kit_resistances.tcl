# Sets every layer's resistance in the database to the value of the technology LEF.
# The platform's wire settings, which each flow stage reads, lower the database's via resistance
# tenfold (2 ohms where the technology LEF gives 20), and extract_parasitics takes the via
# resistance from the database.
proc rld_kit_resistances { lef } {
  set file [open $lef]
  set layer ""
  foreach line [split [read $file] "\n"] {
    set line [regsub {#.*$} $line ""]
    # a layer's own block opens with LAYER at the line's start; VIA blocks name layers indented, with ';'
    if { [regexp {^LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
    } elseif { $layer != "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer } {
      set layer ""
    } elseif { $layer != "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms] } {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if { $tech_layer != "NULL" } {
        $tech_layer setResistance $ohms
      }
    }
  }
  close $file
}
