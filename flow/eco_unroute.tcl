# Removal of the detailed wires of named nets and of the clock nets with a non-default rule, for routing again

proc unroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    # Names come with and without the backslashes before brackets that the database keeps
    foreach form [list $name [string map {\\ ""} $name] [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]] {
      set net [$block findNet $form]
      if {$net ne "NULL"} break
    }
    if {$net eq "NULL"} {
      utl::error FLW 971 "Net $name at fault is not in the database"
    }
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

# Clock nets with a non-default rule lose their wires before each detailed routing
# Started on a routed database, the router saw some 370 spacing violations on
# Metal1 that were gone with those wires removed: it seems to read their tapered
# pin wires back at the full rule width. It then routed parts of those nets again
# and left an H-tree net open (run 12's ECO). Routed whole by each call, the 300
# nets came out connected.
proc unroute_ndr_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  utl::info FLW 978 "[unroute $names] clock nets with a non-default rule routed again"
}

# Signal nets with two or more pins and no detailed wires
# Run 23's second ECO round left the port net scan_in[4] without wires after its
# new hold buffer, and the router reported no violation; run again, it routed it.
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  return $names
}
