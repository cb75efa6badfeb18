# supply pins of cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal2 straps are the supply pins and stay 4.5 um wide, under
# the 5 um above which the kit's wide-line spacing rule (TM2.bR) applies to
# every TopMetal2 line beside them, signal wires included.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 90.0 -spacing 41.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.5 -pitch 90.0 -spacing 40.5 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps cross the upright Metal4 supply pins, whose VDD! and
# VDDARRAY! parts cover different heights, so the pitch stays well under both.
define_pdn_grid -name sram -macro -cells $::env(RLD_SRAM_MASTER) -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -spacing 4.0 -offset 3.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 4.0 -pitch 360.0 -spacing 176.0 -offset 90.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# tiles bring their own Metal5 supply straps
define_pdn_grid -name tile -macro -cells $::env(RLD_TILE_MASTER) -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
