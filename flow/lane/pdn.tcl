# Lane power grid
# Metal1 followpins under the rows, TopMetal1 straps that are also the lane's
# supply pins (the chip joins them from TopMetal2), and Metal5 straps across
# the SRAM's upright Metal4 supply pins. The lane keeps 1% of the 3% drop.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cells
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.0 -extend_to_boundary
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# SRAM
# Its Metal4 supply columns run the full height of the macro. VDDARRAY! holds
# the upper third of each VDD! column, so the straps span both.
define_pdn_grid -name sram -macro -instances $sram_name -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 14.0 -offset 4.0 -spacing 2.8
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
