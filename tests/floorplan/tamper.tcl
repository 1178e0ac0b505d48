# Bad input for make check-floorplan: a routed layout with the first scan input behind a hold cell disconnected
#
#   JSF_IN=<routed .odb> JSF_OUT=<copy .odb> openroad -exit -no_init -no_splash tests/floorplan/tamper.tcl
#   make check-floorplan PLACED=<copy .odb> VARIANT=base   (must fail that flop's chain)
#
# The copy needs 1_synth.odb beside it, as check-floorplan reads it there.
read_db $::env(JSF_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SCD] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
      puts "TAMPER [$inst getName]/SCD behind [[$iterm getInst] getName] disconnected"
      [$inst findITerm SCD] disconnect
      write_db $::env(JSF_OUT)
      exit 0
    }
  }
}
error "tamper: no scan input behind a delay cell"
