# Before the placement's repair: registers keep their size (flow/config.mk)
set_dont_use $::env(JSF_KEEP_SIZE_CELLS)
