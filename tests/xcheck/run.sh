#!/bin/bash
# Four-state reset simulation of the RTL in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_OUT:-$root/build/xcheck}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
mkdir -p "$out"
cd "$root"

# Icarus reads the SystemVerilog poorly, so Yosys elaborates it to plain Verilog first
design=${XCHECK_DESIGN:-design.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib; read_slang $files --top jsf; hierarchy -top jsf; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/jsf_rtl.v"

iverilog -g2012 -gno-specify -o "$out/xcheck.vvp" -DFUNCTIONAL -s jsf_xcheck_tb \
  tests/xcheck/jsf_xcheck_tb.v "$out/jsf_rtl.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells" "$(dirname $cells)/sg13g2_udp.v" \
  2>&1 | tee "$out/iverilog.log"
timeout 600 vvp -n "$out/xcheck.vvp" | tee "$out/vvp.log"
grep -qx "XCHECK PASS" "$out/vvp.log"
