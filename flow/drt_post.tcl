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
# Over the SRAMs only Metal5 is open to signals, so wires there jog across their
# neighbours where tracks are short. In release 1.1 the router ended with 2 Metal5
# shorts over the SRAMs and the antenna rounds, which route around their diodes
# incrementally, raised that to 6. The nets of each short in the last report, the
# nets over the antenna rules and the clock nets with a non-default rule lose their
# wires and are routed again, up to four times while a violation, a net without
# wires or an antenna violation is left, and the last pass is checked like the rest.
# Antenna repair, with a margin, comes first in each pass. In run 36 a diode did not
# mend an SRAM data net whose 740 um of Metal2 ran along the SRAM's edge to its pin,
# since the router joined the diodes on Metal3, so such a net is routed again whole.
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

# Nets over the antenna rules, from the checker's report
proc antenna_nets {report} {
  check_antennas -report_violating_nets -report_file $report
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $file
  return [lsort -unique $nets]
}

# Antenna margin
# The kit's deck on run 48's GDS read two gates at 200.3 and 201.7 on Metal4 where
# the checker read 199.54 and 197.85 against 200, up to 1.9% apart, and
# repair_antennas -ratio_margin lowers no cumulative limit. The passes below
# therefore check and repair against cumulative limits 10% under the technology's
# (180 for the metals), which are put back after them.
proc set_antenna_limits {factor} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    set name [$layer getName]
    if {![dict exists $::jsf_antenna_limits $name]} {
      dict set ::jsf_antenna_limits $name [$rule getCAR]
    }
    $rule setCAR [expr {[dict get $::jsf_antenna_limits $name] * $factor}]
  }
}
set ::jsf_antenna_limits {}

# Only in the flow's stage: an ECO's antenna session routes by its own rules
if {[info exists ::env(REPORTS_DIR)] && ![info exists ::env(JSF_ECO_TO)]} {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  set passes 4
  set_antenna_limits 0.9
  for {set attempt 1} {1} {incr attempt} {
    lassign [drc_report $report] violations nets
    set open [unrouted_nets]
    set antennas [antenna_nets $::env(REPORTS_DIR)/5_route_antenna_$attempt.rpt]
    utl::info FLW 961 "After detailed routing: $violations violations on [llength $nets] nets, [llength $open] nets without wires, [llength $antennas] nets over 90% of the antenna limits"
    if {$violations == 0 && ![llength $open] && ![llength $antennas]} break
    if {$attempt > $passes} break
    if {[llength $antennas]} {
      repair_antennas
      fix_again
    }
    utl::info FLW 962 "Routing again: [unroute [lsort -unique [concat $nets $antennas]]] nets of the violations"
    unroute_ndr_nets
    set report $::env(REPORTS_DIR)/5_route_drc_again_$attempt.rpt
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 0
  }
  file copy -force $report $::env(REPORTS_DIR)/5_route_drc_final.rpt
  utl::info FLW 963 "Detailed routing ends with $violations violations, [llength $open] nets without wires and [llength $antennas] nets over 90% of the antenna limits"
  set_antenna_limits 1.0
  set over [antenna_nets $::env(REPORTS_DIR)/5_route_antenna_final.rpt]
  utl::info FLW 906 "Antenna limits of the technology put back: [llength $over] nets over them"
}
