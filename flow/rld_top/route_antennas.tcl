# After detailed routing: antenna repair with a margin (edge_diodes.tcl), and the router again
# where it added diodes, in up to three rounds.
source [file join [file dirname [info script]] edge_diodes.tcl]
set block [ord::get_db_block]
for { set round 0 } { $round < 3 } { incr round } {
  set nets [rld_margin_diodes $block]
  puts "route: round $round, [llength $nets] nets given a diode by antenna repair with a margin of $::env(RLD_ANTENNA_MARGIN)%"
  if { $nets == {} } {
    break
  }
  global_connect
  detailed_route {*}$::all_args
}
