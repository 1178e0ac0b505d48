# ECO, second session: antenna repair on the routed ECO database, then fill
#
#   JSF_ECO_TO=<results folder> openroad -exit -no_init -no_splash -threads N flow/eco_antenna.tcl
#
# Reads 6_0_eco_route.odb from JSF_ECO_TO and writes 6_1_fill.odb and 6_1_fill.sdc there.
# Diodes go in here, in a session of its own, in the way the flow's detailed routing
# step repairs antennas: in the routing session, run 11's ECO stopped on a new diode
# that the router could not find (DRT-0297).
read_db $::env(JSF_ECO_TO)/6_0_eco_route.odb
source flow/fastroute.tcl
source flow/eco_unroute.tcl
source flow/drt_pre.tcl

# Diodes and routing, up to three rounds
# Antenna repair routes each net that gets a diode globally again, with Metal5
# open over the SRAMs as in the flow's global routing. Without that, run 13's
# first round sent an SRAM BIST net around the SRAM strip (1.264 ns slew at slow).
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  source flow/grt_open.tcl
  repair_antennas
  source flow/grt_close.tcl
  unroute_ndr_nets
  detailed_route -output_drc $::env(JSF_ECO_TO)/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 0
}
utl::info FLW 976 "ECO: $round rounds of antenna repair"
source flow/drt_post.tcl
check_antennas -report_file $::env(JSF_ECO_TO)/eco_antennas.rpt

# Fill and supplies
filler_placement $::env(JSF_FILL_CELLS)
global_connect
write_db $::env(JSF_ECO_TO)/6_1_fill.odb
