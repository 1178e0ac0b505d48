# Detailed wires as text records, read and written with the database's wire decoder and encoder

# One record per opcode
# Points and vias carry the opcode index that later junctions name. A rule
# opcode joins the path or junction record before it.
proc wire_records {wire} {
  set records {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        lappend records [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend records [list JUNCTION [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      2 {
        lappend records [list SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      3 {
        lappend records [list VWIRE [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        lappend records [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      5 {
        lappend records [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      6 {
        lappend records [list VIA [[$decoder getVia] getName] [$decoder getJunctionId]]
      }
      7 {
        lappend records [list TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      8 {
        # The decoder's offsets are out of reach from Tcl, so they are read from
        # the rectangle's opcode and the three operands after it.
        set at [$decoder getJunctionId]
        lappend records [list RECT [$wire getData $at] [$wire getData [expr {$at + 1}]] [$wire getData [expr {$at + 2}]] [$wire getData [expr {$at + 3}]]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend records [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend records [list BTERM [[$decoder getBTerm] getName]]
      }
      11 {
        set last [lindex $records end]
        lappend last RULE [[[$decoder getRule] getNonDefaultRule] getName]
        lset records end $last
      }
      12 {
        break
      }
      default {
        error "unknown wire opcode $op"
      }
    }
  }
  return $records
}

# Wire of a net from its records, in this database
# Layers, vias, rules and terminals are found by name, so the records may come
# from another session with the same technology.
proc encode_wire {net records} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  foreach record $records {
    set rule_at [lsearch -exact $record RULE]
    set rule NULL
    if {$rule_at >= 0} {
      set rule_name [lindex $record [expr {$rule_at + 1}]]
      set rule [$block findNonDefaultRule $rule_name]
      if {$rule eq "NULL"} {
        set rule [$tech findNonDefaultRule $rule_name]
      }
      if {$rule eq "NULL"} {
        error "non-default rule $rule_name is not in the database"
      }
      set record [lrange $record 0 [expr {$rule_at - 1}]]
    }
    set kind [lindex $record 0]
    switch -- $kind {
      PATH {
        lassign $record kind layer_name type
        set layer [find_layer $tech $layer_name]
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [$rule getLayerRule $layer]
        }
      }
      JUNCTION {
        lassign $record kind junction layer_name type
        set from [dict get $junctions $junction]
        if {$rule eq "NULL"} {
          $encoder newPath $from $type
        } else {
          $encoder newPath $from $type [$rule getLayerRule [find_layer $tech $layer_name]]
        }
      }
      SHORT {
        lassign $record kind junction layer_name type
        $encoder newPathShort [dict get $junctions $junction] [find_layer $tech $layer_name] $type
      }
      VWIRE {
        lassign $record kind junction layer_name type
        $encoder newPathVirtualWire [dict get $junctions $junction] [find_layer $tech $layer_name] $type
      }
      POINT {
        lassign $record kind x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $record kind x y ext id
        dict set junctions $id [$encoder addPoint $x $y $ext]
      }
      VIA {
        lassign $record kind name id
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "via $name is not in the block"
        }
        dict set junctions $id [$encoder addVia $via]
      }
      TECH_VIA {
        lassign $record kind name id
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          error "via $name is not in the technology"
        }
        dict set junctions $id [$encoder addTechVia $via]
      }
      RECT {
        lassign $record kind x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      ITERM {
        lassign $record kind inst_name mterm_name
        $encoder addITerm [[$block findInst $inst_name] findITerm $mterm_name]
      }
      BTERM {
        lassign $record kind name
        $encoder addBTerm [$block findBTerm $name]
      }
      default {
        error "unknown wire record $record"
      }
    }
  }
  $encoder end
  return $wire
}

proc find_layer {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "layer $name is not in the technology"
  }
  return $layer
}
