Liberty check on the configuration of release 1.0
=================================================

``python3 scripts/check_liberty.py --root R``, with R a checkout of commit
a7af6ee (the configuration of release 1.0) and the script of the commit that
adds it. It exits 1. The output, with the kit path written as ``$PDK_ROOT``
and the flow path as ``$FLOW_HOME``, and each listing line cut at 160
characters:

.. code-block:: none

   FAIL  liberty: flow/eco.tcl:18 names a Liberty file itself: read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   FAIL  liberty: flow/eco.tcl:20 names a Liberty file itself: read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
   FAIL  liberty: scripts/check_clock.tcl:41 names a Liberty file itself: return [list $lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $lib/sg13g2_sram/
   FAIL  liberty: scripts/check_clock.tcl:44 names a Liberty file itself: return [list $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $lib/sg13g2_sram/li
   FAIL  liberty: scripts/check_clock.tcl:47 names a Liberty file itself: return [list $lib/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $lib/sg13g2_sram/
   FAIL  liberty: scripts/eco_paths.tcl:60 names a Liberty file itself: set liberty [setting JSF_PATHS_LIBERTY [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner
   FAIL  liberty: scripts/rc_correlation.tcl:28 names a Liberty file itself: read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
         slow: flow/config.mk: $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib (no revision), $PDK_ROOT/ihp-sg13g
         slow: Makefile (ECO, check-clock, views): $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib (no revision),
         slow: signoff/jsf.toml: $FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib (no revision), $FLOW_HOME/platforms/ihp-sg
   FAIL  liberty: slow: the files differ between flow/config.mk, Makefile (ECO, check-clock, views), signoff/jsf.toml
         typ: flow/config.mk: $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib (no revision), $PDK_ROOT/ihp-sg13g2/l
         typ: Makefile (ECO, check-clock, views): $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib (no revision), $P
         typ: signoff/jsf.toml: $FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib (no revision), $FLOW_HOME/platforms/ihp-sg13g
   FAIL  liberty: typ: the files differ between flow/config.mk, Makefile (ECO, check-clock, views), signoff/jsf.toml
         fast: flow/config.mk: $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib (no revision), $PDK_ROOT/ihp-sg13g
         fast: Makefile (ECO, check-clock, views): $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib (no revision),
         fast: signoff/jsf.toml: $FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib (no revision), $FLOW_HOME/platforms/ihp-sg
   FAIL  liberty: fast: the files differ between flow/config.mk, Makefile (ECO, check-clock, views), signoff/jsf.toml
   LIBERTY FAIL
