source [file join [file dirname [info script]] outline.tcl]

set outline [rld_outline]
set ::env(DIE_AREA) [dict get $outline die]
set ::env(CORE_AREA) [dict get $outline core]

lassign [dict get $outline die] x0 y0 die_w die_h
lassign [dict get $outline south] south_y0 south_y1
lassign [dict get $outline feeder] feeder_y0 feeder_y1
puts [format "floorplan: die %.2f x %.2f um (%.4f:1)" $die_w $die_h [expr { $die_w / $die_h }]]
puts [format "floorplan: south band %.2f um, SRAM rows at %s, feeder band %.2f um, tiles at y %.2f" \
  [expr { $south_y1 - $south_y0 }] [dict get $outline sram_rows] [expr { $feeder_y1 - $feeder_y0 }] \
  [dict get $outline tile_y]]
