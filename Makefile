# jsf: synthesis, layout and sign-off, all under build/
#
#   make synth | floorplan | gp | place    the flow up to that stage
#   make cts | route | final               clock tree, routing, and the final database with its GDS
#   make early                             signoff --early on the placed design, both modes
#   make check-floorplan                   the placed design against the floorplan and scan targets
#   make check-clock | check-slices        insertion delay and skew, slice sites, on the routed design
#   make reset-tree                        each reset tree's nets with their load at slow, on the routed design
#   make slice-plan                        the slice site plan made again from the floorplan, against the committed one
#   make scan-flush                        a pattern through every scan chain of the final netlist
#   make antenna-strict                    antenna ratios of the final GDS with the SRAMs' own wires, a diode counting from its layer
#   make proof                             the proofs that the surviving mutants of jsf_pixsched and jsf_ctrl are equivalent
#   make grt                               global routing and its repair, for judging setup before detailed routing
#   make eco                               electrical and timing repair on the routed design, to GDS, run by hand
#   make views                             hand-off views of the signed-off layout, checked
#   make views-revision                    the views check against a model from the other Liberty revision
#   make other-revision                    timing of the signed-off layout with the other Liberty revision
#   make signoff                           the flow to GDS, the sign-off command and our own checks on the flow's layout
#   make liberty-check                     one set of Liberty files in the flow, the ECO, the views and sign-off
#   make keys                              every file that a stage reads in that stage's key, and the check's self-test
#   make ci                                what .ci/run runs
#
# Each stage reruns when the content of its inputs changes, not their dates:
# build/flow/keys/STAGE holds a hash of them and is rewritten only when it differs.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= $(or $(PYTHON_EXE),python3)
NUM_CORES := 8
VARIANT ?= base

# Liberty files of each corner, passed to the ECO, check-clock and the views
include flow/liberty.mk
unexport SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES
LIBS_slow := $(SLOW_LIB_FILES)
LIBS_typ := $(TYP_LIB_FILES)
LIBS_fast := $(FAST_LIB_FILES)

WORK := build/flow
KEYS := $(WORK)/keys/$(VARIANT)
RESULTS := $(WORK)/results/ihp-sg13g2/jsf/$(VARIANT)
REPORTS := $(WORK)/reports/ihp-sg13g2/jsf/$(VARIANT)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

