set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set results $::env(RESULTS_DIR)
set prefix eco_id_
set report_file [file join $::env(WORK_HOME) reports id_register.txt]
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc rld_sta_pin { inst pin } {
  # the database escapes brackets in names, which the timer's patterns then match as written
  return [get_pins "[$inst getName]/$pin"]
}

proc rld_report { report title command } {
  with_output_to_variable text { uplevel 1 $command }
  puts $report "== $title"
  puts $report [string trimright $text]
}

# registers that the patch feeds, by their names in the netlist
set read_data {}
set error_register ""
set reset_register ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_regs\.prdata\\\[(\d+)\\\]\$} $name -> bit] } {
    dict set read_data $bit $inst
  } elseif { [regexp {^u_regs\.pslverr\$} $name] } {
    set error_register $inst
  } elseif { [regexp {^u_regs\.busy_flag\$} $name] } {
    set reset_register $inst
  }
}
if { [dict size $read_data] != 32 || $error_register == "" || $reset_register == "" } {
  error "eco: found [dict size $read_data] read data registers, pslverr '$error_register' and busy_flag '$reset_register'"
}
set targets [concat [dict values $read_data] [list $error_register]]

# the net after an input port's buffer
proc rld_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "eco: no port $name"
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] != "sg13g2_antennanp" } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    error "eco: port $name does not drive one buffer"
  }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  error "eco: the buffer of port $name drives no net"
}

# timing of the start on its extracted wires
rld_read_extracted [file join $results start.spef]
set endpoints {}
foreach inst $targets {
  lappend endpoints {*}[rld_sta_pin $inst D]
}
puts $report [format "start: setup WNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
rld_report $report "start: clock groups, setup" { report_checks -path_delay max -group_path_count 1 -format end }
rld_report $report "start: clock groups, hold" { report_checks -path_delay min -group_path_count 1 -format end }
rld_report $report "start: patched registers, setup" { report_checks -path_delay max -to $endpoints -format end -group_path_count 40 }
rld_report $report "start: patched registers, hold" { report_checks -path_delay min -to $endpoints -format end -group_path_count 40 }

# the patch's cells and nets
# Ports of the patch module stand for nets of the start: the request inputs after their port buffers,
# the APB reset as the register block's reset pins see it, and each register's present input. Each
# patched register gets a new net to its input.
set table [open $::env(ECO_PATCH_TABLE)]
set lines [split [string trim [read $table]] "\n"]
close $table

set port_nets [dict create]
foreach name {psel penable pwrite} {
  dict set port_nets $name [rld_port_net $block $name]
}
for { set bit 0 } { $bit < 12 } { incr bit } {
  dict set port_nets "paddr\[$bit\]" [rld_port_net $block "paddr\[$bit\]"]
}
dict set port_nets rst_n [[$reset_register findITerm RESET_B] getNet]
dict for {bit inst} $read_data {
  dict set port_nets "prdata_next\[$bit\]" [[$inst findITerm D] getNet]
}
dict set port_nets pslverr_next [[$error_register findITerm D] getNet]

global_route -start_incremental

set new_cells {}
set new_nets [dict create]
set touched {}
proc rld_patch_net { block prefix net_name } {
  upvar port_nets port_nets new_nets new_nets read_data read_data error_register error_register touched touched
  if { [string match port:* $net_name] } {
    set port [string range $net_name 5 end]
    if { [dict exists $port_nets $port] } {
      set net [dict get $port_nets $port]
      lappend touched $net
      return $net
    }
    # a patched register input: a new net, which the register takes in place of its old one
    if { [regexp {^prdata_patched\[(\d+)\]$} $port -> bit] } {
      set register [dict get $read_data $bit]
    } elseif { $port == "pslverr_patched" } {
      set register $error_register
    } else {
      error "eco: the patch has an unknown port $port"
    }
    set name "${prefix}[regsub -all {[\[\]]} $port _]"
    if { ![dict exists $new_nets $name] } {
      set net [odb::dbNet_create $block $name]
      set iterm [$register findITerm D]
      lappend touched [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
  }
  set name "${prefix}$net_name"
  if { ![dict exists $new_nets $name] } {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}

foreach line $lines {
  set words [split $line " "]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        error "eco: no cell $master_name"
      }
      lappend new_cells [odb::dbInst_create $block $master "${prefix}$name"]
    }
    pin {
      lassign $words - name pin net_name
      set inst [$block findInst "${prefix}$name"]
      set net [rld_patch_net $block $prefix $net_name]
      [$inst findITerm $pin] connect $net
    }
    same {
      # a register input that the patch leaves as it is
    }
    default {
      error "eco: cannot read '$line' of the patch table"
    }
  }
}
puts $report "patch: [llength $new_cells] cells, [dict size $new_nets] new nets, [llength [lsort -unique $touched]] start nets given new pins"

# placement in free sites beside the register block
# Fill cells take every free site, so each new cell goes where a run of fill cells beside each other is
# wide enough and nearest the patched registers. Those fill cells are removed, and the rest of the
# gap is filled again after routing. No start cell other than fill moves.
set sum_x 0
set sum_y 0
foreach inst $targets {
  lassign [$inst getLocation] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
set center_x [expr { $sum_x / [llength $targets] }]
set center_y [expr { $sum_y / [llength $targets] }]
puts $report [format "patch: registers centred at (%.2f, %.2f) um" \
  [expr { double($center_x) / [$block getDefUnits] }] [expr { double($center_y) / [$block getDefUnits] }]]

# fill cells by row, near the registers
set reach [expr { 100 * [$block getDefUnits] }]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { abs([$box yMin] - $center_y) <= $reach } {
    lappend rows $row
  }
}
set fill_by_row [dict create]
set row_at [dict create]
foreach row $rows {
  dict set fill_by_row [$row getName] {}
  dict set row_at [[$row getBBox] yMin] [$row getName]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE_SPACER" } {
    continue
  }
  lassign [$inst getLocation] x y
  if { [dict exists $row_at $y] } {
    dict lappend fill_by_row [dict get $row_at $y] [list $x [expr { $x + [[$inst getMaster] getWidth] }] $inst]
  }
}
foreach row $rows {
  dict set fill_by_row [$row getName] [lsort -integer -index 0 [dict get $fill_by_row [$row getName]]]
}

