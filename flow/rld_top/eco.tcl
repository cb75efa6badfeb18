set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set spef_file [file join $::env(RESULTS_DIR) 5_route.spef]

# The timer sees extracted wires only once they are read back, each corner from its own scaled copy
# (set_rc.tcl, which the flow loaded with the design).
rld_read_extracted $spef_file
source [file join [file dirname [info script]] edge_buffers.tcl]
source [file join [file dirname [info script]] edge_diodes.tcl]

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

# clock arrival trim, in rounds that each reroute and extract the nets that changed
source [file join [file dirname [info script]] clock_trim.tcl]
set slow_scene ""
foreach scene [sta::scenes] {
  if { [$scene name] eq "slow" } {
    set slow_scene $scene
  }
}
if { $slow_scene eq "" } {
  error "eco: no slow scene for the clock trim"
}
lassign [rld_trim_spread $block clk $slow_scene] first last
puts $report [format "routed: clk registers %.3f to %.3f ns at the slow corner, spread %.3f ns" \
  $first $last [expr { $last - $first }]]
set drc_file [file join $::env(REPORTS_DIR) 6_eco_drc.rpt]
set rerouted 0
remove_fillers
for { set round 0 } { $round < $::env(ECO_CLOCK_TRIM_ROUNDS) } { incr round } {
  set before [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set before [$net getName] [rld_net_pins $net]
    }
  }
  global_route -start_incremental
  set changed [rld_trim_round $block clk $slow_scene $::env(ECO_CLOCK_WINDOW) $::env(ECO_CLOCK_TILE_WINDOW) $round]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  if { $changed == 0 && $round > 0 } {
    break
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { [dict exists $before $name] && [dict get $before $name] == [rld_net_pins $net] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  detailed_route -output_drc $drc_file -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  rld_read_extracted $spef_file
  set marker_nets [rld_marker_nets $drc_file]
  lassign [rld_trim_spread $block clk $slow_scene] first last
  puts $report [format "clock trim round %d: %d buffers added or sized, clk registers %.3f to %.3f ns, spread %.3f ns" \
    $round $changed $first $last [expr { $last - $first }]]
  # A round that brings the registers within the window, with every trim buffer's edge within the
  # leaves' aim, ends the trim (top run 57: 0.240 ns after round 4, 0.310 ns after round 5).
  if { $round > 0 && $last - $first <= $::env(ECO_CLOCK_WINDOW) && [rld_trim_slow_edges $block] == {} } {
    break
  }
}

# antenna repair with a margin on the trimmed layout; the nets that get a diode are routed again below
global_route -start_incremental
set margin_nets [rld_margin_diodes $block]
global_connect
detailed_placement
global_route -end_incremental
puts $report "routed: [llength $margin_nets] nets given a diode by antenna repair with a margin of $::env(RLD_ANTENNA_MARGIN)%"
set antenna_nets [lsort -unique [concat $antenna_nets $margin_nets]]

if { [rld_worst max] >= $::env(ECO_SETUP_MARGIN) && [rld_worst min] >= $::env(ECO_HOLD_MARGIN) && [rld_limit_violations] == 0 && $marker_nets == {}
     && $antenna_nets == {} && [rld_unbuffered_inputs $block] == {} && [rld_far_tile_inputs $block] == {}
     && [rld_trim_slow_edges $block] == {} && [rld_missing_diodes $block] == {}
     && [rld_far_outputs $block $::env(ECO_MAX_WIRE_LENGTH)] == {} } {
  puts $report "nothing to repair"
  close $report
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  return
}

# repair in place
# Only the nets whose pins change or move lose their wires, so the rest of the routing stays. A pass
# repairs timing, reroutes, then mends antennas and markers; a second pass follows where the diodes
# and new wires cost timing again.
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
  puts $report "pass $pass: [rld_buffer_far_outputs $block $::env(ECO_MAX_WIRE_LENGTH)] far output ports given a buffer half way"
  puts $report "pass $pass: [rld_trim_sharpen $block] clock trim buffers given a larger cell for their slew"
  # each repair runs only where its own check misses, so that a clean side is left as routed
  if { [rld_limit_violations] > 0 } {
    repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH) -slew_margin $::env(ECO_SLEW_MARGIN) \
      -cap_margin $::env(ECO_CAP_MARGIN)
  }
  if { [rld_worst max] < $::env(ECO_SETUP_MARGIN) } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if { [rld_worst min] < $::env(ECO_HOLD_MARGIN) } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_TOOL_ARGS)
  }
  puts $report "pass $pass: [llength [rld_margin_diodes $block]] nets given a diode by antenna repair with a margin"
  # a repair that put a buffer in front of a macro pin or behind a tile output leaves a pin or a
  # gate without its diode
  puts $report "pass $pass: [rld_edge_diodes $block eco_antenna] antenna diodes added at the macros' edges"
  global_connect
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
    set margin_nets [rld_margin_diodes $block]
    set antenna_nets [rld_antenna_nets [file join $::env(REPORTS_DIR) 6_eco_antennas.log]]
    set marker_nets [rld_marker_nets $drc_file]
    puts $report "pass $pass round $round: [llength $margin_nets] nets given a diode by antenna repair with a margin, [llength $antenna_nets] over the antenna ratio, [llength $marker_nets] with router markers"
    if { $margin_nets == {} && $antenna_nets == {} && $marker_nets == {} } {
      break
    }
    set reroute [concat $marker_nets $antenna_nets $margin_nets]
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

  rld_read_extracted $spef_file
  puts $report [format "pass %d: setup WNS %.3f ns, hold WNS %.3f ns, %d limit violations" $pass \
    [rld_worst max] [rld_worst min] [rld_limit_violations]]
  if { [rld_worst max] >= $::env(ECO_SETUP_MARGIN) && [rld_worst min] >= $::env(ECO_HOLD_MARGIN) && [rld_limit_violations] == 0 } {
    break
  }
}
# loads still over the slew limit behind a detour
# A wire across the SRAM band finds TopMetal1, its only vertical layer there, full and runs round
# through a column gap: in top run 66 the 336 um from load_slew24077 to load_slew24076 were routed
# over 1,419 um, and the load saw 1.137 ns at sign-off against 1.0. Repair buffers such a net along
# its straight course, where the router detours again. A load over the limit on a net routed more
# than twice its ends' distance apart (and 100 um more) gets a buffer at the point of the route's
# box farthest from both ends, where the detour turns, so that each half has a driver of its own.
proc rld_slew_pins { } {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+.*\(VIOLATED\)\s*$} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc rld_split_detours { block } {
  set dbu [$block getDefUnits]
  set count 0
  foreach name [rld_slew_pins] {
    set iterm [$block findITerm $name]
    if { $iterm == "NULL" || ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $wire == "NULL" || $driver == "" } {
      continue
    }
    lassign [rld_centre $driver] dx dy
    lassign [rld_centre $iterm] lx ly
    if { [$wire getLength] <= 2 * (abs($dx - $lx) + abs($dy - $ly)) + 100 * $dbu } {
      continue
    }
    set box [$wire getBBox]
    set best_reach -1
    foreach x [list [$box xMin] [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box xMax]] {
      foreach y [list [$box yMin] [expr { ([$box yMin] + [$box yMax]) / 2 }] [$box yMax]] {
        set reach [expr { min(abs($x - $dx) + abs($y - $dy), abs($x - $lx) + abs($y - $ly)) }]
        if { $reach > $best_reach } {
          set best_reach $reach
          set best [list $x $y]
        }
      }
    }
    lassign $best x y
    set pin [get_pins "[[$iterm getInst] getName]/[string map {\[ \\\[ \] \\\]} [[$iterm getMTerm] getName]]"]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list [expr { $x / double($dbu) }] \
      [expr { $y / double($dbu) }]] -buffer_name detour_buffer -net_name detour
    incr count
  }
  return $count
}

