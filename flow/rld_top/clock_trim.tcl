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

# buffer sizes from the slowest to the fastest
set ::rld_trim_cells { sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 }

# Trim buffers once given a larger cell for their slew are delayed by a buffer in front from then on.
# Made smaller again, they swung between two sizes in the last rounds: inside the window with a slow
# edge, then sharpened and early again (top run 60: 0.240 ns in the trim, 0.307 ns once the repair passes sharpened them).
set ::rld_trim_sharpened [dict create]

# A trim buffer of an earlier round gets a larger cell where its edge is slower than the tree's leaves
# aim at or its sinks passed the latest, a smaller one where they are still early, and a second
# buffer in front where it is the smallest already. Returns whether it changed.
proc rld_trim_adjust { block driver early late earliest_allowed latest } {
  set cells $::rld_trim_cells
  set index [lsearch $cells [[$driver getMaster] getName]]
  set slew [get_property [get_pins [$driver getName]/X] slew_max]
  set sharpened [dict exists $::rld_trim_sharpened [$driver getName]]
  if { $slew > $::env(ECO_CLOCK_MAX_SLEW) && $index < [llength $cells] - 1 } {
    # a slow edge at the registers comes first, since sign-off bounds the clock slew
    dict set ::rld_trim_sharpened [$driver getName] 1
    incr index
  } elseif { $early < $earliest_allowed - 0.01 && $index > 0 && !$sharpened } {
    incr index -1
  } elseif { $early < $earliest_allowed - 0.01 } {
    lassign [$driver getLocation] x y
    set dbu [$block getDefUnits]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$driver getName]/A] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clock_trim_chain -net_name clock_trim
    return 1
  } elseif { $late > $latest + 0.01 && $index < [llength $cells] - 1 } {
    incr index
  } else {
    return 0
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $cells $index]]
  return 1
}

# a new trim buffer in front of the given sinks, its size from how early they are
proc rld_trim_insert { block iterms need } {
  set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set x 0
  set y 0
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [rld_trim_place $iterm] ix iy
    set x [expr { $x + $ix }]
    set y [expr { $y + $iy }]
    lappend xs $ix
    lappend ys $iy
  }
  set dbu [$block getDefUnits]
  # sinks far apart need a stronger buffer for the slew of its longer net
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  set cell [expr { $span > 300 ? "sg13g2_buf_8" : ($span > 100 || $need <= 0.08 ? "sg13g2_buf_4" : "sg13g2_buf_2") }]
  set location [list [expr { $x / [llength $iterms] / double($dbu) }] [expr { $y / [llength $iterms] / double($dbu) }]]
  insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name clock_trim -net_name clock_trim
}

# place of a sink: the cell's origin, or the middle of a block's pin (edge_buffers.tcl)
proc rld_trim_place { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    return [rld_centre $iterm]
  }
  return [$inst getLocation]
}

