# Planned clk tree: a trunk from the port to the sinks' centroid, an H-tree to the taps, then the tree builder
#
# The taps lie over the south band (two a column) and in the middle of each macro channel, at the height
# of the macros' clock pins; the four columns stand on the channels' centre lines. Every pin that the clk
# port drives moves to its nearest tap, macro clock pins to their channel's tap. The tree builder then
# builds only below the taps and on ring_clk and its gates (CTS_ARGS -clk_nets); the trees under
# the clock gates of clk are built here.
# ORFS sources hooks inside a procedure: these are shared with the procedures below.
global block dbu core buffer_master site_width row_height taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $::env(JSF_CLOCK_BUFFER)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Pins of the clock nets
proc is_clock_gate {inst} {
  string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Register and macro clock pins below a net, through clock gates
proc leaves {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend found {*}[leaves $gated]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Gated clock nets below a net
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend found $gated {*}[gated_nets $gated]
      }
    }
  }
  return $found
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc is_macro_pin {iterm} {
  [[$iterm getInst] getMaster] isBlock
}

# A buffer on a row near a point, driving a new net
proc add_buffer {name x y input} {
  global block buffer_master site_width row_height core
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# A buffer every JSF_CLOCK_REPEAT um along a straight segment; returns the net at its end
proc add_segment {name from to input} {
  global dbu
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / ($::env(JSF_CLOCK_REPEAT) * $dbu))))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
    set net [add_buffer "${name}_$i" $x $y $net]
  }
  return $net
}

# Root and its sinks
set port [$block findBTerm clk]
set root [$port getNet]
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set gated [gated_nets $root]

# Sink centroid over every register and macro clock pin
set sum_x 0
set sum_y 0
set all [leaves $root]
foreach iterm $all {
  lassign [pin_location $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $all]}]
set centre_y [expr {$sum_y / [llength $all]}]

# Macro channels: gaps of at least 40 um between neighbouring macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box xMax] [$box yMin] $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
set columns {}
set strip_bottom [$core yMax]
for {set i 0} {$i < [llength $macros]} {incr i} {
  set strip_bottom [expr {min($strip_bottom, [lindex $macros $i 2])}]
  if {$i == 0} continue
  set west [lindex $macros [expr {$i - 1}] 1]
  set east [lindex $macros $i 0]
  if {$east - $west >= 40 * $dbu} {
    lappend columns [expr {($west + $east) / 2}]
  }
}
if {[llength $columns] != 4} {
  utl::error FLW 940 "Found [llength $columns] macro channels, not 4"
}

# Height of the macros' clock pins
set pin_y {}
foreach iterm $sinks {
  if {[is_macro_pin $iterm]} {
    lappend pin_y [lindex [pin_location $iterm] 1]
  }
}
if {![llength $pin_y]} {
  utl::error FLW 941 "No macro clock pin on the clk net"
}
set channel_y [expr {round([tcl::mathop::+ {*}$pin_y] / double([llength $pin_y]))}]
set band_y [expr {([$core yMin] + $strip_bottom) / 2}]
set quarter [expr {([lindex $columns 1] - [lindex $columns 0]) / 4}]

# Trunk: north from the port, then east, to the centroid
lassign [[lindex [$port getBPins] 0] getBBox] box
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [$box yMax]
set trunk_start [add_buffer clock_trunk_0 $port_x [expr {$port_y + 2 * $row_height}] $root]
set corner [list $port_x $centre_y]
set net [add_segment clock_trunk_north [list $port_x $port_y] $corner $trunk_start]
set trunk_end [add_segment clock_trunk_east $corner [list $centre_x $centre_y] $net]

# H-tree: the centre drives the halves, each half two columns, each column its two band taps and its channel tap
set taps {}
set level_1 {}
foreach side {0 1} {
  set x [expr {([lindex $columns [expr {2 * $side}]] + [lindex $columns [expr {2 * $side + 1}]]) / 2}]
  lappend level_1 [add_buffer clock_h1_$side $x $centre_y $trunk_end]
}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $columns $column]
  set net [add_buffer clock_h2_$column $x $band_y [lindex $level_1 [expr {$column / 2}]]]
  foreach {side tap_x tap_y in_channel} [list west [expr {$x - $quarter}] $band_y 0 \
    east [expr {$x + $quarter}] $band_y 0 channel $x $channel_y 1] {
    lappend taps [list [add_buffer clock_tap_${column}_$side $tap_x $tap_y $net] $tap_x $tap_y $in_channel]
  }
}

