# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# tile grid: Metal1 rails, Metal4 columns and Metal5 straps
# The Metal5 straps are the tile's supply pins, where the top's TopMetal1 straps land. Each rail
# reaches a Metal4 column of its own net within 12.6 um, and within 19 um at the core edges, so the
# drop along the Metal1 rails stays a small part of the tile's share of the supply.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.84 -pitch 25.2 -offset 6.3
add_pdn_stripe -grid tile -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45 -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
