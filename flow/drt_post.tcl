# After detailed routing: cells fixed before it are fixed again where antenna repair left them in place
set block [ord::get_db_block]
set restored 0
set moved 0
dict for {name entry} $::jsf_fixed {
  lassign $entry status x y
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isFixed]} continue
  if {[$inst getLocation] eq [list $x $y]} {
    $inst setPlacementStatus $status
    incr restored
  } else {
    incr moved
  }
}
utl::info FLW 960 "Fixed again after antenna repair: $restored cells; moved and left placed: $moved"
