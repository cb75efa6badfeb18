source [file join [file dirname [info script]] outline.tcl]

# bus bits in index order, single ports as named
proc rld_ports { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { $name == $pattern || [string match "$pattern\\\[*\\\]" $name] } {
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list [expr { [info exists index] ? $index : 0 }] $name]
        unset -nocomplain index
      }
    }
    if { $matched == {} } {
      utl::error FLW 805 "no port matches $pattern"
    }
    foreach item [lsort -integer -index 0 $matched] {
      lappend names [lindex $item 1]
    }
  }
  return $names
}

# south pins on Metal2, centred on x; west pins on Metal3, upward from y
proc rld_south_pins { names centre pitch } {
  set x [expr { $centre - $pitch * ([llength $names] - 1) / 2.0 }]
  foreach name $names {
    set track [expr { round($x / 0.48) * 0.48 }]
    place_pin -pin_name $name -layer Metal2 -location [list $track 0] -pin_size {0.3 1.0} \
      -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
}

proc rld_west_pins { names start pitch } {
  set y $start
  foreach name $names {
    set track [expr { round($y / 0.42) * 0.42 }]
    place_pin -pin_name $name -layer Metal3 -location [list 0 $track] -pin_size {1.0 0.3} \
      -force_to_die_boundary
    set y [expr { $y + $pitch }]
  }
}

set outline [rld_outline]
lassign [dict get $outline die] die_x0 die_y0 die_w die_h
lassign [dict get $outline south] south_y0 south_y1
lassign [dict get $outline feeder] feeder_y0 feeder_y1

# Streams on the south edge, with the clock and reset at the centre. The result
# stream sits next to them, because out_tready reaches the sequencer's credit
# count within the cycle.
rld_south_pins [rld_ports {win_tdata win_tvalid win_tlast win_tready}] [expr { 0.28 * $die_w }] 4.8
rld_south_pins [rld_ports {clk rst_n}] [expr { 0.5 * $die_w }] 4.8
rld_south_pins [rld_ports {out_tdata out_tvalid out_tlast out_tready}] [expr { 0.62 * $die_w }] 4.8
rld_south_pins [rld_ports {cmp_tdata cmp_tvalid cmp_tlast cmp_tready}] [expr { 0.82 * $die_w }] 4.8

# APB in the south-west corner
set apb [rld_ports {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr irq}]
rld_west_pins $apb [expr { $south_y0 + 10 }] 1.68

# Scan ports run from above the APB pins up to the feeder band, the top's own
# chains first and the tile chains, which come first in the port, nearest the
# tiles.
set tile_chains 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == $::env(RLD_TILE_MASTER) } {
    foreach iterm [$inst getITerms] {
      if { [string match scan_in* [[$iterm getMTerm] getName]] } {
        incr tile_chains
      }
    }
  }
}
set chains [llength [rld_ports scan_in]]
set scan [rld_ports {test_mode scan_en}]
for { set chain $tile_chains } { $chain < $chains } { incr chain } {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
for { set chain 0 } { $chain < $tile_chains } { incr chain } {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_y0 [expr { $south_y0 + 10 + 1.68 * [llength $apb] + 20 }]
set scan_pitch [expr { ($feeder_y1 - $scan_y0) / [llength $scan] }]
rld_west_pins $scan $scan_y0 $scan_pitch
