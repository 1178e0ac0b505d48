# Pins: pixel input west, pixel output east, clock, resets, ring and scan south, BIST north over the macro channels
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Ports by pattern, bits in index order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      utl::error FLW 911 "No port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# A row of pins centred on a point of an edge, each on a track of its layer
proc place_row {names layer edge centre pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set track [expr {$edge in {west east} ? 0.42 : 0.48}]
  set size [expr {$edge in {west east} ? {1.0 0.2} : {0.2 1.0}}]
  set along [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    set on_track [expr {round($along / $track) * $track}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu) + 0.5}] $on_track] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - 0.5}] $on_track] }
      south { set location [list $on_track [expr {[$die yMin] / double($dbu) + 0.5}]] }
      north { set location [list $on_track [expr {[$die yMax] / double($dbu) - 0.5}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
}

# Channels, west to east: the gap between the pin edges of each pair
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
set edges [lsort -integer -index 0 $edges]
set channels {}
foreach {west east} $edges {
  lappend channels [expr {([lindex $west 1] + [lindex $east 0]) / 2.0 / $dbu}]
}
set strip_bottom [expr {[lindex $edges 0 2] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set band_middle [expr {($core_bottom + $strip_bottom) / 2}]

# Pixel links, across the middle of the south band
place_row [ports pix_in_valid pix_in_sof pix_in_eol pix_in_data* pix_in_ready] Metal3 west $band_middle 5.04
place_row [ports pix_out_valid pix_out_sof pix_out_eol pix_out_data* pix_out_ready] Metal3 east $band_middle 5.04

# Clock at the south-west corner
place_row clk Metal2 south [expr {$core_left + 20}] 0

# Resets, ring and scan, west of centre on the south edge
set south [ports rst_n ring_clk ring_rst_n ring_in_* ring_out_* scan_en scan_mode scan_in* scan_out*]
set width [expr {[$die dx] / double($dbu)}]
place_row $south Metal2 south [expr {0.3 * $width}] 4.8

# BIST over the channels: each channel takes a quarter of the data bits and
# the enables of its two macros; the shared controls go over the middle two.
set pair_macros {{0 1} {6 7} {2 3} {4 5}}
foreach channel $channels pair $pair_macros index {0 1 2 3} {
  set names {}
  foreach bit [list [lindex $pair 0] [lindex $pair 1]] {
    lappend names "bist_men\[$bit\]"
  }
  for {set bit [expr {16 * $index}]} {$bit < 16 * ($index + 1)} {incr bit} {
    lappend names "bist_dout\[$bit\]" "bist_din\[$bit\]" "bist_bm\[$bit\]"
  }
  if {$index == 1} {
    lappend names {*}[ports bist_en bist_wen bist_ren bist_sel*]
  }
  if {$index == 2} {
    lappend names {*}[ports bist_addr*]
  }
  place_row $names Metal2 north $channel 0.96
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 912 "Port [$bterm getName] has no place"
  }
}
