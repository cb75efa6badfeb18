# Each tile is 600 um wide, so that four tiles and three channels of at most 40 um fit the tile row
# inside the top's edge margins. Its rows are fixed with the outline at RTL freeze, when they gave
# 68% utilization; a later RTL change keeps them and must stay within two points of it.
source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site [$db findMaster sg13g2_fill_1]
set row_height [expr {[$site getHeight] / double($dbu)}]
set die_width 600.0
set margin_x 4.8
set margin_y [expr {2 * $row_height}]
set utilization 0.68

# cell area once every flop is a scan flop
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# one tie cell for every tied pin, as the floorplan step splits them
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
        continue
    }
    set tie_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$term isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1}]
            set area [expr {$area + ($loads - 1) * $tie_area}]
        }
    }
}

set core_width [expr {$die_width - 2 * $margin_x}]
set rows $::env(RLD_TILE_ROWS)
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set share [expr {$area / ($core_width * $core_height)}]
puts [format "tile outline: %.0f um2 of cells with scan flops and split ties, %d rows, die %.2f x %.2f um, %.1f%% utilization" \
    $area $rows $die_width $die_height [expr {100 * $share}]]
if {abs($share - $utilization) > 0.02} {
    error [format "tile outline: %.1f%% utilization in the frozen outline, more than two points from %.0f%%" \
        [expr {100 * $share}] [expr {100 * $utilization}]]
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$margin_y + $core_height}]]
