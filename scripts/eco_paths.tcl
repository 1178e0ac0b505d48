# Worst setup or hold paths of one layout at one corner, with their clock latencies (runs/eco-15.rst)

proc fail {message} {
  puts stderr "eco_paths: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set. Usage: JSF_PATHS_LAYOUT=<.odb, or .v in sta> JSF_PATHS_SPEF=<.spef>\
      JSF_PATHS_CORNER=<slow_1p08V_125C|fast_1p32V_m40C|typ_1p20V_25C> JSF_PATHS_OUT=<folder>\
      JSF_PATHS_LIBERTY=<the corner's files in flow/liberty.mk> \[JSF_PATHS_SDC=<.sdc>\] \[JSF_PATHS_EFFECTIVE=<sign-off's effective.sdc>\]\
      \[JSF_PATHS_PAIRS=<paths.tsv of another layout>\] \[JSF_PATHS_SIDE=max|min\] \[JSF_PATHS_COUNT=5\]\
      openroad -exit -no_init -no_splash -threads 4 scripts/eco_paths.tcl"
  }
  return $default
}

proc existing {file} {
  if {![file isfile $file]} {
    fail "no file $file"
  }
  return $file
}

# Settings
set layout [existing [setting JSF_PATHS_LAYOUT]]
set spef [existing [setting JSF_PATHS_SPEF]]
set corner [setting JSF_PATHS_CORNER]
set out [setting JSF_PATHS_OUT]
set sdc [existing [setting JSF_PATHS_SDC constraints/func.sdc]]
set count [setting JSF_PATHS_COUNT 5]
if {![string is integer -strict $count] || $count < 1} {
  fail "JSF_PATHS_COUNT is $count, not a count of paths"
}
# Setup at slow and typ, hold at fast
switch -glob $corner {
  slow_* -
  typ_* {
    set side max
  }
  fast_* {
    set side min
  }
  default {
    fail "unknown corner $corner"
  }
}
set side [setting JSF_PATHS_SIDE $side]
if {$side ni {max min}} {
  fail "JSF_PATHS_SIDE is $side, not max or min"
}
set liberty [setting JSF_PATHS_LIBERTY]
file mkdir $out

# Views and layout
foreach file $liberty {
  read_liberty [existing $file]
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} elseif {[info commands ::ord::get_db] eq ""} {
  read_verilog $layout
  link_design jsf
} else {
  fail "a netlist is read in sta; openroad takes the .odb"
}

proc read_parasitics {file} {
  set divider /
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

# Constraints as sign-off applies them
# The SDC places the port budgets at the mean clock arrival, so the parasitics come
# first. They are read again afterwards, as sign-off does: once the SDC has asked for
# an arrival, the timer keeps each net's reduced model, which a later set_load misses.
read_parasitics $spef
set ::clock_tree_built 1

# The SDC's flow settings stay off, as in sign-off
foreach name {JSF_SCAN_FREE JSF_SRAM_HOLD_MARGIN} {
  unset -nocomplain ::env($name)
}

# Sign-off writes its effective.sdc in fF and kohm, as this script writes its own.
# Read in the Liberty's pF, its loads would come out a thousand times too large.
set stream [open $sdc]
set written [string match "*Created by write_sdc*" [read $stream 400]]
close $stream
if {$written} {
  set_cmd_units -time ns -capacitance fF -resistance kohm
}
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef
set_cmd_units -time ns -capacitance fF -resistance kohm

# Every net with a load annotated
# The tree's dummy loads (clkload*) drive nets without a load, which have no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed names partial]} {
  fail "cannot read report_parasitic_annotation: $annotation"
}
set unannotated 0
foreach name $names {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    fail "no pin $name, which report_parasitic_annotation lists"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {[llength $names] != $listed || $unannotated > 0 || $partial > 0} {
  fail "$unannotated of $listed drivers with a load and $partial drivers in part without parasitics in $spef"
}

# Constraints against sign-off's
set effective $out/effective.sdc
write_sdc -no_timestamp -digits 6 $effective
if {[info exists ::env(JSF_PATHS_EFFECTIVE)] && $::env(JSF_PATHS_EFFECTIVE) ne ""} {
  set stream [open [existing $::env(JSF_PATHS_EFFECTIVE)]]
  set theirs [split [read $stream] \n]
  close $stream
  set stream [open $effective]
  set ours [split [read $stream] \n]
  close $stream
  if {$ours ne $theirs} {
    set differing 0
    foreach line $ours {
      if {$line ni $theirs} {
        incr differing
      }
    }
    fail "$effective differs from $::env(JSF_PATHS_EFFECTIVE) in $differing of [llength $ours] lines"
  }
}

# Input delays by port, for the launch latency of a path from a port
proc input_delays {file} {
  set delays {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{\S+\}\](.*)\[get_ports \{(.+)\}\]$} $line -> value options port]} continue
    set reference -
    regexp {\-reference_pin \[get_pins \{(.+)\}\]} $options -> reference
    set sides {min max}
    if {[regexp -- {-(min|max)\M} $options -> only]} {
      set sides $only
    }
    foreach which $sides {
      dict set delays $port,$which [list $value $reference]
    }
  }
  close $stream
  return $delays
}
set delays [input_delays $effective]

