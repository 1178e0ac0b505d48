# Core size from the synthesized area: cells and macros fill JSF_UTILIZATION of a JSF_ASPECT landscape core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas
# ABC's buffers are left out: the floorplan step removes them next.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core on the row and site grid
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $::env(JSF_UTILIZATION)}]
set width [expr {ceil(sqrt($core_area * $::env(JSF_ASPECT)) / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]

# Die with a margin for the pins' buffers, the core on the die's row and site grid
set margin_x [expr {ceil($::env(JSF_DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(JSF_DIE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
puts [format "Core: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.0f um2)" \
  $cell_area $macro_area $width $height [expr {$width * $height}]]
