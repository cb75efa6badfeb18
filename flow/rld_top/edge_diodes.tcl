# antenna diodes at the macros' edges
# The kit's antenna rule counts a gate's wire layer by layer until a diffusion joins it, and in the
# GDS the wire and gates inside the tiles and the SRAMs count with the top's. The router's antenna
# check reads the macros' abstracts and does not see them that way, so a diode stands beside every
# input of a tile or an SRAM and beside every gate that a tile output drives. Each such gate then
# meets a diffusion on the top's lowest layers.
# rld_edge_diodes adds only the diodes that are missing, so that it can run again after each repair:
# a repair that puts a buffer in front of a macro pin, or behind a tile output, leaves the pin or the
# new buffer on a net without its diode. The caller runs global_connect and detailed_placement.

# largest distance (um, x + y) at which a diode on the same net counts as beside its pin or gate:
# from the diode's place in front of a macro pin, or from a gate's origin. In front of an SRAM's 282
# inputs, legalisation moved diodes up to 32 um back from their places.
set ::rld_diode_pin_reach [expr { $::env(RLD_KEEPOUT) + 30 }]
set ::rld_diode_gate_reach 10

proc rld_is_diode { inst } {
  return [expr { [[$inst getMaster] getName] eq "sg13g2_antennanp" }]
}

proc rld_is_edge_macro { inst } {
  return [expr { [[$inst getMaster] getName] in [list $::env(RLD_TILE_MASTER) $::env(RLD_SRAM_MASTER)] }]
}

proc rld_signal_net { net } {
  return [expr { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ni { POWER GROUND } }]
}

# 1 if the net holds a diode whose origin lies within reach (um) of the point (database units)
proc rld_diode_near { net x y reach dbu } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![rld_is_diode $inst] } {
      continue
    }
    lassign [$inst getLocation] dx dy
    if { abs($dx - $x) + abs($dy - $y) <= $reach * $dbu } {
      return 1
    }
  }
  return 0
}

# 1 if a tie cell within reach of the point drives the net
# A pin held by a tie cell beside it has that cell's output drain, a diffusion joined on Metal1, as
# its protection. The SRAMs' byte masks and self-test inputs are tied so (2,472 pins); with diodes
# on them as well, the repair of the global route stage put 2,480 buffers behind the tie cells for
# the wire to the diodes.
proc rld_tied_beside { net x y dbu } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] tx ty
      return [expr { abs($tx - $x) + abs($ty - $y) <= $::rld_diode_pin_reach * $dbu }]
    }
  }
  return 0
}

# where a diode for a macro pin goes: in front of the pin, just outside the macro's keep-out, on the
# side of the macro that the pin lies on
proc rld_pin_diode_site { iterm master dbu } {
  set pin [$iterm getBBox]
  set box [[$iterm getInst] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set gap [expr { round(($::env(RLD_KEEPOUT) + 2) * $dbu) }]
  set sides [list \
    [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $gap - [$master getHeight] }]] \
    [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $gap }]] \
    [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $gap - [$master getWidth] }] $y] \
    [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $gap }] $y]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

# the pins and gates that want a diode, each as {iterm x y reach}: x and y are where the diode goes
# and where a present one is looked for
proc rld_diode_targets { block master } {
  set dbu [$block getDefUnits]
  set targets {}
  foreach inst [$block getInsts] {
    if { ![rld_is_edge_macro $inst] } {
      continue
    }
    set tile [expr { [[$inst getMaster] getName] eq $::env(RLD_TILE_MASTER) }]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![rld_signal_net $net] } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lassign [rld_pin_diode_site $iterm $master $dbu] x y
        if { ![rld_tied_beside $net $x $y $dbu] } {
          lappend targets [list $iterm $x $y $::rld_diode_pin_reach]
        }
      } elseif { $tile && [$iterm isOutputSignal] } {
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          if { [$sink isInputSignal] && [[$cell getMaster] getType] eq "CORE" && ![rld_is_diode $cell] } {
            lassign [$cell getLocation] x y
            lappend targets [list $sink $x $y $::rld_diode_gate_reach]
          }
        }
      }
    }
  }
  return $targets
}

proc rld_missing_diodes { block } {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDefUnits]
  set missing {}
  foreach target [rld_diode_targets $block $master] {
    lassign $target iterm x y reach
    if { ![rld_diode_near [$iterm getNet] $x $y $reach $dbu] } {
      lappend missing $target
    }
  }
  return $missing
}

# adds the missing diodes, named PREFIX_N, and returns how many
proc rld_edge_diodes { block prefix } {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set count 0
  set index 0
  foreach target [rld_missing_diodes $block] {
    lassign $target iterm x y
    while { [$block findInst "${prefix}_$index"] != "NULL" } {
      incr index
    }
    set diode [odb::dbInst_create $block $master "${prefix}_$index"]
    [$diode findITerm A] connect [$iterm getNet]
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr count
  }
  return $count
}

# antenna repair with a margin
# The router's antenna check reads less metal than the kit's deck does in the GDS: a net from an
# inverter to an inverter 620 um away read 187 on TopMetal1 there and 230 in the deck, against 200.
# This repair keeps RLD_ANTENNA_MARGIN percent below the allowed ratios, with diodes alone, and
# returns the nets that got a diode, which the caller routes again.
proc rld_margin_diodes { block } {
  set known [dict create]
  foreach inst [$block getInsts] {
    if { [rld_is_diode $inst] } {
      dict set known [$inst getName] 1
    }
  }
  repair_antennas -diode_only -ratio_margin $::env(RLD_ANTENNA_MARGIN)
  set nets {}
  foreach inst [$block getInsts] {
    if { [rld_is_diode $inst] && ![dict exists $known [$inst getName]] } {
      set net [[$inst findITerm A] getNet]
      if { $net != "NULL" } {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}
