# Bit slices: the window and blender registers on planned sites, fixed before global placement
#
#   POST_PDN_TCL = flow/slices.tcl
#       places the registers of the site plan and fixes them (FIRM)
#   JSF_SLICES=plan JSF_SLICE_DB=build/flow/results/ihp-sg13g2/jsf/base/2_3_floorplan_tapcell.odb \
#     openroad -exit -no_init -no_splash flow/slices.tcl
#       plans the sites again on that database and writes the plan
#
# The plan is JSF_SLICE_SITES, flow/slice_sites.tsv by default. Its sites count from the core's
# lower-left corner. A plan that misses a register, leaves one out or no longer fits the rows
# stops the flow; plan again and commit the new plan.

# Registers of each group, by array name
set ::slice_groups {
  pixwin  {u_pixwin.row_pairs pixel_window}
  codewin {u_codewin.wide_raw u_codewin.centre_raw u_codewin.live_raw row_codes column_codes}
  blend   {u_blend.centre_beat_1 u_blend.difference u_blend.centre_beat_2 u_blend.product blended_beat}
}

# Local density of a slice area: its registers and the logic that feeds them
set ::slice_density 0.55

# Room east of the blender for the output stage, in um
set ::slice_output_room 100

# Narrowest column widths, in um
# The sites stay as planned for release 1.2's netlist. The frame count, in the RTL since,
# leaves less logic that only the blender's registers read, which would narrow its columns
# from 45.12, 59.04 and 62.40 to 41.76, 43.20 and 59.04 um and move every block 22.56 um east.
set ::slice_minimum_widths {
  blend {45.12 59.04 62.40}
}

# Array name and index of a register, from a name such as u_pixwin.row_pairs\[17\]$_DFF_P_
proc register_key {inst} {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    return {}
  }
  set name [string map [list "\\" ""] [$inst getName]]
  if {![regexp {^(.*)\[(\d+)\](\$.*)?$} $name -> array index]} {
    return {}
  }
  return [list $array $index]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] && [$inst findITerm CLK] eq "NULL"}
}

