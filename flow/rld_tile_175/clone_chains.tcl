# Each register copy made before the tree (NAME_clone, flow/rld_tile/clone.tcl) takes over its
# original's scan input pin as the copy was made, so that the chain forks at the original's
# predecessor. Here the copy moves behind its original: its scan input comes from the original's output,
# and the original's scan successor (the next flop's scan input, a tile's scan_in pin, a lockup latch or
# the chain's output buffer) moves to the copy's output. Each chain through a copy is one flop longer.
set block [ord::get_db_block]
set report_file [file join $::env(WORK_HOME) reports clone_chains.txt]
file mkdir [file dirname $report_file]

proc rld_chain_step {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    expr {$pin eq "SCD" || [string match scan_in* $pin] || [string match scan_out_buffer_* [$inst getName]]
          || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")}
}

# scan successors on a net, also behind buffers that repair put on it
proc rld_chain_successors {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[rld_chain_step $iterm]} {
            lappend found $iterm
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[rld_chain_successors [$output getNet]]
            }
        }
    }
    return $found
}

set rows {}
foreach clone [$block getInsts] {
    set name [$clone getName]
    if {![string match *_clone $name] || ![[$clone getMaster] isSequential]} {
        continue
    }
    set original [$block findInst [string range $name 0 end-6]]
    if {$original eq "NULL"} {
        error "clone_chains: $name has no original"
    }
    set original_net [[$original findITerm Q] getNet]
    set clone_net [[$clone findITerm Q] getNet]
    set successors [rld_chain_successors $original_net]
    if {[llength $successors] != 1} {
        error "clone_chains: [$original getName] has [llength $successors] scan successors, not one"
    }
    set successor [lindex $successors 0]
    set scan_input [$clone findITerm SCD]
    $scan_input disconnect
    $scan_input connect $original_net
    $successor disconnect
    $successor connect $clone_net
    lappend rows [list [$original getName] $name "[[$successor getInst] getName]/[[$successor getMTerm] getName]"]
}

set report [open $report_file w]
puts $report [format "%-40s %-46s %s" original copy "scan successor, now after the copy"]
foreach row $rows {
    puts $report [format "%-40s %-46s %s" {*}$row]
}
if {![llength $rows]} {
    puts $report "no register was copied, so every chain stays as stitched"
}
close $report
puts "clone_chains: [llength $rows] copies stitched behind their originals, see $report_file"
