# Revelstoke-JSF: one flat block on IHP SG13G2
include = "signoff/jsf.limits.toml"
design = "design.json"

# The layout is the flow's own (variant base); -D layout=eco2 judges the repair rounds' (make eco)
[vars]
layout = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/jsf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jsf/$layout/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jsf/$layout/6_final.gds"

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

# Release 1.1's RTL, whose frame count the bench rejects
[[fault]]
patch = "tests/faults/release-1.1-rtl.patch"
fails = "bench"

# Release 1.3's input buffer and frame control, whose BIST entry and early frame end the bench rejects
[[fault]]
patch = "tests/faults/release-1.3-rtl.patch"
fails = "bench"

# Goals of the release: setup and hold margins, and power within 2% of release 1.2's 94.72 mW
[[goal]]
figure = "setup_slack_ns"
min = 0.50

[[goal]]
figure = "hold_slack_ns"
min = 0.020

[[goal]]
figure = "power_mw"
max = 96.6

# The LEF just built equals the committed one in views/
[[rebuilt]]
committed = "views/jsf.lef"
built = "build/views/jsf.lef"
