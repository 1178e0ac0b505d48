# Repair round after the frame count's ECO, only where sign-off found a miss on its layout
#
#   JSF_ECO_FROM=<ECO .odb> JSF_ECO_TO=<results folder> JSF_ECO_SPEF=<sign-off's parasitics folder> \
#   JSF_ECO_MISSES=<"SETUP HOLD ELECTRICAL"> JSF_ECO_PINS=<pins over a limit, PIN:RATIO> \
#   JSF_LIBS_slow=<Liberty files> JSF_LIBS_fast=<Liberty files> JSF_SDC=<constraints> \
#     openroad -exit -no_init -no_splash -threads N flow/eco_count_repair.tcl
#
# A driver over a limit takes a larger size only where that size fits at the same origin,
# and otherwise drives a new buffer beside its loads. Hold misses get delay buffers from the
# resizer's hold repair. A setup miss stops the round, since its usual repair resizes and
# moves cells. repair_design is not called, since it can remove cells. Every start cell
# stays LOCKED. Writes 6_0_eco_route.odb, 6_1_fill.sdc and eco_count_repair.txt.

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
foreach corner {slow fast} {
  read_spef -corner $corner [lindex [glob $::env(JSF_ECO_SPEF)/${corner}_*.spef] 0]
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set record [open $::env(JSF_ECO_TO)/eco_count_repair.txt w]
lassign $::env(JSF_ECO_MISSES) setup_miss hold_miss electrical_miss
puts $record "sign-off's misses on the input: setup $setup_miss, hold $hold_miss, electrical $electrical_miss"
if {$setup_miss} {
  puts $record "a setup miss has no repair in this round"
  close $record
  utl::error FLW 959 "ECO repair: sign-off found a setup miss on the ECO layout, which this round does not repair"
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
source flow/grt_open.tcl
global_route -start_incremental

# Free width to the right of a cell in its row, up to the next cell or the row's end
proc free_right {inst} {
  set box [$inst getBBox]
  set limit [[[ord::get_db_block] getCoreArea] xMax]
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {[$other_box xMin] >= [$box xMax] && [$other_box xMin] < $limit} {
      set limit [$other_box xMin]
    }
  }
  return [expr {$limit - [$box xMax]}]
}

# Electrical misses: a larger size at the same origin, or a buffer beside the loads
set changed {}
if {$electrical_miss} {
  foreach miss $::env(JSF_ECO_PINS) {
    if {![regexp {^(.+)/([^/]+):([0-9.]+)$} $miss -> inst_name pin_name ratio]} {
      utl::error FLW 958 "ECO repair: unparsed electrical miss $miss"
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    set net [[$inst findITerm $pin_name] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [[$driver getMaster] getName]
    set choice ""
    if {[regexp {^(.+_)(\d+)$} $master -> family size]} {
      foreach larger {2 4 8 16} {
        set candidate [[ord::get_db] findMaster $family$larger]
        if {$larger >= 1.1 * $ratio * $size && $candidate ne "NULL"} {
          set choice $candidate
          break
        }
      }
    }
    if {$choice ne "" && [$choice getWidth] - [[$driver getMaster] getWidth] <= [free_right $driver]} {
      $driver swapMaster $choice
      puts $record "resized [$driver getName] $master to [$choice getName] at its origin"
    } else {
      set loads {}
      set x 0
      set y 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
          set box [[$iterm getInst] getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      set location [list [expr {$x / [llength $loads] / 1000.0}] [expr {$y / [llength $loads] / 1000.0}]]
      set name eco_count_repair_buffer[dict size $changed]
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location $location -buffer_name $name -net_name ${name}_X
      puts $record "buffer $name on [$net getName] at $location um"
    }
    dict set changed [$driver getName] 1
  }
}

# Hold misses: delay buffers
if {$hold_miss} {
  repair_timing -hold -hold_margin 0.02 -skip_pin_swap -skip_gate_cloning
}

# Legalisation of the new cells with every start cell LOCKED
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
if {[llength $added]} {
  set_placement_padding -instances [get_cells [lmap inst $added {string map {\\ ""} [$inst getName]}]] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $record "cell added [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# Nets of new and resized cells are routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}
puts $record "nets routed again: [unroute [dict keys $nets]]"
global_route -end_incremental
source flow/grt_close.tcl
source flow/eco_count_route.tcl
route_with_retry $::env(JSF_ECO_TO)/eco_drc.rpt
close $record

report_worst_slack -max
report_worst_slack -min
write_db $::env(JSF_ECO_TO)/6_0_eco_route.odb
write_sdc -no_timestamp $::env(JSF_ECO_TO)/6_1_fill.sdc