RTL := $(or $(VERILOG_FILES),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SYNTH_INPUTS := $(RTL) design.json flow/config.mk flow/liberty.mk flow/synth.tcl constraints/func.sdc
FLOORPLAN_INPUTS := $(KEYS)/synth flow/config.mk flow/slice_sites.tsv \
	$(addprefix flow/,layer_rc.tcl tracks.tcl fastroute.tcl scan_replace.tcl macros.tcl pins.tcl rows.tcl pdn.tcl slices.tcl)
PLACE_INPUTS := $(KEYS)/floorplan flow/scan_stitch.tcl flow/ties.tcl flow/resize_pre.tcl
CTS_INPUTS := $(KEYS)/place flow/layout.mk flow/clock_tree.tcl flow/clock_fanout.tcl flow/clock_balance.tcl flow/cts_post.tcl flow/bist_inputs.tcl flow/strip_hold.tcl
GRT_INPUTS := $(KEYS)/cts flow/grt_open.tcl flow/macro_diodes.tcl flow/grt_close.tcl
ROUTE_INPUTS := $(KEYS)/grt flow/drt_pre.tcl flow/drt_post.tcl flow/eco_unroute.tcl

# Key: a hash of the named files' content, rewritten only when it changes
define key
	@mkdir -p $(dir $@)
	cat $(filter-out FORCE,$^) | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan gp place cts grt route final early check-floorplan check-slices slice-plan check-clock reset-tree scan-flush ci liberty-check keys views-revision other-revision proof xcheck reach antenna-strict signoff eco views clean FORCE \
	ci-source
all: place

# Synthesis
$(KEYS)/synth: $(SYNTH_INPUTS) FORCE
	$(key)
$(RESULTS)/1_synth.odb: $(KEYS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
synth: $(RESULTS)/1_synth.odb

# Floorplan: core, macros, pins, rows, scan flops, grid
$(KEYS)/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(key)
$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan
floorplan: $(RESULTS)/2_floorplan.odb

# Global placement, with the scan chains stitched by place
$(KEYS)/place: $(PLACE_INPUTS) FORCE
	$(key)
$(RESULTS)/3_3_place_gp.odb: $(KEYS)/place $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
gp: $(RESULTS)/3_3_place_gp.odb

# Repair and detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
place: $(RESULTS)/3_place.odb

# Clock tree: trunk, H-tree and taps, the tree builder, timing repair
$(KEYS)/cts: $(CTS_INPUTS) FORCE
	$(key)
$(RESULTS)/4_cts.odb: $(KEYS)/cts $(RESULTS)/3_place.odb
	$(ORFS) do-cts
cts: $(RESULTS)/4_cts.odb

# Global routing and its repair, then detailed routing, antenna repair and fill
$(KEYS)/grt: $(GRT_INPUTS) FORCE
	$(key)
$(RESULTS)/5_1_grt.odb: $(KEYS)/grt $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt
grt: $(RESULTS)/5_1_grt.odb
$(KEYS)/route: $(ROUTE_INPUTS) FORCE
	$(key)
$(RESULTS)/5_route.odb: $(KEYS)/route $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
route: $(RESULTS)/5_route.odb

# Final database, reports, netlist and GDS
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
final: $(RESULTS)/6_final.gds

# Repair ECO on the flow's routed database, run by hand for the last violations (make eco), in
# two rounds, each a variant of its own: electrical and timing repair on sign-off's parasitics
# where sign-off found a miss on its input, incremental routing of the new cells' nets, of the
# nets that sign-off's routing check finds at fault on its input and of the clock nets with a
# non-default rule, then antenna repair and fill in a session of their own, and the final report
# and GDS. Round eco starts from the flow's layout and round eco2 from eco's; sign-off judges
# eco2 with -D layout=eco2. ECO_SPEF names another folder of parasitics for both rounds.
ECO_SPEF ?=
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/jsf/eco2

# Sign-off's routing, slack and electrical checks on a layout, which do not stop the build: its
# list of routing violations, its parasitics at each corner and its timing misses
# (1: variant, 2: its GDS)
define routing_check
build/signoff-routing-$(1)/routing/violations.txt: $(2)
	rm -rf build/signoff-routing-$(1)
	signoff run signoff/jsf.toml -D layout=$(1) --only routing,parasitics,slack,electrical --out build/signoff-routing-$(1) -j $$(NUM_CORES) || true
	test -f $$@
	ls build/signoff-routing-$(1)/parasitics/slow_*.spef build/signoff-routing-$(1)/parasitics/fast_*.spef
endef

# One round (1: variant, 2: the variant it starts from). A round after the first runs only
# when sign-off's checks find a routing fault, a timing or an electrical miss on its input or
# its input's antenna session left a violation, and otherwise passes its input on.
define eco_round
$(KEYS)/$(1): $(KEYS)/$(if $(filter base,$(2)),route,$(2)) flow/eco.tcl flow/eco_antenna.tcl flow/eco_unroute.tcl flow/eco_misses.py FORCE
	$$(key)
$(WORK)/results/ihp-sg13g2/jsf/$(1)/6_final.gds: $(KEYS)/$(1) build/signoff-routing-$(2)/routing/violations.txt
	mkdir -p $(WORK)/results/ihp-sg13g2/jsf/$(1) $(WORK)/logs/ihp-sg13g2/jsf/$(1) $(WORK)/reports/ihp-sg13g2/jsf/$(1)
	if [ $(2) = base ] || [ -s build/signoff-routing-$(2)/routing/violations.txt ] || \
		grep -q VIOLATED $(WORK)/results/ihp-sg13g2/jsf/$(2)/eco_antennas.rpt || \
		[ "$$$$($(PYTHON) flow/eco_misses.py build/signoff-routing-$(2)/report.json)" != "0 0 0" ]; then \
		$$(MAKE) --no-print-directory eco-round-$(1); \
	else \
		echo "ECO round $(1): sign-off finds no routing fault, timing or electrical miss on $(2), nor the antenna check a violation; its layout passes on"; \
		rm -f $(WORK)/results/ihp-sg13g2/jsf/$(1)/* $(WORK)/logs/ihp-sg13g2/jsf/$(1)/* $(WORK)/reports/ihp-sg13g2/jsf/$(1)/*; \
		cp $(WORK)/results/ihp-sg13g2/jsf/$(2)/6_final.* $(WORK)/results/ihp-sg13g2/jsf/$(2)/clock_period.txt \
			$(WORK)/results/ihp-sg13g2/jsf/$(1)/; \
	fi
.PHONY: eco-round-$(1)
eco-round-$(1):
	misses="$$$$($(PYTHON) flow/eco_misses.py build/signoff-routing-$(2)/report.json)" && \
	pins="$$$$($(PYTHON) flow/eco_misses.py build/signoff-routing-$(2)/report.json --pins)" && \
	JSF_ECO_FROM=$(WORK)/results/ihp-sg13g2/jsf/$(2)/6_final.odb JSF_ECO_TO=$(WORK)/results/ihp-sg13g2/jsf/$(1) \
		JSF_ECO_MISSES="$$$$misses" JSF_ECO_PINS="$$$$pins" \
		JSF_ECO_SPEF=$$(or $$(ECO_SPEF),build/signoff-routing-$(2)/parasitics) JSF_ECO_VIOLATIONS=build/signoff-routing-$(2)/routing/violations.txt \
		JSF_KEEP_SIZE_CELLS="$$$$($$(ORFS) print-JSF_KEEP_SIZE_CELLS | sed 's/^[^:=]*[:=] *//')" \
		RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 JSF_SDC=constraints/func.sdc \
		JSF_LIBS_slow="$(LIBS_slow)" JSF_LIBS_fast="$(LIBS_fast)" \
		openroad -exit -no_init -no_splash -threads $$(NUM_CORES) flow/eco.tcl | tee $(WORK)/logs/ihp-sg13g2/jsf/$(1)/6_0_eco.log
	JSF_ECO_TO=$(WORK)/results/ihp-sg13g2/jsf/$(1) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		JSF_FILL_CELLS="$$$$($$(ORFS) print-FILL_CELLS | sed 's/^[^:=]*[:=] *//')" \
		JSF_KEEP_SIZE_CELLS="$$$$($$(ORFS) print-JSF_KEEP_SIZE_CELLS | sed 's/^[^:=]*[:=] *//')" \
		openroad -exit -no_init -no_splash -threads $$(NUM_CORES) flow/eco_antenna.tcl | tee $(WORK)/logs/ihp-sg13g2/jsf/$(1)/6_0_eco_antenna.log
	cp $(WORK)/results/ihp-sg13g2/jsf/$(1)/6_1_fill.sdc $(WORK)/results/ihp-sg13g2/jsf/$(1)/6_final.sdc
	cp $(RESULTS)/clock_period.txt $(WORK)/results/ihp-sg13g2/jsf/$(1)/
	$$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
		WORK_HOME=$(WORK) FLOW_VARIANT=$(1) NUM_CORES=$$(NUM_CORES) do-6_report do-gds
endef

$(eval $(call routing_check,base,$(RESULTS)/6_final.gds))
$(eval $(call eco_round,eco,base))
$(eval $(call routing_check,eco,$(WORK)/results/ihp-sg13g2/jsf/eco/6_final.gds))
$(eval $(call eco_round,eco2,eco))
eco: $(ECO_RESULTS)/6_final.gds

# Hand-off views of the layout that sign-off judges: GDS, LEF, netlists with and without supplies,
# scan chains, SPEF at each corner, and for each mode the SDC and a Liberty timing model at each
# corner, each model in a session of its own
VIEWS := build/views
VIEW_FROM := $(RESULTS)
VIEW_MODES := func shift
VIEW_CORNERS := slow typ fast
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEW_TECH_LEF := $(KIT_LIB)/sg13g2_stdcell/lef/sg13g2_tech.lef
VIEW_CELL_LEFS := $(KIT_LIB)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_LIB)/sg13g2_sram/lef/$(SRAM).lef

# The kit has one extraction rule set. The slow and fast SPEFs scale its capacitance by 1.12 and
# 0.88, as sign-off's parasitics for those corners do.
C_UNIT_slow := 1.12
C_UNIT_typ := 1
C_UNIT_fast := 0.88

$(VIEWS)/jsf.gds: $(VIEW_FROM)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/jsf.v: $(VIEW_FROM)/6_final.gds flow/view_netlist.tcl
	mkdir -p $(VIEWS)
	JSF_DB=$(VIEW_FROM)/6_final.odb JSF_SUPPLIES=0 JSF_OUT=$@ openroad -exit -no_init -no_splash flow/view_netlist.tcl
$(VIEWS)/jsf_power.v: $(VIEW_FROM)/6_final.gds flow/view_netlist.tcl
	mkdir -p $(VIEWS)
	JSF_DB=$(VIEW_FROM)/6_final.odb JSF_SUPPLIES=1 JSF_OUT=$@ openroad -exit -no_init -no_splash flow/view_netlist.tcl
$(VIEWS)/jsf_scan_chains.txt: $(VIEW_FROM)/6_final.gds
	mkdir -p $(VIEWS)
	cp $(REPORTS)/scan_chains.txt $@
$(VIEWS)/jsf.lef: $(VIEW_FROM)/6_final.gds flow/view_lef.tcl
	mkdir -p $(VIEWS)
	JSF_DB=$(VIEW_FROM)/6_final.odb JSF_OUT=$@ openroad -exit -no_init -no_splash flow/view_lef.tcl
$(VIEWS)/jsf_%.spef: $(VIEW_FROM)/6_final.gds
	mkdir -p $(VIEWS)
	sed '/^\*C_UNIT /s/.*/*C_UNIT $(C_UNIT_$*) PF/' $(VIEW_FROM)/6_final.spef > $@
	grep -q '^\*C_UNIT $(C_UNIT_$*) PF$$' $@

# SDC of a mode, and the copy without drivers that its models are written from
define view_mode
$(VIEWS)/jsf_$(1).sdc: constraints/$(1).sdc flow/view_sdc.tcl $(VIEWS)/jsf_typ.spef
	JSF_DB=$(VIEW_FROM)/6_final.odb JSF_SPEF=$(VIEWS)/jsf_typ.spef JSF_LIBS="$(LIBS_typ)" JSF_MODE=$(1) JSF_OUT=$$@ \
		openroad -exit -no_init -no_splash flow/view_sdc.tcl
$(VIEWS)/model_$(1).sdc: $(VIEWS)/jsf_$(1).sdc
	grep -v '^set_driving_cell' $$< > $$@
endef

# Liberty model of a mode at a corner
define view_model
$(VIEWS)/jsf_$(1)_$(2).lib: $(VIEWS)/model_$(1).sdc $(VIEWS)/jsf_$(2).spef flow/view_model.tcl flow/view_liberty.py
	JSF_DB=$(VIEW_FROM)/6_final.odb JSF_SPEF=$(VIEWS)/jsf_$(2).spef JSF_LIBS="$(LIBS_$(2))" JSF_SDC=$(VIEWS)/model_$(1).sdc \
		JSF_LIBRARY=jsf_$(1)_$(2) JSF_OUT=$$@ openroad -exit -no_init -no_splash flow/view_model.tcl
	$(PYTHON) flow/view_liberty.py $$@
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(mode))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

