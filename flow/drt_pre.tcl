# Before detailed routing: the trunk and H-tree nets leave dont_touch
# Antenna repair after detailed routing puts diodes on them, which it cannot
# do to a dont_touch net (ODB-0373); no timing repair runs after this point.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [string match clock_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
