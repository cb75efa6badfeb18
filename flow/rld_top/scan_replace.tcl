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

# clock gates that synthesis added open with test_mode
# Their SCE pins come tied low. The root gate already has test_mode from the RTL.
set opened 0
set loose {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_slgcp_1" } {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if { $net == $test_mode } {
    continue
  }
  $enable disconnect
  $enable connect $test_mode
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
puts "scan: $opened clock gates opened by test_mode"
