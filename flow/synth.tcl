# Synthesis of jsf with clock gates inferred on the register enables
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis, flat
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$extra_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$extra_map
chformal -remove
delete t:\$print
opt -purge

# Keep register names on their cells
splitnets
yosys rename -wire t:*DFF*

# Clock gates
# Each set of at least eight flops that shares a clock and an enable gets one
# sg13g2_slgcp_1. scan_en drives its test enable, so that it passes the clock in shift.
# Flops behind one of the RTL's clock gates keep their enable as a mux: a second
# gate in series made the latest branch of the clock tree.
dffunmap -ce-only {t:$_*DFFE_*} w:clk {%co:+[C]} w:ring_clk {%co:+[C]} %u %d
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
set gates [tee -q -s result.string select -list t:sg13g2_slgcp_1]
yosys cd $::env(DESIGN_NAME)
foreach gate $gates {
  set name [string range $gate [expr {[string first / $gate] + 1}] end]
  connect -port $name SCE scan_en
}
yosys cd ..
puts "Clock gates: [llength $gates]"

# Flops and latches
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Logic
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Constants
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