set removed_fill {}
foreach inst [lsort -command { apply {{a b} { expr { [[$b getMaster] getWidth] - [[$a getMaster] getWidth] }}} } $new_cells] {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    set row_y [[$row getBBox] yMin]
    set site [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    set run_start ""
    set run_end ""
    set fill [dict get $fill_by_row [$row getName]]
    lappend fill [list -1 -1 ""]
    foreach item $fill {
      lassign $item x0 x1 -
      if { $run_end != "" && $x0 == $run_end } {
        set run_end $x1
        continue
      }
      if { $run_end != "" && $run_end - $run_start >= $width } {
        # the point of the run nearest the registers, on the site grid
        set x [expr { min(max($center_x, $run_start), $run_end - $width) }]
        set x [expr { $row_x + (($x - $row_x) / $site) * $site }]
        if { $x < $run_start } {
          incr x $site
        }
        if { $x + $width <= $run_end } {
          set distance [expr { abs($x + $width / 2 - $center_x) + abs($row_y - $center_y) }]
          if { $best == "" || $distance < [lindex $best 0] } {
            set best [list $distance $row $x]
          }
        }
      }
      set run_start $x0
      set run_end $x1
    }
  }
  if { $best == "" } {
    error "eco: no free run of [expr { double($width) / [$block getDefUnits] }] um near the registers for [$inst getName]"
  }
  lassign $best - row x
  set kept {}
  foreach item [dict get $fill_by_row [$row getName]] {
    lassign $item x0 x1 fill_inst
    if { $x1 > $x && $x0 < $x + $width } {
      lappend removed_fill [list [$fill_inst getName] [[$fill_inst getMaster] getName] $x0 [[$row getBBox] yMin]]
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $item
    }
  }
  dict set fill_by_row [$row getName] $kept
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
}
set units [$block getDefUnits]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "added %s %s at (%.2f, %.2f) um %s" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $units }] [expr { double($y) / $units }] [$inst getOrient]]
}
foreach item $removed_fill {
  lassign $item name master x y
  puts $report [format "removed fill %s %s at (%.2f, %.2f) um" $name $master [expr { double($x) / $units }] [expr { double($y) / $units }]]
}
global_connect
check_placement -verbose
orfs_write_db [file join $results eco_1_placed.odb]

# routing of the touched nets
# Only the nets whose pins changed lose their wires; the router keeps every other wire where it can.
global_route -end_incremental
set reroute [lsort -unique [concat $touched [dict values $new_nets]]]
foreach net $reroute {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "route: [llength $reroute] nets without wires before detailed routing"
set drc_file [file join $::env(REPORTS_DIR) 6_eco_drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

# antennas on the new wires
for { set round 0 } { $round < 3 } { incr round } {
  set antenna_file [file join $::env(REPORTS_DIR) eco_id_antennas_$round.log]
  check_antennas -report_file $antenna_file
  set file [open $antenna_file]
  set violations [regexp -all {VIOLATED} [read $file]]
  close $file
  puts $report "antenna round $round: $violations nets over the ratio"
  if { $violations == 0 } {
    break
  }
  repair_antennas
  detailed_route -output_drc $drc_file -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
}
orfs_write_db [file join $results eco_2_routed.odb]

# fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# timing on the extracted ECO'd layout
rld_read_extracted [file join $results 5_route.spef]
puts $report [format "ECO: setup WNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
rld_report $report "ECO: clock groups, setup" { report_checks -path_delay max -group_path_count 1 -format end }
rld_report $report "ECO: clock groups, hold" { report_checks -path_delay min -group_path_count 1 -format end }
rld_report $report "ECO: patched registers, setup" { report_checks -path_delay max -to $endpoints -format end -group_path_count 40 }
rld_report $report "ECO: patched registers, hold" { report_checks -path_delay min -to $endpoints -format end -group_path_count 40 }
set drc_count 0
if { [file exists $drc_file] } {
  set file [open $drc_file]
  set drc_count [regexp -all {violation type} [read $file]]
  close $file
}
puts $report "router violations after the ECO: $drc_count"
close $report
orfs_write_db [file join $results 6_1_fill.odb]
