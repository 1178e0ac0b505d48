# Power grid: Metal1 rails, Metal5 straps over the south band, TopMetal1 straps over the core, via stacks to the SRAMs, pins on TopMetal1; nothing on TopMetal2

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

# Metal5 straps over the south band
# They form a grid of their own: in the core grid, pdngen's channel repair
# stopped on the Metal1 rails next to each Metal5 strap (PDN-0179).
# Each strap lies centred on a Metal1 rail of its own net: rows alternate from R0
# at the core's south edge, so VDD rails lie on odd row boundaries and VSS rails on
# even ones. VDD straps start on the fifth boundary, VSS straps lie eleven rows above
# them, and a pair repeats every twenty rows, up to the keep-out below the macro strip. Sizes
# are derived in doc/plan.rst. Over the macros Metal5 stays free for signals.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] - round($::env(JSF_HALO) * $dbu))}]
  }
}
set row_height 3.78
set strap_width 1.8
set strap_pitch [expr {20 * $row_height}]
set band_height [expr {double($band_top - [$core yMin]) / $dbu}]
define_pdn_grid -name band -voltage_domains CORE
foreach net {VDD VSS} boundary {5 16} {
  set offset [expr {$boundary * $row_height - $strap_width / 2}]
  set count [expr {int(floor(($band_height - $offset - $strap_width) / $strap_pitch)) + 1}]
  add_pdn_stripe -grid band -layer Metal5 -nets $net -width $strap_width -pitch $strap_pitch \
    -offset $offset -number_of_straps $count
}
add_pdn_connect -grid band -layers {Metal5 TopMetal1}

# SRAM grid
# Turned a quarter, an SRAM's Metal4 supply pins run across it, so the core
# grid's TopMetal1 straps cross them: each crossing gets a via stack through
# Metal5, and Metal5 stays free for signals over the SRAMs.
# Each stack has one row of cuts. Over the SRAMs Metal5 is the only signal layer,
# and a stack as tall as the 2.81 um pin made a 2.6 um pad that every 11.24 um
# closed a VDD and a VSS band of tracks at each strap, leaving 44% of the tracks
# straight across. One row makes the pad 0.62 um tall and leaves 77% (doc/plan.rst).
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows 1