# Functional inputs: no clock, no scan
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SCE SCD}} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Every load of the cell is in the set
proc private {cell inside} {
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]]} {
      return 0
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $inside [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}

# Logic that feeds only the given registers: every load of each cell is one of them or another such cell
proc feeding_logic {sinks} {
  set inside {}
  foreach sink $sinks {
    dict set inside $sink 1
  }
  set cells {}
  set candidates {}
  foreach sink $sinks {
    foreach net [input_nets $sink] {
      set cell [driver $net]
      if {$cell ne "" && [is_logic $cell]} {
        dict set candidates $cell 1
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell [dict keys $candidates] {
      if {![private $cell $inside]} continue
      dict unset candidates $cell
      dict set inside $cell 1
      lappend cells $cell
      set changed 1
      foreach net [input_nets $cell] {
        set source [driver $net]
        if {$source ne "" && [is_logic $source] && ![dict exists $inside $source]} {
          dict set candidates $source 1
        }
      }
    }
  }
  return $cells
}

proc total_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  return $width
}

# Shift order of a group's registers from their connections.
# A register follows the one whose output reaches its D pin directly or through one gate. A
# register with no such predecessor whose gate reads the D net of another register is that one's
# sibling and takes its column. Returns a dict: register -> {head column}.
proc shift_order {members} {
  set member {}
  set data_nets {}
  foreach inst $members {
    dict set member $inst 1
    dict set data_nets [[$inst findITerm D] getNet] $inst
  }
  set predecessor {}
  set sibling {}
  foreach inst $members {
    set net [[$inst findITerm D] getNet]
    set source [driver $net]
    if {$source eq ""} continue
    if {[dict exists $member $source]} {
      dict set predecessor $inst $source
      continue
    }
    if {![is_logic $source]} continue
    set found {}
    set siblings {}
    foreach input [input_nets $source] {
      set from [driver $input]
      if {$from ne "" && [dict exists $member $from]} {
        lappend found $from
      } elseif {[dict exists $data_nets $input] && [dict get $data_nets $input] ne $inst} {
        lappend siblings [dict get $data_nets $input]
      }
    }
    if {[llength $found] > 1} {
      utl::error FLW 941 "[$inst getName] follows [llength $found] slice registers through one gate"
    }
    if {[llength $found] == 1} {
      dict set predecessor $inst [lindex $found 0]
    } elseif {[llength $siblings] == 1} {
      dict set sibling $inst [lindex $siblings 0]
    } elseif {[llength $siblings] > 1} {
      utl::error FLW 942 "[$inst getName] shares its feed with [llength $siblings] slice registers"
    }
  }

  set order {}
  foreach inst $members {
    if {![dict exists $predecessor $inst] && ![dict exists $sibling $inst]} {
      dict set order $inst [list $inst 0]
    }
  }
  set pending [expr {[llength $members] - [dict size $order]}]
  while {$pending} {
    set resolved 0
    foreach inst $members {
      if {[dict exists $order $inst]} continue
      if {[dict exists $predecessor $inst]} {
        set from [dict get $predecessor $inst]
        set step 1
      } else {
        set from [dict get $sibling $inst]
        set step 0
      }
      if {![dict exists $order $from]} continue
      lassign [dict get $order $from] head column
      dict set order $inst [list $head [expr {$column + $step}]]
      incr resolved
    }
    if {!$resolved} {
      utl::error FLW 943 "$pending slice registers have no head: the shift order loops"
    }
    incr pending -$resolved
  }
  return $order
}

# Sample order of a beat {Cr, Y1, Cb, Y0}, north to south: the two lumas, then the two chromas
set ::slice_sample_order {0 2 1 3}

# Pixel window: a slice a (sample, bit, row), one line, a column a pair.
# Returns the records {instance group slice line column}, each slice's first row and the rows in all.
proc plan_pixwin {registers} {
  set order [shift_order [dict keys $registers]]
  set slices {}
  dict for {inst entry} $order {
    dict lappend slices [lindex $entry 0] $inst
  }
  if {[dict size $slices] != 96} {
    utl::error FLW 945 "The pixel window has [dict size $slices] slices, not 96"
  }

  # Heads in index order are rows y-1, y, y+1 of 32 bits each
  set heads {}
  dict for {head insts} $slices {
    lassign [dict get $registers $head] array index
    if {$array ne "u_pixwin.row_pairs"} {
      utl::error FLW 944 "Pixel window slice head [$head getName] is not a row_pairs register"
    }
    lappend heads [list $head $index]
  }
  set keys {}
  set rank 0
  foreach entry [lsort -integer -index 1 $heads] {
    set row [expr {$rank / 32}]
    set bit [expr {$rank % 32}]
    lappend keys [list [lindex $entry 0] [lsearch $::slice_sample_order [expr {$bit / 8}]] [expr {$bit % 8}] $row]
    incr rank
  }

  set records {}
  set rows {}
  set slice 0
  foreach key [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keys]]] {
    foreach inst [dict get $slices [lindex $key 0]] {
      lappend records [list $inst pixwin $slice 0 [lindex [dict get $order $inst] 1]]
    }
    dict set rows $slice $slice
    incr slice
  }
  return [list $records $rows $slice]
}

