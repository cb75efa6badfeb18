# the kit needs no taps; rows stop short of every macro by its keep-out
cut_rows -halo_width_x $::env(RLD_KEEPOUT) -halo_width_y $::env(RLD_KEEPOUT)

# The tile row holds no cells, so the slivers of rows left in its channels and
# at its ends go too, rather than wait for rails that no strap can reach.
set block [ord::get_db_block]
set tile_bottom ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(RLD_TILE_MASTER) } {
    set y [[$inst getBBox] yMin]
    if { $tile_bottom == "" || $y < $tile_bottom } {
      set tile_bottom $y
    }
  }
}
set keepout [expr { round($::env(RLD_KEEPOUT) * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] > $tile_bottom - $keepout } {
    odb::dbRow_destroy $row
  }
}
