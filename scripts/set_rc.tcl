# Wire parasitics for every layout stage and report, sourced in place of the platform's own
# settings. Resistance of every layer and via is the kit's, from the technology LEF: the platform
# gives Metal1 to Metal5 about five times the kit's sheet resistance and the vias a tenth of the
# kit's 20 ohms. Capacitance per length is the level's own, as the kit's extraction rules read its
# routed nets (RLD_LAYER_CAPACITANCE, fF a um), else the LEF's plate and edge figures. Each corner
# takes its capacitance at the scale that sign-off's extraction takes there.
# Needs TECH_LEF and the level's RLD_LAYER_CAPACITANCE, and for the wires estimated before routing
# its RLD_ESTIMATE_LAYERS and RLD_WIRE_VIAS_PER_MM.

# capacitance scale by corner, as sign-off's max and min RC
set ::rld_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# layers and vias of the technology LEF
proc rld_lef_layers { lef } {
  set layers {}
  set file [open $lef]
  set layer ""
  foreach line [split [read $file] "\n"] {
    set line [regsub {#.*$} $line ""]
    # a layer's own block opens with LAYER at the line's start; VIA blocks name layers indented
    if { [regexp {^LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
    } elseif { $layer == "" } {
      continue
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer } {
      set layer ""
    } elseif { [regexp {^\s*TYPE\s+(ROUTING|CUT)\s*;} $line -> type] } {
      dict set layers $layer type $type
    } elseif { [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width] } {
      dict set layers $layer width $width
    } elseif { [regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
      dict set layers $layer sheet $ohms
    } elseif { [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
      dict set layers $layer cut $ohms
    } elseif { [regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)\s*;} $line -> plate] } {
      dict set layers $layer plate $plate
    } elseif { [regexp {^\s*EDGECAPACITANCE\s+([0-9.eE+-]+)\s*;} $line -> edge] } {
      dict set layers $layer edge $edge
    }
  }
  close $file
  return $layers
}

set rld_layers [rld_lef_layers $::env(TECH_LEF)]
set rld_extracted_capacitance $::env(RLD_LAYER_CAPACITANCE)
set ::rld_corners {}
foreach corner [sta::corners] {
  lappend ::rld_corners [$corner name]
}

# routing layers: kohm and pF per um
set rld_layer_rc {}
foreach layer [dict keys $rld_layers] {
  set figures [dict get $rld_layers $layer]
  if { [dict get $figures type] != "ROUTING" || ![dict exists $figures sheet] } {
    continue
  }
  set width [dict get $figures width]
  set resistance [expr { [dict get $figures sheet] / $width / 1000.0 }]
  if { [dict exists $rld_extracted_capacitance $layer] } {
    set capacitance [expr { [dict get $rld_extracted_capacitance $layer] / 1000.0 }]
  } else {
    set capacitance [expr { [dict get $figures plate] * $width + 2.0 * [dict get $figures edge] }]
  }
  dict set rld_layer_rc $layer [list $resistance $capacitance]
  foreach corner $::rld_corners {
    set scale [expr { [dict exists $::rld_cap_scale $corner] ? [dict get $::rld_cap_scale $corner] : 1.0 }]
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr { $capacitance * $scale }]
  }
}

# vias: kohm a cut
set rld_via_resistance {}
foreach layer [dict keys $rld_layers] {
  set figures [dict get $rld_layers $layer]
  if { [dict get $figures type] == "CUT" && [dict exists $figures cut] && $layer != "Cont" } {
    set_layer_rc -via $layer -resistance [expr { [dict get $figures cut] / 1000.0 }]
    dict set rld_via_resistance $layer [dict get $figures cut]
  }
}

# wires before routing
# The mean of the signal layers, plus the vias that routed wires of the level take on each mm,
# at the resistance of Via1 to Via4 (20 ohms each).
set rld_signal_layers $::env(RLD_ESTIMATE_LAYERS)
set rld_sum_r 0.0
set rld_sum_c 0.0
foreach layer $rld_signal_layers {
  lassign [dict get $rld_layer_rc $layer] resistance capacitance
  set rld_sum_r [expr { $rld_sum_r + $resistance }]
  set rld_sum_c [expr { $rld_sum_c + $capacitance }]
}
set rld_vias_per_um [expr { $::env(RLD_WIRE_VIAS_PER_MM) / 1000.0 }]
set rld_wire_r [expr { $rld_sum_r / [llength $rld_signal_layers] + $rld_vias_per_um * [dict get $rld_via_resistance Via2] / 1000.0 }]
set rld_wire_c [expr { $rld_sum_c / [llength $rld_signal_layers] }]
foreach corner $::rld_corners {
  set scale [expr { [dict exists $::rld_cap_scale $corner] ? [dict get $::rld_cap_scale $corner] : 1.0 }]
  set_wire_rc -corner $corner -resistance $rld_wire_r -capacitance [expr { $rld_wire_c * $scale }]
}
puts [format "wire estimate: %.3f ohm and %.4f fF per um over %s, %s vias a mm" \
  [expr { $rld_wire_r * 1000.0 }] [expr { $rld_wire_c * 1000.0 }] [join $rld_signal_layers ","] $::env(RLD_WIRE_VIAS_PER_MM)]

# extracted wires of a routed layout, for the timer
# Extraction takes its resistances from the database, set above. The rules are nominal, so each
# corner reads a copy with its capacitance scaled.
proc rld_read_extracted { spef_file } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  foreach corner $::rld_corners {
    set scale [expr { [dict exists $::rld_cap_scale $corner] ? [dict get $::rld_cap_scale $corner] : 1.0 }]
    set copy [file rootname $spef_file]_$corner.spef
    exec python3 $::rld_scale_spef $scale $spef_file $copy
    read_spef -corner $corner $copy
  }
}
set ::rld_scale_spef [file join [file dirname [file normalize [info script]]] scale_spef.py]
