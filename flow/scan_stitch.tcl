# Scan chains stitched by placement: JSF_CLK_CHAINS on clk (scan_in/scan_out 0 up), one on ring_clk (the last bit)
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

# Serpentine through bands 10 um high: west to east, then east to west, going north (or south)
proc serpentine {flops north} {
  set band 10000
  set bands {}
  foreach flop $flops {
    lassign $flop x y inst
    dict lappend bands [expr {$y / $band}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$north} {
    set keys [lreverse $keys]
  }
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 0 [lsort -dictionary -index 2 [dict get $bands $key]]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend order [lindex $flop 2]
    }
    set east [expr {!$east}]
  }
  return $order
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

# The net inside an input port, past the buffer that buffer_ports put there
proc inside_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
      set net [[[$load getInst] findITerm X] getNet]
    }
  }
  return $net
}

# Drive an output port from a net, through its port buffer if it has one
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
    $bterm disconnect
    $bterm connect $net
  }
}

# Flops by clock domain
set ports {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $ports [$net getName]]} {
    dict set ports [$net getName] [clock_port $net]
  }
  lassign [$inst getLocation] x y
  dict lappend domains [dict get $ports [$net getName]] [list $x $y $inst]
}
if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
  utl::error FLW 931 "Flops on clocks [dict keys $domains], not clk and ring_clk"
}

# Chains
# clk flops split west to east into equal columns; each chain runs up the west
# half of its column and down the east half, so both ends lie at the south edge.
set count $::env(JSF_CLK_CHAINS)
set flops [lsort -integer -index 0 [lsort -dictionary -index 2 [dict get $domains clk]]]
set chains {}
for {set i 0} {$i < $count} {incr i} {
  set first [expr {$i * [llength $flops] / $count}]
  set last [expr {($i + 1) * [llength $flops] / $count - 1}]
  set column [lrange $flops $first $last]
  set middle [expr {[llength $column] / 2}]
  lappend chains [concat [serpentine [lrange $column 0 [expr {$middle - 1}]] 1] \
    [serpentine [lrange $column $middle end] 0]]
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
