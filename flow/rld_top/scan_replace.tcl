set block [ord::get_db_block]
set db [ord::get_db]

# plain flop and its scan twin, pin for pin plus SCD and SCE
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc rld_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 810 "port $name is missing"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [rld_port_net $block scan_en]
set test_mode [rld_port_net $block test_mode]

# swap each flop of the top for its scan twin
# swapMaster refuses a master with more pins, so the twin is made beside the
# flop, takes over its nets and then its name. SCD stays open until the chains
# are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twins $master_name] } {
    continue
  }
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] "scan_twin_$swapped"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$iterm isSpecial] } {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  set name [$inst getName]
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# clock gates that synthesis added open with scan_en
# Their SCE pins come tied low. The root gate has test_mode from the RTL, through buffers, and keeps it. The
# others open for the shift alone: with test_mode high and scan_en low the top then works as in
# functional mode, as the RTL does, where these gates are enables of registers. Tied to test_mode,
# they let every register behind them load in each cycle of test mode, and the final netlist failed
# the testbench's test-mode reset run that the RTL passes (top run 7).
set opened 0
set loose {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_slgcp_1" } {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  # only an enable tied low is taken over; the root gate's comes from test_mode through buffers
  set tied [expr { $net == "NULL" }]
  if { $net != "NULL" && $net != $test_mode } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] == "sg13g2_tielo" } {
        set tied 1
      }
    }
  }
  if { !$tied } {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr opened
  if { $net != "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    lappend loose $net
  }
}
foreach net [lsort -unique $loose] {
  set driver [[lindex [$net getITerms] 0] getInst]
  if { [[$driver getMaster] getName] in { sg13g2_tielo sg13g2_tiehi } } {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
puts "scan: $opened clock gates opened by scan_en"
