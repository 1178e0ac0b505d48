# Hand-off LEF abstract of the final layout
#
#   JSF_DB JSF_OUT
#
# Every routing layer that the block uses is blocked whole over it, so the top routes over it only on
# TopMetal2.

read_db $::env(JSF_DB)
write_abstract_lef -bloat_occupied_layers $::env(JSF_OUT)
