# Wire parasitics for the flow's estimates, per corner as sign-off extracts them
#
# Resistance: the platform's values put Metal2 at 4.9 and Metal3 at 3.0 times
# the kit's sheet resistance (0.103 ohm a square on Metal2 to Metal5), and its
# vias at 2 ohm a cut against sign-off's 20 ohm. The trunk and H-tree lie mostly
# on Metal2 and Metal3, so on release 1.1's global routes the flow put the clock
# at a capture register 0.50 ns later at the fast corner than sign-off did
# (1.407 ns against 0.906 ns). We take each layer's resistance from the
# technology LEF file, its sheet resistance over its minimum width, and the
# cuts' from sign-off. The database is no source for it: set_layer_rc writes
# its values into the layers, so a database from an earlier stage holds the platform's.
#
# Capacitance: the platform's values, with Metal4 at 1.3 and Metal5 at 2.0 times
# them, meet sign-off's typical extraction at a median of 1.00 on nets over 80 fF
# (run 11). Sign-off scales capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one, so the flow does too.
set scale {Metal4 1.3 Metal5 2.0}
set corner_scale {slow 1.12 typ 1.0 fast 0.88}
set cuts {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Platform values
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform {}
set wire {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)} $line -> layer capacitance]} {
    dict set platform $layer $capacitance
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance \S+ -capacitance (\S+)} $line -> kind capacitance]} {
    dict set wire $kind $capacitance
  }
}
close $file
foreach layer [concat [dict keys $scale] Metal2 Metal3] {
  if {![dict exists $platform $layer]} {
    utl::error FLW 980 "Layer capacitance of $layer not found in the platform's setRC.tcl"
  }
}

# Corners of this session
# A session of one corner without named corners, such as check-clock's, names its corner in JSF_RC_CORNER
set corners [sta::scenes]
if {[info exists ::env(JSF_RC_CORNER)]} {
  set corners [list $::env(JSF_RC_CORNER)]
} elseif {[llength $corners] == 0} {
  set corners {{}}
}

# Sheet resistance and minimum width of each layer in the technology LEF
set file [open $::env(TECH_LEF)]
set lef {}
set layer ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} continue
  if {[regexp {^\s*WIDTH\s+(\S+)\s*;} $line -> width]} {
    dict set lef $layer width $width
  } elseif {[regexp {RESISTANCE RPERSQ (\S+)} $line -> sheet]} {
    dict set lef $layer sheet $sheet
  }
}
close $file
proc wire_resistance {lef layer} {
  expr {[dict get $lef $layer sheet] / [dict get $lef $layer width] / 1000.0}
}

# Routing layers and cuts, each corner
foreach corner $corners {
  set factor [expr {[dict exists $corner_scale $corner] ? [dict get $corner_scale $corner] : 1.0}]
  set option [expr {$corner eq "" || [info exists ::env(JSF_RC_CORNER)] ? {} : [list -corner $corner]}]
  dict for {layer capacitance} $platform {
    set resistance [wire_resistance $lef $layer]
    if {[dict exists $scale $layer]} {
      set capacitance [expr {$capacitance * [dict get $scale $layer]}]
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}] {*}$option
  }
  dict for {cut ohms} $cuts {
    set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}] {*}$option
  }

  # Placement estimates: the kit's resistance of a minimum-width wire
  set resistance [wire_resistance $lef Metal3]
  foreach kind {signal clock} {
    set_wire_rc -$kind -resistance $resistance -capacitance [expr {[dict get $wire $kind] * $factor}] {*}$option
  }
}
