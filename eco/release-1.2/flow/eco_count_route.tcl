# ECO detailed routing, again where it leaves nets without wires or stops on a pin or a wire
# This is the routine of flow/eco.tcl: each call routes the clock nets with a non-default
# rule again, since the router reads their tapered pin wires as spacing violations.
proc route_with_retry {report} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    unroute_ndr_nets
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 0} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      set open [unrouted_nets]
      if {![llength $open]} {
        return
      }
      utl::warn FLW 982 "ECO: detailed routing left [llength $open] nets without wires ([join [lrange $open 0 4] {, }]), routing again"
      continue
    }
    set nets {}
    foreach {match name} [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $output] {
      lappend nets $name
    }
    if {[regexp {Pin (\S+)/\S+ does not have access point} $output -> name]} {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
          }
        }
      }
    }
    if {![llength $nets]} {
      error $message
    }
    utl::warn FLW 974 "ECO: detailed routing stopped ($message), [unroute [lsort -unique $nets]] nets routed again"
    source flow/grt_open.tcl
    global_route -start_incremental
    global_route -end_incremental
    source flow/grt_close.tcl
  }
  utl::error FLW 975 "ECO: detailed routing stopped or left nets without wires three times"
}
