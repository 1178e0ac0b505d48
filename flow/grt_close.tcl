# After global routing: repair on the final routes, then the TopMetal1 blockage goes and signals end on Metal5 again

# Repair on the final routes
# The stage's repair_design runs before the incremental routes of its own buffers
# and of repair_timing's, and those routes gave some nets detours of up to
# 1,500 um. In release 1.1 the stage ended with three drivers over 300 fF and an
# SRAM pin at 3.3 times its slew limit that no repair had seen. We estimate again
# on the final routes and repair slew, capacitance and hold there with the
# stage's margins (hold with its own setup margin, flow/layout.mk), routing the changes
# again, until a pass changes no cell, up to three passes. Slew is repaired there with a
# margin of its own (flow/layout.mk), since sign-off reads long Metal5 nets over the
# SRAMs slower than the estimate. This runs before
# the blockage goes, so that the incremental routes keep off TopMetal1, and only in the
# flow's stage: an ECO repairs by its own rules.
proc cell_count {block} {
  set count {}
  foreach inst [$block getInsts] {
    dict incr count [[$inst getMaster] getName]
  }
  return $count
}
set block [ord::get_db_block]
set stage [expr {[info exists ::env(RESULTS_DIR)] && [file exists $::env(RESULTS_DIR)/route.guide]
                 && ![info exists ::env(JSF_ECO_TO)]}]
if {$stage} {
  set ::env(SLEW_MARGIN) $::env(JSF_FINAL_SLEW_MARGIN)
}
for {set pass 1} {$stage && $pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  set before [cell_count $block]
  repair_design_helper
  repair_timing_helper -hold -setup_margin $::env(JSF_HOLD_SETUP_MARGIN)
  if {[cell_count $block] eq $before} {
    utl::info FLW 987 "Repair on the final routes, pass $pass: no change"
    break
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
if {$stage} {
  estimate_parasitics -global_routing
  utl::info FLW 988 [format "On the final routes: %d slew and %d capacitance violations, worst hold slack %.3f ns" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  write_guides $::env(RESULTS_DIR)/route.guide
}

# TopMetal1 blockage
set top [[ord::get_db_tech] findLayer TopMetal1]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $top} {
    odb::dbObstruction_destroy $obstruction
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# No guide may use TopMetal1
# The flow writes its guides just before this hook; an ECO writes none.
if {[info exists ::env(RESULTS_DIR)] && [file exists $::env(RESULTS_DIR)/route.guide]} {
  set guides [open $::env(RESULTS_DIR)/route.guide]
  set count 0
  while {[gets $guides line] >= 0} {
    if {[regexp {^\S+ \S+ \S+ \S+ TopMetal1$} $line]} {
      incr count
    }
  }
  close $guides
  if {$count} {
    utl::error FLW 950 "$count global routing guides on TopMetal1"
  }
  utl::info FLW 951 "No global routing guide on TopMetal1"
}
