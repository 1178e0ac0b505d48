# Functional ECO of the frame count on the routed database of release 1.1
#
#   JSF_ECO_FROM=<routed .odb> JSF_ECO_PATCH=<patch from flow/eco_count_cone.py> JSF_ECO_TO=<results folder> \
#   JSF_ECO_CHAINS_IN=<scan chains of the start> JSF_ECO_CHAINS_OUT=<scan chains of the result> \
#   JSF_LIBS_slow=<Liberty files> JSF_LIBS_fast=<Liberty files> JSF_SDC=<constraints> \
#     openroad -exit -no_init -no_splash -threads N flow/eco_count.tcl
#
# Copies the patched netlist's cones into the database, hands the readers of a replaced start
# register over to its new register, moves the changed pins onto the cones and removes the
# cells that nothing reads. New cells go on free sites while every start cell is
# LOCKED. New registers are scan flops on a leaf net of their clock, stitched into the chain of
# their nearest scan flop. The changed nets are routed by the project's ECO routine. Writes
# 6_0_eco_route.odb and 6_1_fill.sdc into JSF_ECO_TO, and eco_count.txt with every cell added,
# removed or rewired. flow/eco_antenna.tcl then repairs antennas and fills.

package require json

# Views and database
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env(JSF_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(JSF_ECO_FROM)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/fastroute.tcl
source flow/eco_unroute.tcl
set ::clock_tree_built 1
read_sdc $::env(JSF_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set patch [json::json2dict [read [open $::env(JSF_ECO_PATCH)]]]
dict for {clock names} [dict get $patch clock_registers] {
  foreach name $names {
    dict set on_clock $clock $name 1
  }
}
set record [open $::env(JSF_ECO_TO)/eco_count.txt w]

# Global routing follows the edits from here
source flow/grt_open.tcl
global_route -start_incremental

# Start cells and their masters
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Names as the database keeps them, with a backslash before each bracket
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach form [list [database_name $name] $name] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc find_pin_net {reference} {
  lassign $reference kind name pin
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set bterm [$block findBTerm [expr {$pin eq "" ? $name : "$name\[$pin\]"}]]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm $name]
    }
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Output nets of new cells
proc new_net {name pin} {
  global new_nets
  set key "$name/$pin"
  if {![dict exists $new_nets $key]} {
    error "ECO: no new net for $key"
  }
  return [dict get $new_nets $key]
}

set new_nets {}
set new_cells {}
set cell_names {}
dict for {name cell} [dict get $patch cells] {
  set instance_name "eco_count[string map {_ ""} [string trimright $name _]]"
  set master [[ord::get_db] findMaster [dict get $cell type]]
  set inst [odb::dbInst_create $block $master $instance_name]
  dict set cell_names $name $inst
  lappend new_cells $inst
  dict for {pin source} [dict get $cell pins] {
    if {[dict exists $source new] && [dict get $source new] eq $name && [dict get $source pin] eq $pin} {
      set net [odb::dbNet_create $block "${instance_name}_$pin"]
      [$inst findITerm $pin] connect $net
      dict set new_nets "$name/$pin" $net
    }
  }
}

# New registers: the scan twin of the synthesised flop, its output net named after the register
set new_registers {}
dict for {name register} [dict get $patch registers] {
  set type [dict get $register type]
  if {![regsub {^sg13g2_df} $type sg13g2_sdf twin]} {
    error "ECO: register $name of type $type has no scan twin"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] [database_name $name]]
  dict set cell_names $name $inst
  lappend new_cells $inst
  lappend new_registers $inst
  regsub {\$_DFF.*$} $name "" output
  set net [odb::dbNet_create $block [database_name $output]]
  [$inst findITerm Q] connect $net
  dict set new_nets "$name/Q" $net
  puts $record "register added [$inst getName] $twin"
}

