# configuration copies that fan out to the four tiles, cloned where placed timing asks for it
source [file join [file dirname [info script]] .. rld_tile clone.tcl]

# The SRAM clock pins leave the clock net before the tree is built, so that the
# tree builder does not balance them with the registers. The post-CTS step
# hangs them back about 0.8 ns ahead of their registers.
set block [ord::get_db_block]
set parked 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(RLD_SRAM_MASTER) } {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if { $net == "NULL" } {
    continue
  }
  odb::dbStringProperty_create $inst rld_clock_net [$net getName]
  $pin disconnect
  incr parked
}
puts "cts: $parked SRAM clock pins taken off the tree"
source [file join [file dirname [info script]] gate_split.tcl]
