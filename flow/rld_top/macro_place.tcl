source [file join [file dirname [info script]] outline.tcl]

proc rld_instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return $found
}

# generate loops name the copies, so order by the last index in each name
proc rld_by_index { insts } {
  set keyed {}
  foreach inst $insts {
    set indexes [regexp -all -inline {\d+} [$inst getName]]
    lappend keyed [list [lindex $indexes end] [$inst getName] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }]
}

# The flow sources this file in its own scope and reads its halo variables
# afterwards, so the placement runs inside a procedure.
proc rld_place_macros { } {
  set outline [rld_outline]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # SRAM slots, south to north and west to east
  set ring {}
  set window {}
  foreach inst [rld_by_index [rld_instances_of $::env(RLD_SRAM_MASTER)]] {
    if { [string match $::env(RLD_RING_PATTERN) [$inst getName]] } {
      lappend ring $inst
    } else {
      lappend window $inst
    }
  }
  if { [llength $ring] != 4 || [llength $window] != 8 } {
    utl::error FLW 803 "expected 4 ring and 8 window SRAMs, found [llength $ring] and [llength $window]"
  }

  # Rows 1 and 3 keep the pins on the south edge (R0), rows 2 and 4 are
  # mirrored (MX) so that each row faces the logic beside it. The last ring
  # SRAM takes the east slot of row 2, nearest the companion stream pins.
  set slots {
    {1 0} {1 1} {1 2} {2 2}
    {2 0} {2 1} {3 0} {3 1} {3 2} {4 0} {4 1} {4 2}
  }
  set orientation {1 R0 2 MX 3 R0 4 MX}
  foreach inst [concat $ring $window] slot $slots {
    lassign $slot row column
    set x [lindex [dict get $outline sram_columns] $column]
    set y [lindex [dict get $outline sram_rows] [expr { $row - 1 }]]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [dict get $orientation $row] -exact
    $inst setPlacementStatus FIRM
  }

  # lane tiles west to east, pins down to the feeder band
  set tile_y [dict get $outline tile_y]
  set tiles [rld_by_index [rld_instances_of $::env(RLD_TILE_MASTER)]]
  if { [llength $tiles] != 4 } {
    utl::error FLW 804 "expected 4 lane tiles, found [llength $tiles]"
  }
  foreach inst $tiles x [dict get $outline tile_columns] {
    place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
  }

  # The whole tile row, channels included, is closed to cells. The rows are cut
  # around each macro by its keep-out at the tapcell step.
  lassign [dict get $outline halo] halo_x halo_y
  lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
  odb::dbBlockage_create $block [expr { round($core_x0 * $dbu) }] \
    [expr { round(($tile_y - $halo_y) * $dbu) }] \
    [expr { round($core_x1 * $dbu) }] [expr { round($core_y1 * $dbu) }]
}

rld_place_macros
