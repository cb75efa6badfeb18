read_liberty $env(STDCELL_LIB)
read_liberty $env(SRAM_LIB)

read_verilog $env(TILE_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design rld_top

# wires of the routed tile in each lane, and of the top once it is routed
set tiles [get_cells -filter "ref_name == rld_tile"]
if {[llength $tiles] == 0} {
  puts "idle: no rld_tile instance in the top netlist"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $env(TILE_SPEF)
}
if {$env(TOP_SPEF) ne ""} {
  read_spef $env(TOP_SPEF)
}

# the core clock at the period of the bench run (IDLE_CLK_PERIOD)
create_clock -name clk -period $env(IDLE_CLK_PERIOD) [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_load 0.010 [all_outputs]

# power groups read back from the report, total in the last column of each
foreach window {busy idle} {
  read_saif -scope rld_top $env([string toupper $window]_SAIF)
  set report $env(REPORT_DIR)/power_$window.txt
  report_power -digits 6 > $report
  set text [read [open $report]]
  foreach group {Total Macro Pad} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
      puts "idle: no $group line in $report"
      exit 1
    }
    set mw($group) [expr {$watts * 1e3}]
  }
  puts [format "idle: power %s total_mw %.4f macro_mw %.4f pad_mw %.4f" $window $mw(Total) $mw(Macro) $mw(Pad)]
  # power of each instance at full load, with whether an output lies in the clock network, for the
  # breakdown by level and kind of cell (checks/power_breakdown.py)
  if {$window eq "busy"} {
    set table [open $env(REPORT_DIR)/power_busy_instances.tsv w]
    puts $table "instance\tcell\tclock_network\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
      set clock 0
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
          set clock 1
        }
      }
      puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] $clock \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
  }
}
