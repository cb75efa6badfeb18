set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scene [lindex [sta::scenes] 0]
set corner [$scene name]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] edge_buffers.tcl]

# late arrival of a rising clock edge at a pin, at the slow corner
proc rld_arrival { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if { [regexp {\^\) r [-\d.]+:([-\d.]+)} $text -> late] } {
    return $late
  }
  return ""
}

# SRAM clocks ahead of their registers
# Each SRAM clock pin hangs on the clock net whose driver is nearest the pin
# among those that reach it about CTS_SRAM_ADVANCE ns before the mean arrival
# at the SRAM's read registers, through a buffer of its own beside the pin.
# The advance covers the SRAM's input hold and adds to the read path's margin.
set advance $::env(CTS_SRAM_ADVANCE)
set buffer_delay 0.25
set wire_delay 0.0004
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(RLD_SRAM_MASTER) && [$inst findITerm A_CLK] != "NULL"
       && [[$inst findITerm A_CLK] getNet] == "NULL" } {
    lappend srams $inst
  }
}

# clock nets under the gated root, driven by tree buffers, with room for one more load
# The root gate's own net is no candidate: a weak gate cell would drive the SRAMs' long wires. The
# walk follows buffers only, so the tree must have no inverters (CTS_ARGS), since an SRAM hung behind
# an odd number of them would take the falling edge.
set candidates {}
set queue [list [$block findNet [[odb::dbStringProperty_find [lindex $srams 0] rld_clock_net] getValue]]]
while { $queue != {} } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    incr loads
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      error "cts: inverter [$load getName] in the gated clock tree; the SRAM clock hookup needs a tree of buffers"
    }
    if { [string match sg13g2_buf_* $master] } {
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  # Only strong drivers take an SRAM's wire: a sg13g2_buf_1 that drove one reached 0.54 ns of slew
  # and put its branch's registers 0.57 ns behind the mean (top run 11).
  if { $loads < 8 && [[[$driver getInst] getMaster] getName] in { sg13g2_buf_8 sg13g2_buf_16 } } {
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend candidates [list $net [rld_arrival $driver_pin $scene] {*}[rld_centre $driver]]
  }
}
if { $candidates == {} } {
  error "cts: no clock net under the gated root can take an SRAM clock buffer"
}

# the nearest candidate whose estimated arrival at the pin lies within 0.1 ns of the goal, or else the
# one nearest the goal, nearer drivers first
# A penalty on distance alone let the ring's first SRAM take a net 0.46 ns late beside its pin over one
# on time farther off, which left its read 0.16 ns ahead of its registers and -0.03 ns at 5.714 ns
# (grade top run 7).
proc rld_choose { candidates pin_x pin_y goal dbu } {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    if { $arrival == "" || [llength [$net getITerms]] > 8 } {
      continue
    }
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
    set estimate [expr { $arrival + $::rld_buffer_delay + $::rld_wire_delay * $distance }]
    set miss [expr { abs($estimate - $goal) }]
    set cost [expr { $miss <= 0.1 ? 0.0005 * $distance : 1.0 + $miss + 0.0005 * $distance }]
    if { $best == "" || $cost < $best_cost } {
      set best [list $net $estimate]
      set best_cost $cost
    }
  }
  return $best
}
set ::rld_buffer_delay $buffer_delay
set ::rld_wire_delay $wire_delay

set plan [dict create]
foreach sram $srams {
  set registers {}
  foreach iterm [$sram getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] && [[[$load getInst] getMaster] isSequential] } {
        lappend registers [rld_arrival [get_pins [[$load getInst] getName]/CLK] $scene]
      }
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$registers] / [llength $registers] }]
  set target [expr { $mean - $advance }]
  lassign [rld_centre [$sram findITerm A_CLK]] pin_x pin_y
  lassign [rld_choose $candidates $pin_x $pin_y $target $dbu] net estimate
  set name [$sram getName]
  [$sram findITerm A_CLK] connect $net
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/A_CLK] \
    -location [list [expr { $pin_x / double($dbu) }] [expr { $pin_y / double($dbu) }]] \
    -buffer_name sram_clock_buffer -net_name sram_clock]
  dict set plan $name [list $mean $target $estimate [$block findInst [get_name $buffer]] $pin_x $pin_y]
}
detailed_placement
estimate_parasitics -placement

# Rounds of correction move a buffer whose pin misses its target by more than 0.1 ns to another net,
# with the goal shifted by the estimate's error. Each pin keeps the net on which it came nearest its
# target, since a move can miss by more than the net it left (grade top run 9).
set tried [dict create]
for { set round 0 } { $round < 5 } { incr round } {
  set moved 0
  dict for {name entry} $plan {
    lassign $entry mean target estimate buffer pin_x pin_y
    set input [$buffer findITerm A]
    set error [expr { [rld_arrival [get_pins $name/A_CLK] $scene] - $target }]
    if { ![dict exists $tried $name] || abs($error) < abs([lindex [dict get $tried $name] 1]) } {
      dict set tried $name [list [$input getNet] $error]
    }
    if { abs($error) <= 0.1 || $round == 4 } {
      continue
    }
    set old [$input getNet]
    $input disconnect
    lassign [rld_choose $candidates $pin_x $pin_y [expr { $estimate - $error }] $dbu] net estimate
    if { $net == "" } {
      $input connect $old
      continue
    }
    $input connect $net
    dict set plan $name [list $mean $target $estimate $buffer $pin_x $pin_y]
    incr moved
  }
  estimate_parasitics -placement
  puts "cts: round $round moved $moved SRAM clock buffers"
}
# a net keeps to eight loads, the library's fanout limit (grade top run 11 gave one a ninth)
set returned 0
dict for {name entry} $plan {
  set input [[lindex $entry 3] findITerm A]
  set best [lindex [dict get $tried $name] 0]
  if { [$input getNet] != $best && [llength [$best getITerms]] <= 8 } {
    $input disconnect
    $input connect $best
    incr returned
  }
}
estimate_parasitics -placement
puts "cts: $returned SRAM clock buffers returned to the net nearest their target"
set report_rows {}
dict for {name entry} $plan {
  lassign $entry mean target estimate buffer
  lappend report_rows [list $name $mean $target [[[$buffer findITerm A] getNet] getName]]
}

