set block [ord::get_db_block]
set ::rld_scale_spef [file normalize [file join [file dirname [info script]] .. .. scripts scale_spef.py]]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set spef_file [file join $::env(RESULTS_DIR) 5_route.spef]

# The timer sees extracted wires only once they are read back. The kit's rules are nominal, and
# sign-off takes their capacitance 12% higher at the slow corner and 12% lower at the fast one, so
# each corner reads a scaled copy.
# The platform's wire settings lower the database's via resistance tenfold (2 ohms where the
# technology LEF gives 20), and extraction takes it from the database: a 1.4 mm net read 781 ohms
# here and 2,198 at sign-off, and its far-end slew 0.67 ns against 1.05 (top run 9). Extraction
# here takes every layer's resistance from the technology LEF.
source [file normalize [file join [file dirname [info script]] .. .. scripts kit_resistances.tcl]]

proc rld_extract { spef_file } {
  rld_kit_resistances $::env(TECH_LEF)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set factor [expr { [string match *fast* $corner] ? 0.88 : 1.12 }]
    set copy [file rootname $spef_file]_$corner.spef
    exec python3 $::rld_scale_spef $factor $spef_file $copy
    read_spef -corner $corner $copy
  }
}
rld_extract $spef_file

proc rld_worst { side } {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# slew and capacitance misses, and fanout misses once the antenna diodes, which sign-off leaves out
# of the fanout, are taken off the count
proc rld_limit_violations { } {
  set count [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  if { [sta::max_fanout_violation_count] == 0 } {
    return $count
  }
  with_output_to_variable text { report_check_types -max_fanout -violators }
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+(\d+)\s+\d+\s+-\d+} $line -> name limit] } {
      continue
    }
    set iterm [[ord::get_db_block] findITerm $name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      incr count
      continue
    }
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] && [[[$load getInst] getMaster] getName] != "sg13g2_antennanp" } {
        incr loads
      }
    }
    if { $loads > $limit } {
      incr count
    }
  }
  return $count
}

proc rld_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# every input port keeps a buffer of its own
proc rld_unbuffered_inputs { block } {
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set iterms {}
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] != "sg13g2_antennanp" } {
        lappend iterms $iterm
      }
    }
    if { $iterms == {} || ([llength $iterms] == 1
         && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]) } {
      continue
    }
    lappend nets [$net getName]
  }
  return $nets
}

proc rld_port_buffers { block } {
  set nets [rld_unbuffered_inputs $block]
  foreach name $nets {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -buffer_name port_buffer -net_name port_net
  }
  return [llength $nets]
}

# nets that the router left with a marker, and nets over the antenna ratio
proc rld_marker_nets { drc_file } {
  set nets {}
  if { [file exists $drc_file] } {
    set file [open $drc_file]
    foreach line [split [read $file] "\n"] {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets [string map {\\ {}} $name]
      }
    }
    close $file
  }
  return [lsort -unique $nets]
}

# moves the standard cells that a net drives by the given distance east, and returns them
proc rld_move_loads { block net microns } {
  set moved {}
  if { $net == "NULL" } {
    return $moved
  }
  set step [expr { round($microns * [$block getDefUnits]) }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || [[$inst getMaster] getType] != "CORE" || [$inst isFixed] } {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + $step }] $y
    lappend moved $inst
  }
  return $moved
}

