# Clock nets over the fanout limit of 8: loads in groups of up to eight, each group behind a buffer
#
# The tree builder's root buffer under a compact tap drove 16 leaf buffers at a buffer distance of
# 100 um. Its loads are split by x into groups, and each group gets an sg13g2_buf_16 at its centroid;
# clock balancing, which follows, evens out the extra level.
# An H-tree net can also pass the limit, where a tap's clock gates need a second feed buffer. Its
# dont_touch is lifted for the edit, and the new nets take its non-default rule and dont_touch.
set design_block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [$design_block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set held [$net isDoNotTouch]
  set rule [$net getNonDefaultRule]
  $net setDoNotTouch 0
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set part [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $part {
      set sum_x [expr {$sum_x + [lindex $load 0]}]
      set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    set name "[$net getName]_split_$group"
    set inst [odb::dbInst_create $design_block $master $name]
    $inst setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $design_block "${name}_net"]
    $output setSigType CLOCK
    if {$rule ne "NULL"} {
      $output setNonDefaultRule $rule
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    foreach load $part {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    $output setDoNotTouch $held
  }
  $net setDoNotTouch $held
  incr split
  utl::info FLW 955 "Clock net [$net getName]: [llength $loads] loads in $groups groups"
}
utl::info FLW 956 "Clock nets split for fanout: $split"
