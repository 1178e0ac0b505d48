# Tie cells beside their loads, after global placement
# Global placement left the tie cells of the SRAMs' write-mask pins in the south
# band, up to 600 um from their pins: in run 12's first global route 521 tie nets
# were over 100 um long, crossed the SRAMs on Metal5 and left 4 edges over
# capacity there. Each tie cell with one load moves beside it, just outside the
# halo where the load is a macro, and detailed placement legalises it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(JSF_HALO) * $dbu)}]
set moved 0
set wire 0.0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isFixed]} continue

  # The single load
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend loads $other
      }
    }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set target [$load getInst]
  lassign [$load getAvgXY] found x y
  if {!$found} continue

  # Beside a macro pin, outside the halo; else on the load cell
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {[[$target getMaster] isBlock]} {
    set box [$target getBBox]
    set pin [$load getBBox]
    if {[$pin xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + $halo}]
    } elseif {[$pin xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] - $halo - $width}]
    } elseif {[$pin yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - $halo - $height}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
  }

  # Only tie cells far from their load move
  set box [$inst getBBox]
  set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
  if {$distance < 20} continue
  $inst setLocation $x $y
  incr moved
  set wire [expr {$wire + $distance}]
}
utl::info FLW 990 "Tie cells moved beside their loads: $moved, [format %.0f $wire] um closer"
