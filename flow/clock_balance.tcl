# Clock balance: delay early subtrees of clk until every sink lies within JSF_BALANCE_WINDOW ns of the latest
#
# The tree builder balances each tap and each clock gate's net on its own, so a register on a tap
# comes about a gate and a tree level earlier than one behind a gate. From each tap down, a subtree
# whose sinks lie close together moves whole, by delay cells in front of its driver; one spread
# wider is judged branch by branch, down to single clock pins. The slow corner decides.
global block arrivals balance_count
set block [ord::get_db_block]

proc is_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] || [string match sg13g2_*lgcp* $name]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrivals come from one timing snapshot a pass: parasitics are estimated again only between passes.
proc arrival {iterm} {
  global arrivals
  dict get $arrivals $iterm
}

# Sinks below a net: register and macro clock pins
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend found {*}[sinks_below $output]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc latest {iterms} {
  set worst -1e9
  foreach iterm $iterms {
    set worst [expr {max($worst, [arrival $iterm])}]
  }
  return $worst
}

# Delay cells and their nominal delays, longest first
proc delay_cells {} {
  return {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_4 0.12}
}

proc smallest_delay {} {
  lindex [delay_cells] end
}

# Delay cells in front of a tree cell's input, the longest that fits the lag first.
# The cells are made in odb, with the trunk's dont_touch lifted for the edit: insert_buffer refuses those nets.
proc add_delay {iterm lag} {
  global block balance_count
  set cells [delay_cells]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  foreach {cell delay} $cells {
    set master [[ord::get_db] findMaster $cell]
    while {$lag >= $delay * 0.8} {
      incr balance_count
      set net [$iterm getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      set inst [odb::dbInst_create $block $master clock_balance_$balance_count]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block clock_balance_${balance_count}_net]
      $output setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $output
      $iterm disconnect
      $iterm connect $output
      $net setDoNotTouch $held
      set lag [expr {$lag - $delay}]
    }
  }
}

proc earliest {iterms} {
  set first 1e9
  foreach iterm $iterms {
    set first [expr {min($first, [arrival $iterm])}]
  }
  return $first
}

# Judge a net's subtree: delay it whole, or descend
# A subtree whose sinks lie within the window of each other moves whole, to just
# under the latest sink of the tree. One that is spread wider, such as a leaf
# that feeds both registers and a clock gate, is judged branch by branch, down
# to single register and macro clock pins.
proc balance {net target window} {
  set sinks [sinks_below $net]
  if {![llength $sinks]} return
  set last [latest $sinks]
  set first [earliest $sinks]
  if {$target - $first <= $window} return
  set margin [expr {0.25 * $window}]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  # A subtree whose latest sink lies too close to the target for the smallest
  # cell is judged branch by branch: moved whole, it kept macro clock pins of a
  # channel tap 0.37 ns under the target.
  set lag [expr {$target - $last - $margin}]
  if {$last - $first <= $window && $lag >= 0.8 * [smallest_delay] && $driver ne "" && [is_tree_cell $driver]} {
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    add_delay $input $lag
    return
  }

  # Below JSF_BALANCE_MIN_SINKS registers a subtree is left as it is; macro
  # clock pins are always followed.
  set macro 0
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  if {[llength $sinks] < $::env(JSF_BALANCE_MIN_SINKS) && !$macro} return
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        balance $output $target $window
      }
    } elseif {$target - [arrival $iterm] > $window} {
      add_delay $iterm [expr {$target - [arrival $iterm] - $margin}]
    }
  }
}

set balance_count 0
set window $::env(JSF_BALANCE_WINDOW)
set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    lappend taps [output_net $inst]
  }
}
set all {}
foreach net $taps {
  lappend all {*}[sinks_below $net]
}
for {set pass 1} {$pass <= $::env(JSF_BALANCE_PASSES)} {incr pass} {
  estimate_parasitics -placement
  set arrivals {}
  foreach iterm $all {
    dict set arrivals $iterm [get_property [sta_pin $iterm] arrival_max_rise]
  }
  set target [latest $all]
  set first [earliest $all]
  utl::info FLW 950 [format "Clock balance pass %d: %d sinks from %.3f to %.3f ns" $pass [llength $all] $first $target]
  if {$target - $first <= $window} break
  set before $balance_count
  foreach net $taps {
    balance $net $target $window
  }
  if {$balance_count == $before} break
}
utl::info FLW 951 "Clock balance: $balance_count delay cells"
