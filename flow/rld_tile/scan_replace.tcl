source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net $block scan_en]

# swap each flop for its scan twin
# swapMaster refuses masters with more pins, so the twin is created beside the flop, takes over its
# nets and then its name. SCD stays open until the chains are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} {
        continue
    }
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] "scan_twin_$swapped"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    $twin rename $inst_name
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# scan_en opens every clock gate that synthesis added, as at the top
# Synthesis ties their SCE pins low. The loose tie cells are removed afterwards. With the gates
# opened by scan_en alone, a capture cycle loads a gated register only on its own enable, so the
# enables and their logic stay testable.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
set loose {}
set opened 0
foreach inst $gates {
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    $enable disconnect
    $enable connect $scan_enable
    incr opened
    if {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        lappend loose $net
    }
}
foreach net [lsort -unique $loose] {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}
puts "scan: $opened clock gates opened by scan_en"
