# After the tree: clock fanout split, clk balanced, port budgets read again against it, BIST inputs, then timing repair
# ORFS leaves SDC_FILE unset by now; JSF_SDC names the same file.
source flow/clock_fanout.tcl
estimate_parasitics -placement
source flow/clock_balance.tcl
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(JSF_SDC)
source flow/strip_hold.tcl
estimate_parasitics -placement
source flow/bist_inputs.tcl
set_dont_use $::env(JSF_KEEP_SIZE_CELLS)

# Setup, then hold with a setup margin of its own (flow/layout.mk)
repair_timing_helper -setup
repair_timing_helper -hold -setup_margin $::env(JSF_HOLD_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# Timing of the tree as built
# ORFS reports the stage before this hook runs, without the balance, the BIST inputs and the repair.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
