# ECO routing of listed nets only, with every other net's wires held as they are
#
#   JSF_HOLD_IN=<in.odb> JSF_HOLD_NETS=<file, one net name per line> JSF_HOLD_OUT=<out.odb> \
#   JSF_HOLD_DIR=<scratch folder> [JSF_HOLD_LEFS=<technology LEF first, then cell and macro LEFs>] \
#     openroad -exit -no_init -no_splash -threads 4 flow/eco_hold_route.tcl
#
# The listed nets are routed in a scratch session (flow/eco_hold_scratch.tcl) read
# from this database's DEF, where every other net is special with its wires as
# special wiring. Their wires are then written into this database. The stage fails
# on a violation or an open listed net in the scratch routing, on a listed net
# without wires in the output, and on any held net whose wires differ between the
# input and the output file (scripts/hold_compare.py).
source flow/wire_codec.tcl
set start [clock milliseconds]
foreach name {JSF_HOLD_IN JSF_HOLD_NETS JSF_HOLD_OUT JSF_HOLD_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set dir [file normalize $::env(JSF_HOLD_DIR)]
file mkdir $dir
set threads [expr {[info exists ::env(JSF_HOLD_THREADS)] ? $::env(JSF_HOLD_THREADS) : 4}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc run {args} {
  if {[catch {exec {*}$args >@ stdout 2>@ stderr} message]} {
    fail "[lindex $args 0] [lindex $args end]: $message"
  }
}

read_db $::env(JSF_HOLD_IN)
set block [ord::get_db_block]

# Listed nets
# A listed net that still has wires loses them, so that it is routed like the others.
set listed {}
set file [open $::env(JSF_HOLD_NETS)]
foreach name [split [read $file] "\n"] {
  set name [string trim $name]
  if {$name eq "" || [dict exists $listed $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "listed net $name is not in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    fail "listed net $name is a special or supply net"
  }
  if {[$net getWire] ne "NULL"} {
    utl::warn FLW 940 "Hold route: listed net $name had wires, removed"
    odb::dbWire_destroy [$net getWire]
  }
  dict set listed $name $net
}
close $file
if {![dict size $listed]} {
  fail "$::env(JSF_HOLD_NETS) lists no net"
}
# Views for the scratch session, as the flow reads them (flow/config.mk)
if {[info exists ::env(JSF_HOLD_LEFS)]} {
  set lefs $::env(JSF_HOLD_LEFS)
} else {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend lefs $kit/sg13g2_sram/lef/[$master getName].lef
      }
    }
  }
}
foreach lef $lefs {
  if {![file readable $lef]} {
    fail "LEF $lef is not readable"
  }
}
set ::env(JSF_HOLD_LEFS) $lefs
set ::env(JSF_HOLD_DIR) $dir

# Held wires of the input, as records
set ::env(JSF_DB) $::env(JSF_HOLD_IN)
set ::env(JSF_OUT) $dir/in.rec
run openroad -exit -no_init -no_splash scripts/wire_records.tcl

# Held nets in violation with a listed net
# A held wire can cover the pin of a new cell or leave a listed pin no clean
# access. With JSF_HOLD_RELEASE set to a count, held signal nets named beside a
# listed net in the router's violations, up to that count, lose their wires and
# are routed again with the listed nets in one more scratch session, for up to
# three rounds. They are then reported and left out of the comparison.
proc partners {report} {
  global listed
  set found {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets [string map {\\ ""} $name]
    }
    set touches 0
    foreach name $nets {
      if {[dict exists $listed $name]} {
        set touches 1
      }
    }
    if {!$touches} continue
    foreach name $nets {
      if {![dict exists $listed $name]} {
        lappend found $name
      }
    }
  }
  close $file
  return [lsort -unique $found]
}

# Scratch routing
proc scratch {} {
  global dir listed threads
  set file [open $dir/nets.txt w]
  puts $file [join [dict keys $listed] "\n"]
  close $file
  write_def $dir/hold_in.def
  run openroad -exit -no_init -no_splash -threads $threads flow/eco_hold_scratch.tcl
  set counts {}
  set file [open $dir/scratch.txt]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    dict set counts [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  foreach key {listed held violations open} {
    if {![dict exists $counts $key]} {
      fail "$dir/scratch.txt has no count of $key"
    }
  }
  puts "Hold route: scratch routing of [dict get $counts listed] nets among [dict get $counts held] held, [dict get $counts violations] violations, [lindex [dict get $counts open] 0] listed nets without wires"
  return $counts
}

set released {}
set counts [scratch]
set limit [expr {[info exists ::env(JSF_HOLD_RELEASE)] ? $::env(JSF_HOLD_RELEASE) : 0}]
for {set round 1} {$round <= 3 && [dict get $counts violations] > 0 && $limit > 0} {incr round} {
  set names [partners $dir/drc.rpt]
  file copy -force $dir/drc.rpt $dir/drc_$round.rpt
  if {![llength $names] || [llength $released] + [llength $names] > $limit} {
    fail "[llength $names] more held nets in violation with listed nets, [llength $released] released, release limit $limit"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
      fail "held net $name in violation with a listed net cannot be released"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set listed [$net getName] $net
    lappend released [$net getName]
  }
  utl::warn FLW 941 "Hold route: round $round, [llength $names] held nets released and routed again: [join $names {, }]"
  set counts [scratch]
}
set violations [dict get $counts violations]
set open [lindex [dict get $counts open] 0]
if {$violations > 0} {
  fail "scratch routing left $violations violations ($dir/drc.rpt)"
}
if {$open > 0} {
  fail "scratch routing left $open listed nets without wires: [lrange [dict get $counts open] 1 end]"
}

# Listed nets' wires written into this database
set records {}
set file [open $dir/routed.rec]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 2} {
    fail "unparsed line in $dir/routed.rec: $line"
  }
  dict lappend records [lindex $fields 0] [lindex $fields 1]
}
close $file
set routed 0
dict for {name net} $listed {
  if {![dict exists $records $name]} {
    fail "listed net $name has no wires from the scratch routing"
  }
  if {[catch {encode_wire $net [dict get $records $name]} message]} {
    fail "listed net $name: $message"
  }
  incr routed
}
write_db $::env(JSF_HOLD_OUT)

# Held wires compared in the written file
set ::env(JSF_DB) $::env(JSF_HOLD_OUT)
set ::env(JSF_OUT) $dir/out.rec
run openroad -exit -no_init -no_splash scripts/wire_records.tcl
run $python scripts/hold_compare.py $dir/in.rec $dir/out.rec $dir/nets.txt

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts "Hold route: $routed nets routed ([llength $released] of them released), [dict get $counts held] nets held, $violations violations, [format %.1f $seconds] s"