# Nearest tap to a point; a macro clock pin takes a channel tap
proc nearest_tap {x y macro} {
  global taps
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap net tap_x tap_y in_channel
    if {$macro && !$in_channel} continue
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# Clock gates with more than JSF_CLONE_FANOUT loads: one copy a tap, for the loads nearest that tap.
# A gate that fans out over the band would otherwise start a tree far deeper than its neighbours'.
set clones 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {![is_clock_gate $gate]} continue
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] <= $::env(JSF_CLONE_FANOUT)} continue
  set parts {}
  foreach load $loads {
    lassign [pin_location $load] x y
    dict lappend parts [lsearch -exact $taps [nearest_tap $x $y 0]] $load
  }
  dict for {index part} $parts {
    lassign [lindex $taps $index] tap tap_x tap_y
    set tap_name [$tap getName]
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$tap_name"]
    # Each copy stands at its loads' centroid, so that its weak output drives no long wire.
    set sum_x 0
    set sum_y 0
    foreach load $part {
      lassign [pin_location $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $clone setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $clone setPlacementStatus PLACED
    foreach pin {GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect $root
    set net [odb::dbNet_create $block "[$output getName]_$tap_name"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach load $part {
      $load disconnect
      $load connect $net
    }
    incr clones
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $output
}
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set gated [gated_nets $root]

# Each clock gate at its loads' centroid
# sg13g2_slgcp_1 is weak, so the gate stands by the first buffer of its tree and drives
# only a short wire. It moves before the taps are chosen, so that it takes the tap
# nearest its loads: placement left one gate 1,360 um from them.
proc place_gate {net} {
  set gate [[driver_of $net] getInst]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $gate setPlacementStatus PLACED
  return $net
}
set ring [[$block findBTerm ring_clk] getNet]
set gate_nets {}
foreach net [concat $gated [gated_nets $ring]] {
  lappend gate_nets [place_gate $net]
}

# Sinks to their nearest tap
foreach iterm $sinks {
  if {[[$iterm getInst] getName] eq "clock_trunk_0"} continue
  lassign [pin_location $iterm] x y
  set tap [nearest_tap $x $y [is_macro_pin $iterm]]
  $iterm disconnect
  $iterm connect [lindex $tap 0]
}

# Clock gates of clk off the H-tree, beside their taps
# A gate under a tap's tree sat three levels below the tap, and its own tree
# adds three more, so the gated registers set the insertion delay. Each tap's
# gates get buffers of their own beside the tap, driven from the tap's input,
# up to eight gates a buffer; the tree builder leaves these nets alone.
set gate_buffers 0
foreach tap $taps {
  lassign $tap net tap_x tap_y
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
      lassign [pin_location $iterm] x y
      lappend gates [list $x $iterm]
    }
  }
  if {![llength $gates]} continue
  set tap_inst [[driver_of $net] getInst]
  set input [[$tap_inst findITerm A] getNet]
  set gates [lsort -integer -index 0 $gates]
  set groups [expr {int(ceil([llength $gates] / 8.0))}]
  set size [expr {int(ceil(double([llength $gates]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set output [add_buffer "[$tap_inst getName]_gates_$group" $tap_x [expr {$tap_y + $row_height}] $input]
    foreach entry [lrange $gates [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $output
    }
    incr gate_buffers
  }
}

# Trees under the clock gates of clk: up to eight buffers a net, each at its loads' centroid
# Under a gate of 64 registers the tree builder made five levels (fanouts 2, 1, 4, 2, 4),
# and the gated registers set the insertion delay. A buffer beside the gate drives groups
# of neighbouring loads, each behind a buffer, so that 64 loads take two levels and 512 three.
proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Points into a number of groups of nearly equal size, cut across the wider extent
proc split_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $points]) * $first / $count))}]
  return [concat [split_points [lrange $points 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $points $cut end] [expr {$count - $first}]]]
}

proc build_gated_tree {name net points} {
  global gated_buffers
  if {[llength $points] <= 8} {
    foreach point $points {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set reach 8
  while {$reach * 8 < [llength $points]} {
    set reach [expr {$reach * 8}]
  }
  set index 0
  foreach part [split_points $points [expr {int(ceil(double([llength $points]) / $reach))}]] {
    lassign [centroid $part] x y
    set output [add_buffer "${name}_$index" $x $y $net]
    incr gated_buffers
    build_gated_tree "${name}_$index" $output $part
    incr index
  }
}

global gated_buffers
set gated_buffers 0
set gated_trees 0
foreach net $gated {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list {*}[pin_location $iterm] $iterm]
    }
  }
  if {[llength $points] <= 1} continue
  set gate [[driver_of $net] getInst]
  lassign [$gate getLocation] x y
  incr gated_trees
  set first [add_buffer clock_gated_$gated_trees $x $y $net]
  incr gated_buffers
  build_gated_tree clock_gated_$gated_trees $first $points
}

# Trunk and H-tree: wide and spaced on Metal4 and Metal5
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_h* [$inst getName]] || [string match clock_trunk* [$inst getName]]} {
    lappend tree_nets [[$inst findITerm X] getNet]
  }
}
create_ndr -name clock_trunk -width {Metal4:Metal5 0.4} -spacing {Metal4:Metal5 0.42}
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}

# Tree builder below the taps and on ring_clk and its gates
set build_nets {}
foreach tap $taps {
  lappend build_nets [[lindex $tap 0] getName]
}
lappend build_nets [$ring getName]
foreach net [gated_nets $ring] {
  lappend build_nets [$net getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $build_nets]]

set report [open $::env(REPORTS_DIR)/clock_tree_plan.txt w]
puts $report [format "centroid %.1f %.1f um, band taps at y %.1f um, channel taps at y %.1f um" \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
  [expr {double($band_y) / $dbu}] [expr {double($channel_y) / $dbu}]]
foreach tap $taps {
  lassign $tap net x y
  puts $report [format "%s %.1f %.1f %d sinks" [$net getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {[llength [$net getITerms]] - 1}]]
}
close $report
utl::info FLW 942 "Clock tree plan: [llength $tree_nets] trunk and H-tree nets, [llength $taps] taps, $clones gate copies, [llength $gate_nets] gated nets, $gate_buffers gate feeds, $gated_buffers buffers in $gated_trees gated trees, [llength $build_nets] nets for the tree builder"
