proc rld_snap { value grid origin } {
  set snapped [expr { $origin + ceil(($value - $origin) / $grid - 1e-6) * $grid }]
  return [expr { round($snapped * 1000) / 1000.0 }]
}

proc rld_master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 801 "no LEF macro named $name is loaded"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# the rows carry the site once the floorplan exists; before, the flow names it
proc rld_site { } {
  set rows [[ord::get_db_block] getRows]
  if { $rows != {} } {
    return [[lindex $rows 0] getSite]
  }
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      return $site
    }
  }
  utl::error FLW 806 "no site named $::env(PLACE_SITE)"
}

# Every size derives from the LEF views and the band settings, so that the
# floorplan, macro and pin hooks all see the same outline.
proc rld_outline { } {
  lassign [rld_master_size $::env(RLD_SRAM_MASTER)] sram_w sram_h
  lassign [rld_master_size $::env(RLD_TILE_MASTER)] tile_w tile_h
  set site [rld_site]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_h [expr { [$site getHeight] / double($dbu) }]
  set site_w [expr { [$site getWidth] / double($dbu) }]

  set margin $::env(RLD_CORE_MARGIN)
  set core_x0 [rld_snap $margin $site_w 0]
  set core_y0 [rld_snap $margin $row_h 0]
  set halo_x $::env(RLD_KEEPOUT)
  set halo_y $::env(RLD_KEEPOUT)
  set gap $::env(RLD_SRAM_COLUMN_GAP)
  set tile_channel $::env(RLD_TILE_CHANNEL)
  set sram_span [expr { 3 * $sram_w + 2 * $gap }]
  set tile_span [expr { 4 * $tile_w + 3 * $tile_channel }]
  set need_w [expr { max($sram_span + 2 * ($halo_x + $::env(RLD_SIDE_STRIP)), $tile_span) + 2 * $margin }]

  # a die too narrow for the macros gets a taller south band
  set south $::env(RLD_SOUTH_BAND)
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set row(1) [rld_snap [expr { $core_y0 + $south + $halo_y }] $row_h $core_y0]
    set row(2) [rld_snap [expr { $row(1) + $sram_h + 2 * $halo_y }] $row_h $core_y0]
    set row(3) [rld_snap [expr { $row(2) + $sram_h + $::env(RLD_SRAM_CHANNEL) }] $row_h $core_y0]
    set row(4) [rld_snap [expr { $row(3) + $sram_h + 2 * $halo_y }] $row_h $core_y0]
    set feeder_y [expr { $row(4) + $sram_h + $halo_y }]
    set core_y1 [rld_snap [expr { $feeder_y + $::env(RLD_FEEDER_BAND) + $halo_y + $tile_h }] $row_h $core_y0]
    set tile_y [expr { $core_y1 - $tile_h }]
    set die_h [expr { $core_y1 + $margin }]
    set die_w [expr { $::env(RLD_ASPECT) * $die_h }]
    if { $die_w >= $need_w } {
      break
    }
    set south [expr { $south + $need_w / $::env(RLD_ASPECT) - $die_h }]
  }
  set die_w [expr { round($die_w * 200) / 200.0 }]
  set core_x1 [expr { $core_x0 + floor(($die_w - $margin - $core_x0) / $site_w) * $site_w }]
  set core_x1 [expr { round($core_x1 * 1000) / 1000.0 }]
  set core_w [expr { $core_x1 - $core_x0 }]

  # spare width widens the column gaps, which carry the SRAM band's vertical wires
  set strip [expr { $halo_x + $::env(RLD_SIDE_STRIP) }]
  set gap [expr { max($gap, ($core_w - 3 * $sram_w - 2 * $strip) / 2) }]
  set sram_span [expr { 3 * $sram_w + 2 * $gap }]
  set sram_x [rld_snap [expr { $core_x0 + ($core_w - $sram_span) / 2 }] $site_w $core_x0]
  set tile_x [rld_snap [expr { $core_x0 + ($core_w - $tile_span) / 2 }] $site_w $core_x0]
  set columns {}
  for { set k 0 } { $k < 3 } { incr k } {
    lappend columns [rld_snap [expr { $sram_x + $k * ($sram_w + $gap) }] $site_w $core_x0]
  }
  set tiles {}
  for { set k 0 } { $k < 4 } { incr k } {
    lappend tiles [rld_snap [expr { $tile_x + $k * ($tile_w + $tile_channel) }] $site_w $core_x0]
  }

  return [dict create die [list 0 0 $die_w $die_h] \
    core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    south [list $core_y0 [expr { $row(1) - $halo_y }]] \
    sram_rows [list $row(1) $row(2) $row(3) $row(4)] sram_columns $columns \
    sram_size [list $sram_w $sram_h] \
    feeder [list $feeder_y [expr { $tile_y - $halo_y }]] \
    tile_y $tile_y tile_columns $tiles tile_size [list $tile_w $tile_h] \
    halo [list $halo_x $halo_y]]
}
