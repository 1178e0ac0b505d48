# BIST inputs into the SRAMs: a port buffer, one buffer a macro channel, and hold delay by channel
global block hold_target slow_ratio long_delay short_delay
set block [ord::get_db_block]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set port_master [[ord::get_db] findMaster sg13g2_buf_8]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_4]

# Hold target on the SRAM pins
# The SDC's uncertainty at A_BIST_CLK already holds JSF_SRAM_HOLD_MARGIN. We repair to 0.05 ns more than
# the flow's HOLD_SLACK_MARGIN, so that the flow's own hold repair, which puts its delay cells at the
# first driver of the path, has nothing left to do on these nets after the tree or after global routing.
# A delay cell goes in only where setup at slow stays 1 ns above the hold repair's setup margin.
set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]
set setup_floor [expr {$::env(JSF_HOLD_SETUP_MARGIN) + 1.0}]
set passes 5

# Delay cells with their delay at fast, driving a pair's pins
# Both take about 2.5 times as long at slow, so a deficit at slow counts as 1/2.5 of it at fast.
set long_delay {sg13g2_dlygate4sd3_1 0.24}
set short_delay {sg13g2_dlygate4sd1_1 0.10}
set slow_ratio 2.5

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# Loads below a net through buffers, and the buffers passed
proc loads_below {net loads_name buffers_name} {
  upvar $loads_name loads
  upvar $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        loads_below [$output getNet] loads buffers
      }
    } else {
      lappend loads $iterm
    }
  }
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name input x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $y
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Pins of one channel: the two macros of a pair face each other across it
proc channel_groups {loads} {
  set pins {}
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    lappend pins [list $x $y $iterm]
  }
  set gap [expr {2 * $::env(JSF_CHANNEL) * [$::block getDbUnitsPerMicron]}]
  set groups {}
  set group {}
  set last {}
  foreach pin [lsort -integer -index 0 $pins] {
    if {$last ne "" && [lindex $pin 0] - $last > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
    set last [lindex $pin 0]
  }
  lappend groups $group
  return $groups
}

proc centre {group} {
  set sum_x 0
  set sum_y 0
  foreach pin $group {
    set sum_x [expr {$sum_x + [lindex $pin 0]}]
    set sum_y [expr {$sum_y + [lindex $pin 1]}]
  }
  list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
}

