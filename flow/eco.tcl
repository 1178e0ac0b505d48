# ECO on the routed database: timing repair on sign-off's parasitics, then incremental routing
#
#   JSF_ECO_FROM=<routed .odb> JSF_ECO_SPEF=<folder with slow.spef and fast.spef> JSF_ECO_TO=<results folder> \
#     openroad -exit -no_init -no_splash -threads N flow/eco.tcl
#
# Writes 6_1_fill.odb and 6_1_fill.sdc into JSF_ECO_TO, from where the flow's final report
# and GDS steps take them (make eco). Only new and resized cells move: the others are held
# LOCKED around legalisation.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# Corners and views
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(JSF_ECO_FROM)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/fastroute.tcl

# Constraints against the built tree, and sign-off's parasitics
set ::clock_tree_built 1
read_sdc $::env(JSF_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(JSF_ECO_SPEF)/$corner.spef
}
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
report_worst_slack -max
report_worst_slack -min

# Unchanged cells hold their places
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
remove_fillers
source flow/grt_open.tcl
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -hold_margin 0.02 -repair_tns 100
repair_timing -hold -setup_margin 0.02 -hold_margin 0.02
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new and resized cells lose their wires and are routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 970 "ECO: $changed new or resized cells"
global_route -end_incremental
source flow/grt_close.tcl
detailed_route -output_drc $::env(JSF_ECO_TO)/eco_drc.rpt -droute_end_iter 64 -verbose 0

# Fill and supplies
filler_placement $::env(JSF_FILL_CELLS)
global_connect
report_worst_slack -max
report_worst_slack -min
write_db $::env(JSF_ECO_TO)/6_1_fill.odb
write_sdc -no_timestamp $::env(JSF_ECO_TO)/6_1_fill.sdc
