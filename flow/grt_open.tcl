# Before global routing: diodes at the SRAMs, and Metal5 opened over them

# SRAM diodes, only in the flow's stage: an ECO keeps those it finds
if {![info exists ::env(JSF_ECO_TO)]} {
  source flow/macro_diodes.tcl
}

# Global routing over the SRAMs on Metal5
# The global router blocks its top layer over a macro whose obstructions reach
# the layer below, so with Metal5 on top it closes Metal5 over every SRAM,
# although the SRAMs leave Metal5 free. We route globally with TopMetal1 as the
# top layer and a routing blockage over the whole die on TopMetal1, so that no
# signal uses it; flow/grt_close.tcl takes both back after global routing.
set block [ord::get_db_block]
set die [$block getDieArea]
set top [[ord::get_db_tech] findLayer TopMetal1]
odb::dbObstruction_create $block $top [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1

# Metal5 keeps 90% of its tracks in global routing: at the placement's 85%,
# 18 edges over the SRAMs stayed over capacity after 50 iterations.
set_global_routing_layer_adjustment Metal5 0.10

# Registers keep their size in this stage's repair (flow/layout.mk)
set_dont_use $::env(JSF_KEEP_SIZE_CELLS)