# Rebuild each port's tree
# Inputs that also reach other cells, bist_en and bist_sel, keep the flow's buffers.
set branches {}
set rebuilt 0
foreach port [get_ports -filter "direction == input" bist_*] {
  set name [get_full_name $port]
  set label [string map {[ _ ] {}} $name]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]

  # Port buffer and loads
  set first {}
  foreach iterm [$port_net getITerms] {
    lappend first $iterm
  }
  if {[llength $first] != 1 || ![is_buffer [[lindex $first 0] getInst]]} continue
  set port_buffer [[lindex $first 0] getInst]
  set root [[output_iterm $port_buffer] getNet]
  set loads {}
  set buffers {}
  loads_below $root loads buffers
  set other 0
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] ne $sram_master} {
      incr other
    }
  }
  if {$other || ![llength $loads]} continue

  # Placement's buffers out
  foreach iterm $loads {
    $iterm disconnect
  }
  set emptied {}
  foreach inst $buffers {
    set output [[output_iterm $inst] getNet]
    if {$output ne "NULL" && $output ne $root} {
      lappend emptied $output
    }
    odb::dbInst_destroy $inst
  }
  foreach net $emptied {
    odb::dbNet_destroy $net
  }
  $port_buffer swapMaster $port_master

  # Trunk buffers from the port's channel outwards
  # Each sits at the height of its pair's pins and drives the pair and the next channel's buffer.
  set groups [channel_groups $loads]
  lassign [iterm_xy [$port_buffer findITerm A]] port_x port_y
  set nearest 0
  set best 1e18
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set distance [expr {abs([lindex [centre [lindex $groups $index]] 0] - $port_x)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set order [list $nearest]
  for {set index [expr {$nearest - 1}]} {$index >= 0} {incr index -1} {
    lappend order $index
  }
  for {set index [expr {$nearest + 1}]} {$index < [llength $groups]} {incr index} {
    lappend order $index
  }
  foreach index $order {
    if {$index == $nearest} {
      set input $root
    } elseif {$index < $nearest} {
      set input $trunk([expr {$index + 1}])
    } else {
      set input $trunk([expr {$index - 1}])
    }
    lassign [centre [lindex $groups $index]] x y
    set trunk($index) [new_buffer $trunk_master bist_trunk_${label}_$index $input $x $y]
    set pins {}
    foreach pin [lindex $groups $index] {
      [lindex $pin 2] connect $trunk($index)
      lappend pins [lindex $pin 2]
    }
    lappend branches [list $label $index $x $y $trunk($index) $pins]
  }
  set port_buffers($label) $port_buffer
  array unset trunk
  incr rebuilt
}
utl::info FLW 991 "BIST inputs: $rebuilt trees rebuilt with [llength $branches] channel branches"

# Worst slack at a branch's pins, and its hold deficit at fast
proc branch_slack {pins side corner} {
  set worst 1e9
  foreach iterm $pins {
    set path [lindex [find_timing_paths -to [sta_pin $iterm] -path_delay $side -corner $corner] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc deficit {pins} {
  global hold_target slow_ratio
  set fast [expr {$hold_target - [branch_slack $pins min fast]}]
  set slow [expr {$hold_target - [branch_slack $pins min slow]}]
  expr {max($fast, $slow / $slow_ratio)}
}

# Delay cells for a deficit at fast: long cells, and a short one for a remainder
proc delay_chain {deficit round} {
  global long_delay short_delay
  lassign $long_delay long long_time
  lassign $short_delay short short_time
  set chain {}
  if {$deficit <= 0} {
    return $chain
  }
  set count [expr {$round eq "up" ? int(ceil($deficit / $long_time)) : int(floor($deficit / $long_time))}]
  set rest [expr {$deficit - $count * $long_time}]
  if {$round eq "up" && $count > 0 && $rest + $long_time <= $short_time} {
    incr count -1
    set rest [expr {$rest + $long_time}]
  }
  for {set cell 0} {$cell < $count} {incr cell} {
    lappend chain $long
  }
  if {$round eq "up" && $rest > 0 || $round eq "down" && $rest >= $short_time} {
    lappend chain $short
  }
  return $chain
}

proc chain_time {chain} {
  global long_delay short_delay slow_ratio
  set time 0
  foreach cell $chain {
    set time [expr {$time + ($cell eq [lindex $long_delay 0] ? [lindex $long_delay 1] : [lindex $short_delay 1])}]
  }
  expr {$time * $slow_ratio}
}

# Delay cells between a net and the given loads, placed at x y; returns the new net
proc insert_chain {chain name net loads x y} {
  set count 0
  foreach cell $chain {
    incr count
    set net [new_buffer [[ord::get_db] findMaster $cell] ${name}_$count $net $x $y]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# Delay from one timing of the new trees
# The part of a port's delay that all its pairs need, less 0.05 ns and rounded down to whole cells, goes
# in front of the port buffer, and each pair gets the rest. All of it is sized from one timing taken
# before any delay cell is in. Once cells stood in front of the port buffers, the next placement estimate
# gave the trunk nets of some ports almost no wire delay, and their branches read up to 0.3 ns shorter
# than when the same database was loaded again. We did not find why. The passes that follow only add to
# a branch that is still short.
estimate_parasitics -placement
set needs {}
foreach branch $branches {
  lassign $branch label index x y net pins
  dict lappend needs $label [list $branch [deficit $pins] [branch_slack $pins max slow]]
}
set shared 0
set added 0
set next {}
dict for {label measured} $needs {
  set least 1e9
  set lowest 1e9
  foreach entry $measured {
    lassign $entry branch need setup
    set least [expr {min($least, $need)}]
    set lowest [expr {min($lowest, $setup)}]
  }
  set chain [delay_chain [expr {$least - 0.05}] down]
  if {[llength $chain] && $lowest - [chain_time $chain] < $setup_floor} {
    utl::warn FLW 992 [format "BIST input %s: setup %.3f ns leaves no room for shared hold delay" $label $lowest]
    set chain {}
  }
  if {[llength $chain]} {
    set input [$port_buffers($label) findITerm A]
    lassign [iterm_xy $input] x y
    insert_chain $chain bist_hold_$label [$input getNet] [list $input] $x $y
    incr shared [llength $chain]
  }
  set before [expr {[chain_time $chain] / $slow_ratio}]
  foreach entry $measured {
    lassign $entry branch need setup
    lassign $branch label index x y net pins
    set rest [expr {$need - $before}]
    set chain [delay_chain $rest up]
    if {$rest > 0 && [llength $chain] && $setup - $before * $slow_ratio - [chain_time $chain] >= $setup_floor} {
      set net [insert_chain $chain bist_hold_${label}_${index}_0 $net $pins $x $y]
      incr added [llength $chain]
    }
    lappend next [list $label $index $x $y $net $pins]
  }
}
set branches $next
utl::info FLW 994 "BIST hold: $shared delay cells in front of the port buffers, $added on the branches"

# Delay on each branch still short
for {set pass 1} {$pass <= $passes + 1} {incr pass} {
  estimate_parasitics -placement
  set short 0
  set worst 1e9
  set next {}
  foreach branch $branches {
    lassign $branch label index x y net pins
    set need [deficit $pins]
    set worst [expr {min($worst, $hold_target - $need)}]
    if {$need <= 0} {
      lappend next $branch
      continue
    }
    incr short
    set chain [delay_chain $need up]
    set setup [branch_slack $pins max slow]
    if {$pass > $passes || $setup - [chain_time $chain] < $setup_floor} {
      utl::warn FLW 992 [format "BIST branch %s %d: hold short by %.3f ns at fast, setup %.3f ns" $label $index $need $setup]
      lappend next $branch
      continue
    }
    incr added [llength $chain]
    set output [insert_chain $chain bist_hold_${label}_${index}_$pass $net $pins $x $y]
    lappend next [list $label $index $x $y $output $pins]
  }
  set branches $next
  utl::info FLW 993 [format "BIST hold pass %d: worst %.3f ns, %d branches short, %d branch delay cells in all" $pass $worst $short $added]
  if {!$short} break
}
