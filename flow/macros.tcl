# Macro strip: the eight SRAMs turned a quarter, in four mirrored pairs centred against the north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macro index: macro i is the one that bist_men[i] enables
proc macro_index {inst} {
  set nets [list [[$inst findITerm A_BIST_MEN] getNet]]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp {^bist_men\[(\d+)\]$} [$bterm getName] -> index]} {
          return $index
        }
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
    set nets $next
  }
  utl::error FLW 901 "[$inst getName]: no bist_men bit reaches A_BIST_MEN"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [macro_index $inst] $inst
  }
}
if {[lsort -integer [dict keys $macros]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 902 "Macros found for bist_men bits [lsort -integer [dict keys $macros]], not 0 to 7"
}

# Strip geometry
# A turned macro is as wide as the master is high. Each pair is two macros
# facing a channel; the pairs stand JSF_PAIR_GAP apart, back to back.
set master [[dict get $macros 0] getMaster]
set width [$master getHeight]
set height [$master getWidth]
set channel [expr {round($::env(JSF_CHANNEL) * $dbu)}]
set gap [expr {round($::env(JSF_PAIR_GAP) * $dbu)}]
set pair_width [expr {2 * $width + $channel}]
set strip_width [expr {4 * $pair_width + 3 * $gap}]
set site [expr {round(0.48 * $dbu)}]
set x0 [expr {[$core xMin] + ([$core dx] - $strip_width) / 2 / $site * $site}]
set y [expr {[$core yMax] - $height}]
if {$x0 < [$core xMin] || $y < [$core yMin]} {
  utl::error FLW 903 "The macro strip does not fit the core"
}

# Pairs west to east, the code SRAMs second
# The west macro of a pair is turned R90 (pins east), the east one MXR90 (pins
# west), so that both put bit 0 at the bottom of the channel.
set pair 0
foreach {west east} {0 1 6 7 2 3 4 5} {
  set x [expr {$x0 + $pair * ($pair_width + $gap)}]
  foreach index [list $west $east] orient {R90 MXR90} {
    set inst [dict get $macros $index]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "Macro %d %s at %.2f %.2f %s" $index [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
    set x [expr {$x + $width + $channel}]
  }
  incr pair
}

