# The routed design against the bit-slice site plan
#
#   JSF_ROUTED=build/flow/results/ihp-sg13g2/jsf/base/6_final.odb openroad -exit -no_init -no_splash scripts/check_slices.tcl
#
# The plan is flow/slice_sites.tsv, or JSF_SLICE_SITES. Every planned register must stand fixed at
# its planned location and orientation, and every register of the planned arrays must be planned.
# Prints PASS or FAIL for each item and exits 1 when any item fails or cannot be judged.

set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    incr ::failures
  }
}

proc finish {} {
  puts [expr {$::failures ? "FAIL  slices: $::failures items failed" : "PASS  slices"}]
  exit [expr {$::failures ? 1 : 0}]
}

# Up to five names of a list, for a message
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# Array name of a register, from a name such as u_pixwin.row_pairs\[17\]$_DFF_P_
proc register_array {inst} {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    return ""
  }
  set name [string map [list "\\" ""] [$inst getName]]
  if {![regexp {^(.*)\[\d+\](\$.*)?$} $name -> array]} {
    return ""
  }
  return $array
}

# Plan
set path [expr {[info exists ::env(JSF_SLICE_SITES)] ? $::env(JSF_SLICE_SITES) : "flow/slice_sites.tsv"}]
set arrays {}
set plan {}
if {[catch {open $path} file]} {
  check plan 0 "$path cannot be read"
  finish
}
foreach line [split [read $file] "\n"] {
  if {[regexp {^# registers: (.*)$} $line -> arrays]} continue
  if {$line eq "" || [string match "#*" $line] || [string match "instance\t*" $line]} continue
  lassign [split $line "\t"] name group slice line_index column x y orient
  lappend plan [list $name $x $y $orient]
}
close $file
check plan [expr {[llength $plan] && [llength $arrays]}] "[llength $plan] sites of [llength $arrays] arrays in $path"
if {![llength $plan] || ![llength $arrays]} {
  finish
}

# Design
if {![info exists ::env(JSF_ROUTED)]} {
  check design 0 "JSF_ROUTED does not name the routed design"
  finish
}
if {[catch {read_db $::env(JSF_ROUTED)}]} {
  check design 0 "$::env(JSF_ROUTED) cannot be read"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
check design 1 $::env(JSF_ROUTED)

# Each planned register
set missing {}
set moved {}
set turned {}
set loose {}
set planned {}
foreach site $plan {
  lassign $site name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  dict set planned $inst 1
  lassign [$inst getLocation] actual_x actual_y
  set dx [expr {$actual_x - [$core xMin] - round($x * $dbu)}]
  set dy [expr {$actual_y - [$core yMin] - round($y * $dbu)}]
  if {$dx || $dy} {
    lappend moved [format "%s by (%.3f, %.3f) um" $name [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
  }
  if {[$inst getOrient] ne $orient} {
    lappend turned "$name [$inst getOrient] for $orient"
  }
  if {![$inst isFixed]} {
    lappend loose "$name [$inst getPlacementStatus]"
  }
}
check present [expr {![llength $missing]}] [expr {[llength $missing] ? "not in the design: [some $missing]" : "[llength $plan] registers"}]
check location [expr {![llength $moved]}] [expr {[llength $moved] ? "moved: [some $moved]" : "every register on its site"}]
check orientation [expr {![llength $turned]}] [expr {[llength $turned] ? "turned: [some $turned]" : "every register as planned"}]
check fixed [expr {![llength $loose]}] [expr {[llength $loose] ? "not fixed: [some $loose]" : "every register fixed"}]

# Registers of the planned arrays that the plan leaves out
set extra {}
foreach inst [$block getInsts] {
  if {[register_array $inst] in $arrays && ![dict exists $planned $inst]} {
    lappend extra [$inst getName]
  }
}
check complete [expr {![llength $extra]}] [expr {[llength $extra] ? "not in the plan: [some $extra]" : "no register of the planned arrays left out"}]

finish
