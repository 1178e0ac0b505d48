# Lists every net's detailed and special wires as records, to compare two layouts (scripts/hold_compare.py)
#
#   JSF_DB=<.odb> JSF_OUT=<list> openroad -exit -no_init -no_splash scripts/wire_records.tcl
#
# A line is a net's name, a tab and one record of flow/wire_codec.tcl, or SBOX for a special shape.
source [file dirname [info script]]/../flow/wire_codec.tcl
read_db $::env(JSF_DB)
set out [open $::env(JSF_OUT) w]
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach record [wire_records $wire] {
      puts $out "$name\t$record"
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        puts $out "$name\tSVIA $via [$box getViaXY] [$box getWireShapeType]"
      } else {
        puts $out "$name\tSBOX [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
      }
    }
  }
}
close $out
