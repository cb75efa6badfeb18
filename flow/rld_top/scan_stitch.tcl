# The top's own chains 16 to 21 are stitched by location after the first
# global placement. pclk has one chain. The core clock's flops fill the other
# five: the free-running branch first, then the branch behind the root gate in
# slabs from south to north. Each chain runs east along the southern half of
# its flops and comes back west along the northern half, so that it starts and
# ends near its ports on the west edge.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set first_chain 16
set chains 6
set max_flops 1000
set column_width [expr { 40 * $dbu }]

proc rld_is_buffer { master } {
  return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

proc rld_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc rld_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# clock tree of a flop: pclk, the free-running core clock or the branch behind
# the root gate
proc rld_clock_tree { inst } {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  for { set step 0 } { $step < 50 && $net != "NULL" } { incr step } {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if { $port == "clk" } {
        return [expr { $gated ? "gated" : "free" }]
      }
      return $port
    }
    set driver [rld_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set cell [$driver getInst]
    if { [$cell getName] == "u_root_gate.u_cell" } {
      set gated 1
    }
    if { [[$driver getMTerm] getName] == "GCLK" } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { [rld_is_buffer [$cell getMaster]] } {
      set net [rld_input_net $cell]
    } else {
      break
    }
  }
  utl::error FLW 811 "no clock port found behind [$inst getName]"
}

# columns of flops, east along the southern half and west along the northern
proc rld_columns { flops east column_width } {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr { [lindex $flop 1] / $column_width }] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [expr { $east ? "-increasing" : "-decreasing" }] [dict keys $columns]] {
    lappend order {*}[lsort -integer [expr { $upward ? "-increasing" : "-decreasing" }] -index 2 \
      [dict get $columns $column]]
    set upward [expr { !$upward }]
  }
  return $order
}

proc rld_out_and_back { flops column_width } {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr { [llength $by_y] / 2 }]
  return [concat [rld_columns [lrange $by_y 0 [expr { $half - 1 }]] 1 $column_width] \
    [rld_columns [lrange $by_y $half end] 0 $column_width]]
}

# every scan flop of the top with its place and tree
set trees [dict create pclk {} free {} gated {}]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend trees [rld_clock_tree $inst] [list $inst $x $y]
}
puts [format "scan: %d pclk flops, %d on the free-running clk branch, %d behind the root gate" \
  [llength [dict get $trees pclk]] [llength [dict get $trees free]] [llength [dict get $trees gated]]]

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that its output reaches no other flop and no chain ends on it.
set second_of [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![string match *.first* [$inst getName]] } {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  foreach iterm [$q_net getITerms] {
    if { [[$iterm getMTerm] getName] == "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] } {
      dict set second_of [$inst getName] [$iterm getInst]
    }
  }
}
set seconds [lmap inst [dict values $second_of] { $inst getName }]

proc rld_pair_stages { order second_of seconds } {
  set paired {}
  foreach flop $order {
    set name [[lindex $flop 0] getName]
    if { $name in $seconds } {
      continue
    }
    lappend paired $flop
    if { [dict exists $second_of $name] } {
      set second [dict get $second_of $name]
      lappend paired [list $second {*}[$second getLocation]]
    }
  }
  return $paired
}

# chain members: pclk alone, then the core clock in equal shares
set core_flops [concat [dict get $trees free] [lsort -integer -index 2 [dict get $trees gated]]]
set core_chains [expr { $chains - 1 }]
set share [expr { int(ceil([llength $core_flops] / double($core_chains))) }]
if { [llength [dict get $trees pclk]] > $max_flops || $share > $max_flops } {
  utl::error FLW 812 "scan: chains would exceed $max_flops flops"
}
set members [list [dict get $trees pclk]]
for { set k 0 } { $k < $core_chains } { incr k } {
  lappend members [lrange $core_flops [expr { $k * $share }] [expr { ($k + 1) * $share - 1 }]]
}

# a second stage joins the chain of its first
set first_name_of [dict create]
dict for {first second} $second_of {
  dict set first_name_of [$second getName] $first
}
set chain_of [dict create]
for { set k 0 } { $k < [llength $members] } { incr k } {
  foreach flop [lindex $members $k] {
    dict set chain_of [[lindex $flop 0] getName] $k
  }
}
for { set k 0 } { $k < [llength $members] } { incr k } {
  set kept {}
  foreach flop [lindex $members $k] {
    set name [[lindex $flop 0] getName]
    if { [dict exists $first_name_of $name] && [dict get $chain_of [dict get $first_name_of $name]] != $k } {
      set target [dict get $chain_of [dict get $first_name_of $name]]
      lset members $target [concat [lindex $members $target] [list $flop]]
      continue
    }
    lappend kept $flop
  }
  lset members $k $kept
}

proc rld_net_of { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# tie cells and buffers left without a load once scan_out is taken from them
proc rld_sweep_constant { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if { ![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master] } {
      return
    }
    set upstream "NULL"
    if { [string match sg13g2_buf_* $master] } {
      set upstream [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# stitch
# Where a chain passes from the free-running branch to the gated one, a latch
# open while the launching clock is low holds the data for half a shift cycle,
# so that skew between the two branches cannot break hold.
set lockups 0
for { set k 0 } { $k < [llength $members] } { incr k } {
  set chain [expr { $first_chain + $k }]
  set flops [lindex $members $k]
  set segments {}
  foreach tree { pclk free gated } {
    set part {}
    foreach flop $flops {
      if { [rld_clock_tree [lindex $flop 0]] == $tree } {
        lappend part $flop
      }
    }
    if { $part != {} } {
      lappend segments [rld_pair_stages [rld_out_and_back $part $column_width] $second_of $seconds]
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  set previous_flop ""
  set count 0
  foreach segment $segments {
    if { $previous_flop != "" } {
      set next_flop [lindex $segment 0 0]
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$chain"]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$chain"]
      set tie_net [odb::dbNet_create $block "scan_lockup_reset_$chain"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_q_$chain"]
      [$latch findITerm Q] connect $previous
      lassign [$previous_flop getLocation] x0 y0
      lassign [$next_flop getLocation] x1 y1
      foreach cell [list $latch $tie] {
        $cell setLocation [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]
        $cell setPlacementStatus PLACED
      }
      incr lockups
    }
    foreach flop $segment {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $previous
      set previous [rld_net_of $block [$inst findITerm Q] "scan_[$inst getName]"]
      set previous_flop $inst
      incr count
    }
  }

  # the chain's last flop drives scan_out in place of the RTL's constant
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  rld_sweep_constant $tied
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm X] connect $port_net
  $scan_out connect $port_net
  lassign [$previous_flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain holds $count flops in [llength $segments] segments"
}
puts "scan: $lockups lockup latches"
global_connect
