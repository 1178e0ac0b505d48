# ECO on the routed database: electrical and timing repair on its parasitics, then incremental routing
#
#   JSF_ECO_FROM=<routed .odb> JSF_ECO_TO=<results folder> \
#   JSF_ECO_SPEF=<sign-off's parasitics folder, optional> JSF_ECO_VIOLATIONS=<sign-off's routing/violations.txt, optional> \
#   JSF_ECO_MISSES=<"SETUP HOLD ELECTRICAL" from flow/eco_misses.py, optional> \
#   JSF_ECO_PINS=<pins over an electrical limit from flow/eco_misses.py --pins, optional> \
#   JSF_LIBS_slow=<Liberty files> JSF_LIBS_fast=<Liberty files> \
#     openroad -exit -no_init -no_splash -threads N flow/eco.tcl
#
# Without JSF_ECO_SPEF the routed database is extracted here, with the platform's OpenRCX rules.
# Writes 6_0_eco_route.odb and 6_1_fill.sdc into JSF_ECO_TO; flow/eco_antenna.tcl then repairs
# antennas and fills, and the flow's final report and GDS steps follow (make eco). Only new and
# resized cells move: the others are held LOCKED around legalisation.

# Corners and views, from the Makefile's lists (flow/liberty.mk)
define_corners slow fast
foreach corner {slow fast} {
  if {![info exists ::env(JSF_LIBS_$corner)] || [llength $::env(JSF_LIBS_$corner)] == 0} {
    puts "ECO: JSF_LIBS_$corner names no Liberty file"
    exit 1
  }
  foreach file $::env(JSF_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(JSF_ECO_FROM)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/fastroute.tcl
source flow/eco_unroute.tcl

# Constraints against the built tree, and parasitics of the routed database
set ::clock_tree_built 1
read_sdc $::env(JSF_SDC)
if {[info exists ::env(JSF_ECO_SPEF)] && $::env(JSF_ECO_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner [lindex [glob $::env(JSF_ECO_SPEF)/${corner}_*.spef] 0]
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(JSF_ECO_TO)/6_0_eco_start.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(JSF_ECO_TO)/6_0_eco_start.spef
  }
}
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
report_worst_slack -max
report_worst_slack -min

# Unchanged cells hold their places
# Cells are looked up again each time, since repair may remove buffers.
proc hold_unchanged {} {
  global before locked
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}

proc release_unchanged {} {
  global locked
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
remove_fillers

source flow/grt_open.tcl
global_route -start_incremental

# Repair runs only where sign-off found a miss on the input
# JSF_ECO_MISSES gives sign-off's verdict on the input as "SETUP HOLD ELECTRICAL",
# 1 for a miss (flow/eco_misses.py); without it this session's own timing decides.
# On run 15's flow layout, sign-off's hold slack was +0.020 ns and this session's,
# on the same parasitics with both corners loaded, -0.01 ns. A flow layout that
# meets its limits then keeps every cell, and only the nets at fault below are
# routed again. Fanout is not judged: the resizer counts antenna diodes as loads,
# and in run 12's first ECO it buffered 14 nets for that alone.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
utl::info FLW 977 "ECO: $slew_misses slew and $cap_misses capacitance misses, setup slack $setup_slack, hold slack $hold_slack"
if {[info exists ::env(JSF_ECO_MISSES)] && $::env(JSF_ECO_MISSES) ne ""} {
  lassign $::env(JSF_ECO_MISSES) setup_miss hold_miss electrical_miss
  utl::info FLW 969 "ECO: sign-off's misses on the input: setup $setup_miss, hold $hold_miss, electrical $electrical_miss"
} else {
  set setup_miss [expr {$setup_slack < 0}]
  set hold_miss [expr {$hold_slack < 0}]
  set electrical_miss [expr {$slew_misses > 0 || $cap_misses > 0}]
}

# Electrical and setup repair use no buffer weaker than sg13g2_buf_4, and no delay cell.
# The resizer sees a net that it creates here without wires: in run 11's ECO it
# put an sg13g2_buf_1 on a BIST net across the SRAM strip (395.7 fF, 2.48 ns slew),
# and in run 12's it used sg13g2_dlygate4sd3_1 as a fanout buffer, which then
# missed setup by 0.115 ns. Nor may they upsize a register: the fixed registers
# of the slice plan stay as they are, since an upsized capture register ran past
# the end of its row, where legalisation may not move it. Making them dont_touch
# instead stopped run 12's ECO, which could not buffer a net before a dont_touch
# load (RSZ-3006).
set kept {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
set_dont_use $kept

# Electrical misses: drivers upsized in place
# Each driver of a pin that sign-off finds over its capacitance or slew limit
# (JSF_ECO_PINS, PIN:RATIO of value over limit) takes the smallest size of its own
# family whose drive covers the ratio with 10% margin, and a buffer at least
# sg13g2_buf_4. The limits of the kit's buffers and inverters grow with their
# size (sg13g2_buf_1 300 fF, sg13g2_buf_2 600 fF, up to 4.8 pF). This keeps the
# netlist and the routing of every other net: in run 16, repair_design for two
# such drivers also buffered 21 nets whose fanout it counted with the antenna
# diodes, and the routing of those buffers moved 12,394 nets. A driver that is a
# port, a kept register or the largest of its family leaves the miss to repair_design.
proc upsize_drivers {misses} {
  set block [ord::get_db_block]

  # Worst ratio of each driver over the pins of its net
  set worst {}
  set left 0
  foreach miss $misses {
    if {![regexp {^(.+)/([^/]+):([0-9.]+)$} $miss -> inst_name mterm_name ratio]} {
      utl::error FLW 968 "ECO: unparsed electrical miss $miss"
    }
    foreach form [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
      set inst [$block findInst $form]
      if {$inst ne "NULL"} break
    }
    if {$inst eq "NULL"} {
      utl::error FLW 967 "ECO: instance of $miss is not in the database"
    }
    set driver NULL
    foreach iterm [[[$inst findITerm $mterm_name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      utl::warn FLW 966 "ECO: the net of $miss has no cell as its driver"
      incr left
      continue
    }
    set name [$driver getName]
    if {![dict exists $worst $name] || [dict get $worst $name] < $ratio} {
      dict set worst $name $ratio
    }
  }

  # Smallest larger size of the same family
  dict for {name ratio} $worst {
    set master [[[$block findInst $name] getMaster] getName]
    set choice ""
    if {[regexp {^(.+_)(\d+)$} $master -> family size] && $master ni $::env(JSF_KEEP_SIZE_CELLS)} {
      set need [expr {1.1 * $ratio * $size}]
      if {[string match sg13g2_buf_* $master] && $need < 4} {
        set need 4
      }
      foreach larger {2 4 8 16} {
        if {$larger >= $need && [[ord::get_db] findMaster $family$larger] ne "NULL"} {
          set choice $family$larger
          break
        }
      }
    }
    if {$choice eq ""} {
      utl::warn FLW 966 "ECO: no size of $master covers $name's ratio [format %.3f $ratio] with margin"
      incr left
      continue
    }
    utl::info FLW 965 "ECO: $name $master to $choice for a ratio of [format %.3f $ratio]"
    replace_cell $name $choice
  }
  return $left
}

if {$electrical_miss} {
  set left 1
  if {[info exists ::env(JSF_ECO_PINS)] && $::env(JSF_ECO_PINS) ne ""} {
    set left [upsize_drivers $::env(JSF_ECO_PINS)]
  }
  if {$left} {
    repair_design -slew_margin 10 -cap_margin 10
  }
}
if {$setup_miss} {
  repair_timing -setup -setup_margin 0.02 -hold_margin 0.02 -repair_tns 100
}
unset_dont_use $kept

if {$hold_miss} {
  repair_timing -hold -setup_margin 0.02 -hold_margin 0.02
}

# New cells keep one site free on each side
# They should take no access point from a neighbour's pin: an ECO of run 10
# without this stopped on a scan flop's SCD pin (DRT-1231).
proc pad_new_cells {} {
  global before
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  if {![llength $added]} {
    return
  }
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
pad_new_cells
hold_unchanged
detailed_placement
release_unchanged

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

# Nets at fault lose their wires, to be routed again from new guides
# A report is the detailed router's list of violations, whose shorts count, or
# sign-off's routing/violations.txt, where every net named counts.
proc shorted_nets {report} {
  set found {}
  set file [open $report]
  set type ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type: (\S+)} $line -> type]} continue
    if {$type eq "Short" && [regexp {^\s*srcs: net:(\S+) net:(\S+)} $line -> first second]} {
      lappend found $first $second
    }
    if {[regexp {^[^:]+: (.+) at [-0-9.]+ [-0-9.]+ um$} $line -> names]} {
      lappend found {*}[string map {" and " " "} $names]
    }
  }
  close $file
  return [lsort -unique $found]
}

set faults 0
if {[info exists ::env(JSF_ECO_VIOLATIONS)] && $::env(JSF_ECO_VIOLATIONS) ne ""} {
  set faults [unroute [shorted_nets $::env(JSF_ECO_VIOLATIONS)]]
  utl::info FLW 972 "ECO: $faults nets at fault routed again"
}

global_route -end_incremental

# Antennas, from the detailed wires and the new guides
# Diodes are legalised like the other new cells, with a site free on each side.
# Nets routed again below get theirs in flow/eco_antenna.tcl.
proc add_diodes {} {
  hold_unchanged
  repair_antennas
  pad_new_cells
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  release_unchanged
  check_placement -verbose
}
set cells_before [llength [$block getInsts]]
add_diodes
set diodes [expr {[llength [$block getInsts]] - $cells_before}]
source flow/grt_close.tcl

# Detailed routing
# Nets that the router leaves without wires are routed again by the next call.
# The router can stop on a pin without an access point (DRT-1231), on a net that
# the ECO did not touch, or on wires that it cannot read (DRT-1010), seen on nets
# to SRAM and port pins that kept their wires. Those nets, or the nets of that
# instance, lose their wires too, up to three times. Their diodes come in
# flow/eco_antenna.tcl: added here, with the clock nets unrouted, global routing
# stopped on congestion (GRT-0232).
proc route_with_retry {report} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    unroute_ndr_nets
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 0} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      set open [unrouted_nets]
      if {![llength $open]} {
        return
      }
      utl::warn FLW 982 "ECO: detailed routing left [llength $open] nets without wires ([join [lrange $open 0 4] {, }]), routing again"
      continue
    }
    set nets {}
    foreach {match name} [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $output] {
      lappend nets $name
    }
    if {[regexp {Pin (\S+)/\S+ does not have access point} $output -> name]} {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
          }
        }
      }
    }
    if {![llength $nets]} {
      error $message
    }
    utl::warn FLW 974 "ECO: detailed routing stopped ($message), [unroute [lsort -unique $nets]] nets routed again"
    source flow/grt_open.tcl
    global_route -start_incremental
    global_route -end_incremental
    source flow/grt_close.tcl
  }
  utl::error FLW 975 "ECO: detailed routing stopped or left nets without wires three times"
}
# Detailed routing only where something changed
# Each call routes the clock nets with a non-default rule again and, started on a
# routed database, reroutes nets all over the block: in run 15's first ECO, which
# added 38 hold cells, 15,291 nets changed their wires and the worst setup slack
# fell from +0.492 to +0.113 ns. With no new cell, no net at fault and no diode,
# the routing stays as it is.
set drc $::env(JSF_ECO_TO)/eco_drc.rpt
if {$changed + $faults + $diodes == 0} {
  utl::info FLW 973 "ECO: no cell added or resized, no net at fault and no diode, so the routing stays as it is"
} else {
  route_with_retry $drc
}

report_worst_slack -max
report_worst_slack -min
write_db $::env(JSF_ECO_TO)/6_0_eco_route.odb
write_sdc -no_timestamp $::env(JSF_ECO_TO)/6_1_fill.sdc