# tile inputs that share a net with another tile's input and lie far from its driver
# The tile's abstract has no antenna figures, so neither the layout's antenna check nor its repair
# sees the gates behind a tile input. A long wire that runs to the inputs of two tiles broke the
# antenna rule at sign-off beside its diode (ratio 578.89 on Metal3, top run 12). Each such input
# gets a buffer of its own beside the pin, which leaves only a short wire on the pin.
proc rld_far_tile_inputs { block } {
  set dbu [$block getDefUnits]
  set found {}
  foreach tile [$block getInsts] {
    if { [[$tile getMaster] getName] != $::env(RLD_TILE_MASTER) } {
      continue
    }
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net isSpecial] } {
        continue
      }
      set tiles 0
      set driver ""
      foreach other [$net getITerms] {
        if { [[[$other getInst] getMaster] getName] == $::env(RLD_TILE_MASTER) && [$other isInputSignal] } {
          incr tiles
        } elseif { [$other isOutputSignal] } {
          set driver $other
        }
      }
      if { $tiles < 2 || $driver == "" } {
        continue
      }
      lassign [rld_centre $iterm] pin_x pin_y
      lassign [rld_centre $driver] driver_x driver_y
      if { (abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu) > $::env(ECO_TILE_INPUT_REACH) } {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc rld_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc rld_buffer_tile_inputs { block } {
  set dbu [$block getDefUnits]
  set count 0
  foreach iterm [rld_far_tile_inputs $block] {
    set tile [$iterm getInst]
    lassign [rld_centre $iterm] pin_x pin_y
    set y [expr { ([[$tile getBBox] yMin] - 6 * $dbu) / double($dbu) }]
    set pin [get_pins "[$tile getName]/[string map {\[ \\\[ \] \\\]} [[$iterm getMTerm] getName]]"]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [list [expr { $pin_x / double($dbu) }] $y] \
      -buffer_name tile_input_buffer -net_name tile_input
    incr count
  }
  return $count
}

proc rld_antenna_nets { report_file } {
  check_antennas -report_file $report_file
  set nets {}
  set file [open $report_file]
  set net ""
  foreach line [split [read $file] "\n"] {
    regexp {^Net: (\S+)} $line -> net
    if { [string match *VIOLATED* $line] && $net != "" } {
      lappend nets $net
    }
  }
  close $file
  return [lsort -unique $nets]
}

set report_file [file join $::env(WORK_HOME) reports eco.txt]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set marker_nets [rld_marker_nets [file join $::env(REPORTS_DIR) 5_route_drc.rpt]]
set antenna_nets [rld_antenna_nets [file join $::env(REPORTS_DIR) 6_eco_antennas_before.log]]
puts $report [format "routed: setup WNS %.3f ns, hold WNS %.3f ns, %d limit violations, %d nets with router markers, %d over the antenna ratio" \
  [rld_worst max] [rld_worst min] [rld_limit_violations] [llength $marker_nets] [llength $antenna_nets]]

if { [rld_worst max] >= $::env(ECO_SETUP_MARGIN) && [rld_worst min] >= 0 && [rld_limit_violations] == 0 && $marker_nets == {}
     && $antenna_nets == {} && [rld_unbuffered_inputs $block] == {} && [rld_far_tile_inputs $block] == {} } {
  puts $report "nothing to repair"
  close $report
  return
}

# repair in place
# Only the nets whose pins change or move lose their wires, so the rest of the routing stays. A pass
# repairs timing, reroutes, then mends antennas and markers; a second pass follows where the diodes
# and new wires cost timing again.
set drc_file [file join $::env(REPORTS_DIR) 6_eco_drc.rpt]
set rerouted 0
remove_fillers
for { set pass 0 } { $pass < $::env(ECO_PASSES) } { incr pass } {
  set before [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set before [$net getName] [rld_net_pins $net]
    }
  }

  global_route -start_incremental
  puts $report "pass $pass: [rld_port_buffers $block] input ports given a buffer"
  puts $report "pass $pass: [rld_buffer_tile_inputs $block] tile inputs given a buffer beside the pin"
  if { [rld_worst max] < $::env(ECO_SETUP_MARGIN) || [rld_worst min] < 0 || [rld_limit_violations] > 0 } {
    repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH) -slew_margin $::env(ECO_SLEW_MARGIN) \
      -cap_margin $::env(ECO_CAP_MARGIN)
    repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  if { $antenna_nets != {} } {
    repair_antennas -diode_only
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { [dict exists $before $name] && [dict get $before $name] == [rld_net_pins $net]
         && $name ni $marker_nets && $name ni $antenna_nets } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  detailed_route -output_drc $drc_file -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

  # Rerouted long nets can break the antenna rule again, and a marker can stay on a net that the
  # router could not mend in place, so both get up to five more rounds. A net that still breaks the
  # antenna rule after the diodes, such as one into an SRAM pin inside the macro's keep-out where no
  # diode finds a row (top run 8), loses its wires and is routed anew with the markers' nets.
  set last_marker_nets {}
  for { set round 0 } { $round < 5 } { incr round } {
    set antenna_nets [rld_antenna_nets [file join $::env(REPORTS_DIR) 6_eco_antennas.log]]
    set marker_nets [rld_marker_nets $drc_file]
    if { $antenna_nets == {} && $marker_nets == {} } {
      break
    }
    if { $antenna_nets != {} } {
      repair_antennas
      set antenna_nets [rld_antenna_nets [file join $::env(REPORTS_DIR) 6_eco_antennas.log]]
    }
    set reroute [concat $marker_nets $antenna_nets]
    # A marker that stays on the same net through a reroute lies where its wire has to pass, as
    # where a TopMetal1 wire over an SRAM drops to a cell in the logic channel (top run 8). The
    # net's loads then move 10 um east, and every net on them is routed anew.
    set stuck {}
    foreach name $marker_nets {
      if { $name in $last_marker_nets } {
        lappend stuck $name
      }
    }
    if { $stuck != {} } {
      global_route -start_incremental
      foreach name $stuck {
        foreach inst [rld_move_loads $block [$block findNet $name] 10.0] {
          puts $report "round $round: moved [$inst getName] off the marker on $name"
          foreach iterm [$inst getITerms] {
            if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
              lappend reroute [[$iterm getNet] getName]
            }
          }
        }
      }
      detailed_placement
      global_route -end_incremental
    }
    set last_marker_nets $marker_nets
    foreach name [lsort -unique $reroute] {
      set net [$block findNet $name]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $drc_file -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  }

  rld_extract $spef_file
  puts $report [format "pass %d: setup WNS %.3f ns, hold WNS %.3f ns, %d limit violations" $pass \
    [rld_worst max] [rld_worst min] [rld_limit_violations]]
  if { [rld_worst max] >= $::env(ECO_SETUP_MARGIN) && [rld_worst min] >= 0 && [rld_limit_violations] == 0 } {
    break
  }
}
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

set antenna_nets [rld_antenna_nets [file join $::env(REPORTS_DIR) 6_eco_antennas.log]]
rld_extract $spef_file
puts $report [format "after repair: setup WNS %.3f ns, hold WNS %.3f ns, %d limit violations, %d nets routed again, %d router markers, %d over the antenna ratio" \
  [rld_worst max] [rld_worst min] [rld_limit_violations] $rerouted \
  [llength [rld_marker_nets [file join $::env(REPORTS_DIR) 6_eco_drc.rpt]]] [llength $antenna_nets]]
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
