# Wire parasitics for the flow's estimates: the platform's values, with Metal4 and Metal5 capacitance raised
# Against sign-off's extraction of run 11, the platform's values put the wire
# capacitance of nets over 80 fF at a median of 1.46 times too low, mostly on
# Metal5. With Metal4 at 1.3 and Metal5 at 2.0 times the platform's capacitance,
# the global-route estimate of that run's netlist meets sign-off's at a median of
# 1.00 on those nets, and its worst setup slack is -0.70 ns against -0.60 ns with
# sign-off's parasitics (slow corner, the flow's constraints).
set scale {Metal4 1.3 Metal5 2.0}
source $::env(PLATFORM_DIR)/setRC.tcl
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set found 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]
      && [dict exists $scale $layer]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * [dict get $scale $layer]}]
    incr found
  }
}
close $file
if {$found != [dict size $scale]} {
  utl::error FLW 980 "Layer capacitance of [dict keys $scale] not found in the platform's setRC.tcl"
}
