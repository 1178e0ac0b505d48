# The placed design and the flow's settings against the floorplan and scan plan
#
#   JSF_PLACED=build/.../3_place.odb JSF_SETTINGS=settings.txt openroad -exit scripts/check_floorplan.tcl
#
# settings.txt has a 'NAME: value' line for each flow setting that is checked ('make print-NAME').
#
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

proc um {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Buffers and delay cells, which the clock tree and hold repair of a routed layout add
proc buffer {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

# Net's loads through buffers: input pins other than buffer inputs and diodes, and ports
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_antennanp* [[$inst getMaster] getName]]} continue
      if {[buffer [$inst getMaster]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Net's source through buffers: a port or an output pin
proc source_through_buffers {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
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
    if {![buffer [$inst getMaster]] && ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      return $driver
    }
    set input [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc object_name {object} {
  if {[string match *dbBTerm* $object]} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc main {} {
  set file [open $::env(JSF_SETTINGS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^([A-Z_]+): (.*)$} $line -> name value]} {
      set ::env($name) [string trim $value]
    }
  }
  close $file
  read_db $::env(JSF_PLACED)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set sram RM_IHPSG13_1P_512x64_c2_bm_bist

  # Flow settings
  check routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), Metal1 for the cells"
  check corners [expr {$::env(CORNERS) eq "slow fast"}] "CORNERS = $::env(CORNERS)"
  check tree_fanout [expr {$::env(CTS_CLUSTER_SIZE) <= 8}] "CTS_CLUSTER_SIZE = $::env(CTS_CLUSTER_SIZE)"
  check fill_cells [expr {![string match *decap* $::env(FILL_CELLS)]}] "FILL_CELLS = $::env(FILL_CELLS)"

  # Outline fixed at RTL freeze
  set dbu [$block getDbUnitsPerMicron]
  set die_want [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}]
  set core_want [lmap value $::env(CORE_AREA) {expr {round($value * $dbu)}}]
  set die_have [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set core_have [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set width [um [$core dx]]
  set height [um [$core dy]]
  check die_outline [expr {$die_have eq $die_want}] \
    [format "die %.2f x %.2f um, DIE_AREA = %s" [um [$die dx]] [um [$die dy]] $::env(DIE_AREA)]
  check core_outline [expr {$core_have eq $core_want}] \
    [format "core %.2f x %.2f um, CORE_AREA = %s" $width $height $::env(CORE_AREA)]

  # Starting utilization: synthesized cells without ABC's buffers, and macros
  set synth [odb::dbDatabase_create]
  odb::read_db $synth [file join [file dirname $::env(JSF_PLACED)] 1_synth.odb]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[[$synth getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set start [expr {($cell_area + $macro_area) / ($width * $height)}]
  check start_utilization [expr {abs($start - $::env(JSF_UTILIZATION)) <= 0.01}] \
    [format "(cells %.0f + macros %.0f um2) / core %.0f um2 = %.1f%%, plan %.0f%%" \
      $cell_area $macro_area [expr {$width * $height}] [expr {100 * $start}] [expr {100 * $::env(JSF_UTILIZATION)}]]

  # Slice sites inside the core
  set plan [expr {[info exists ::env(JSF_SLICE_SITES)] ? $::env(JSF_SLICE_SITES) : "flow/slice_sites.tsv"}]
  set file [open $plan]
  set sites 0
  set outside {}
  set plan_core ""
  foreach line [split [read $file] \n] {
    if {[regexp {^# core: ([\d.]+) x ([\d.]+) um} $line -> plan_width plan_height]} {
      set plan_core [format "%.3f x %.3f" $plan_width $plan_height]
    }
    if {[string match "#*" $line] || [string match "instance\t*" $line] || $line eq ""} continue
    lassign [split $line \t] name group slice row column x y orient
    incr sites
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend outside "$name:missing"
      continue
    }
    set master [$inst getMaster]
    if {$x < 0 || $y < 0 || $x + [um [$master getWidth]] > $width + 1e-6 || $y + [um [$master getHeight]] > $height + 1e-6} {
      lappend outside "$name:$x,$y"
    }
  }
  close $file
  check slice_plan_core [expr {$plan_core eq [format "%.3f x %.3f" $width $height]}] \
    "plan written for a core of $plan_core um"
  check slice_sites [expr {$sites > 0 && ![llength $outside]}] \
    "$sites sites, [llength $outside] outside the core or without their register [lrange $outside 0 3]"

  # Utilization as placed
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "INFO  utilization  %.1f%% of the core as placed (cells, buffers, scan and macros)" \
    [expr {100 * $placed_area / ($width * $height)}]]

  # Macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
      lappend macros $inst
    }
  }
  check macro_count [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set index_order {}
  foreach inst $macros {
    set index "?"
    set cone [list [[$inst findITerm A_BIST_MEN] getNet]]
    # The BIST inputs' hold delay puts up to a dozen cells between a port and its macro pin
    for {set depth 0} {$depth < 24 && $index eq "?"} {incr depth} {
      set next {}
      foreach net $cone {
        foreach bterm [$net getBTerms] {
          regexp {^bist_men\[(\d+)\]$} [$bterm getName] -> index
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
      set cone $next
    }
    lappend index_order $index
  }
  check macro_order [expr {$index_order eq {0 1 6 7 2 3 4 5}}] "west to east: $index_order (code SRAMs 6 and 7 second)"

  set top [$core yMax]
  set strip_left [[lindex $macros 0] getBBox]
  set strip_right [[lindex $macros end] getBBox]
  set west_space [um [expr {[$strip_left xMin] - [$core xMin]}]]
  set east_space [um [expr {[$core xMax] - [$strip_right xMax]}]]
  check strip_centred [near $west_space $east_space 1.0] [format "%.2f um west, %.2f um east" $west_space $east_space]
  set flush 1
  set turned 1
  set status 1
  foreach inst $macros {
    set box [$inst getBBox]
    set flush [expr {$flush && [$box yMax] == $top}]
    set turned [expr {$turned && [$box getDY] > [$box getDX]}]
    set status [expr {$status && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  }
  check strip_north [expr {$flush}] "every SRAM against the core's north edge"
  check macro_turned [expr {$turned}] "every SRAM a quarter turn, pin edge upright"
  check macro_fixed [expr {$status}] "every SRAM fixed"

  set channels {}
  foreach {west east} $macros pair {0 1 2 3} {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set orients "[$west getOrient] [$east getOrient]"
    check "pair$pair/mirrored" [expr {$orients eq "R90 MXR90"}] $orients
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    check "pair$pair/channel" [near $channel $::env(JSF_CHANNEL) 0.01] [format "%.2f um" $channel]
    lappend channels [list [$west_box xMax] [$east_box xMin]]
    foreach inst [list $west $east] facing [list [$west_box xMax] [$east_box xMin]] {
      set off 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {[$box xMin] > $facing || [$box xMax] < $facing} {
          incr off
        }
      }
      check "pair$pair/pins_face_channel" [expr {$off == 0}] "[$inst getName]: $off signal pins away from the channel"
    }
    if {$pair < 3} {
      set gap [um [expr {[[[lindex $macros [expr {2 * $pair + 2}]] getBBox] xMin] - [$east_box xMax]}]]
      check "pair$pair/gap" [near $gap $::env(JSF_PAIR_GAP) 0.5] [format "%.2f um to the next pair" $gap]
    }
  }

  # Keep-outs
  set halo [expr {round($::env(JSF_HALO) * [$block getDbUnitsPerMicron])}]
  set rows_in 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
      set keep [$inst getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        incr rows_in
      }
    }
  }
  check keepout_rows [expr {$rows_in == 0}] "$rows_in rows within $::env(JSF_HALO) um of an SRAM"
  set cells_in 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        incr cells_in
      }
    }
  }
  check keepout_cells [expr {$cells_in == 0}] "$cells_in cells within $::env(JSF_HALO) um of an SRAM"
  set mouths 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach channel $channels {
      if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1] &&
          [$box yMin] < [[[lindex $macros 0] getBBox] yMin] && [$box yMax] > [[[lindex $macros 0] getBBox] yMin]} {
        incr mouths
      }
    }
  }
  check channel_mouths [expr {$mouths == 4}] "$mouths of 4 channel mouths under a soft blockage"

  # Pins
  set sides {west {pix_in_*} east {pix_out_*} south {clk rst_n ring_* scan_*} north {bist_*}}
  set wrong {}
  set layers_wrong {}
  set unplaced {}
  set dout_channels {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      lappend unplaced $name
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
      lappend layers_wrong "$name:$layer"
    }
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } else {
      set side inside
    }
    set want ""
    dict for {edge patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set want $edge
        }
      }
    }
    if {$side ne $want} {
      lappend wrong "$name:$side"
    }
    if {$name eq "clk"} {
      set clk_west [um [expr {[$box xMin] - [$die xMin]}]]
    }
    if {[string match bist_* $name]} {
      set over -1
      foreach channel $channels index {0 1 2 3} {
        if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1]} {
          set over $index
        }
      }
      if {$over < 0} {
        lappend wrong "$name:not_over_a_channel"
      } elseif {[string match bist_dout* $name]} {
        dict incr dout_channels $over
      }
    }
  }
  check pins_placed [expr {![llength $unplaced]}] "[llength $unplaced] ports without a place [lrange $unplaced 0 4]"
  check pin_sides [expr {![llength $wrong]}] "[llength $wrong] ports off their edge [lrange $wrong 0 4]"
  check pin_layers [expr {![llength $layers_wrong]}] "[llength $layers_wrong] ports off Metal2 to Metal5 [lrange $layers_wrong 0 4]"
  check clk_corner [expr {[info exists clk_west] && $clk_west < 50}] \
    [format "clk %.1f um from the south-west corner" [expr {[info exists clk_west] ? $clk_west : -1}]]
  set spread [lmap i {0 1 2 3} {expr {[dict exists $dout_channels $i] ? [dict get $dout_channels $i] : 0}}]
  check bist_dout_spread [expr {$spread eq {16 16 16 16}}] "bist_dout bits over the channels: $spread"

  # Power grid
  set top2 0
  set rails 0
  set stripes {}
  set stacks {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      check "grid/$name" 0 "no net $name"
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          # Via stacks from the SRAMs' Metal4 pins to TopMetal1, counted by their Via4 part
          set via [$sbox getBlockVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal4"} continue
          foreach inst $macros {
            set box [$inst getBBox]
            if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
              dict incr stacks "[$inst getName] $name"
            }
          }
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {$layer eq "TopMetal2"} {
          incr top2
        }
        if {$layer in {Metal5 TopMetal1} && max([$sbox getDX], [$sbox getDY]) > 100 * $dbu} {
          dict incr stripes "$name $layer"
        }
        if {$layer eq "Metal1"} {
          incr rails
        }
      }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    check "grid/$name/pins" [expr {[dict keys $pin_layers] eq "TopMetal1"}] "pins on [dict keys $pin_layers]"
  }
  check grid/no_topmetal2 [expr {$top2 == 0}] "$top2 supply shapes on TopMetal2"
  foreach name {VDD VSS} {
    foreach layer {Metal5 TopMetal1} {
      set count [expr {[dict exists $stripes "$name $layer"] ? [dict get $stripes "$name $layer"] : 0}]
      check "grid/$name/$layer" [expr {$count > 0}] "$count straps over 100 um long"
    }
  }
  check grid/rails [expr {$rails > 0}] "$rails Metal1 rail shapes"
  # Each SRAM has about 70 Metal4 pins a net, each crossed by two or three TopMetal1 straps.
  set few {}
  foreach inst $macros {
    foreach name {VDD VSS} {
      set count [expr {[dict exists $stacks "[$inst getName] $name"] ? [dict get $stacks "[$inst getName] $name"] : 0}]
      if {$count < 100} {
        lappend few "[$inst getName]:$name:$count"
      }
    }
  }
  check grid/sram_stacks [expr {[llength $macros] == 8 && ![llength $few]}] \
    "[dict size $stacks] SRAM supply nets with at least one via stack; under 100 stacks: [lrange $few 0 3]"
  set unpowered 0
  foreach inst $macros {
    foreach pin {VDD! VDDARRAY! VSS!} net {VDD VDD VSS} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        incr unpowered
      }
    }
  }
  check grid/sram_supplies [expr {$unpowered == 0}] "$unpowered SRAM supply pins off VDD or VSS"

  # Scan: every flop a scan flop, its enable from scan_en
  set flops {}
  set plain {}
  set enables 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
      lappend plain [$inst getName]
    }
    if {[string match sg13g2_sdf* $master]} {
      lappend flops $inst
      set source [source_through_buffers [[$inst findITerm SCE] getNet]]
      if {$source eq "" || ![string match *dbBTerm* $source] || [$source getName] ne "scan_en"} {
        incr enables
      }
    }
  }
  check scan/flops [expr {![llength $plain] && [llength $flops]}] "[llength $flops] scan flops, [llength $plain] plain [lrange $plain 0 2]"
  check scan/enables [expr {$enables == 0}] "$enables scan enables not driven from scan_en"

  # Scan chains from scan_in to scan_out
  set chain_count [expr {$::env(JSF_CLK_CHAINS) + 1}]
  set seen {}
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set clock [expr {$index < $::env(JSF_CLK_CHAINS) ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set fault ""
    set last ""
    while {$fault eq ""} {
      set next {}
      set out 0
      foreach load [loads_through_buffers $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$index\]"} {
            set out 1
          }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          lappend next [$load getInst]
        }
      }
      if {$out && ![llength $next]} {
        break
      }
      if {[llength $next] != 1} {
        set fault "[llength $next] scan inputs after $length flops"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $seen [$flop getName]]} {
        set fault "[$flop getName] already in chain [dict get $seen [$flop getName]]"
        break
      }
      dict set seen [$flop getName] $index
      set source [source_through_buffers [[$flop findITerm CLK] getNet]]
      if {$source eq "" || ![string match *dbBTerm* $source] || [$source getName] ne $clock} {
        set fault "[$flop getName] is not on $clock"
        break
      }
      set last $flop
      incr length
      set net [[$flop findITerm Q] getNet]
    }
    if {$fault eq "" && $last ne ""} {
      set functional {}
      foreach load [loads_through_buffers [[$last findITerm Q] getNet]] {
        if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] ne "SCD"} {
          lappend functional $load
        }
      }
      if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"} {
        set fault "ends on [$last getName], which feeds only [object_name [lindex $functional 0]], as a synchronizer's first stage does"
      }
    }
    check "scan/chain$index" [expr {$fault eq "" && $length > 0}] "$length flops on $clock $fault"
    lappend lengths $length
  }
  check scan/coverage [expr {[dict size $seen] == [llength $flops]}] "[dict size $seen] of [llength $flops] scan flops on a chain"
  set clk_lengths [lrange $lengths 0 end-1]
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  check scan/balance [expr {$spread <= 1}] "clk chains of $clk_lengths flops"
}

if {[catch {main} message]} {
  puts "FAIL  check  could not run: $message"
  incr failures
}
if {$failures} {
  puts "CHECK FLOORPLAN FAIL: $failures items"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
exit 0
