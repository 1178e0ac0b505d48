# Liberty timing model of the final layout for one mode at one corner
#
#   JSF_DB JSF_SPEF JSF_LIBS JSF_SDC JSF_LIBRARY JSF_OUT
#
# JSF_SDC is the mode's hand-off SDC without its set_driving_cell lines: the model would count a
# port's driving cell into each of its arcs, and the top adds its own driver.

read_db $::env(JSF_DB)
foreach lib $::env(JSF_LIBS) {
  read_liberty $lib
}

read_spef $::env(JSF_SPEF)
read_sdc $::env(JSF_SDC)
read_spef $::env(JSF_SPEF)

write_timing_model -library_name $::env(JSF_LIBRARY) -cell_name jsf $::env(JSF_OUT)
