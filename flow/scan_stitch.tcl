# Scan chains stitched by placement, slices in plan order: JSF_CLK_CHAINS on clk (scan_in/scan_out 0 up), one on ring_clk (the last bit)
set block [ord::get_db_block]

# The clock port a clock net comes from, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Items west to east. Items at one x go in the order of their first instance's name: the text
# of an odb handle follows memory addresses, so sorting on it changed the chains from run to run.
proc west_to_east {items} {
  set keyed {}
  foreach item $items {
    lappend keyed [list [lindex $item 0] [[lindex $item 2 0] getName] $item]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

# Serpentine through bands 10 um high: west to east, then east to west, going north (or south).
# An item is {x y instances}: one flop, or a whole slice in plan order, which is reversed going west.
proc serpentine {items north} {
  set band 10000
  set bands {}
  foreach item $items {
    lassign $item x y
    dict lappend bands [expr {$y / $band}] $item
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$north} {
    set keys [lreverse $keys]
  }
  set east 1
  foreach key $keys {
    set row [west_to_east [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach item $row {
      set members [lindex $item 2]
      if {!$east} {
        set members [lreverse $members]
      }
      lappend order {*}$members
    }
    set east [expr {!$east}]
  }
  return $order
}

# Slices of the site plan, each in plan order: line by line, columns east on even lines and west on odd ones
proc plan_slices {block} {
  set path [expr {[info exists ::env(JSF_SLICE_SITES)] ? $::env(JSF_SLICE_SITES) : "flow/slice_sites.tsv"}]
  set file [open $path]
  set sites {}
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string match "#*" $line] || [string match "instance\t*" $line]} continue
    lassign [split $line "\t"] name group slice row column
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 932 "Site plan register $name is not in the design"
    }
    if {$row % 2} {
      set column [expr {-$column}]
    }
    dict lappend sites "$group $slice" [list $row $column $inst]
  }
  close $file
  set slices {}
  dict for {key members} $sites {
    set ordered {}
    foreach member [lsort -integer -index 1 [lsort -integer -index 0 $members]] {
      lappend ordered [lindex $member 2]
    }
    dict set slices $key $ordered
  }
  return $slices
}

# A flop whose only load is one flop's D pin, as the first stage of a synchronizer is
proc feeds_one_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]}]
}

# A port buffer at the port's pin, as buffer_ports would place it
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  lassign [[lindex [$bterm getBPins] 0] getBBox] box
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The net inside an input port, past its port buffer
# buffer_ports leaves a port without loads unbuffered: the stitch adds one there.
proc inside_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
      return [[[$load getInst] findITerm X] getNet]
    }
  }
  if {[llength $loads] == 0} {
    set buffer [port_buffer $bterm]
    [$buffer findITerm A] connect $net
    set inside [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_inside"]
    [$buffer findITerm X] connect $inside
    return $inside
  }
  return $net
}

# Drive an output port from a net, through its port buffer
# buffer_ports leaves an output with a constant driver unbuffered: the stitch adds one there.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
  } else {
    set buffer [port_buffer $bterm]
    $bterm disconnect
    set outside [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_outside"]
    $bterm connect $outside
    [$buffer findITerm X] connect $outside
    [$buffer findITerm A] connect $net
  }
}

# Flops by clock domain, each slice of the site plan as one item at its first register
set slices [plan_slices $block]
set in_slice {}
dict for {key members} $slices {
  foreach inst $members {
    dict set in_slice $inst $key
  }
}
set ports {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $ports [$net getName]]} {
    dict set ports [$net getName] [clock_port $net]
  }
  if {[dict exists $in_slice $inst]} {
    set members [dict get $slices [dict get $in_slice $inst]]
    if {$inst ne [lindex $members 0]} continue
  } else {
    set members [list $inst]
  }
  lassign [$inst getLocation] x y
  dict lappend domains [dict get $ports [$net getName]] [list $x $y $members]
}
if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
  utl::error FLW 931 "Flops on clocks [dict keys $domains], not clk and ring_clk"
}

# Chains
# clk items split west to east into columns of equal flop count; each chain runs up the west
# half of its column and down the east half, so both ends lie at the south edge.
proc flop_count {items} {
  set count 0
  foreach item $items {
    incr count [llength [lindex $item 2]]
  }
  return $count
}
# Parts of equal flop count; a slice at a boundary is cut there, each piece still in plan order
proc split_items {items parts} {
  set total [flop_count $items]
  set result {}
  set current {}
  set count 0
  set part 1
  foreach item $items {
    lassign $item x y members
    while {$part < $parts && $count + [llength $members] >= $part * $total / $parts} {
      set take [expr {$part * $total / $parts - $count}]
      if {$take > 0} {
        lappend current [list $x $y [lrange $members 0 [expr {$take - 1}]]]
      }
      set members [lrange $members $take end]
      lappend result $current
      set current {}
      set count [expr {$part * $total / $parts}]
      incr part
    }
    if {[llength $members]} {
      lappend current [list $x $y $members]
      incr count [llength $members]
    }
  }
  lappend result $current
  return $result
}
set count $::env(JSF_CLK_CHAINS)
set items [west_to_east [dict get $domains clk]]
set chains {}
foreach column [split_items $items $count] {
  lassign [split_items $column 2] west east
  lappend chains [concat [serpentine $west 1] [serpentine $east 0]]
}
lappend chains [serpentine [dict get $domains ring_clk] 1]

# No chain ends on a synchronizer's first stage: such a flop moves back one place
set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [feeds_one_flop [lindex $chain $end]]} {
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]
  }
  lappend ordered $chain
}

# Stitch
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $ordered {
  set previous [inside_net "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_[$flop getName]"]
    }
    set previous [$q getNet]
    puts $file "$index [$flop getName]"
  }
  drive_port "scan_out\[$index\]" $previous
  puts "Scan chain $index: [llength $chain] flops"
  incr index
}
close $file

# Constant drivers left without loads, and their port buffers
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc unloaded {net} {
  expr {$net eq "NULL" || (![llength [$net getBTerms]] && [llength [$net getITerms]] == 1)}
}
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set net [output_net $inst]
    if {![unloaded $net]} continue
    if {[string match sg13g2_buf_* $master]} {
      set source [[$inst findITerm A] getNet]
      if {$source eq "NULL" || ![tied $source]} continue
    } elseif {![string match sg13g2_tie* $master]} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set removed 1
  }
}

# Tie cells beside their loads
source flow/ties.tcl
