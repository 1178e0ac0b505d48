# Hand-off LEF abstract of the final layout
#
#   JSF_DB JSF_OUT

read_db $::env(JSF_DB)

# Every layer that the block draws on is blocked whole over it, Metal1 to TopMetal1.
write_abstract_lef -bloat_occupied_layers $::env(JSF_OUT)

# Drop the TopMetal1 obstruction
# On TopMetal1 the block draws its supply straps alone, which the abstract carries as the VDD and
# VSS pins, so the obstruction would only hide the gaps between them from the top.
set handle [open $::env(JSF_OUT)]
set text [read $handle]
close $handle
set count [regsub {\n    LAYER TopMetal1 ;\n     RECT [0-9. ]+ ;(\n  END\nEND jsf)} $text {\1} text]
if {$count != 1} {
  error "found $count TopMetal1 obstructions at the end of the abstract"
}
set handle [open $::env(JSF_OUT) w]
puts -nonewline $handle $text
close $handle