# Code window: a slice a (code row, bit), code rows y-4..y+4 north to south: centre rows y-4..y-2,
# wide rows y-1..y+1, centre rows y+2 and y+3, live row y+4. Within each kind, slices in the index
# order of their raw registers are rows north to south, bits 0 up. Wide and live slices have two
# lines, the raw line over the masked one; centre slices have one. Column c holds pair p+H-c,
# where H is the length of the wide rows' raw line. Returns as plan_pixwin does, and H.
proc plan_codewin {registers} {
  set order [shift_order [dict keys $registers]]
  set slices {}
  dict for {inst entry} $order {
    dict lappend slices [lindex $entry 0] $inst
  }

  # Each slice's kind, first raw index and raw line length
  set kinds {}
  set reach 0
  dict for {head insts} $slices {
    set kind ""
    set first ""
    set raw 0
    foreach inst $insts {
      lassign [dict get $registers $inst] array index
      if {![regexp {^u_codewin\.(wide|centre|live)_raw$} $array -> found]} continue
      if {$kind ne "" && $kind ne $found} {
        utl::error FLW 946 "The code window slice of [$head getName] mixes $kind and $found rows"
      }
      set kind $found
      set first [expr {$first eq "" ? $index : min($first, $index)}]
      incr raw
    }
    if {$kind eq ""} {
      utl::error FLW 947 "The code window slice of [$head getName] has no raw register"
    }
    if {$kind eq "wide"} {
      set reach [expr {max($reach, $raw)}]
    }
    dict set kinds $head [list $kind $first]
  }
  if {$reach < 2} {
    utl::error FLW 948 "The wide rows' raw lines are $reach pairs long"
  }

  # A code row has as many bits as the live row has slices
  set firsts {}
  dict for {head entry} $kinds {
    lassign $entry kind first
    dict lappend firsts $kind [list $head $first]
  }
  set bits [llength [dict get $firsts live]]
  set keys {}
  foreach kind {centre wide live} {
    set rank 0
    foreach entry [lsort -integer -index 1 [dict get $firsts $kind]] {
      set row [expr {$rank / $bits}]
      switch $kind {
        centre { set code_row [expr {$row < 3 ? $row : $row + 3}] }
        wide   { set code_row [expr {3 + $row}] }
        live   { set code_row 8 }
      }
      lappend keys [list [lindex $entry 0] $code_row [expr {$rank % $bits}]]
      incr rank
    }
  }
  if {[llength $keys] != 9 * $bits} {
    utl::error FLW 965 "The code window has [llength $keys] slices, not nine rows of $bits"
  }

  set records {}
  set rows {}
  set row 0
  set slice 0
  foreach key [lsort -integer -index 1 [lsort -integer -index 2 $keys]] {
    set head [lindex $key 0]
    set kind [lindex [dict get $kinds $head] 0]
    foreach inst [dict get $slices $head] {
      set column [lindex [dict get $order $inst] 1]
      set raw [string match *_raw [lindex [dict get $registers $inst] 0]]
      if {$kind eq "centre"} {
        # Centre rows enter at pair p+1, the column of the wide rows' last raw register. On its
        # single line the raw register stands one column west of its masked copy.
        lappend records [list $inst codewin $slice 0 [expr {$column + $reach - 1 - $raw}]]
      } else {
        lappend records [list $inst codewin $slice [expr {$raw ? 0 : 1}] $column]
      }
    }
    dict set rows $slice $row
    incr row [expr {$kind eq "centre" ? 1 : 2}]
    incr slice
  }
  return [list $records $rows $row $reach]
}

# Blender: a slice a (sample, bit), the centre path on line 0 and the arithmetic path on line 1,
# a column a stage. Each array holds four samples of equal width. The slices of a sample spread
# evenly over the pixel window's rows of that sample. Returns as plan_pixwin does.
proc plan_blend {registers window_rows} {
  set places {
    u_blend.centre_beat_1 {0 0}
    u_blend.difference    {1 0}
    u_blend.centre_beat_2 {0 1}
    u_blend.product       {1 1}
    blended_beat          {0 2}
  }
  set counts {}
  dict for {inst key} $registers {
    dict incr counts [lindex $key 0]
  }
  set bits 0
  dict for {array count} $counts {
    set bits [expr {max($bits, $count / 4)}]
  }
  set sample_rows [expr {$window_rows / 4}]
  if {$sample_rows < 2 * $bits} {
    utl::error FLW 951 "The blender's $bits slices a sample need [expr {2 * $bits}] rows, the pixel window has $sample_rows"
  }

  set records {}
  dict for {inst key} $registers {
    lassign $key array index
    set width [expr {[dict get $counts $array] / 4}]
    set sample [lsearch $::slice_sample_order [expr {$index / $width}]]
    lassign [dict get $places $array] line column
    lappend records [list $inst blend [expr {$sample * $bits + $index % $width}] $line $column]
  }
  set rows {}
  for {set slice 0} {$slice < 4 * $bits} {incr slice} {
    dict set rows $slice [expr {$slice / $bits * $sample_rows + $slice % $bits * $sample_rows / $bits}]
  }
  return [list $records $rows $window_rows]
}

