# the top's own step before the tree (copies of registers, SRAM clock pins off the tree), then each
# copy stitched into its scan chain behind its original
source [file join [file dirname [info script]] .. rld_top cts_prepare.tcl]
source [file join [file dirname [info script]] .. rld_tile_175 clone_chains.tcl]
