# registers copied near their loads where placed timing needs it (the tile's own script), then each
# copy stitched into its scan chain behind its original
source [file join [file dirname [info script]] .. rld_tile clone.tcl]
source [file join [file dirname [info script]] clone_chains.tcl]
