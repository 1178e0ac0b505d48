# Power grid: Metal1 rails and TopMetal1 straps over the core, via stacks to the SRAMs, pins on TopMetal1; nothing on TopMetal2

# Supplies
# The SRAMs' VDD! and VDDARRAY! both take VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Turned a quarter, an SRAM's Metal4 supply pins run across it, so the core
# grid's TopMetal1 straps cross them: each crossing gets a via stack through
# Metal5, and Metal5 stays free for signals over the SRAMs.
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