VIEW_FILES := $(VIEWS)/jsf.gds $(VIEWS)/jsf.lef $(VIEWS)/jsf.v $(VIEWS)/jsf_power.v $(VIEWS)/jsf_scan_chains.txt \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/jsf_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/jsf_$(mode).sdc) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/jsf_$(mode)_$(corner).lib))
views: $(VIEW_FILES)
	JSF_TECH_LEF=$(VIEW_TECH_LEF) JSF_CELL_LEFS="$(VIEW_CELL_LEFS)" \
		JSF_LIBS_slow="$(LIBS_slow)" JSF_LIBS_typ="$(LIBS_typ)" JSF_LIBS_fast="$(LIBS_fast)" \
		$(PYTHON) scripts/check_views.py $(VIEWS)

# The views check against a model written from the other Liberty revision, which must fail
views-revision: $(VIEW_FILES)
	JSF_TECH_LEF=$(VIEW_TECH_LEF) JSF_CELL_LEFS="$(VIEW_CELL_LEFS)" JSF_VIEW_DB=$(VIEW_FROM)/6_final.odb \
		JSF_LIBS_slow="$(LIBS_slow)" JSF_LIBS_typ="$(LIBS_typ)" JSF_LIBS_fast="$(LIBS_fast)" PYTHON=$(PYTHON) \
		tests/views/revision.sh $(VIEWS)

