# Lists each signal net's wire size, to compare the routing of two layouts (scripts/wire_changes.py)
#
#   JSF_DB=<.odb> JSF_OUT=<list> openroad -exit -no_init -no_splash scripts/net_wires.tcl
#
# A line is the net's name, the length of its encoded wire (0 without wire) and 1 for a
# non-default rule. A net whose wire was routed again almost always changes that length.
read_db $::env(JSF_DB)
set out [open $::env(JSF_OUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  set size [expr {$wire eq "NULL" ? 0 : [$wire length]}]
  puts $out "[$net getName] $size [expr {[$net getNonDefaultRule] ne "NULL"}]"
}
close $out