# Latency of a clock edge at a register clock pin: its latest or earliest arrival less the edge time
proc clock_latency {pin clock mark side} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name edge]
          && $name eq [get_name $clock] && $edge eq $mark} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    fail "no arrival of [get_name $clock] $mark at [get_full_name $pin]"
  }
  expr {[tcl::mathfunc::$side {*}$times] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}
}

# One path: its pins and times
# A report frees the path ends found before it (openroad then crashes on one), so each
# is read out here first. The launch latency of a path from a register is its clock pin's; from a port, it is
# the port's arrival less its clock edge and input delay, which with a reference pin
# is the arrival there.
proc path_row {end} {
  global side delays
  set path [$end path]
  set first [lindex [get_property $end points] 0]
  set start_pin [$first pin]
  set launch_clock [get_property $end startpoint_clock]
  if {![regexp {\S+ ([v^]) clk_src} [$first tag] -> mark]} {
    fail "no launch clock edge in the tag [$first tag]"
  }
  set reference -
  if {[$start_pin is_top_level_port]} {
    set launch_pin $start_pin
    set key [get_full_name $start_pin],$side
    if {![dict exists $delays $key]} {
      fail "no input delay for [get_full_name $start_pin]"
    }
    lassign [dict get $delays $key] value reference
    set edge [$launch_clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set launch [expr {[sta::time_sta_ui [expr {[$first arrival] - $edge}]] - $value}]
  } else {
    set pins [$path pins]
    set launch_pin [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
    set launch [sta::time_sta_ui [clock_latency $launch_pin $launch_clock $mark $side]]
  }
  list [get_full_name $launch_pin] [get_full_name $start_pin] [get_full_name [$end pin]] \
    [format %.4f [sta::time_sta_ui [$end slack]]] [format %.4f $launch] \
    [format %.4f [sta::time_sta_ui [$end target_clk_delay]]] $reference
}

proc path_options {first start end} {
  set options [list -from [sta::get_port_pin_error from $first]]
  if {$start ne $first} {
    lappend options -through [sta::get_port_pin_error through $start]
  }
  lappend options -to [sta::get_port_pin_error to $end]
  return $options
}

# Worst paths
set rows {}
set rank 0
foreach end [lrange [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] 0 [expr {$count - 1}]] {
  lappend rows [list worst [incr rank] {*}[path_row $end]]
}
if {[llength $rows] < $count} {
  fail "[llength $rows] $side paths where $count were asked for"
}

# The same paths as another layout's worst
if {[info exists ::env(JSF_PATHS_PAIRS)] && $::env(JSF_PATHS_PAIRS) ne ""} {
  set stream [open [existing $::env(JSF_PATHS_PAIRS)]]
  gets $stream
  set rank 0
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] kind other_side number first start end
    if {$kind ne "worst"} continue
    if {$other_side ne $side} {
      fail "$::env(JSF_PATHS_PAIRS) holds $other_side paths, this session times $side"
    }
    set found [find_timing_paths -path_delay $side {*}[path_options $first $start $end]]
    if {![llength $found]} {
      fail "no $side path from $first through $start to $end"
    }
    lappend rows [list pair [incr rank] {*}[path_row [lindex $found 0]]]
  }
  close $stream
}

# Table and reports
set table [open $out/paths.tsv w]
puts $table [join {kind side rank launch_pin startpoint endpoint slack launch_latency capture_latency reference_pin} \t]
foreach row $rows {
  puts $table [join [linsert $row 1 $side] \t]
}
close $table

set report $out/paths.rpt
file delete $report
foreach row $rows {
  lassign $row kind rank first start end
  sta::redirect_file_append_begin $report
  puts "# $kind $rank"
  report_checks -path_delay $side {*}[path_options $first $start $end] -format full_clock_expanded \
    -fields {input_pin net slew cap fanout} -digits 4
  sta::redirect_file_end
}
puts "eco_paths: [llength $rows] $side paths in $out/paths.tsv and $report"
