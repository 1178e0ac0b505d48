# Clock tree insertion delay and skew at every corner and mode
#
#   JSF_DB=build/flow/results/ihp-sg13g2/jsf/base/6_final.odb openroad -exit -no_init -no_splash scripts/check_clock.tcl
#
# JSF_SPEF_DIR names a folder with one SPEF a corner, such as sign-off's slow_1p08V_125C.spef. A driver whose net the SPEF
# covers only in part (an open net), or a driver with loads and no parasitics, then fails. Without it the parasitics are
# estimated from the database with the flow's layer values: from its global routes if it has them, else from placement.
# JSF_INSERTION_MAX (2.7 ns) and JSF_SKEW_MAX (0.6 ns) are the limits, JSF_REPORT a copy of the output.
# The release's own target is tighter for one clock at one corner: JSF_TARGET names the clock, the
# corner, the insertion and the skew (clk at slow, 2.55 ns and 0.45 ns), and a miss fails too.
#
# Each corner and mode is timed in an openroad session of its own, at most four at once, so that a
# session holds one corner's Liberty and one mode's constraints. The sinks are the clock pins of
# every register and macro; clock gates are not sinks. A sink's arrival is the rise at its clock pin
# from the rising edge at the clock port, with the clock propagated and no source latency. Insertion
# delay is the latest arrival of a clock, skew the latest minus the earliest, both in the late
# (setup) analysis with the mode's derates. Prints PASS or FAIL for each corner, mode and clock, and
# exits 1 when any fails or cannot be judged.

set corners {slow typ fast}
set modes {func shift}
set sessions_at_once 4
set session_timeout 1800
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set insertion_max [setting JSF_INSERTION_MAX 2.7]
set skew_max [setting JSF_SKEW_MAX 0.6]
lassign [setting JSF_TARGET {clk slow 2.55 0.45}] target_clock target_corner target_insertion target_skew