# Timing of the signed-off layout with the other Liberty revision, the flow platform's copies
# (standard cells 0.1.3), for doc/integration.rst. Not signed off: the configuration is
# signoff/jsf.toml without its [[corner]] files and the macro's lib, so that sign-off reads
# its default files, and the target fails unless every corner read them.
OTHER_REVISION := build/signoff-other-revision
other-revision: $(RESULTS)/6_final.gds
	sed -e '/^\[\[corner\]\]$$/,/^$$/d' -e '/^lib = { slow = /d' signoff/jsf.toml > build/other-revision.toml
	! grep -q '^lib' build/other-revision.toml
	signoff run build/other-revision.toml --only parasitics,timing --out $(OTHER_REVISION) -j $(NUM_CORES)
	for mode in func shift; do \
		for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
			grep -q '^set ::so::libs \[list "$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_' \
				$(OTHER_REVISION)/timing/$$mode/$$corner/sta.tcl || \
				{ echo "FAIL  other revision: $$mode $$corner did not read the platform's Liberty"; exit 1; }; \
		done; \
	done
	$(PYTHON) scripts/slack_table.py $(OTHER_REVISION)/report.json | tee $(OTHER_REVISION)/slack.rst

# Checks on the placed design
PLACED ?= $(RESULTS)/3_place.odb
early: $(PLACED)
	signoff run signoff/jsf.toml --early $(PLACED)

