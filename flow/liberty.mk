# Liberty files of each corner, for every step that times the design
#
# The flow, the ECO, make check-clock and make views read these lists, and signoff/jsf.toml
# names the same files under [[corner]] and [[macro]]. make liberty-check compares them
# (doc/plan.rst, Timing libraries).
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export TYP_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