# Column widths: a column's registers with the logic that feeds each alone, on average, at the density
proc column_widths {records site} {
  set needs {}
  foreach record $records {
    lassign $record inst group slice line column
    dict lappend needs $column [expr {[[$inst getMaster] getWidth] + [total_width [feeding_logic [list $inst]]]}]
  }
  set widths {}
  foreach column [lsort -integer [dict keys $needs]] {
    set need [expr {double([tcl::mathop::+ {*}[dict get $needs $column]]) / [llength [dict get $needs $column]]}]
    dict set widths $column [expr {int(ceil($need / $::slice_density / $site)) * $site}]
  }
  return $widths
}

# Widen the columns evenly until the registers and all logic that only they read fit at the density.
# Returns the widths and the density that the block then has.
proc fit_density {widths records rows site} {
  set insts [lmap record $records {lindex $record 0}]
  set content [expr {[total_width $insts] + [total_width [feeding_logic $insts]]}]
  set width 0
  dict for {column value} $widths {
    incr width $value
  }
  set scale [expr {double($content) / $::slice_density / ($width * double($rows))}]
  if {$scale > 1.0} {
    dict for {column value} $widths {
      dict set widths $column [expr {int(ceil($value * $scale / $site)) * $site}]
    }
  }
  set width 0
  dict for {column value} $widths {
    incr width $value
  }
  return [list $widths [expr {double($content) / ($width * double($rows))}]]
}

