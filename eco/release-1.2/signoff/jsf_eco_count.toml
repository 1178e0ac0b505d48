# Release 1.2: the frame count's functional ECO on release 1.1's routed database (make eco-count)
include = "signoff/jsf.limits.toml"
design = "build/eco_count/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/jsf/eco_count/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jsf/eco_count2/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jsf/eco_count2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets the limits leave open
# BIST ports are on clk: their inputs fan out along the whole macro strip and
# bist_sel picks bist_dout from capture registers in all four channels, so the
# block keeps 60% of the period on each side. Scan ports get 45% of their
# chain's clock, as the ring does.
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# In shift every port gets 40% of its clock's period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Liberty of the kit in $PDK_ROOT at every corner, the files that flow/liberty.mk lists for the
# flow, the ECO and the views (doc/plan.rst, Timing libraries; make liberty-check compares them)
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement; scan_en also drives the clock gates' test enable from synthesis on"

# Register bits that synthesis drops
[[retimed]]
registers = ["u_codesched.line_offset[*]"]
reason = "Yosys (wreduce) drops the top bits of the line offsets of lines 2 and 3, which repeat the sign bit for any frame width and pair; the RTL keeps them as registers of their own"

# Crossings between clk and ring_clk: two four-phase handshakes, each with a held word
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.count_acknowledge", "u_cdc.count_request", "u_cdc.settings_acknowledge", "u_cdc.settings_request"]
reason = "the request and acknowledge of the settings and count handshakes, each through a two-flop jsf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.settings_hold"]
to = ["settings"]
reason = "the settings word is held while its request is high and loads on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.count_hold"]
to = ["ring_result"]
reason = "the frame count word is held while its request is high and loads on the synchronised request"

# Resets, asserted asynchronously and released through jsf_rst_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.first_stage", "u_rst_clk.second_stage"]
modes = ["func"]
reason = "rst_n is released through the two-flop reset synchroniser of the clk domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring.first_stage", "u_rst_ring.second_stage"]
modes = ["func"]
reason = "ring_rst_n is released through the two-flop reset synchroniser of the ring_clk domain"

# The patched bench fails on release 1.1's RTL
[[fault]]
patch = "eco/count/release-1.1-rtl.patch"
fails = "bench"

# Release 1.1's routed database is the start. The ECO adds three registers, moves no start
# cell, and removes the gates of the old count that nothing reads (doc/plan.rst, ECO: frame count).
[frozen]
start = "build/flow/results/ihp-sg13g2/jsf/eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_out.counted[0]$_DFF_PN0_", "u_out.counted[1]$_DFF_PN0_", "u_out.final_beat_counted$_DFF_PN0_",
]
reason = "the ECO adds the registers u_out.counted[0], u_out.counted[1] and u_out.final_beat_counted on clk leaf nets, which take over the count's readers of u_out.weighted_q[0], u_out.weighted_q[1] and u_out.final_beat_q (flow/eco_count.tcl, record eco_count.txt); it removes no start cell"

# The ECO's own goals: no start cell moves, and cells and rerouted nets stay within twice the
# plan's estimate
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30400
