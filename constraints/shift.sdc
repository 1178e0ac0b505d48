# jsf in scan shift: both clocks at 50 MHz, asynchronous to each other

# Clocks
create_clock -name clk -period 20.0 [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Every register shifts, and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the reset ports drive the registers' resets directly, BIST is off.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" pix_out_*]

# Port budgets from the mean clock arrival, 40% of the period on each side
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set budget 8.0

# Scan chains: bits 0 to 6 on clk, bit 7 on ring_clk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max $budget $clk_scan_in
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_in
set_output_delay {*}$clk_edge -max $budget $clk_scan_out
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_out
set_input_delay {*}$ring_edge -max $budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max $budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7]}]

# Functional ports, on the clock of their domain
set clk_inputs [get_ports -filter "direction == input" {pix_in_* pix_out_* bist_*}]
set clk_outputs [get_ports -filter "direction == output" {pix_in_* pix_out_* bist_*}]
set_input_delay {*}$clk_edge -max $budget $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max $budget $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs
set_input_delay {*}$ring_edge -max $budget [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max $budget [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out_*]

# Resets
# Asynchronous inputs that here reach every register of their domain: bound
# each to one functional clk period, as in functional mode, and drop the hold
# check, which has no meaning for an unclocked edge.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The chains stay inside their domains; the functional crossings keep the
# bound of functional mode, and the clocks are asynchronous, so a hold check
# across them has no meaning.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
