# Bad input for scripts/hold_compare.py: one held net's wire loses its last record
#
#   JSF_DB=<output of flow/eco_hold_route.tcl> JSF_NET=<held net> JSF_OUT=<.odb> \
#     openroad -exit -no_init -no_splash scripts/eco_hold_tamper.tcl
source [file dirname [info script]]/../flow/wire_codec.tcl
read_db $::env(JSF_DB)
set net [[ord::get_db_block] findNet $::env(JSF_NET)]
set records [wire_records [$net getWire]]
puts "Tamper: [$net getName] dropped [lindex $records end]"
encode_wire $net [lrange $records 0 end-1]
write_db $::env(JSF_OUT)