# Net of a source: a new cell's output, a constant, or the start net
# A start net is the net of its driver when the layout still has it, and otherwise left for
# after placement, where the nearest of its readers' nets serves.
set deferred {}
proc source_net {source inst pin} {
  global deferred block record
  if {[dict exists $source new]} {
    return [new_net [dict get $source new] [dict get $source pin]]
  }
  if {[dict exists $source constant]} {
    set master [expr {[dict get $source constant] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_count_tie_[$inst getName]_$pin"]
    set net [odb::dbNet_create $block "eco_count_tie_[$inst getName]_$pin"]
    [$tie findITerm [expr {[dict get $source constant] ? "L_HI" : "L_LO"}]] connect $net
    global new_cells
    lappend new_cells $tie
    return $net
  }
  foreach driver [dict get $source start drivers] {
    set net [find_pin_net $driver]
    if {$net ne "NULL"} {
      return $net
    }
  }
  lappend deferred [list $inst $pin [dict get $source start readers]]
  return NULL
}

# Handovers: the readers of a start register move to the new register that replaces it there
# The start logic behind those readers then stays as it was placed and routed for release 1.1.
# A scan data input stays, so that the start register keeps its place in its scan chain.
foreach handover [dict get $patch handovers] {
  set inst [find_inst [dict get $handover start]]
  if {$inst eq "NULL"} {
    error "ECO: handover register [dict get $handover start] is not in the database"
  }
  set net [[$inst findITerm Q] getNet]
  set target [new_net [dict get $handover new] Q]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} continue
    $iterm disconnect
    $iterm connect $target
    puts $record "pin moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$net getName] to [$target getName]"
  }
}

# Inputs of new cells
foreach {kind} {cells registers} {
  dict for {name cell} [dict get $patch $kind] {
    set inst [dict get $cell_names $name]
    dict for {pin source} [dict get $cell pins] {
      if {$pin eq "CLK" && [dict exists $source clock]} continue
      if {[dict exists $source new] && [dict get $source new] eq $name} continue
      set net [source_net $source $inst $pin]
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
  }
}

# Changed pins of start cells move to their new sources
set touched {}
foreach endpoint [dict get $patch endpoints] {
  if {[dict exists $endpoint port]} {
    error "ECO: output port [dict get $endpoint port] changed, which this stage does not handle"
  }
  set inst [find_inst [dict get $endpoint instance]]
  if {$inst eq "NULL"} {
    error "ECO: endpoint [dict get $endpoint instance] is not in the database"
  }
  set iterm [$inst findITerm [dict get $endpoint pin]]
  set old [$iterm getNet]
  set net [source_net [dict get $endpoint source] $inst [dict get $endpoint pin]]
  if {$net eq "NULL"} {
    error "ECO: endpoint [$inst getName]/[dict get $endpoint pin] has no source net"
  }
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL"} {
    lappend touched $old
  }
  puts $record "pin moved [$inst getName]/[dict get $endpoint pin] from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}

# Sweep: cells whose outputs nothing reads go, with the diodes on their nets
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
      incr count
    }
  }
  return $count
}

proc sequential {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_*df* $name] || [string match sg13g2_*lgcp* $name]
                || [string match sg13g2_dl* $name] && ![string match sg13g2_dlygate* $name]
                || [[$inst getMaster] getType] ne "CORE"}]
}

