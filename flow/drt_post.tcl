# After detailed routing: cells fixed before it are fixed again where antenna repair left them in place
proc fix_again {} {
  set block [ord::get_db_block]
  set restored 0
  set moved 0
  dict for {name entry} $::jsf_fixed {
    lassign $entry status x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed]} continue
    if {[$inst getLocation] eq [list $x $y]} {
      $inst setPlacementStatus $status
      incr restored
    } else {
      incr moved
    }
  }
  utl::info FLW 960 "Fixed again after antenna repair: $restored cells; moved and left placed: $moved"
}
fix_again

# Violations left after the antenna rounds
# Over the SRAMs only Metal5 is open to signals, and the supply via stacks there leave
# 44% of its tracks straight, so wires jog across their neighbours. In release 1.1 the
# router ended with 2 Metal5 shorts over the SRAMs and the antenna rounds, which route
# around their diodes incrementally, raised that to 6. The nets of each short in the last
# report, and the clock nets with a non-default rule, lose their wires and are routed
# again, up to three times while a violation, a net without wires or an antenna
# violation is left. Routed again on release 1.1's flow layout, the 6 shorts were gone
# and one BIST net broke the antenna rule, so antenna repair comes first in each pass.
source flow/eco_unroute.tcl

proc drc_report {report} {
  set count 0
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type: } $line]} {
      incr count
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  close $file
  return [list $count [lsort -unique $nets]]
}

# Only in the flow's stage: an ECO's antenna session routes by its own rules
if {[info exists ::env(REPORTS_DIR)] && ![info exists ::env(JSF_ECO_TO)]} {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    lassign [drc_report $report] violations nets
    set open [unrouted_nets]
    set antennas [check_antennas]
    utl::info FLW 961 "After detailed routing: $violations violations on [llength $nets] nets, [llength $open] nets without wires, $antennas nets over the antenna rules"
    if {$violations == 0 && ![llength $open] && $antennas == 0} break
    if {$antennas} {
      repair_antennas
      fix_again
    }
    utl::info FLW 962 "Routing again: [unroute $nets] nets of the violations"
    unroute_ndr_nets
    set report $::env(REPORTS_DIR)/5_route_drc_again_$attempt.rpt
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 0
  }
  file copy -force $report $::env(REPORTS_DIR)/5_route_drc_final.rpt
  lassign [drc_report $report] violations nets
  utl::info FLW 963 "Detailed routing ends with $violations violations, [llength [unrouted_nets]] nets without wires and [check_antennas] nets over the antenna rules"
}
