# Port arcs of the block or of its timing model at one corner, for scripts/check_views.py
#
#   JSF_LEFS JSF_LIBS JSF_VERILOG JSF_TOP JSF_SPEF JSF_SDC JSF_DRIVERS JSF_ARCS JSF_OUT
#
# JSF_SPEF is empty for a model. Each line of JSF_ARCS is "kind port edge clock", kind setup, hold
# or output.

foreach lef $::env(JSF_LEFS) {
  read_lef $lef
}
foreach lib $::env(JSF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(JSF_VERILOG)
link_design $::env(JSF_TOP)

proc read_parasitics {} {
  if {$::env(JSF_SPEF) ne ""} {
    read_spef $::env(JSF_SPEF)
  }
}

# An arc's figure on one path, as write_timing_model takes it, from an input delay of 0 at the edge
proc figure {kind end} {
  set arrival [$end data_arrival_time]
  set latency [$end target_clk_delay]
  set margin [$end margin]
  switch $kind {
    setup {
      return [expr {($arrival - $latency + $margin) * 1e9}]
    }
    hold {
      return [expr {($latency - $arrival + $margin) * 1e9}]
    }
    output {
      return [expr {$arrival * 1e9}]
    }
  }
  error "unknown kind $kind"
}

# Each arc's largest figure over all its endpoints
# This is not always the figure of the path of least slack: the resets' paths are bounded by
# set_max_delay -ignore_clock_latency, which leaves the capture latency out of their slack.
proc write_arcs {pass arcs out} {
  foreach arc $arcs {
    lassign $arc kind port edge clock
    set pins [get_ports -quiet $port]
    if {[llength $pins] != 1} {
      error "port $port matches [llength $pins] ports"
    }
    if {$kind eq "output"} {
      set ends [find_timing_paths -path_delay max -from [get_clocks $clock] -${edge}_to $pins \
        -group_path_count 1000000 -endpoint_path_count 1]
    } else {
      set side [expr {$kind eq "setup" ? "max" : "min"}]
      set ends [find_timing_paths -path_delay $side -${edge}_from $pins -to [get_clocks $clock] \
        -group_path_count 1000000 -endpoint_path_count 1]
    }
    set worst none
    foreach end $ends {
      set value [figure $kind $end]
      if {$worst eq "none" || $value > $worst} {
        set worst $value
      }
    }
    puts $out [list $pass $kind $port $edge $clock $worst]
  }
}

# Arcs
set arcs {}
set handle [open $::env(JSF_ARCS)]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 4} {
    error "unreadable arc line: $line"
  }
  lappend arcs $line
}
close $handle

set out [open $::env(JSF_OUT) w]

# Without drivers, as the models were written
# The SPEF is read again after the SDC, whose set_load would otherwise leave the port nets timed wrongly.
read_parasitics
read_sdc $::env(JSF_SDC)
read_parasitics
write_arcs bare $arcs $out

# With the mode's drivers
read_sdc $::env(JSF_DRIVERS)
read_parasitics
write_arcs driven $arcs $out

puts $out end
close $out
