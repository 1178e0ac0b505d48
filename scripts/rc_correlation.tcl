# Wire capacitance of the flow's global-route estimate against sign-off's extraction, net by net
#
#   JSF_GRT_DB=<5_1_grt.odb> JSF_FINAL_DB=<6_final.odb> JSF_SPEF=<sign-off's slow SPEF> \
#   JSF_LIBS_slow=<the slow corner's files in flow/liberty.mk> \
#     openroad -exit -no_init -no_splash scripts/rc_correlation.tcl
#
# JSF_SCALE lists layers with capacitance factors on the platform's values ("Metal4 1.3 Metal5 2.0",
# default none). The routed database is timed with the SPEF in a child session; the global-route
# database is routed again here with the flow's layer settings and estimated. Prints, for nets
# grouped by sign-off's wire capacitance, the median and 10th and 90th percentiles of sign-off's
# over the estimate, and the worst setup slack of each at the slow corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set scale [expr {[info exists ::env(JSF_SCALE)] ? $::env(JSF_SCALE) : ""}]
foreach name {JSF_GRT_DB JSF_FINAL_DB JSF_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name not given or not found"
    exit 1
  }
}
if {![info exists ::env(JSF_LIBS_slow)] || [llength $::env(JSF_LIBS_slow)] == 0} {
  puts "FAIL: JSF_LIBS_slow not given"
  exit 1
}

# Views and constraints
proc load {db} {
  global kit sram
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  foreach file $::env(JSF_LIBS_slow) {
    read_liberty $file
  }
  read_db $db
  read_sdc [file rootname $db].sdc
  set_propagated_clock [all_clocks]
}

# Wire capacitance of every net
proc dump {file} {
  set scene [sta::cmd_scene]
  set out [open $file w]
  foreach net [get_nets *] {
    puts $out "[get_full_name $net] [$net wire_capacitance $scene max]"
  }
  close $out
}

# Child session: the routed database with sign-off's parasitics
if {[info exists ::env(JSF_CHILD)]} {
  load $::env(JSF_FINAL_DB)
  read_spef $::env(JSF_SPEF)
  puts "SLACK spef [sta::worst_slack_cmd max]"
  dump $::env(JSF_CHILD)
  exit 0
}
set channel [file tempfile work rc_correlation]
close $channel
if {[catch {exec env JSF_CHILD=$work.spef openroad -exit -no_init -no_splash [info script] 2>@1} output]} {
  puts "FAIL: the session with sign-off's parasitics stopped: [lindex [split $output \n] end]"
  exit 1
}
regexp {SLACK spef (\S+)} $output -> spef_slack

# This session: the global-route database, routed again and estimated
load $::env(JSF_GRT_DB)
source $platform/setRC.tcl
set file [open $platform/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]
      && [dict exists $scale $layer]} {
    set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * [dict get $scale $layer]}]
  }
}
close $file
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/fastroute.tcl
source flow/grt_open.tcl
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set estimate_slack [sta::worst_slack_cmd max]
dump $work.grt

# Ratios by sign-off's wire capacitance
proc read_caps {file} {
  set caps {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set caps [lindex $line 0] [lindex $line 1]
  }
  close $in
  return $caps
}
set spef [read_caps $work.spef]
set grt [read_caps $work.grt]
file delete $work $work.spef $work.grt
puts "Scale: [expr {$scale eq "" ? "none" : $scale}]"
puts [format "%-12s %7s %7s %7s %7s" "sign-off fF" nets median p10 p90]
foreach {low high} {0 10 10 30 30 80 80 100000} {
  set ratios {}
  dict for {net estimate} $grt {
    if {$estimate <= 0 || ![dict exists $spef $net]} continue
    set actual [dict get $spef $net]
    if {$actual >= $low * 1e-15 && $actual < $high * 1e-15} {
      lappend ratios [expr {$actual / $estimate}]
    }
  }
  set ratios [lsort -real $ratios]
  set count [llength $ratios]
  if {!$count} {
    puts "FAIL: no net from $low fF"
    exit 1
  }
  puts [format "%-12s %7d %7.2f %7.2f %7.2f" "$low-$high" $count [lindex $ratios [expr {$count / 2}]] \
    [lindex $ratios [expr {$count / 10}]] [lindex $ratios [expr {$count * 9 / 10}]]]
}
puts [format "Worst setup slack: %.2f ns estimated, %.2f ns with sign-off's parasitics" \
  [expr {$estimate_slack * 1e9}] [expr {$spef_slack * 1e9}]]