# Sites: {instance group slice line column x y orientation}, x and y from the core's lower-left corner
proc plan {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # South band: the full-width rows up from the core's bottom edge
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set row_height [[[lindex $rows 0 1] getSite] getHeight]
  set site [[[lindex $rows 0 1] getSite] getWidth]
  set band 0
  foreach entry $rows {
    if {[lindex $entry 0] != [$core yMin] + $band * $row_height} break
    incr band
  }

  # Registers by group
  set groups {}
  set found {}
  foreach inst [$block getInsts] {
    set key [register_key $inst]
    if {$key eq ""} continue
    dict for {group arrays} $::slice_groups {
      if {[lindex $key 0] in $arrays} {
        dict set groups $group $inst $key
        dict incr found [lindex $key 0]
      }
    }
  }
  dict for {group arrays} $::slice_groups {
    foreach array $arrays {
      if {![dict exists $found $array]} {
        utl::error FLW 949 "No register of $array in the design"
      }
    }
  }

  lassign [plan_pixwin [dict get $groups pixwin]] records(pixwin) first_row(pixwin) block_rows(pixwin)
  lassign [plan_codewin [dict get $groups codewin]] records(codewin) first_row(codewin) block_rows(codewin) centre
  lassign [plan_blend [dict get $groups blend] $block_rows(pixwin)] records(blend) first_row(blend) block_rows(blend)

  # One register a cell of the grid
  set cells {}
  foreach group {pixwin codewin blend} {
    foreach record $records($group) {
      lassign $record inst group slice line column
      set cell [list $group $slice $line $column]
      if {[dict exists $cells $cell]} {
        utl::error FLW 950 "[$inst getName] and [[dict get $cells $cell] getName] share slice cell $cell"
      }
      dict set cells $cell $inst
    }
  }

  # Columns
  foreach group {pixwin codewin blend} {
    set widths($group) [column_widths $records($group) $site]
    lassign [fit_density $widths($group) $records($group) $block_rows($group) $site] widths($group) density($group)
    if {[dict exists $::slice_minimum_widths $group]} {
      set column 0
      foreach minimum [dict get $::slice_minimum_widths $group] {
        set floor [expr {round($minimum * $dbu)}]
        if {[dict exists $widths($group) $column] && [dict get $widths($group) $column] < $floor} {
          dict set widths($group) $column $floor
        }
        incr column
      }
      lassign [fit_density $widths($group) $records($group) $block_rows($group) $site] widths($group) density($group)
    }
    set x 0
    foreach column [lsort -integer [dict keys $widths($group)]] {
      dict set offsets($group) $column $x
      incr x [dict get $widths($group) $column]
    }
    set block_width($group) $x
  }

  # Blocks west to east: the code window's centre column under the channel of the second macro
  # pair from the west (the code memories), or as far east as the pixel window leaves room for;
  # the pixel window, then the blender against the output stage's room at the east edge.
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set edges [lsort -integer -index 0 $edges]
  if {[llength $edges] != 8} {
    utl::error FLW 952 "[llength $edges] macros, not 8"
  }
  set channel [expr {([lindex $edges 2 1] + [lindex $edges 3 0]) / 2}]
  set left(blend) [expr {[$core xMax] - round($::slice_output_room * $dbu) - $block_width(blend)}]
  set left(pixwin) [expr {$left(blend) - $block_width(pixwin)}]
  set left(codewin) [expr {$channel - [dict get $offsets(codewin) $centre] - [dict get $widths(codewin) $centre] / 2}]
  set left(codewin) [expr {min($left(codewin), $left(pixwin) - $block_width(codewin))}]
  foreach group {pixwin codewin blend} {
    set left($group) [expr {[$core xMin] + ($left($group) - [$core xMin]) / $site * $site}]
  }
  if {$left(codewin) < [$core xMin]} {
    utl::error FLW 953 [format "The code window (%.2f um) does not fit west of the pixel window (from %.2f um)" \
      [expr {double($block_width(codewin)) / $dbu}] [expr {double($left(pixwin) - [$core xMin]) / $dbu}]]
  }

  # Blocks on the core's south edge, slices north to south. The band's north part is left to
  # the read crossbar, the transport registers and the memories' control.
  foreach group {pixwin codewin blend} {
    if {$block_rows($group) > $band} {
      utl::error FLW 954 "$group needs $block_rows($group) rows, the south band has $band"
    }
    set top($group) [expr {$block_rows($group) - 1}]
  }

  set sites {}
  foreach group {pixwin codewin blend} {
    foreach record $records($group) {
      lassign $record inst group slice line column
      set row [expr {$top($group) - [dict get $first_row($group) $slice] - $line}]
      set x [expr {$left($group) + [dict get $offsets($group) $column] - [$core xMin]}]
      set y [expr {$row * $row_height}]
      lappend sites [list $inst $group $slice $line $column $x $y [[lindex $rows $row 1] getOrient]]
    }
    puts [format "Slices: %-7s %4d registers in %3d rows, %7.2f um wide from %7.2f um, density %.2f" \
      $group [llength $records($group)] $block_rows($group) \
      [expr {double($block_width($group)) / $dbu}] [expr {double($left($group) - [$core xMin]) / $dbu}] $density($group)]
    puts "Slices: $group column widths [lmap {column width} $widths($group) {format %.2f [expr {double($width) / $dbu}]}] um"
  }
  return $sites
}

# Every site in a row, on its site grid and orientation, clear of fixed cells, blockages and each other
proc check_sites {block sites} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set planned {}
  foreach entry $sites {
    dict set planned [lindex $entry 0] 1
  }
  set rows {}
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![dict exists $planned $inst]} {
      lappend obstacles [$inst getBBox] [$inst getName]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox] "a placement blockage"
  }

  set boxes {}
  set errors 0
  foreach entry $sites {
    lassign $entry inst group slice line column x y orient
    set x [expr {[$core xMin] + $x}]
    set y [expr {[$core yMin] + $y}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set legal 0
    if {[dict exists $rows $y]} {
      foreach row [dict get $rows $y] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x + $width <= [$box xMax] && ($x - [$box xMin]) % [[$row getSite] getWidth] == 0 \
          && [$row getOrient] eq $orient} {
          set legal 1
        }
      }
    }
    if {!$legal} {
      utl::warn FLW 955 [format "%s: no row site at (%.3f, %.3f) um %s" [$inst getName] \
        [expr {double($x - [$core xMin]) / $dbu}] [expr {double($y - [$core yMin]) / $dbu}] $orient]
      incr errors
    }
    foreach {box name} $obstacles {
      if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
        utl::warn FLW 956 "[$inst getName] overlaps $name"
        incr errors
      }
    }
    lappend boxes [list $y $x [expr {$x + $width}] $inst]
  }
  set previous {}
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
    lassign $box y x x_end inst
    if {$previous ne "" && [lindex $previous 0] == $y && [lindex $previous 2] > $x} {
      utl::warn FLW 957 "[$inst getName] overlaps [[lindex $previous 3] getName]"
      incr errors
    }
    set previous $box
  }
  if {$errors} {
    utl::error FLW 958 "$errors slice sites are not legal: plan again (JSF_SLICES=plan)"
  }
}

