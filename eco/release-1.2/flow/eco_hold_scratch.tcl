# Scratch session of flow/eco_hold_route.tcl: the listed nets routed among the others' wires held as special wiring
#
#   JSF_HOLD_DIR=<folder with hold_in.def and nets.txt> JSF_HOLD_LEFS=<technology LEF first, then cell and macro LEFs> \
#     openroad -exit -no_init -no_splash -threads N flow/eco_hold_scratch.tcl
#
# Writes routed.rec (the listed nets' wires as records of flow/wire_codec.tcl),
# drc.rpt (the router's violations) and scratch.txt (counts). The session starts
# from the DEF: made special in a session read from the .odb, held nets have crashed it.
source flow/wire_codec.tcl
set dir $::env(JSF_HOLD_DIR)
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} value {Metal2 Metal5} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# Views and layout
foreach lef $::env(JSF_HOLD_LEFS) {
  read_lef $lef
}
read_def $dir/hold_in.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Listed nets
set listed {}
set file [open $dir/nets.txt]
foreach name [split [read $file] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL: listed net $name is not in the DEF"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set listed $name $net
}
close $file

# Held shapes of a wire as special shapes
# The path iterator gives segments and vias as the wire draws them, with
# tapers, extensions and non-default widths. It skips the rectangle patches,
# which are taken from their opcodes: each is an offset box on the current
# layer around the point before it.
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0

  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  while {[set op [$decoder next]] != 12} {
    if {$op == 4 || $op == 5} {
      lassign [$decoder getPoint] x y
    } elseif {$op == 8} {
      set at [$decoder getJunctionId]
      set x1 [expr {$x + [$wire getData $at]}]
      set y1 [expr {$y + [$wire getData [expr {$at + 1}]]}]
      set x2 [expr {$x + [$wire getData [expr {$at + 2}]]}]
      set y2 [expr {$y + [$wire getData [expr {$at + 3}]]}]
      odb::dbSBox_create $swire [$decoder getLayer] $x1 $y1 $x2 $y2 NONE
      incr count
    }
  }

  odb::dbWire_destroy $wire
  return $count
}

# Every other net is special, with its wires as special wiring
# Global and detailed routing then see only the listed nets. Power nets keep
# their special wiring and add their regular wires to it.
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $listed [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    incr shapes [hold_wire $net]
    incr held
  }
  $net setSpecial
}
puts "Hold: [dict size $listed] listed nets, $held nets held with $shapes shapes"

# Global routing as the flow sets it
# These are the layer settings of flow/grt_open.tcl and flow/grt_close.tcl,
# without their cell and guide steps, which need the flow's Liberty and results.
source flow/fastroute.tcl
set die [$block getDieArea]
set top [$tech findLayer TopMetal1]
set blockage [odb::dbObstruction_create $block $top [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment Metal5 0.10
global_route -congestion_iterations 50 -verbose
odb::dbObstruction_destroy $blockage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed routing of the listed nets
# Each iteration takes about 10 s on this block, most of it outside the few
# windows with work, so the count is lower than the flow's.
set iterations [expr {[info exists ::env(JSF_HOLD_ITERATIONS)] ? $::env(JSF_HOLD_ITERATIONS) : 20}]
file delete $dir/drc.rpt
detailed_route -output_drc $dir/drc.rpt -droute_end_iter $iterations -verbose 1

# Violations and open nets
set violations 0
if {[file exists $dir/drc.rpt]} {
  set report [open $dir/drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
set open {}
set out [open $dir/routed.rec w]
dict for {name net} $listed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend open $name
    continue
  }
  foreach record [wire_records $wire] {
    puts $out "$name\t$record"
  }
}
close $out
set counts [open $dir/scratch.txt w]
puts $counts "listed [dict size $listed]"
puts $counts "held $held"
puts $counts "violations $violations"
puts $counts "open [llength $open] $open"
close $counts
puts "Scratch: [dict size $listed] listed, $held held, $violations violations, [llength $open] listed nets without wires"
