# Before detailed routing: the trunk and H-tree nets leave dont_touch, and fixed cells are noted
# Antenna repair after detailed routing puts diodes on the trunk nets, which it
# cannot do to a dont_touch net (ODB-0373); no timing repair runs after this point.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [string match clock_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Antenna repair leaves cells beside its diodes PLACED; flow/drt_post.tcl fixes them again.
set ::jsf_fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    dict set ::jsf_fixed [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
  }
}