# Liberty files of each corner, from the Makefile's lists (flow/liberty.mk)
proc corner_liberty {corner} {
  return [setting JSF_LIBS_$corner ""]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# One corner and one mode
namespace eval session {
  variable failures 0
  variable label ""

  proc say {status text} {
    variable label
    puts [format "%-4s  %s  %s" $status $label $text]
  }

  proc fail {text} {
    variable failures
    incr failures
    say FAIL $text
  }

  proc stop {text} {
    variable label
    fail $text
    puts "DONE  $label"
    exit 1
  }

  # {clock {rise seconds}} for the rise at a vertex from each clock's rising edge, and the tags
  # that could not be read, in the min or max analysis
  proc clock_arrivals {vertex min_max} {
    set found {}
    set unread {}
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[regexp {^\S+ \S+ \^(?:min|max) unclocked } $tag]} continue
      if {![regexp {^\S+ \S+ \^(?:min|max) (\S+) ([v^]) (\(clock (prop|ideal)\))?} $tag -> clock edge marker kind]} {
        lappend unread $tag
        continue
      }
      if {$marker eq "" || $edge ne "^"} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {$kind eq "ideal"} {
        dict set found $clock ideal 1
      }
      if {[dict exists $found $clock rise]} {
        set time [tcl::mathfunc::$min_max $time [dict get $found $clock rise]]
      }
      dict set found $clock rise $time
    }
    $paths finish
    return [list $found $unread]
  }

  # Clock pins of every register and macro, from the cells in the design and their Liberty
  proc design_sinks {} {
    set clock_ports {}
    foreach cell [get_lib_cells */*] {
      foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port is_register_clock]} {
          dict lappend clock_ports [get_name $cell] [get_name $port]
        }
      }
    }
    set registers {}
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        if {![dict exists $clock_ports $name]} {
          fail "macro [$inst getName] ($name) has no clock pin in the Liberty"
          continue
        }
        lappend macros [list [$inst getName] [dict get $clock_ports $name]]
      } elseif {[dict exists $clock_ports $name]} {
        lappend registers [list [$inst getName] [dict get $clock_ports $name]]
      }
    }
    set sinks {}
    foreach group [list $registers $macros] kind {register macro} {
      foreach entry $group {
        lassign $entry inst_name ports
        set inst [sta::find_instance $inst_name]
        foreach port $ports {
          set pin [expr {$inst eq "NULL" ? "NULL" : [$inst find_pin $port]}]
          if {$pin eq "NULL"} {
            fail "$inst_name/$port is in the database but not in the timing network"
            continue
          }
          lappend sinks [list $pin $kind]
        }
      }
    }
    return [list $sinks [llength $registers] [llength $macros]]
  }

  # Latency figures of report_clock_latency for the clock's rise to rise
  proc reported_latency {clock} {
    sta::redirect_string_begin
    report_clock_latency -clocks [get_clocks $clock] -digits 4
    set text [sta::redirect_string_end]
    set section ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
        set section "$from $to"
      }
      if {$section eq "rise rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\s*$} $line -> minimum maximum]} {
        return [list $minimum $maximum]
      }
    }
    return {}
  }

  proc run {corner mode} {
    variable label
    set label [format "%-4s  %-5s" $corner $mode]
    set limits "limits $::insertion_max ns insertion, $::skew_max ns skew"

    # Design and Liberty
    if {![info exists ::env(JSF_DB)] || ![file readable $::env(JSF_DB)]} {
      stop "design: JSF_DB does not name a readable database"
    }
    if {[llength [corner_liberty $corner]] == 0} {
      stop "liberty: JSF_LIBS_$corner names no file"
    }
    foreach file [corner_liberty $corner] {
      if {![file readable $file]} {
        stop "liberty: $file cannot be read"
      }
      read_liberty $file
    }
    read_db $::env(JSF_DB)

    # Mode constraints
    # The flow's JSF_SCAN_FREE frees the test controls; the driver clears it so that both modes
    # read as signed off. Port budgets follow the ideal clock here, which moves no clock arrival.
    set sdc [file join $::root constraints $mode.sdc]
    if {![file readable $sdc]} {
      stop "constraints: $sdc cannot be read"
    }
    read_sdc $sdc
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {![llength $clocks]} {
      stop "constraints: $sdc defines no clock"
    }
    set_propagated_clock [all_clocks]
    unset_clock_latency -source [all_clocks]

    # Parasitics
    if {[info exists ::env(JSF_SPEF_DIR)] && $::env(JSF_SPEF_DIR) ne ""} {
      # Sign-off names each file after the kit's corner, such as slow_1p08V_125C.spef
      set found [glob -nocomplain -directory $::env(JSF_SPEF_DIR) ${corner}_*.spef]
      set spef [expr {[llength $found] == 1 ? [lindex $found 0] : [file join $::env(JSF_SPEF_DIR) $corner.spef]}]
      if {![file readable $spef]} {
        stop "parasitics: $spef cannot be read"
      }
      read_spef $spef
      say INFO "parasitics from $spef"

      # Open nets
      # A net that routing left open has parasitics on one piece only, and its other
      # loads would be timed without their wire: run 12's second ECO left an H-tree
      # net so. A driver without parasitics passes only when its net has no load.
      sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
      set section ""
      set driver ""
      foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
        if {[regexp {^ (\S+)$} $line -> driver]} {
          if {$section eq "unannotated"} {
            set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $driver]] -filter "direction == input"]
            if {[llength $loads]} {
              fail "parasitics: $driver drives [llength $loads] loads and has no parasitics"
            }
          } else {
            fail "parasitics: $driver has parasitics on part of its net only"
          }
          continue
        }
        if {[regexp {^  (\S+)$} $line -> load]} {
          say INFO "parasitics: $driver does not reach $load"
          continue
        }
        if {[string trim $line] ne ""} {
          stop "parasitics: annotation report line not understood: $line"
        }
      }
    } else {
      # The flow's layer values (flow/layer_rc.tcl) at this session's corner
      set ::env(PLATFORM_DIR) [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
      set ::env(TECH_LEF) [file join [setting PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref sg13g2_stdcell lef sg13g2_tech.lef]
      set ::env(JSF_RC_CORNER) $corner
      set layer_rc [file join $::root flow layer_rc.tcl]
      if {![file readable $layer_rc] || ![file readable $::env(TECH_LEF)]} {
        stop "parasitics: $layer_rc or $::env(TECH_LEF) cannot be read"
      }
      source $layer_rc
      if {[grt::have_routes]} {
        estimate_parasitics -global_routing
        say INFO "parasitics estimated from the global routes (estimate_parasitics -global_routing)"
      } else {
        estimate_parasitics -placement
        say INFO "parasitics estimated from placement (estimate_parasitics -placement), the database has no global routes"
      }
    }
    sta::find_timing_cmd 1

    # Sinks
    lassign [design_sinks] sinks register_count macro_count
    say INFO "design: [llength $sinks] sinks, the clock pins of $register_count registers and $macro_count macros"
    set unclocked {}
    set doubled {}
    set unread {}
    set ideal {}
    set figures {}
    foreach sink $sinks {
      lassign $sink pin kind
      set name [get_full_name $pin]
      set vertex [lindex [$pin vertices] 0]
      lassign [clock_arrivals $vertex max] late late_unread
      lassign [clock_arrivals $vertex min] early early_unread
      lappend unread {*}$late_unread {*}$early_unread
      if {![dict size $late] || ![dict size $early]} {
        lappend unclocked $name
        continue
      }
      if {[dict size $late] > 1} {
        lappend doubled "$name ([join [dict keys $late] {, }])"
        continue
      }
      set clock [lindex [dict keys $late] 0]
      if {[dict exists $late $clock ideal] || ![dict exists $early $clock]} {
        lappend ideal $name
        continue
      }
      set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
      dict lappend figures $clock [list $name $kind [dict get $late $clock rise] [dict get $early $clock rise] $slew]
    }
    if {[llength $unread]} {
      fail "timing: [llength $unread] arrival tags not understood, first: [lindex $unread 0]"
    }
    if {[llength $unclocked]} {
      fail "sinks: [llength $unclocked] reached by no rising clock edge: [some $unclocked]"
    }
    if {[llength $doubled]} {
      fail "sinks: [llength $doubled] under more than one clock: [some $doubled]"
    }
    if {[llength $ideal]} {
      fail "sinks: [llength $ideal] with an ideal clock or no early arrival: [some $ideal]"
    }
    set counted 0
    foreach clock $clocks {
      if {[dict exists $figures $clock]} {
        incr counted [llength [dict get $figures $clock]]
      }
    }
    if {$counted != [llength $sinks]} {
      fail "sinks: [llength $sinks] in the design, $counted counted under a clock"
    }

    # Each clock
    foreach clock $clocks {
      set entries [expr {[dict exists $figures $clock] ? [dict get $figures $clock] : {}}]
      if {![llength $entries]} {
        fail [format "%-8s  no sinks" $clock]
        continue
      }
      set latest [lindex [lsort -real -decreasing -index 2 $entries] 0]
      set earliest [lindex [lsort -real -increasing -index 2 $entries] 0]
      set earliest_early [lindex [lsort -real -increasing -index 3 $entries] 0]
      set worst_slew [lindex [lsort -real -decreasing -index 4 $entries] 0]
      set insertion [ns [lindex $latest 2]]
      set skew [ns [expr {[lindex $latest 2] - [lindex $earliest 2]}]]
      set macros [llength [lsearch -all -index 1 $entries macro]]
      set ok [expr {$insertion <= $::insertion_max && $skew <= $::skew_max}]
      if {!$ok} {
        variable failures
        incr failures
      }
      say [expr {$ok ? "PASS" : "FAIL"}] [format "%-8s  insertion %s ns  skew %s ns  sinks %d  (%s)" $clock $insertion $skew [llength $entries] $limits]
      if {$clock eq $::target_clock && $corner eq $::target_corner} {
        set met [expr {$insertion <= $::target_insertion && $skew <= $::target_skew}]
        if {!$met} {
          variable failures
          incr failures
        }
        say [expr {$met ? "PASS" : "FAIL"}] [format "%-8s  insertion %s ns  skew %s ns  (release target %s ns insertion, %s ns skew)" \
          $clock $insertion $skew $::target_insertion $::target_skew]
      }
      say INFO [format "%-8s  sinks: %d registers, %d macros" $clock [expr {[llength $entries] - $macros}] $macros]
      say INFO [format "%-8s  latest arrival %s ns at %s" $clock $insertion [lindex $latest 0]]
      say INFO [format "%-8s  earliest arrival %s ns at %s" $clock [ns [lindex $earliest 2]] [lindex $earliest 0]]
      say INFO [format "%-8s  earliest arrival in the early analysis %s ns at %s, %s ns below the latest" $clock \
        [ns [lindex $earliest_early 3]] [lindex $earliest_early 0] [ns [expr {[lindex $latest 2] - [lindex $earliest_early 3]}]]]
      say INFO [format "%-8s  worst clock pin slew %s ns at %s" $clock [ns [lindex $worst_slew 4]] [lindex $worst_slew 0]]

      # Same figures from report_clock_latency
      set reported [reported_latency $clock]
      if {![llength $reported]} {
        fail [format "%-8s  report_clock_latency gave no rise to rise latency" $clock]
      } elseif {abs([lindex $reported 1] - [lindex $latest 2] * 1e9) > 0.0006 ||
                abs([lindex $reported 0] - [lindex $earliest_early 3] * 1e9) > 0.0006} {
        fail [format "%-8s  report_clock_latency gives %s to %s ns, the sinks %s to %s ns" $clock \
          {*}$reported [ns [lindex $earliest_early 3]] $insertion]
      }
    }
    puts "DONE  $label"
    variable failures
    exit [expr {$failures ? 1 : 0}]
  }
}

# Up to five names of a list, for a message
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# All corners and modes, one session each
namespace eval driver {
  variable queue {}
  variable channels {}
  variable output
  variable finished 0

  proc start {job} {
    variable channels
    variable output
    set ::env(JSF_CLOCK_SESSION) $job
    set command [list openroad -exit -no_init -no_splash -threads 1 $::script]
    set output($job) ""
    if {[catch {open "|$command 2>@1" r} channel]} {
      set output($job) "cannot start openroad: $channel"
      finish $job
      return
    }
    fconfigure $channel -blocking 0
    fileevent $channel readable [list [namespace current]::read_output $job $channel]
    dict set channels $job $channel
  }

  proc read_output {job channel} {
    variable output
    variable channels
    append output($job) [read $channel]
    if {![eof $channel]} return
    fconfigure $channel -blocking 1
    if {[catch {close $channel} message]} {
      append output($job) "\nEXIT  $message\n"
    }
    dict unset channels $job
    finish $job
  }

  proc finish {job} {
    variable queue
    variable finished
    incr finished
    if {[llength $queue]} {
      set queue [lassign $queue next]
      start $next
    }
    set ::driver::wake 1
  }

  proc expire {} {
    set ::driver::timeout 1
    set ::driver::wake 1
  }

  # Result lines of one session, and its failures
  proc judge {job} {
    variable output
    set name [format "%-4s  %-5s" {*}$job]
    set lines {}
    set failures 0
    set clocks 0
    set done 0
    foreach line [split $output($job) "\n"] {
      if {[regexp {^(PASS|FAIL|INFO)  } $line -> status]} {
        lappend lines $line
        if {$status eq "FAIL"} {
          incr failures
        }
      }
      if {[regexp {^(PASS|FAIL)  \S+\s+\S+\s+\S+\s+insertion (\S+) ns  skew (\S+) ns  sinks (\S+)} $line -> status insertion skew sinks]} {
        incr clocks
        if {![string is double -strict $insertion] || ![string is double -strict $skew] || ![string is integer -strict $sinks]} {
          lappend lines "FAIL  $name  result not understood: $line"
          incr failures
          continue
        }
        set ok [expr {$insertion <= $::insertion_max && $skew <= $::skew_max && $sinks > 0}]
        if {$ok != ($status eq "PASS")} {
          lappend lines "FAIL  $name  verdict does not follow from the figures: $line"
          incr failures
        }
      }
      if {[string match "DONE  *" $line]} {
        set done 1
      }
      if {[string match {\[ERROR*} $line] || [string match "Error: *" $line]} {
        lappend lines "FAIL  $name  openroad: $line"
        incr failures
      }
    }
    if {!$done} {
      lappend lines "FAIL  $name  the session ended before its results, its last lines:"
      foreach line [lrange [split [string trim $output($job)] "\n"] end-5 end] {
        lappend lines "      $line"
      }
      incr failures
    } elseif {!$clocks && !$failures} {
      lappend lines "FAIL  $name  no clock results"
      incr failures
    } elseif {!$failures && [regexp {\nEXIT  } $output($job)]} {
      lappend lines "FAIL  $name  openroad exited with an error"
      incr failures
    }
    return [list $lines $failures]
  }

  proc run {} {
    variable queue
    variable channels
    variable finished
    variable output
    unset -nocomplain ::env(JSF_SCAN_FREE)
    foreach corner $::corners {
      foreach mode $::modes {
        lappend queue [list $corner $mode]
      }
    }
    set jobs $queue
    set lines [list "INFO  clock tree of [setting JSF_DB {nothing: JSF_DB is not set}]"]
    if {![string is double -strict $::insertion_max] || ![string is double -strict $::skew_max]} {
      lappend lines "FAIL  limits: JSF_INSERTION_MAX '$::insertion_max' and JSF_SKEW_MAX '$::skew_max' must be numbers in ns"
      publish $lines 1
    }

    # Sessions
    while {[llength $queue] && [dict size $channels] < $::sessions_at_once} {
      set queue [lassign $queue job]
      start $job
    }
    set timer [after [expr {$::session_timeout * 1000}] [namespace current]::expire]
    while {$finished < [llength $jobs] && ![info exists ::driver::timeout]} {
      vwait ::driver::wake
    }
    after cancel $timer

    # Report
    set failures 0
    foreach job $jobs {
      if {[dict exists $channels $job]} {
        catch {exec kill {*}[pid [dict get $channels $job]]}
        lappend lines "FAIL  [format {%-4s  %-5s} {*}$job]  not finished within $::session_timeout s"
        incr failures
      } elseif {$job in $queue} {
        lappend lines "FAIL  [format {%-4s  %-5s} {*}$job]  not started within $::session_timeout s"
        incr failures
      } else {
        lassign [judge $job] job_lines job_failures
        lappend lines {*}$job_lines
        incr failures $job_failures
      }
    }
    publish $lines $failures
  }

  # Output, its copy in JSF_REPORT, and the exit status
  proc publish {lines failures} {
    lappend lines [expr {$failures ? "CLOCK FAIL" : "CLOCK PASS"}]
    puts [join $lines "\n"]
    if {[info exists ::env(JSF_REPORT)] && $::env(JSF_REPORT) ne ""} {
      file mkdir [file dirname $::env(JSF_REPORT)]
      set file [open $::env(JSF_REPORT) w]
      puts $file [join $lines "\n"]
      close $file
    }
    exit [expr {$failures ? 1 : 0}]
  }
}

if {[info exists ::env(JSF_CLOCK_SESSION)]} {
  session::run {*}$::env(JSF_CLOCK_SESSION)
} else {
  driver::run
}
