# Hold margin of the registers in the macro strip, for the flow's repair only
# The clock pins of the registers between and beside the SRAMs get the SDC's hold uncertainty
# plus JSF_STRIP_HOLD_MARGIN (flow/layout.mk). The tree stage writes it into its SDC, so global
# routing repairs with it too; sign-off and the views read constraints/func.sdc without it.
set block [ord::get_db_block]
set strip_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bottom [[$inst getBBox] yMin]
    if {$strip_bottom eq "" || $bottom < $strip_bottom} {
      set strip_bottom $bottom
    }
  }
}
set pins {}
foreach inst [$block getInsts] {
  if {![string match {sg13g2_*df*} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$y < $strip_bottom} continue
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 997 "No clock pin CLK on register [$inst getName]"
  }
  lappend pins $pin
}

# The SDC's hold uncertainty is 0.05 ns on every clock
set strip_uncertainty [expr {0.05 + $::env(JSF_STRIP_HOLD_MARGIN)}]
set_clock_uncertainty -hold $strip_uncertainty $pins
utl::info FLW 996 "Hold uncertainty [format %.2f $strip_uncertainty] ns at [llength $pins] register clock pins in the macro strip"