for { set round 0 } { $round < 2 && [rld_slew_pins] != {} } { incr round } {
  set before [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set before [$net getName] [rld_net_pins $net]
    }
  }
  global_route -start_incremental
  set split [rld_split_detours $block]
  set diodes [rld_edge_diodes $block eco_antenna]
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  puts $report "detour round $round: $split loads over the slew limit given a buffer where their route turns, $diodes antenna diodes added at the macros' edges"
  if { $split == 0 } {
    break
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { [dict exists $before $name] && [dict get $before $name] == [rld_net_pins $net] } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  detailed_route -output_drc $drc_file -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  set margin_nets [rld_margin_diodes $block]
  if { $margin_nets != {} } {
    foreach name $margin_nets {
      set net [$block findNet $name]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $drc_file -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  }
  rld_read_extracted $spef_file
  puts $report [format "detour round %d: %d nets given a diode by antenna repair with a margin, setup WNS %.3f ns, hold WNS %.3f ns, %d limit violations" \
    $round [llength $margin_nets] [rld_worst max] [rld_worst min] [rld_limit_violations]]
}

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

set antenna_nets [rld_antenna_nets [file join $::env(REPORTS_DIR) 6_eco_antennas.log]]
rld_read_extracted $spef_file
puts $report [format "after repair: setup WNS %.3f ns, hold WNS %.3f ns, %d limit violations, %d nets routed again, %d router markers, %d over the antenna ratio" \
  [rld_worst max] [rld_worst min] [rld_limit_violations] $rerouted \
  [llength [rld_marker_nets [file join $::env(REPORTS_DIR) 6_eco_drc.rpt]]] [llength $antenna_nets]]
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
