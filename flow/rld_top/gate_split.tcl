# Register-level clock gates whose registers lie far apart get a copy for
# each group of nearby registers. The tree builder hangs a gate's registers
# on one subtree, so a spread group arrives late (top run 51: the registers
# of one FIFO entry lay up to 1,100 um apart and came 0.50 ns after the
# earliest register of the clock).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr { round($::env(CLONE_GATE_REACH) * $dbu) }]

proc rld_span { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }] \
    [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
}

proc rld_group_centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

# halves at the median along the wider side until each group fits the reach
proc rld_groups { iterms reach } {
  lassign [rld_span $iterms] dx dy
  if { $dx + $dy <= $reach || [llength $iterms] < 2 } {
    return [list $iterms]
  }
  set axis [expr { $dx >= $dy ? 0 : 1 }]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr { [lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis] }
  }} $axis] $iterms]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [rld_groups [lrange $sorted 0 [expr { $half - 1 }]] $reach] \
    [rld_groups [lrange $sorted $half end] $reach]]
}

set root_gate [[$block findBTerm clk] getNet]
set gates 0
set copies 0
foreach gate [$block getInsts] {
  if { [[$gate getMaster] getName] != "sg13g2_slgcp_1" } {
    continue
  }
  set clock_in [[$gate findITerm CLK] getNet]
  if { $clock_in == $root_gate } {
    continue
  }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] < 2 } {
    continue
  }
  set groups [rld_groups $sinks $reach]
  if { [llength $groups] < 2 } {
    continue
  }
  incr gates

  # the group nearest the gate keeps it
  lassign [$gate getLocation] gate_x gate_y
  set best 0
  set best_distance -1
  for { set k 0 } { $k < [llength $groups] } { incr k } {
    lassign [rld_group_centre [lindex $groups $k]] x y
    set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $k
      set best_distance $distance
    }
  }
  for { set k 0 } { $k < [llength $groups] } { incr k } {
    if { $k == $best } {
      continue
    }
    incr copies
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$k"]
    foreach iterm [$gate getITerms] {
      set pin_net [$iterm getNet]
      if { [$iterm isOutputSignal] || [$iterm isSpecial] || $pin_net == "NULL" } {
        continue
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_split$k"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm [lindex $groups $k] {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[rld_group_centre [lindex $groups $k]]
    $copy setPlacementStatus PLACED
  }
}
utl::info FLW 828 "$gates register-level clock gates with registers over $::env(CLONE_GATE_REACH) um apart split into $copies more"
