# Reset tree of each clock domain at one corner: every net from the reset synchroniser to the registers' reset pins
#
#   JSF_DB=6_final.odb JSF_SPEF=slow_1p08V_125C.spef JSF_LIBS="..." openroad -exit -no_init -no_splash scripts/reset_tree.tcl
#
# The tree starts at the Q pin of each jsf_rst_sync's second stage and follows every combinational
# cell with one output (the test-mode bypass mux and the buffers) down to register, latch and macro
# pins. Each net is listed with its level, driver, loads, total capacitance and worst slew at its
# loads. The root net is the first net of level 1, the output of the bypass mux. Prints FAIL and
# exits 1 when a domain has no tree, a report line is not understood.

set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL  reset tree: $text"
}

# Design, constraints and parasitics
foreach file $::env(JSF_LIBS) {
  read_liberty $file
}
read_db $::env(JSF_DB)
read_sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints func.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(JSF_SPEF)
sta::find_timing_cmd 1

# Total capacitance of a net, in fF, from report_net
proc net_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> picofarads]} {
    fail "report_net of $net gives no total capacitance"
    return 0
  }
  return [expr {$picofarads * 1000.0}]
}

# Cells with a clock pin: registers, latches, clock gates and macros
proc clocked {master} {
  foreach port [get_lib_pins -of_objects $master] {
    if {[get_property $port is_register_clock]} {
      return 1
    }
  }
  return 0
}

# Worst slew at the net's load pins, in ns
proc load_slew {loads} {
  set worst 0.0
  foreach pin $loads {
    set vertex [lindex [[sta::find_pin [get_full_name $pin]] vertices] 0]
    set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
  }
  return [expr {$worst * 1e9}]
}

foreach domain {u_rst_clk u_rst_ring} {
  set start [get_pins -quiet "$domain.second_stage*/Q"]
  if {[llength $start] != 1} {
    fail "$domain: [llength $start] second-stage Q pins found, expected 1"
    continue
  }
  puts [format "%-10s  %5s  %-44s  %-34s  %6s  %6s  %9s  %9s" domain level net driver loads resets "cap (fF)" "slew (ns)"]

  # Breadth first from the synchroniser
  set frontier [list [list 0 $start]]
  set root ""
  set worst_capacitance {0 ""}
  set reset_pins 0
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry level driver
    set net [get_nets -of_objects $driver]
    set net_name [get_full_name $net]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set resets [llength [lsearch -all -regexp [lmap pin $loads {get_property $pin lib_pin_name}] {^(RESET_B|SET_B)$}]]
    incr reset_pins $resets
    set capacitance [net_capacitance $net]
    set slew [load_slew $loads]
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    puts [format "%-10s  %5d  %-44s  %-34s  %6d  %6d  %9.1f  %9.3f" $domain $level $net_name \
      "[get_full_name $driver] ($cell)" [llength $loads] $resets $capacitance $slew]
    if {$level == 1 && $root eq ""} {
      set root [list $net_name $capacitance]
    }
    if {$capacitance > [lindex $worst_capacitance 0]} {
      set worst_capacitance [list $capacitance $net_name]
    }

    # Next level through single-output combinational cells
    foreach pin $loads {
      set instance [get_cells -of_objects $pin]
      if {[clocked [get_lib_cells -of_objects $instance]]} continue
      set outputs [get_pins -of_objects $instance -filter "direction == output"]
      if {[llength $outputs] != 1} continue
      lappend frontier [list [expr {$level + 1}] $outputs]
    }
  }
  if {$root eq ""} {
    fail "$domain: no net below the synchroniser's output"
    continue
  }
  puts [format "INFO  %s: root net %s %.1f fF, largest net %s %.1f fF, %d reset pins" $domain \
    [lindex $root 0] [lindex $root 1] [lindex $worst_capacitance 1] [lindex $worst_capacitance 0] $reset_pins]
}

if {$failures} {
  puts "RESET TREE FAIL"
  exit 1
}
puts "RESET TREE DONE"
