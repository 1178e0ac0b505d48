# Hand-off SDC of one mode, resolved against the final layout at the typical corner
#
#   JSF_DB JSF_SPEF JSF_LIBS JSF_MODE JSF_OUT

read_db $::env(JSF_DB)
foreach lib $::env(JSF_LIBS) {
  read_liberty $lib
}

# The SPEF is read again after the SDC, whose set_load would otherwise leave the port nets timed wrongly.
read_spef $::env(JSF_SPEF)
set clock_tree_built 1
read_sdc constraints/$::env(JSF_MODE).sdc
read_spef $::env(JSF_SPEF)

# The budgets' reference pins are chosen from the propagated arrivals at this corner.
write_sdc -no_timestamp $::env(JSF_OUT)