CHECK_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS CTS_CLUSTER_SIZE FILL_CELLS \
	DIE_AREA CORE_AREA JSF_UTILIZATION JSF_CHANNEL JSF_PAIR_GAP JSF_HALO JSF_CLK_CHAINS
check-floorplan: $(PLACED)
	mkdir -p $(WORK)/check
	$(ORFS) $(addprefix print-,$(CHECK_SETTINGS)) > $(WORK)/check/settings-$(VARIANT).txt
	JSF_PLACED=$(PLACED) JSF_SETTINGS=$(WORK)/check/settings-$(VARIANT).txt \
		openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Four-state reset simulation in Icarus, on the kit's cell and SRAM models
xcheck:
	tests/xcheck/run.sh

# Workload latency at the other ends of the reach range
reach:
	tests/reach/run.sh

# Slice registers on their planned sites, after routing
ROUTED ?= $(RESULTS)/6_final.odb
check-slices: $(ROUTED)
	JSF_ROUTED=$(ROUTED) openroad -exit -no_init -no_splash scripts/check_slices.tcl

# Slice site plan, written again from the floorplan and compared with the committed plan.
# The plan is written from the tapcell database, since the grid step places the slices
# (POST_PDN_TCL) and fixes them in 2_4, where the script cannot move them. 'make floorplan'
# writes that database also when the slice step stops the floorplan.
SLICE_DB ?= $(RESULTS)/2_3_floorplan_tapcell.odb
SLICE_PLAN ?= $(WORK)/check/slice_sites-$(VARIANT).tsv
slice-plan: $(SLICE_DB)
	mkdir -p $(dir $(SLICE_PLAN))
	rm -f $(SLICE_PLAN) $(SLICE_PLAN).diff
	JSF_SLICES=plan JSF_SLICE_DB=$(SLICE_DB) JSF_SLICE_SITES=$(SLICE_PLAN) \
		openroad -exit -no_init -no_splash flow/slices.tcl
	diff flow/slice_sites.tsv $(SLICE_PLAN) > $(SLICE_PLAN).diff || \
		{ head -n 12 $(SLICE_PLAN).diff; echo "FAIL  slice plan: $(SLICE_PLAN) differs from flow/slice_sites.tsv, in full in $(SLICE_PLAN).diff"; exit 1; }
	echo "PASS  slice plan: $(SLICE_PLAN) equals flow/slice_sites.tsv"

# The same Liberty files in the flow, the ECO, check-clock, the views and sign-off
liberty-check:
	$(PYTHON) scripts/check_liberty.py
	tests/liberty/run.sh

# Every project file that a stage reads, through hooks and sources, in that stage's key
keys:
	$(PYTHON) scripts/check_keys.py
	tests/keys/run.sh

# The placement runs beside the source checks and the proof, on 8 + 4 + 4 threads of the
# machine's 15. It runs in a make of its own without -j, since the flow's make
# would otherwise run its synthesis steps out of order.
ci:
	$(MAKE) liberty-check
	$(MAKE) keys
	PYTHON=$(PYTHON) tests/antenna/run.sh
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory place > build/ci-place.log 2>&1 & place=$$!; \
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-source proof || status=1; \
	wait $$place || status=1; \
	cat build/ci-place.log; \
	exit $$status
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) slice-plan
	$(MAKE) xcheck
	$(MAKE) reach