set removed {}
while {[llength $touched]} {
  set net [lindex $touched 0]
  set touched [lrange $touched 1 end]
  if {[lsearch -exact $removed $net] >= 0 || [loads $net] > 0 || [$net isSpecial]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [sequential $driver]} continue
  set outputs_read 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
      incr outputs_read
    }
  }
  if {$outputs_read} continue
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} continue
    if {[$iterm isInputSignal]} {
      lappend touched $other
    }
  }
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isOutputSignal]} {
      foreach load [$other getITerms] {
        set diode [$load getInst]
        if {$diode ne $driver} {
          puts $record "cell removed [$diode getName] [[$diode getMaster] getName]"
          odb::dbInst_destroy $diode
        }
      }
      lappend removed $other
    }
  }
  puts $record "cell removed [$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
}
foreach net $removed {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Places of new cells: the mean of their connected pins, a few passes over the new cells
# A cell that also reads logic, start or new, leaves out the nets that start registers drive,
# since those come early in the cycle and may travel while the logic's outputs come late: the
# moved flags then meet the weighted lanes beside the blender. A new cell that reads only
# registers stays beside them.
proc driver_kind {net} {
  global before
  foreach other [$net getITerms] {
    set neighbour [$other getInst]
    if {[$other isOutputSignal]} {
      if {![dict exists $before [$neighbour getName]]} {
        return new
      }
      return [expr {[sequential $neighbour] ? "register" : "logic"}]
    }
  }
  return none
}

proc pin_places {inst} {
  global placed before
  set places {}
  set reads_logic 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial] && [driver_kind $net] in {logic new}} {
      set reads_logic 1
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {$reads_logic && [driver_kind $net] eq "register"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $placed $neighbour]} {
        lappend places [dict get $placed $neighbour]
      }
    }
  }
  return $places
}

set placed {}
set new_set {}
foreach inst $new_cells {
  dict set new_set $inst 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst] && [$inst isPlaced]} {
    dict set placed $inst [centre $inst]
  }
}
# A new register stands beside the cells that drive its data input, since that input comes
# late out of the blender's multipliers, while its output has a whole cycle to cross the die
proc register_place {inst} {
  global placed
  set sides {}
  foreach pin {D} {
    set net [[$inst findITerm $pin] getNet]
    set places {}
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
        lappend places [dict get $placed $neighbour]
      }
    }
    if {![llength $places]} {
      return {}
    }
    lappend sides [mean $places]
  }
  return [list [mean $sides]]
}

proc mean {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set places [expr {$inst in $new_registers ? [register_place $inst] : [pin_places $inst]}]
    if {![llength $places]} continue
    dict set placed $inst [mean $places]
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "ECO: new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Long new nets get a buffer every 400 um on the line from the driver to its loads
# The copied cells are small, and the cone crosses the die from the blender to the count.
set buffers 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set start [centre $inst]
    set places {}
    set far 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set place [centre [$other getInst]]
      lappend places $place
      set far [expr {max($far, [distance $start $place])}]
    }
    set count [expr {int($far / 400000)}]
    if {!$count} continue
    lassign [mean $places] x y
    set current [$net getName]
    for {set step 1} {$step <= $count} {incr step} {
      set fraction [expr {double($step) / ($count + 1)}]
      set location [list [expr {([lindex $start 0] + $fraction * ($x - [lindex $start 0])) / 1000.0}] \
                         [expr {([lindex $start 1] + $fraction * ($y - [lindex $start 1])) / 1000.0}]]
      incr buffers
      insert_buffer -net $current -buffer_cell sg13g2_buf_4 -location $location \
        -buffer_name eco_count_buffer$buffers -net_name eco_count_buffer${buffers}_X

      # The net keeps its loads, and the buffer now drives it
      set buffer NULL
      foreach pin [[$block findNet $current] getITerms] {
        if {[$pin isOutputSignal]} {
          set buffer [$pin getInst]
        }
      }
      if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "sg13g2_buf_4"} {
        error "ECO: no buffer drives $current after insert_buffer"
      }
      lappend new_cells $buffer
      dict set new_set $buffer 1
      puts $record "buffer [$buffer getName] on [$net getName] ([expr {$far / 1000}] um from driver to farthest load) at $location um"
    }
  }
}

