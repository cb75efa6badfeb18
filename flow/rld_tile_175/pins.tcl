# The grade's tile is a drop-in for release 1.2's: every pin takes the layer, centre and size of its
# shape in release 1.2's tile LEF (RLD_PIN_LEF), fixed, so that the IO placer moves none of them.
set block [ord::get_db_block]
set lef [open $::env(RLD_PIN_LEF)]
set pin ""
set layer ""
set placed 0
while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            set shapes 0
        }
        USE {
            # the supply pins are the grid's, and the grid is built as in release 1.2
            if {[lindex $words 1] in {POWER GROUND}} {
                set pin ""
            }
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$pin ne ""} {
                if {[incr shapes] > 1} {
                    error "pins: $pin has more than one shape in $::env(RLD_PIN_LEF)"
                }
                lassign [lrange $words 1 4] x1 y1 x2 y2
                if {[$block findBTerm $pin] eq "NULL"} {
                    error "pins: $pin of $::env(RLD_PIN_LEF) is no port of the tile"
                }
                place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
                    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
                incr placed
            }
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
close $lef
set ports [llength [$block getBTerms]]
# every port but the supply pins VDD and VSS
if {$placed != $ports - 2} {
    error "pins: $placed pins placed from $::env(RLD_PIN_LEF), the tile has $ports ports"
}
puts "pins: $placed pins placed as in $::env(RLD_PIN_LEF)"
