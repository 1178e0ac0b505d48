# Rows cut under the macros and a keep-out around them, capture registers fixed at the DOUT pins, soft blockages over the channels' mouths
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(JSF_HALO)

# Keep-out
# IHP needs no taps; no row stands within JSF_HALO of a macro, which also
# clears the gaps between the pairs.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Capture registers at the DOUT pins
# An SRAM's read data comes 6.5 ns after its clock at the slow corner, so each
# of the 64 flops that capture it stands fixed in the channel, in the row of its
# pin, just outside the keep-out; a second flop in one row goes next to the first.
set keep [expr {round($halo * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] eq "R90"}]
  set edge [expr {$pins_east ? [$box xMax] + $keep + $site : [$box xMin] - $keep - $site}]
  set taken {}
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
    set flops {}
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
        lappend flops [$load getInst]
      }
    }
    if {[llength $flops] != 1} {
      utl::error FLW 941 "[$inst getName]/[[$iterm getMTerm] getName] feeds [llength $flops] flops, not one capture flop"
    }
    set flop [lindex $flops 0]
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set row_box ""
    foreach candidate [$block getRows] {
      set candidate_box [$candidate getBBox]
      if {[$candidate_box yMin] <= $y && $y < [$candidate_box yMax] &&
          [$candidate_box xMin] <= $edge && $edge < [$candidate_box xMax]} {
        set row $candidate
        set row_box $candidate_box
      }
    }
    if {$row_box eq ""} {
      utl::error FLW 942 "No row beside [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set key [$row_box yMin]
    set shift [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
    set width [[$flop getMaster] getWidth]
    if {$pins_east} {
      set x [expr {[$row_box xMin] + $shift}]
    } else {
      set x [expr {[$row_box xMax] - $shift - $width}]
    }
    dict set taken $key [expr {$shift + $width}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$row_box yMin]
    $flop setPlacementStatus FIRM
  }
}

# Channel mouths
# Routes from each channel fan out into the south band where it opens; the
# placer keeps its first cells out of the last 30 um of the channel and the
# 30 um below it.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
set depth [expr {round(30 * $dbu)}]
foreach {west east} $boxes {
  set x1 [expr {[$west xMax] + $keep}]
  set x2 [expr {[$east xMin] - $keep}]
  set y [$west yMin]
  set mouth [odb::dbBlockage_create $block $x1 [expr {$y - $depth}] $x2 [expr {$y + $depth}]]
  $mouth setSoft
}