# Legalisation with every start cell LOCKED, a site free on each side of a new cell
# The padding keeps a neighbour's pin access points free (DRT-1231 on a scan flop's SCD pin
# in an earlier ECO without it).
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padded [get_cells [lmap inst $new_cells {string map {\\ ""} [$inst getName]}]]
if {[llength $padded] != [llength $new_cells]} {
  error "ECO: [llength $padded] of [llength $new_cells] new cells found for padding"
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  write_db $::env(JSF_ECO_TO)/6_0_eco_placement_failed.odb
  error $message
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $record "cell added [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# Start nets that only readers give: the nearest reader's net
foreach item $deferred {
  lassign $item inst pin readers
  set best NULL
  set best_distance 0
  foreach reader $readers {
    set other [find_inst [lindex $reader 0]]
    if {$other eq "NULL"} continue
    set net [[$other findITerm [lindex $reader 1]] getNet]
    if {$net eq "NULL"} continue
    set gap [distance [centre $inst] [centre $other]]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no start net in the database"
  }
  [$inst findITerm $pin] connect $best
  puts $record "pin joined [$inst getName]/$pin to [$best getName], the nearest reader's net"
}

# Fanout of start nets: the kit's Liberty allows 8 loads
# A new load on a start net that then has more moves to the nearest net of the same signal
# with room, a leaf of the start net's buffer tree, and otherwise the new loads share new
# buffers, up to 7 a buffer.
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set fanout_buffers 0
foreach {kind} {cells registers} {
  dict for {name cell} [dict get $patch $kind] {
    set inst [dict get $cell_names $name]
    dict for {pin source} [dict get $cell pins] {
      if {![dict exists $source start]} continue
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [signal_loads $net]] <= 8} continue
      set best NULL
      set best_distance 0
      foreach reader [dict get $source start readers] {
        set other [find_inst [lindex $reader 0]]
        if {$other eq "NULL"} continue
        set candidate [[$other findITerm [lindex $reader 1]] getNet]
        if {$candidate eq "NULL" || $candidate eq $net || [llength [signal_loads $candidate]] >= 8} continue
        set gap [distance [centre $inst] [centre $other]]
        if {$best eq "NULL" || $gap < $best_distance} {
          set best $candidate
          set best_distance $gap
        }
      }
      if {$best ne "NULL"} {
        $iterm disconnect
        $iterm connect $best
        puts $record "pin moved for fanout [$inst getName]/$pin from [$net getName] to [$best getName]"
      }
    }
  }
}
set start_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set start_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $start_nets] {
  set net [$block findNet $name]
  if {[llength [signal_loads $net]] <= 8} continue
  set loads {}
  foreach iterm [signal_loads $net] {
    if {[dict exists $new_set [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  for {set first 0} {$first < [llength $loads] && [llength [signal_loads $net]] > 8} {incr first 7} {
    set group [lrange $loads $first [expr {$first + 6}]]
    set places [lmap iterm $group {centre [$iterm getInst]}]
    lassign [mean $places] x y
    incr fanout_buffers

    # By odb: insert_buffer -load_pins crashed here (insertBufferBeforeLoads)
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_count_fanout$fanout_buffers]
    set output [odb::dbNet_create $block eco_count_fanout${fanout_buffers}_X]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $record "buffer eco_count_fanout$fanout_buffers on $name for [llength $group] new loads"
  }
}
if {$fanout_buffers} {
  set new_cells {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_cells $inst
      dict set new_set $inst 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [get_cells [lmap inst $new_cells {string map {\\ ""} [$inst getName]}]] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Clock leaf nets: nets of the start flops on the same clock with fewer than eight sinks
# The kit's Liberty limits fanout to 8, which binds the tree's leaves.
proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

foreach inst $new_registers {
  set name [$inst getName]
  regsub -all {\\} $name "" plain
  set clock [dict get $patch registers $plain pins CLK name]
  set references [dict get $patch clock_registers $clock]
  set best NULL
  set best_distance 0
  foreach reference $references {
    set other [find_inst $reference]
    if {$other eq "NULL"} continue
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || [clock_sinks $net] >= 8} continue
    set gap [distance [centre $inst] [centre $other]]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "ECO: no leaf net of $clock with a free sink for $name"
  }
  [$inst findITerm CLK] connect $best
  puts $record "clock joined $name/CLK to [$best getName] ([clock_sinks $best] sinks)"
}

# Scan: each new flop joins one of the shortest chains of its clock, after the nearest flop on
# that clock's own net there, which is not a chain's end or a synchroniser's first stage. The
# shortest chains keep the clk chains within one flop of each other (doc/plan.rst, Scan), and
# the nearest flop keeps the scan link off the new flop's long output net.
set chains {}
set file [open $::env(JSF_ECO_CHAINS_IN)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line chain flop
  dict lappend chains $chain $flop
}
close $file
foreach inst $new_registers {
  set name [$inst getName]
  regsub -all {\\} $name "" plain
  set clock [dict get $patch registers $plain pins CLK name]
  set shortest ""
  set clock_chains {}
  dict for {chain flops} $chains {
    foreach flop $flops {
      if {[dict exists $on_clock $clock [regsub -all {\\} $flop ""]]} {
        lappend clock_chains $chain
        break
      }
    }
  }
  foreach chain $clock_chains {
    set length [llength [dict get $chains $chain]]
    if {$shortest eq "" || $length < $shortest} {
      set shortest $length
    }
  }
  set best ""
  set best_distance 0
  dict for {chain flops} $chains {
    if {$chain ni $clock_chains || [llength $flops] != $shortest} continue
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set other [find_inst [lindex $flops $index]]
      if {$other eq "NULL" || ![dict exists $on_clock $clock [regsub -all {\\} [$other getName] ""]]
          || [string match *first_stage* [$other getName]]} continue
      set gap [distance [centre $inst] [centre $other]]
      if {$best eq "" || $gap < $best_distance} {
        set best [list $chain $index]
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no scan flop of $clock in its shortest chains for $name"
  }
  lassign $best chain index
  set flops [dict get $chains $chain]
  set previous [find_inst [lindex $flops $index]]
  set next [find_inst [lindex $flops [expr {$index + 1}]]]
  set scan_data [[$next findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_data
  [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  dict set chains $chain [linsert $flops [expr {$index + 1}] $name]
  puts $record "scan chain $chain: $name after [$previous getName] and before [$next getName]"
}
set file [open $::env(JSF_ECO_CHAINS_OUT) w]
dict for {chain flops} $chains {
  foreach flop $flops {
    puts $file "$chain $flop"
  }
}
close $file

# Timing of the new logic: sizes and buffers on new cells and their nets only
# Every start cell, and every net without a new cell, is dont_touch for the resizer, so that
# it neither resizes, moves nor removes a start cell. The margin is 0.8 ns, since run 27's
# routed layout read setup 1.3 ns worse than its placement estimate on long new nets.
estimate_parasitics -placement
set flags {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    dict set flags inst [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set new 0
  foreach iterm [$net getITerms] {
    if {![dict exists $before [[$iterm getInst] getName]]} {
      set new 1
      break
    }
  }
  if {!$new} {
    dict set flags net [$net getName] [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}
set kept {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1 sg13g2_buf_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
set_dont_use $kept
repair_timing -setup -setup_margin 0.8 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_dont_use $kept
dict for {name flag} [dict get $flags inst] {
  [$block findInst $name] setDoNotTouch $flag
}
dict for {name flag} [dict get $flags net] {
  [$block findNet $name] setDoNotTouch $flag
}

# New cells of the repair, legalised like the others
set new_cells {}
set new_set {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_cells $inst
    dict set new_set $inst 1
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    error "ECO: timing repair resized the start cell $name"
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [get_cells [lmap inst $new_cells {string map {\\ ""} [$inst getName]}]] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts $record "cells after timing repair of the new logic: [llength $new_cells] new"
report_worst_slack -max

# Power pins of the new cells
global_connect

# Nets of new cells and moved pins lose their wires
set changed {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach endpoint [dict get $patch endpoints] {
  set net [[[find_inst [dict get $endpoint instance]] findITerm [dict get $endpoint pin]] getNet]
  dict set changed [$net getName] 1
}

# Nets whose Metal1 or Metal2 wires or Via1 or Via2 cuts lie over a new cell lose their wires too
# The router takes a routed net's wires as fixed when it looks for a pin's access points,
# and stopped on new cells under them (DRT-1231) in trial runs of this stage.
proc nets_over {cells skip} {
  set grid 20000
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - 400}] [expr {[$box yMin] - 400}] [expr {[$box xMax] + 400}] [expr {[$box yMax] + 400}]]
    for {set i [expr {[lindex $rect 0] / $grid}]} {$i <= [lindex $rect 2] / $grid} {incr i} {
      for {set j [expr {[lindex $rect 1] / $grid}]} {$j <= [lindex $rect 3] / $grid} {incr j} {
        dict lappend boxes "$i $j" $rect
      }
    }
  }
  set low {Metal1 Metal2}
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue
    $decoder begin [$net getWire]
    set layer ""
    set previous ""
    set points {}
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == 12} break
      switch -- $op {
        0 {
          set layer [[$decoder getLayer] getName]
          set previous ""
        }
        1 - 2 - 3 {
          set layer [[$decoder getLayer] getName]
          set junction [$decoder getJunctionValue]
          set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : ""}]
        }
        4 - 5 {
          set point [lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
          dict set points [$decoder getJunctionId] $point
          if {$previous ne "" && $layer in $low} {
            set hit [segment_over $boxes $grid $previous $point]
          }
          set previous $point
        }
        6 - 7 {
          set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          set bottom [[$via getBottomLayer] getName]
          if {$previous ne "" && $bottom in $low} {
            set hit [segment_over $boxes $grid $previous $previous]
          }
          set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
          dict set points [$decoder getJunctionId] $previous
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

proc segment_over {boxes grid first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  if {$x1 > $x2} {
    lassign [list $x2 $x1] x1 x2
  }
  if {$y1 > $y2} {
    lassign [list $y2 $y1] y1 y2
  }
  for {set i [expr {$x1 / $grid}]} {$i <= $x2 / $grid} {incr i} {
    for {set j [expr {$y1 / $grid}]} {$j <= $y2 / $grid} {incr j} {
      if {![dict exists $boxes "$i $j"]} continue
      foreach rect [dict get $boxes "$i $j"] {
        if {$x2 >= [lindex $rect 0] && $x1 <= [lindex $rect 2] && $y2 >= [lindex $rect 1] && $y1 <= [lindex $rect 3]} {
          return 1
        }
      }
    }
  }
  return 0
}

set over [nets_over $new_cells $changed]
foreach name $over {
  dict set changed $name 1
}
utl::info FLW 961 "ECO: [llength $over] nets with wires over new cells routed again"
puts $record "nets over new cells routed again: [llength $over]"
set rerouted [unroute [dict keys $changed]]
utl::info FLW 960 "ECO: [llength $new_cells] cells added, [llength $new_registers] of them registers, $rerouted nets routed again"
puts $record "nets routed again: $rerouted"
foreach name [lsort [dict keys $changed]] {
  puts $record "net routed again $name"
}
write_db $::env(JSF_ECO_TO)/6_0_eco_edit.odb
global_route -end_incremental

# Antenna diodes from the new guides, legalised like the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set cells_before [llength [$block getInsts]]
repair_antennas
global_route -start_incremental
detailed_placement
global_route -end_incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts $record "diodes added before routing: [expr {[llength [$block getInsts]] - $cells_before}]"
source flow/grt_close.tcl

# Detailed routing
source flow/eco_count_route.tcl
route_with_retry $::env(JSF_ECO_TO)/eco_drc.rpt
close $record

report_worst_slack -max
report_worst_slack -min
write_db $::env(JSF_ECO_TO)/6_0_eco_route.odb
write_sdc -no_timestamp $::env(JSF_ECO_TO)/6_1_fill.sdc
