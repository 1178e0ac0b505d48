#!/bin/bash
# Latency at other trace reaches, of the workload and of the framing run's early ends: the bench and
# RTL are copied with the reach and the latency limit changed
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
failed=0

for reach in ${REACHES:-12 24}; do
  out=build/reach/$reach
  limit=$(( (reach + 3) / 2 + 17 ))
  rm -rf "$out"
  mkdir -p "$out/rtl" "$out/tb"

  # Copies with the reach set, since the bench may not override the design's parameters
  files=()
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    sed -E "s/(parameter int TRACE_REACH = )[0-9]+/\1$reach/" "$file" > "$out/rtl/$(basename "$file")"
    files+=("$out/rtl/$(basename "$file")")
  done
  sed -E -e "s/(localparam int TRACE_REACH = )[0-9]+/\1$reach/" -e "s/(localparam int LATENCY_LIMIT = )[0-9]+/\1$limit/" \
    tb/jsf_tb.sv > "$out/tb/jsf_tb.sv"
  grep -q "localparam int TRACE_REACH = $reach;" "$out/tb/jsf_tb.sv"
  grep -q "localparam int LATENCY_LIMIT = $limit;" "$out/tb/jsf_tb.sv"
  grep -q "parameter int TRACE_REACH = $reach" "$out/rtl/jsf.sv"

  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module jsf_tb -Mdir "$out/obj" -o bench \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "${files[@]}" model/jsf_model_pkg.sv "$out/tb/jsf_tb.sv" > "$out/build.log" 2>&1
  "$out/obj/bench" +test=workload +period_ns=8.333 > "$out/run.log" 2>&1 || true
  "$out/obj/bench" +test=framing +seed=5 > "$out/framing.log" 2>&1 || true

  latency=$(sed -n 's/^FIGURE latency_cycles \([0-9]*\)$/\1/p' "$out/run.log")
  verdict=$(tail -n 20 "$out/run.log" | grep -c "^BENCH PASS$" || true)
  framing=$(tail -n 20 "$out/framing.log" | grep -c "^BENCH PASS$" || true)
  echo "reach $reach: limit $limit cycles, workload latency_cycles ${latency:-missing}, bench $([ "$verdict" = 1 ] && echo PASS || echo FAIL), framing $([ "$framing" = 1 ] && echo PASS || echo FAIL)"
  if [ "$framing" != 1 ]; then
    grep -m 1 "BENCH FAIL" "$out/framing.log" || tail -n 3 "$out/framing.log"
  fi
  if [ -z "$latency" ] || [ "$latency" -gt "$limit" ] || [ "$verdict" != 1 ] || [ "$framing" != 1 ]; then
    failed=1
  fi
done

exit $failed
