# Four chains, one for each vertical strip of the tile from west to east. A chain climbs the
# western half of its strip and comes back down the eastern half, row by row in a serpentine,
# so it starts and ends near the south edge where the scan ports are.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0 || [llength $flops] < $chains} {
    error "scan: $chains chains for [llength $flops] scan flops"
}

proc serpentine {flops row_height upward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
    }
    set order {}
    set turn 0
    foreach row [lsort -integer -[expr {$upward ? "increasing" : "decreasing"}] [dict keys $rows]] {
        set along [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $along -index 1 [dict get $rows $row]]
        incr turn
    }
    return $order
}

proc sweep_constant {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
            return
        }
        set upstream NULL
        if {[string match sg13g2_buf_* $master]} {
            set upstream [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set by_x [lsort -integer -index 1 $flops]
set total [llength $by_x]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $by_x $first $last]
    set middle [expr {[llength $strip] / 2}]
    set order [concat \
        [serpentine [lrange $strip 0 [expr {$middle - 1}]] $row_height 1] \
        [serpentine [lrange $strip $middle end] $row_height 0]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]"]
            $output connect $previous
        }
    }

    # the chain's last flop drives scan_out in place of the tie cell of the RTL
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    sweep_constant $tied
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm X] connect $port_net
    $scan_out connect $port_net
    $buffer setDoNotTouch 1
    puts "scan: chain $chain holds [llength $order] flops"
}
global_connect
