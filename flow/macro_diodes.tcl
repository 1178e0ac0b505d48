# Antenna diodes at the SRAMs: one beside each SRAM input pin and one beside each cell input that an SRAM output drives
# The checker of the routed wires reads no metal or gate inside an SRAM, and the
# kit's deck, run on the GDS with the SRAMs' own wires, found an address pin at a
# Metal2 ratio of 235 against 200 with the checker clean. A diode that the router
# joins below the pin's layer protects the pin whatever the route, so every input
# pin gets one before global routing, outside the keep-out in the pin's row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(JSF_HALO) * $dbu)}]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set width [$diode getWidth]
set height [$diode getHeight]

# One diode on a net at a place
# Clock nets are dont_touch in this stage: their flag is cleared for the
# connection and set again.
proc add_diode {block master net x y} {
  set name "sram_diode_[incr ::jsf_diode_count]"
  set inst [odb::dbInst_create $block $master $name]
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $touch
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::jsf_diode_targets $name [list $x $y]
}

# Diodes beside the SRAM input pins and beside the loads of their outputs
set ::jsf_diode_count 0
set ::jsf_diode_targets {}
set inputs 0
set loads 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]

    # Input pin: outside the keep-out, on the pin's side
    if {[$iterm isInputSignal]} {
      if {[$pin xMax] >= [$box xMax]} {
        set x [expr {[$box xMax] + $halo}]
      } else {
        set x [expr {[$box xMin] - $halo - $width}]
      }
      add_diode $block $diode $net $x $y
      incr inputs
      continue
    }

    # Output pin: a diode beside each cell input on its net
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      lassign [$load getAvgXY] found x y
      if {!$found} {
        utl::error FLW 904 "[[$load getInst] getName]/[[$load getMTerm] getName] has no pin shape"
      }
      add_diode $block $diode $net $x [expr {$y - $height / 2}]
      incr loads
    }
  }
}

# Supplies and legal sites, with the padding of the flow's detailed placement
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

# Distance of each diode from where it was put
set farthest 0
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::jsf_diode_targets $name]} continue
  lassign [dict get $::jsf_diode_targets $name] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set total [expr {$total + $distance}]
  set farthest [expr {max($farthest, $distance)}]
}
utl::info FLW 905 [format "SRAM diodes: %d beside input pins, %d beside loads of outputs, moved %.1f um on average and %.1f um at most by legalisation" \
  $inputs $loads [expr {$total / max(1, $::jsf_diode_count)}] $farthest]
