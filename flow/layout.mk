# jsf layout settings from the clock tree on, included by flow/config.mk

# Timing repair margins, at the clock tree and after global routing
# Release 1.3's setup goal is +0.50 ns at sign-off. With the layer parasitics of
# flow/layer_rc.tcl the global-route estimate follows sign-off's extraction, so setup is
# repaired to 0.6 ns, 0.1 ns above the goal. (With the platform's layer values, sign-off
# had read release 1.1's worst register path at +0.502 ns against +0.255 ns at global route.)
# Hold repair runs with a setup margin of its own, 0.2 ns: with 0.6 ns in one call it left
# a scan path 0.041 ns short at fast, since it adds no delay where setup through the
# driver is under the setup margin.
# Hold is repaired to 0.13 ns, and to 0.06 ns more at the registers in the macro strip.
# The flow's estimate on global routes reads the clock of the channels' registers too
# early at fast: they hang far down the H-tree nets, whose detailed routes have some 80
# vias each. On run 36's global routes the flow read the worst scan path into a channel
# 0.090 ns optimistic (margin 0.05 ns) and on run 40's 0.135 ns (margin 0.13 ns, sign-off
# +0.017 ns against the goal of +0.020 ns); run 36's four misses and run 40's five worst
# paths all ended in a channel. 0.19 ns less 0.135 ns leaves +0.055 ns. Repaired to 0.18 ns
# everywhere (run 41), hold cells loaded the nets of other paths and the global-route
# estimate read setup at +0.167 ns (doc/plan.rst, Setup and hold margins).
export SETUP_SLACK_MARGIN = 0.6
export HOLD_SLACK_MARGIN = 0.13
export JSF_STRIP_HOLD_MARGIN = 0.06
export JSF_HOLD_SETUP_MARGIN = 0.2

# Clock tree
# flow/clock_tree.tcl builds the trunk, the H-tree and the taps, copies the wide clock
# gates to the taps and adds -clk_nets to CTS_ARGS, which replaces CTS_CLUSTER_SIZE
# and the rest, so those are repeated there. IHP's fanout limit of 8 binds the tree too.
# Port budgets follow the tree, so the SDC is read again before timing repair, in POST_CTS_TCL.
export PRE_CTS_TCL = flow/clock_tree.tcl
export JSF_CLOCK_BUFFER = sg13g2_buf_16
export JSF_CLOCK_REPEAT = 2000
export JSF_CLONE_FANOUT = 100
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_post.tcl

# Clock balance, in POST_CTS_TCL before repair: subtrees of clk more than the window
# ahead of the latest sink get delay cells, down to single registers.
export JSF_BALANCE_WINDOW = 0.20
export JSF_BALANCE_MIN_SINKS = 1
export JSF_BALANCE_PASSES = 5

# Routing
# Global routing runs with TopMetal1 blocked as its top layer, so that it sees
# Metal5 open over the SRAMs (flow/grt_open.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = flow/grt_open.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_close.tcl

# Slew margin of the repair on the final routes
# On run 36's global routes the flow read A_DIN[49] of SRAM 0 at 0.427 ns at slow and
# sign-off 0.666 ns against the limit of 0.595 ns: the net crosses four SRAMs on Metal5,
# and sign-off extracts 1.28 times its wire capacitance and 1.6 times its wire delay. At
# fast the ratio is the same (0.263 against 0.417 ns). With 40% the repair aims at 0.6
# of the limit, and 1.58 times that is 0.95 of it.
export JSF_FINAL_SLEW_MARGIN = 40

# Antennas: repaired after detailed routing only
# After global routing, one round of repair inserted 915 diodes, and the
# global router's incremental pass then stopped on congestion (GRT-0232),
# with one round as with five.
export SKIP_ANTENNA_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = flow/drt_pre.tcl
export POST_DETAIL_ROUTE_TCL = flow/drt_post.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