ci-source:
	signoff run signoff/jsf.toml --only lock,design,bench,coverage,mutants -j 4

# Equivalence proofs of the surviving jsf_pixsched and jsf_ctrl mutants, each with a control that must fail
proof:
	tests/proof/run.sh

# Scan shift (flush) of a gate netlist in Icarus on the kit's models, then the bench's
# self-test: a copy with chain 3 one flop short must fail on chain 3 alone (tests/scan)
NETLIST ?= $(RESULTS)/6_final.v
CHAINS ?= $(REPORTS)/scan_chains.txt
scan-flush: $(NETLIST)
	tests/scan/flush.sh $(NETLIST) $(CHAINS)

# Antenna ratios of the final GDS, the SRAMs' own wires and gates included, by a copy of the
# kit's deck in which a diode or driver protects only the metal that joins it
# (scripts/antenna_strict.sh; its self-test is tests/antenna/run.sh)
ANTENNA_GDS ?= $(RESULTS)/6_final.gds
ANTENNA_REPORT ?= $(WORK)/check/antenna-$(VARIANT)
ANTENNA_STRICT = PYTHON=$(PYTHON) scripts/antenna_strict.sh $(ANTENNA_GDS) jsf $(ANTENNA_REPORT) 4
antenna-strict: $(ANTENNA_GDS)
	mkdir -p $(WORK)/check
	$(ANTENNA_STRICT) | tee $(ANTENNA_REPORT).txt

# Clock tree insertion delay and skew at every corner and mode, on the sign-off parasitics
# ('make check-clock SPEF_DIR=' estimates them from the database instead)
SPEF_DIR ?= build/signoff/jsf/parasitics
CLOCK_REPORT ?= $(WORK)/check/clock-$(VARIANT).txt
check-clock: $(ROUTED)
	mkdir -p $(WORK)/check
	JSF_DB=$(ROUTED) JSF_SPEF_DIR=$(SPEF_DIR) JSF_REPORT=$(CLOCK_REPORT) FLOW_HOME=$(FLOW_HOME) \
		JSF_LIBS_slow="$(LIBS_slow)" JSF_LIBS_typ="$(LIBS_typ)" JSF_LIBS_fast="$(LIBS_fast)" \
		openroad -exit -no_init -no_splash scripts/check_clock.tcl

# Reset trees at slow on the sign-off parasitics: every net from each reset synchroniser to the
# registers, with its load
RESET_REPORT ?= $(WORK)/check/reset-$(VARIANT).txt
reset-tree: $(ROUTED)
	mkdir -p $(WORK)/check
	JSF_DB=$(ROUTED) JSF_SPEF="$$(ls $(SPEF_DIR)/slow_*.spef)" JSF_LIBS="$(LIBS_slow)" \
		openroad -exit -no_init -no_splash scripts/reset_tree.tcl | tee $(RESET_REPORT)
	grep -q '^RESET TREE DONE$$' $(RESET_REPORT)

# Sign-off of the flow's layout, with no repair round: the LEF first, since sign-off compares
# it with the committed one, then the sign-off command with every check, our own checks and
# the other hand-off views. The strict antenna deck runs beside them on 4 threads, as a plain
# command, since a second make would write the stage keys at the same time. Every step runs;
# the target fails when any of them failed.
signoff: $(RESULTS)/6_final.gds
	status=0; \
	mkdir -p $(WORK)/check; \
	$(ANTENNA_STRICT) > $(ANTENNA_REPORT).txt 2>&1 & antenna=$$!; \
	$(MAKE) $(VIEWS)/jsf.lef || status=1; \
	signoff run signoff/jsf.toml --record -j $(NUM_CORES) || status=1; \
	$(MAKE) check-clock || status=1; \
	$(MAKE) reset-tree || status=1; \
	$(MAKE) check-slices || status=1; \
	$(MAKE) scan-flush || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) check-floorplan PLACED=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) views || status=1; \
	wait $$antenna || status=1; \
	cat $(ANTENNA_REPORT).txt; \
	exit $$status

clean:
	rm -rf $(WORK)
