# jsf on IHP SG13G2, through OpenROAD-flow-scripts run from the project's root

export DESIGN_NAME = jsf
export DESIGN_NICKNAME = jsf
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 6

# Kit views, as sign-off reads them
include flow/liberty.mk
export TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The SRAM views join the cells stream when the GDS is merged.
export GDS_FILES = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(KIT)/sg13g2_sram/gds/$(SRAM).gds
export CORNERS = slow fast
export ADDITIONAL_LIBS = $(filter %/$(SRAM)_slow_1p08V_125C.lib,$(SLOW_LIB_FILES))

# Wire parasitics for estimates, with Metal4 and Metal5 matched to sign-off's extraction
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# Constraints
# The flow times functional mode with scan_en and scan_mode out of case
# analysis, so that the shift paths get hold repair and both get a buffer tree;
# JSF_SDC is read again once the tree is built.
export SDC_FILE = constraints/func.sdc
export JSF_SDC = constraints/func.sdc
export JSF_SCAN_FREE = 1

# Synthesis
# Mapped at the slow corner. ABC's speed script maps the schedulers' priority
# logic far shallower here than the area script does, for about 2% more area.
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/synth.tcl
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
# The outline is fixed at RTL freeze (doc/plan.rst): a core of 4,851 sites by 385 rows,
# and a die 21 sites and 3 rows wider on each side for the pins' buffers. At freeze the
# synthesized cells and the macros filled JSF_UTILIZATION of that core, which
# check-floorplan reports again. ABC's buffers are removed after synthesis.
export DIE_AREA = 0 0 2348.64 1477.98
export CORE_AREA = 10.08 11.34 2338.56 1466.64
export JSF_UTILIZATION = 0.54
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl

# Macros, pins, rows and grid
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export JSF_CHANNEL = 165
export JSF_PAIR_GAP = 20
export JSF_HALO = 10
export TAPCELL_TCL = flow/rows.tcl
export PDN_TCL = flow/pdn.tcl

# Bit slices
# The window and blender registers are placed from the committed site plan and fixed after the grid.
export POST_PDN_TCL = flow/slices.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export JSF_CLK_CHAINS = 7

# Register sizes from placement on
# Timing repair resizes a register in place, and a fixed register of the slice plan
# cannot be legalised afterwards. In two clean rebuilds, repair after global routing
# turned a capture register at the east end of its row into sg13g2_sdfrbpq_2, which ran
# 0.48 um past the row (DPL-0033 in the fill step), and with release 1.3's grid the
# placement's own repair did the same to capture[502] (DPL-0033 in detailed placement).
# Every stage from the placement's repair on therefore keeps every register at its size.
export JSF_KEEP_SIZE_CELLS = sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2
export PRE_RESIZE_TCL = flow/resize_pre.tcl

# Electrical repair margins
# Run 11 met slew and capacitance at global route but missed them at sign-off by up to
# 55% and 40% of the limit; with the corrected layer capacitance, slew is repaired to 20%
# inside its limit. Capacitance is repaired to 45% inside: on run 16, sign-off's wire
# capacitance was up to 1.47 times the global-route estimate (doc/plan.rst, Estimates and
# margins). The SRAMs' hold checks get a margin of their own in constraints/func.sdc.
# Setup and hold margins act from the clock tree on and are set in flow/layout.mk.
export SLEW_MARGIN = 20
export CAP_MARGIN = 45
export JSF_SRAM_HOLD_MARGIN = 0.15

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree, routing and fill
# Kept apart so that a change there reruns the flow from the clock tree only.
include flow/layout.mk