# port budgets follow the tree
# The constraints are read again once the tree stands, so that every port delay counts from the
# mean clock arrival at the registers, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the port buffers stay through repair, since sign-off wants a buffer at every port
# A port buffer that placement drew away from its port goes back beside it first, so that repair
# can cut the long wire in front of it. The buffer of scan_out[12] stood 1.56 mm away beside tile
# 3, and its port saw 1.041 ns of slew at sign-off's corner (top run 16).
set core [$block getCoreArea]
set returned 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set cell [[lindex [$net getITerms] 0] getInst]
  if { ![string match sg13g2_buf_* [[$cell getMaster] getName]] } {
    continue
  }
  set box [$bterm getBBox]
  set port_x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$cell getMaster] getWidth]) }]
  set port_y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight]) }]
  lassign [$cell getLocation] x y
  if { abs($x - $port_x) + abs($y - $port_y) > $::env(RLD_PORT_BUFFER_REACH) * $dbu } {
    $cell setLocation $port_x $port_y
    incr returned
  }
  set_dont_touch [get_cells [$cell getName]]
}
puts "cts: $returned port buffers returned beside their ports"
# Long wires are cut first: the router's timer read 0.40 ns of slew at the end of a 1.4 mm net that
# sign-off read at 1.18 ns (top run 8), so no wire is left longer than RLD_MAX_WIRE_LENGTH.
repair_design -max_wire_length $::env(RLD_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)
# No power recovery at this level: before the repair the clock gates' enables missed by up to 0.373
# ns and recovery gave nothing (top run 24); after it, recovery took 643 cells down for no measurable
# power and left 15 overfull gcells in the global route against 10 (top run 28).
repair_timing_helper

# buffers beside far tile inputs, kept through later repairs
set tile_buffers [rld_buffer_tile_inputs $block]
set cells [get_cells -quiet tile_input_buffer*]
if { [llength $cells] } {
  set_dont_touch $cells
}
puts "cts: $tile_buffers tile inputs given a buffer beside the pin"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# antenna diodes beside the macros' inputs and the gates that the tiles drive (edge_diodes.tcl)
source [file join [file dirname [info script]] edge_diodes.tcl]
set diodes [rld_edge_diodes $block edge_antenna]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: $diodes antenna diodes at the macros' edges"

# insertion delay and skew: the top's registers, the SRAM clock pins and the tiles' registers
set report [open [file join $::env(WORK_HOME) reports clock_tree.txt] w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  puts $report [format "%s at %s: mean insertion delay at the top's registers %.3f ns" $clock_name $corner \
    [mean_clock_arrival $clock_name $corner]]
  with_output_to_variable text [list report_clock_latency -clock $clock_name -scenes $corner -digits 3]
  puts $report $text
}
puts $report [format "%-44s %8s %8s %8s  %s" "SRAM" registers target arrival "hung on"]
foreach row $report_rows {
  lassign $row name mean target net
  puts $report [format "%-44s %8.3f %8.3f %8.3f  %s" $name $mean $target \
    [rld_arrival [get_pins $name/A_CLK] $scene] $net]
}

# the tiles' registers: the arrival at the tile's clock pin and the view's insertion delay behind it
# (max_clock_tree_path of the slow view, at the pin's slew)
set view [open $::env(RLD_TILE_SLOW_LIB)]
set text [read $view]
close $view
regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
regexp "lu_table_template\\($template\\)\\s*\\{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> slews
set slews [split $slews ,]
set values [split $values ,]
proc rld_interpolate { slews values slew } {
  for { set k 1 } { $k < [llength $slews] - 1 && [lindex $slews $k] < $slew } { incr k } {}
  set s0 [lindex $slews [expr { $k - 1 }]]
  set s1 [lindex $slews $k]
  set v0 [lindex $values [expr { $k - 1 }]]
  set v1 [lindex $values $k]
  return [expr { $v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0) }]
}
puts $report [format "%-44s %8s %8s %8s %8s" "tile" pin slew inside registers]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(RLD_TILE_MASTER) } {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set pin_arrival [rld_arrival $pin $scene]
  set slew [get_property $pin slew_max]
  set inside [rld_interpolate $slews $values $slew]
  puts $report [format "%-44s %8.3f %8.3f %8.3f %8.3f" $name $pin_arrival $slew $inside [expr { $pin_arrival + $inside }]]
}
with_output_to_variable text [list report_clock_skew -digits 3]
puts $report $text
close $report

# slack after the repair, from placement estimates
puts [format "cts: setup WNS %.3f ns, hold WNS %.3f ns after repair" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
