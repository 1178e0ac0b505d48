# After the tree: clock fanout split, clk balanced, port budgets read again against it, BIST inputs, then timing repair
# ORFS leaves SDC_FILE unset by now; JSF_SDC names the same file.
source flow/clock_fanout.tcl
estimate_parasitics -placement
source flow/clock_balance.tcl
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(JSF_SDC)
estimate_parasitics -placement
source flow/bist_inputs.tcl
set_dont_use $::env(JSF_KEEP_SIZE_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