# the driver of a net, or ""
proc rld_trim_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# One round of the trim, with the number of buffers added or sized. The placement estimates that
# balanced the tree leave the routed registers further apart, so early registers get a buffer in front
# of them, and each tile's clock pin one in front of it where it is early against the others. The
# windows count back from the latest register and the latest tile pin after the first round, which
# gives the leaves of the latest registers a larger buffer. SRAM clock pins and clock gates keep their
# place in the tree.
proc rld_trim_round { block clock scene window tile_window round } {
  set leaves [rld_trim_leaves $block $clock $scene]
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(RLD_TILE_MASTER) } {
      set iterm [$inst findITerm clk]
      dict set tiles [$inst getName] [list $iterm [rld_trim_arrival [get_pins [$inst getName]/clk] $scene]]
    }
  }
  # the first round takes the latest registers in: their leaf drivers get the next larger buffer
  if { $round == 0 } {
    set latest -1e9
    dict for {name entries} $leaves {
      foreach entry $entries {
        set latest [expr { max($latest, [lindex $entry 1]) }]
      }
    }
    set changed 0
    dict for {name entries} $leaves {
      set times [lmap entry $entries { lindex $entry 1 }]
      set driver [rld_trim_driver [$block findNet $name]]
      if { [tcl::mathfunc::max {*}$times] < $latest - $::env(ECO_CLOCK_PULL_IN) || $driver eq ""
           || ![regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> size] || $size >= 16 } {
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr { $size * 2 }]]
      incr changed
    }
    return $changed
  }
  if { $round == 1 } {
    set ::rld_trim_latest -1e9
    dict for {name entries} $leaves {
      foreach entry $entries {
        set ::rld_trim_latest [expr { max($::rld_trim_latest, [lindex $entry 1]) }]
      }
    }
    set ::rld_trim_tile_latest -1e9
    dict for {name entry} $tiles {
      set ::rld_trim_tile_latest [expr { max($::rld_trim_tile_latest, [lindex $entry 1]) }]
    }
  }
  set earliest_allowed [expr { $::rld_trim_latest - $window }]
  set changed 0
  dict for {name entries} $leaves {
    set net [$block findNet $name]
    set times [lmap entry $entries { lindex $entry 1 }]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set driver [rld_trim_driver $net]
    if { $driver ne "" && [string match clock_trim* [$driver getName]] } {
      incr changed [rld_trim_adjust $block $driver $early $late $earliest_allowed $::rld_trim_latest]
    } elseif { $early < $earliest_allowed } {
      # only the early registers of the leaf, so that its late ones keep their place
      set early_iterms {}
      foreach entry $entries {
        if { [lindex $entry 1] < $earliest_allowed } {
          lappend early_iterms [lindex $entry 0]
        }
      }
      rld_trim_insert $block $early_iterms [expr { $earliest_allowed - $early }]
      incr changed
    }
  }

  # the tiles' clock pins among themselves
  set tile_allowed [expr { $::rld_trim_tile_latest - $tile_window }]
  dict for {name entry} $tiles {
    lassign $entry iterm arrival
    set driver [rld_trim_driver [$iterm getNet]]
    if { $driver ne "" && [string match clock_trim* [$driver getName]] } {
      incr changed [rld_trim_adjust $block $driver $arrival $arrival $tile_allowed $::rld_trim_tile_latest]
    } elseif { $arrival < $tile_allowed } {
      set old_net [$iterm getNet]
      rld_trim_insert $block [list $iterm] [expr { $tile_allowed - $arrival }]
      # the antenna diode beside the pin follows it to the new net
      foreach load [$old_net getITerms] {
        if { [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp" } {
          $load disconnect
          $load connect [$iterm getNet]
        }
      }
      incr changed
    }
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

# trim buffers whose edge is slower than the leaves' aim, which a trim round can leave behind when it
# makes a buffer smaller to delay its registers and no round follows
proc rld_trim_slow_edges { block } {
  set slow {}
  foreach inst [$block getInsts] {
    if { ![string match clock_trim* [$inst getName]] } {
      continue
    }
    set index [lsearch $::rld_trim_cells [[$inst getMaster] getName]]
    if { $index >= 0 && $index < [llength $::rld_trim_cells] - 1
         && [get_property [get_pins [$inst getName]/X] slew_max] > $::env(ECO_CLOCK_MAX_SLEW) } {
      lappend slow $inst
    }
  }
  return $slow
}

# the next larger cell for each of them, as sign-off bounds the clock slew
proc rld_trim_sharpen { block } {
  set count 0
  foreach inst [rld_trim_slow_edges $block] {
    set index [lsearch $::rld_trim_cells [[$inst getMaster] getName]]
    $inst swapMaster [[ord::get_db] findMaster [lindex $::rld_trim_cells [expr { $index + 1 }]]]
    dict set ::rld_trim_sharpened [$inst getName] 1
    incr count
  }
  return $count
}
