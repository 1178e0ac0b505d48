#!/bin/bash
# Scan shift (flush) simulation of a jsf gate netlist on the kit's cell and SRAM models
#
#   tests/scan/run.sh [--break[=skip|open|invert]] NETLIST [CHAINS_REPORT]
#
# NETLIST is a gate-level Verilog netlist (6_final.v) or an OpenROAD database (.odb).
# Chain lengths come from CHAINS_REPORT (lines "CHAIN INSTANCE", from flow/scan_stitch.tcl),
# or without it from tracing the netlist. With the report, each chain traced in the netlist
# must also hold the report's flops in its order. Exit 0 when every chain passes.
# --break first copies NETLIST with one fault in chain 3 (tests/scan/chains.py break), so the
# run must fail on chain 3 alone: that is the bench's self-test (make scan-flush runs both).
# Work files go to $SCAN_OUT (build/scan, or build/scan/break-MODE with --break).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=""
case "${1:-}" in
  --break) mode=skip; shift ;;
  --break=*) mode=${1#--break=}; shift ;;
esac
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 [--break[=skip|open|invert]] NETLIST [CHAINS_REPORT]" >&2
  exit 2
fi
netlist=$(realpath "$1")
report=${2:+$(realpath "$2")}
out=${SCAN_OUT:-$root/build/scan${mode:+/break-$mode}}
mkdir -p "$out"
out=$(realpath "$out")
[ -f "$netlist" ] || { echo "scan: no netlist $netlist" >&2; exit 2; }
[ -z "$report" ] || [ -f "$report" ] || { echo "scan: no chain report $report" >&2; exit 2; }

lib=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$lib/sg13g2_sram/verilog
cells=$lib/sg13g2_stdcell/verilog

# A database (3_place.odb, 6_final.odb) is written out first, leaving out the cells of no
# function (fill, decap, antenna, tap), as ORFS leaves them out of 6_final.v
if [[ $netlist == *.odb ]]; then
  cat > "$out/write_netlist.tcl" <<TCL
read_db {$netlist}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set type [\$master getType]
    if {\$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* \$type]
        || [regexp {_(fill|decap|antenna)} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical {$out/netlist.v}
TCL
  openroad -exit -no_init -no_splash "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { cat "$out/write_netlist.log" >&2; exit 2; }
  netlist=$out/netlist.v
fi

if [ -n "$mode" ]; then
  python3 "$root/tests/scan/chains.py" break "$netlist" "${report:--}" "$out/netlist_broken.v" 3 "$mode"
  netlist=$out/netlist_broken.v
fi
python3 "$root/tests/scan/chains.py" lengths "$netlist" ${report:+"$report"} > "$out/lengths.txt" 2> "$out/chains.log" \
  || { cat "$out/chains.log" >&2; exit 2; }
cat "$out/chains.log"
plusargs=$(awk '{printf " +len%d=%d", $1, $2}' "$out/lengths.txt")
[ "$(wc -l < "$out/lengths.txt")" -eq 8 ] || { echo "scan: expected 8 chains, got $(wc -l < "$out/lengths.txt")" >&2; exit 2; }

# Icarus, not Verilator: the bench must see X, and Verilator has two states. Icarus's
# zero-delay kit models race behind a clock tree: a flop clocked a few buffers later takes
# its neighbour's new Q, and the chain loses a bit (four buffers on one chain-3 flop's clock
# did that in a trial). So a copy of the cell models gives every flop and latch output 10 ps,
# longer than any delta-cycle skew and far below the 20 ns shift period.
# SCAN_Q_DELAY=0 runs the kit models as they are, to show the race.
delay=${SCAN_Q_DELAY:-0.01}
sed -E "s/^(\s*)buf \((Q|Q_N), /\1buf #($delay) (\2, /" "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_qdelay.v"

start=$(date +%s)
iverilog -g2012 -gno-specify -DFUNCTIONAL -s jsf_scan_tb -o "$out/scan.vvp" \
  "$root/tests/scan/jsf_scan_tb.v" "$netlist" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$out/sg13g2_stdcell_qdelay.v" "$cells/sg13g2_udp.v" > "$out/iverilog.log" 2>&1 \
  || { cat "$out/iverilog.log" >&2; exit 2; }
built=$(date +%s)
# shellcheck disable=SC2086
timeout 600 vvp -n "$out/scan.vvp" $plusargs > "$out/vvp.log" 2>&1 || true
end=$(date +%s)
grep '^SCAN' "$out/vvp.log" || { tail -20 "$out/vvp.log" >&2; echo "SCAN FAIL: the simulation printed no result" >&2; exit 1; }
echo "SCAN time: build $((built - start)) s, simulation $((end - built)) s"
grep -qx "SCAN PASS" "$out/vvp.log" && ! grep -q '^SCAN chain [0-9]* order: FAIL' "$out/chains.log"
