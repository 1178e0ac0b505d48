# After global routing: the blockage on TopMetal1 goes, and signals end on Metal5 again
set block [ord::get_db_block]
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
