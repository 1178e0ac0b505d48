# ECO, second session: antenna repair on the routed ECO database, then fill
#
#   JSF_ECO_TO=<results folder> openroad -exit -no_init -no_splash -threads N flow/eco_antenna.tcl
#
# Reads 6_0_eco_route.odb from JSF_ECO_TO and writes 6_1_fill.odb and 6_1_fill.sdc there.
# Diodes go in here, in a session of its own, in the way the flow's detailed routing
# step repairs antennas: in the routing session, run 11's ECO stopped on a new diode
# that the router could not find (DRT-0297).
read_db $::env(JSF_ECO_TO)/6_0_eco_route.odb
source flow/fastroute.tcl
source flow/eco_unroute.tcl
source flow/drt_pre.tcl

# Gates over the limit take the next size up whose input gate is large enough
# A pin's ratio is its wire area over its input gate area, so a larger input
# lowers it where no diode helps. Registers keep their size (flow/layout.mk).
# Every other cell stays LOCKED while the resized ones are legalised.
proc violating_pins {report} {
  set pins {}
  set file [open $report]
  set pin ""
  foreach line [split [read $file] "\n"] {
    regexp {^\s*Pin:\s+(\S+)} $line -> pin
    if {[string match "*(VIOLATED)*" $line] && $pin ne ""} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

proc upsize_gates {report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set keep [split $::env(JSF_KEEP_SIZE_CELLS)]
  set resized {}
  foreach pin [violating_pins $report] {
    regexp {^(.*)/([^/]+)$} $pin -> name terminal
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {![regexp {^(.+)_(\d+)$} [$master getName] -> family size] || [$master getName] in $keep
        || [string match sg13g2_*df* [$master getName]]} continue
    set best ""
    foreach library [$db getLibs] {
      foreach candidate [$library getMasters] {
        if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" [$candidate getName] -> other] || $other <= $size} continue
        if {$best eq "" || $other < [lindex $best 0]} {
          set best [list $other $candidate]
        }
      }
    }
    if {$best eq ""} continue
    $inst swapMaster [lindex $best 1]
    lappend resized $inst
    utl::info FLW 982 "ECO: $pin over the antenna limit, [$master getName] resized to [[lindex $best 1] getName]"
  }
  if {![llength $resized]} {
    return 0
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [get_cells [lmap inst $resized {$inst getName}]] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  unroute [lsort -unique $nets]
  return [llength $resized]
}

# Diodes, larger gates and routing, up to six rounds
# Antenna repair routes each net that gets a diode globally again, with Metal5
# open over the SRAMs as in the flow's global routing. Without that, run 13's
# first round sent an SRAM BIST net around the SRAM strip (1.264 ns slew at slow).
# A diode counts only where the router joins it to the violating wire below that
# wire's layer, which it need not do: run 15's last net kept a Metal2 ratio of
# 207.87 against a required 200 with four diodes beside its gate (the required
# ratio of a wire with a joined diode is 3,200 or more). After JSF_DIODE_ROUNDS rounds
# (3), violating gates that have a larger size therefore take it first.
set diode_rounds [expr {[info exists ::env(JSF_DIODE_ROUNDS)] ? $::env(JSF_DIODE_ROUNDS) : 3}]
set round 0
set report $::env(JSF_ECO_TO)/eco_antennas_round.rpt
while {[check_antennas -report_file $report] && $round < 6} {
  incr round
  source flow/grt_open.tcl
  set resized 0
  if {$round > $diode_rounds} {
    global_route -start_incremental
    set resized [upsize_gates $report]
    global_route -end_incremental
  }
  if {$resized == 0} {
    repair_antennas
  }
  source flow/grt_close.tcl
  unroute_ndr_nets
  detailed_route -output_drc $::env(JSF_ECO_TO)/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 0
}
utl::info FLW 976 "ECO: $round rounds of antenna repair"

# Nets without wires, routed again
for {set attempt 1} {[llength [set open [unrouted_nets]]] && $attempt <= 2} {incr attempt} {
  utl::warn FLW 983 "ECO: [llength $open] nets without wires after antenna repair ([join [lrange $open 0 4] {, }]), routing again"
  unroute_ndr_nets
  detailed_route -output_drc $::env(JSF_ECO_TO)/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 0
}
if {[llength [set open [unrouted_nets]]]} {
  utl::error FLW 984 "ECO: [llength $open] nets left without wires: [join [lrange $open 0 4] {, }]"
}
source flow/drt_post.tcl

# Violations left, with net and ratio
# The Makefile starts a second ECO round when this report names a net.
set report $::env(JSF_ECO_TO)/eco_antennas.rpt
check_antennas -report_file $report
set file [open $report]
set net ""
set pin ""
set layer ""
set left 0
foreach line [split [read $file] "\n"] {
  regexp {^\s*Net:\s+(\S+)} $line -> net
  regexp {^\s*Pin:\s+(\S+)} $line -> pin
  regexp {^\s*Layer:\s+(\S+)} $line -> layer
  if {[regexp {^\s*(Partial|Cumulative) area ratio:\s+([\d.]+)} $line -> kind ratio]} {
    set last "$kind $ratio"
  }
  if {[regexp {Required ratio:\s+([\d.]+) \(([^)]+)\) \(VIOLATED\)} $line -> limit what]} {
    utl::warn FLW 979 "ECO: antenna violation left on $net at $pin, $layer, [lindex $last 0] ratio [lindex $last 1] against $limit ($what)"
    incr left
  }
}
close $file
utl::info FLW 981 "ECO: $left antenna violations left"

# Fill and supplies
filler_placement $::env(JSF_FILL_CELLS)
global_connect
write_db $::env(JSF_ECO_TO)/6_1_fill.odb
