# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps of 10 um at a 45 um pitch cover 22% of the width for each
# net. They run to the die edge so that the supply taps can sit on them.
# TopMetal2 belongs to the chip and carries nothing of this block.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The Metal5 straps lie midway between rails. Over a rail they would block the
# stacked vias from the rails to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 75.6 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 45.0 -offset 12.0 -extend_to_boundary
# The stacked vias from the rails to TopMetal1 are four cuts wide. Spread over
# the whole strap, their landings on Metal2 and Metal4 closed every upright
# track under the straps, 20 um in each 45 um of the core, and the global
# route overflowed on vertical edges only.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# Horizontal Metal5 straps cross the macros' upright Metal4 pins, VDD! low in
# the macro and VDDARRAY! above it, and reach the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
