# Hand-off gate netlist of the final layout, with or without supplies
#
#   JSF_DB JSF_SUPPLIES JSF_OUT

read_db $::env(JSF_DB)

# Masters without a signal pin: fillers and decaps
set blank {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend blank [$master getName]
    }
  }
}

# With supplies the netlist holds every instance of the layout. Without them it leaves out the
# masters without a signal pin but keeps the antenna diodes, which load nets of the SPEF.
if {$::env(JSF_SUPPLIES)} {
  write_verilog -include_pwr_gnd $::env(JSF_OUT)
} else {
  write_verilog -remove_cells $blank $::env(JSF_OUT)
}
