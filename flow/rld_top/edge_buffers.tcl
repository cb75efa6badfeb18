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

# output ports farther from their driver than the longest wire that repair allows
# Repair leaves the wire from a rebuffered driver to its port uncut: scan_out[12] ran 1.56 mm from
# a buffer beside tile 3 to the west edge, with a slew of 1.041 ns at the port (top run 16). Such a
# port gets a buffer half way along.
proc rld_far_outputs { block reach } {
  set dbu [$block getDefUnits]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set box [$bterm getBBox]
    set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      lassign [rld_centre $iterm] driver_x driver_y
      if { (abs($port_x - $driver_x) + abs($port_y - $driver_y)) / double($dbu) > $reach } {
        lappend found [list [$net getName] [expr { ($port_x + $driver_x) / 2.0 / $dbu }] \
          [expr { ($port_y + $driver_y) / 2.0 / $dbu }]]
      }
    }
  }
  return $found
}

proc rld_buffer_far_outputs { block reach } {
  set found [rld_far_outputs $block $reach]
  foreach item $found {
    lassign $item name x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -location [list $x $y] \
      -buffer_name far_output_buffer -net_name far_output
  }
  return [llength $found]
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
      if { (abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu) > $::env(RLD_TILE_INPUT_REACH) } {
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

