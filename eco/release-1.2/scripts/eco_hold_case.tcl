# Test input for flow/eco_hold_route.tcl: nets of one area lose their wires and three new buffers join them
#
#   JSF_DB=<routed .odb> JSF_CASE_DIR=<folder> JSF_CASE_CENTER="<x y in um>" \
#     openroad -exit -no_init -no_splash scripts/eco_hold_case.tcl
#
# Writes case.odb and nets.txt (the nets to route) into JSF_CASE_DIR.
read_db $::env(JSF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dir $::env(JSF_CASE_DIR)
set count 30
set buffers 3

# Window of 40 um around the centre
lassign $::env(JSF_CASE_CENTER) x y
set half [expr {20 * $dbu}]
set x1 [expr {round($x * $dbu) - $half}]
set y1 [expr {round($y * $dbu) - $half}]
set x2 [expr {round($x * $dbu) + $half}]
set y2 [expr {round($y * $dbu) + $half}]

# Signal nets of cells only, all inside the window
# Clock nets, nets with a non-default rule and nets of ports or macros stay.
proc candidate {net} {
  global x1 y1 x2 y2
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] || [$net getWire] eq "NULL"} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 5} {
    return 0
  }
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getInst] isBlock]} {
      return 0
    }
    set box [[$iterm getInst] getBBox]
    if {[$box xMin] < $x1 || [$box yMin] < $y1 || [$box xMax] > $x2 || [$box yMax] > $y2} {
      return 0
    }
  }
  return 1
}

set chosen {}
foreach net [$block getNets] {
  if {[candidate $net]} {
    lappend chosen $net
  }
}
set chosen [lrange [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $chosen] 0 [expr {$count - 1}]]
if {[llength $chosen] < $count} {
  puts "FAIL: only [llength $chosen] nets fit in the window"
  exit 1
}

# Wires removed
foreach net $chosen {
  odb::dbWire_destroy [$net getWire]
}

# Fill cells in the window removed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
    odb::dbInst_destroy $inst
  }
}

# New buffers before one load of the first nets
set master [[ord::get_db] findMaster sg13g2_buf_1]
set names {}
foreach net $chosen {
  lappend names [$net getName]
}
set added {}
for {set index 0} {$index < $buffers} {incr index} {
  set net [lindex $chosen $index]
  set load NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  set buffer [odb::dbInst_create $block $master eco_hold_buf_$index]
  set output [odb::dbNet_create $block eco_hold_net_$index]
  $load disconnect
  $load connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lassign [[$load getInst] getLocation] lx ly
  $buffer setLocation $lx $ly
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  lappend names [$output getName]
}

# Legalisation of the new buffers only
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
foreach buffer $added {
  puts "Case: [$buffer getName] at [$buffer getLocation]"
}

set file [open $dir/nets.txt w]
puts $file [join $names "\n"]
close $file
write_db $dir/case.odb
puts "Case: [llength $names] nets to route, [llength $added] buffers"
