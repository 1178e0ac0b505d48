# jsf in functional mode: clk at 120 MHz, ring_clk at 27 MHz, asynchronous to each other

# Clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name ring_clk -period 37.037 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# The flow sets JSF_SCAN_FREE and leaves both out, so that it repairs hold on the shift paths too.
if {![info exists ::env(JSF_SCAN_FREE)]} {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode (reset bypass, BIST off) is off in functional mode.
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set slow_inputs [get_ports -filter "direction == input" {pix_in_* pix_out_* ring_in_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $slow_inputs
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" pix_out_*]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Pixel links
set pix_inputs [get_ports -filter "direction == input" {pix_in_* pix_out_*}]
set pix_outputs [get_ports -filter "direction == output" {pix_in_* pix_out_*}]
set_input_delay {*}$clk_edge -max 3.3 $pix_inputs
set_input_delay {*}$clk_edge -min 0.0 $pix_inputs
set_output_delay {*}$clk_edge -max 4.2 $pix_outputs
set_output_delay {*}$clk_edge -min 0.0 $pix_outputs

# Register ring, 45% of its period
set ring_budget [expr {0.45 * 37.037}]
set_input_delay {*}$ring_edge -max $ring_budget [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out_*]

# Memory test port, 40% of the clk period on each side
# Its inputs fan out to all eight macros along the strip, and bist_sel picks
# bist_dout from capture registers in all four channels.
set bist_budget [expr {0.40 * 8.333}]
set bist_inputs [get_ports -filter "direction == input" bist_*]
set_input_delay {*}$clk_edge -max $bist_budget $bist_inputs
set_input_delay {*}$clk_edge -min 0.0 $bist_inputs
set_output_delay {*}$clk_edge -max $bist_budget [get_ports bist_dout*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports bist_dout*]

# Scan chains, 45% of their clock's period: bits 0 to 6 on clk, bit 7 on ring_clk
set scan_budget [expr {0.45 * 8.333}]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max $scan_budget $clk_scan_in
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_in
set_output_delay {*}$clk_edge -max $scan_budget $clk_scan_out
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_out
set_input_delay {*}$ring_edge -max $ring_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7]}]

# Test controls in the flow
# Where the flow leaves scan_en and scan_mode free, it times them from clk too,
# so that each gets a buffer tree that reaches every register in a cycle.
if {[info exists ::env(JSF_SCAN_FREE)]} {
  set test_inputs [get_ports {scan_en scan_mode}]
  set_input_delay {*}$clk_edge -max [expr {0.40 * 8.333}] $test_inputs
  set_input_delay {*}$clk_edge -min 0.0 $test_inputs
}

# Resets
# Both are asserted asynchronously and released through synchronizers (in
# test mode they reach every register of their domain): bound each to one clk
# period, and drop the hold check, which has no meaning for an unclocked edge.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Settings and count cross as held data beside a request and an acknowledge
# through two-flop synchronizers. Bound each path to one clk period, so that
# held data settles before its request is seen on the other side; the clocks
# are asynchronous, so a hold check across them has no meaning.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold margin at the SRAMs in the flow
# Where the flow sets JSF_SRAM_HOLD_MARGIN, hold into the SRAMs is repaired to that
# much more than elsewhere: on run 11, sign-off found those checks 0.10 ns short at
# every corner, where the flow's estimate had met them with its margin of 0.05 ns.
# Once the tree is built the margin also goes on A_BIST_CLK, where the BIST inputs are
# checked: without it hold at fast on them was +0.036 ns in run 18 and -0.005 ns with
# the kit's Liberty revision 0.1.4 (doc/plan.rst, Timing libraries). Before the tree it
# stays off that pin, since hold is repaired only after the tree and the margin there
# changed global placement, which then overflowed in global routing (run 22).
if {[info exists ::env(JSF_SRAM_HOLD_MARGIN)]} {
  set sram_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
  set sram_clock_pins [get_pins -of_objects $sram_cells -filter "name == A_CLK"]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set sram_clock_pins [get_pins -of_objects $sram_cells -filter "name == A_CLK || name == A_BIST_CLK"]
  }
  set_clock_uncertainty -hold [expr {0.05 + $::env(JSF_SRAM_HOLD_MARGIN)}] $sram_clock_pins
}
