# Clock arrival trim of the routed top
#
# The tree is balanced on placement estimates, and the routed wires put the top's registers further
# apart: in top run 24 the tree's own estimate spread them 0.225 ns and the extracted wires 0.423 ns,
# the root gate's branch 0.09 ns behind the free-running one and the registers in the crowded logic
# channel latest. Here the routed arrivals are read at the slow corner, and each leaf net whose
# earliest register comes more than ECO_CLOCK_WINDOW before the latest register of the clock gets a
# buffer in front of its registers. Later rounds size those buffers again from the new arrivals, and
# put a second buffer in front of one whose slowest size is still early.
# Only leaf nets whose every load is a register of the clock are trimmed, so the SRAM clock pins,
# the tiles' clock pins and the clock gates keep their place in the tree.

# arrival of the rising clock edge at a pin in a scene, midway between early and late as the flat
# timing check reads it
proc rld_trim_arrival { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if { [regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# leaf nets of the clock's registers at the top: net name -> list of {pin arrival}
proc rld_trim_leaves { block clock scene } {
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if { $cell eq $::env(RLD_SRAM_MASTER) || $cell eq $::env(RLD_TILE_MASTER) } {
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set arrival [rld_trim_arrival $pin $scene]
    if { $arrival eq "" } {
      error "clock trim: no arrival at [get_full_name $pin]"
    }
    dict lappend leaves [[$iterm getNet] getName] [list $iterm $arrival]
  }
  return $leaves
}

# whether every load of a net is a register clock pin among the leaves
proc rld_trim_only_registers { net entries } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr loads
    }
  }
  return [expr { $loads == [llength $entries] }]
}

# buffer sizes from the slowest to the fastest
set ::rld_trim_cells { sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 }

# One round: returns the number of buffers added or sized. The window counts back from the latest
# register that no trim buffer drives, found in the first round and kept.
proc rld_trim_round { block clock scene window round } {
  set leaves [rld_trim_leaves $block $clock $scene]
  if { $round == 0 } {
    set ::rld_trim_latest -1e9
    dict for {name entries} $leaves {
      foreach entry $entries {
        set ::rld_trim_latest [expr { max($::rld_trim_latest, [lindex $entry 1]) }]
      }
    }
  }
  set earliest_allowed [expr { $::rld_trim_latest - $window }]
  set changed 0
  dict for {name entries} $leaves {
    set net [$block findNet $name]
    set times [lmap entry $entries { lindex $entry 1 }]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver ne "" && [string match clock_trim* [$driver getName]] } {
      # a trim buffer of an earlier round: a smaller cell where its registers are still early, a
      # larger one where they passed the latest
      set cells $::rld_trim_cells
      set index [lsearch $cells [[$driver getMaster] getName]]
      if { $early < $earliest_allowed - 0.01 && $index > 0 } {
        set index [expr { $index - 1 }]
      } elseif { $early < $earliest_allowed - 0.01 } {
        # the slowest size is not late enough: a second buffer in front of it
        set input [get_pins [$driver getName]/A]
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $input \
          -location [list [expr { $x / double([$block getDefUnits]) }] [expr { $y / double([$block getDefUnits]) }]] \
          -buffer_name clock_trim_chain -net_name clock_trim
        incr changed
        continue
      } elseif { $late > $::rld_trim_latest + 0.01 && $index < [llength $cells] - 1 } {
        incr index
      } else {
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster [lindex $cells $index]]
      incr changed
      continue
    }
    if { $early >= $earliest_allowed || ![rld_trim_only_registers $net $entries] } {
      continue
    }
    # a buffer in front of the registers, its size from how early they are
    set need [expr { $earliest_allowed - $early }]
    set cell [expr { $need > 0.08 ? "sg13g2_buf_2" : "sg13g2_buf_4" }]
    set pins [lmap entry $entries { set iterm [lindex $entry 0]
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set x 0
    set y 0
    foreach entry $entries {
      lassign [[[lindex $entry 0] getInst] getLocation] ix iy
      set x [expr { $x + $ix }]
      set y [expr { $y + $iy }]
    }
    set dbu [$block getDefUnits]
    set location [list [expr { $x / [llength $entries] / double($dbu) }] [expr { $y / [llength $entries] / double($dbu) }]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name clock_trim -net_name clock_trim
    incr changed
  }
  return $changed
}

# spread of the clock's registers at the top: earliest, latest
proc rld_trim_spread { block clock scene } {
  set times {}
  dict for {name entries} [rld_trim_leaves $block $clock $scene] {
    foreach entry $entries {
      lappend times [lindex $entry 1]
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