proc write_plan {path block sites} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set file [open $path w]
  puts $file "# Generated by flow/slices.tcl, do not edit: JSF_SLICES=plan JSF_SLICE_DB=<floorplan database> openroad -exit -no_init -no_splash flow/slices.tcl"
  puts $file "# registers: [concat {*}[dict values $::slice_groups]]"
  puts $file [format "# core: %.3f x %.3f um; x and y in um from its lower-left corner" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $file [join {instance group slice line column x y orient} "\t"]
  foreach entry $sites {
    lassign $entry inst group slice line column x y orient
    puts $file [join [list [$inst getName] $group $slice $line $column \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] $orient] "\t"]
  }
  close $file
  puts "Slices: wrote [llength $sites] sites to $path"
}

# Sites of the plan, with every register of its arrays in the design planned
proc read_plan {path block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set arrays {}
  set sites {}
  set missing {}
  foreach line $lines {
    if {[regexp {^# registers: (.*)$} $line -> arrays]} continue
    if {[regexp {^# core: ([\d.]+) x ([\d.]+) um} $line -> width height]} {
      if {round($width * $dbu) != [$core dx] || round($height * $dbu) != [$core dy]} {
        utl::warn FLW 959 [format "The plan is for a core of %s x %s um, this one is %.3f x %.3f um" $width $height \
          [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
      }
      continue
    }
    if {$line eq "" || [string match "#*" $line] || [string match "instance\t*" $line]} continue
    lassign [split $line "\t"] name group slice line_index column x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    lappend sites [list $inst $group $slice $line_index $column [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
  }
  if {![llength $sites] || ![llength $arrays]} {
    utl::error FLW 960 "$path holds no site plan"
  }
  if {$arrays ne [concat {*}[dict values $::slice_groups]]} {
    utl::error FLW 964 "The plan covers other registers than this script: plan again"
  }
  if {[llength $missing]} {
    utl::error FLW 961 "[llength $missing] planned registers are not in the design, [lindex $missing 0] first: plan again"
  }

  set planned {}
  foreach entry $sites {
    dict set planned [lindex $entry 0] 1
  }
  set extra {}
  foreach inst [$block getInsts] {
    set key [register_key $inst]
    if {$key ne "" && [lindex $key 0] in $arrays && ![dict exists $planned $inst]} {
      lappend extra [$inst getName]
    }
  }
  if {[llength $extra]} {
    utl::error FLW 962 "[llength $extra] registers of the planned arrays have no site, [lindex $extra 0] first: plan again"
  }
  return $sites
}

proc place_sites {block sites} {
  set core [$block getCoreArea]
  foreach entry $sites {
    lassign $entry inst group slice line column x y orient
    $inst setOrient $orient
    $inst setLocation [expr {[$core xMin] + $x}] [expr {[$core yMin] + $y}]
    $inst setPlacementStatus FIRM
  }
  puts "Slices: placed and fixed [llength $sites] registers"
}

# Standalone, the database comes from JSF_SLICE_DB
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(JSF_SLICE_DB)
}
set block [ord::get_db_block]
set path [expr {[info exists ::env(JSF_SLICE_SITES)] ? $::env(JSF_SLICE_SITES) : "flow/slice_sites.tsv"}]
set mode [expr {[info exists ::env(JSF_SLICES)] ? $::env(JSF_SLICES) : "place"}]

if {$mode eq "plan"} {
  set sites [plan $block]
  check_sites $block $sites
  write_plan $path $block $sites
} elseif {$mode eq "place"} {
  set sites [read_plan $path $block]
  check_sites $block $sites
} else {
  utl::error FLW 963 "JSF_SLICES is $mode, not plan or place"
}
place_sites $block $sites
