# Scan flops: every flop becomes its scan twin, with scan_en on its scan enable
# scan_replace crashes on IHP once the power grid is built, so it runs here, ahead of it.
set block [ord::get_db_block]
scan_replace

# Scan enables
set scan_en [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    utl::error FLW 921 "[$inst getName] ($master) has no scan twin in use"
  }
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_en
    incr flops
  }
}
puts "Scan flops: $flops"
