#!/bin/bash
# make scan-flush: the flush bench on NETLIST must pass, and on a copy of NETLIST with
# chain 3 one flop short (run.sh --break) it must fail on chain 3 and pass the others, in
# length and, with a chain report, in order. A chain report must write every bus bit in one
# form, and a copy of it with one name written the other way must fail that check.
# The two simulations run side by side; their logs are build/scan/good.log and break.log.
#
#   tests/scan/flush.sh NETLIST [CHAINS_REPORT]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
logs=${SCAN_OUT:-$root/build/scan}
mkdir -p "$logs"

SCAN_OUT=$logs/good "$root/tests/scan/run.sh" "$@" > "$logs/good.log" 2>&1 &
good=$!
SCAN_OUT=$logs/break-skip "$root/tests/scan/run.sh" --break=skip "$@" > "$logs/break.log" 2>&1 &
broken=$!
wait $good
good_rc=$?
wait $broken
broken_rc=$?

echo "== netlist as given"
grep -v '^chains.py: chain [0-9]*: traced [0-9]* flops to scan_out\[[0-9]*\]$' "$logs/good.log"
echo "== chain 3 broken (self-test)"
grep -v '^chains.py: chain [0-9]*: traced\|^SCAN chain [0-9]* length [0-9]*: PASS\|^SCAN chain [0-9]* order: PASS' "$logs/break.log"

fail=0

# Naming form of the chain report, and its self-test
if [ $# -ge 2 ]; then
  echo "== chain report names"
  python3 "$root/tests/scan/chains.py" names "$2" || fail=1
  awk 'NR == 1 { if ($2 ~ /\\/) gsub(/\\/, "", $2); else gsub(/\[|\]/, "\\\\&", $2) } { print }' "$2" > "$logs/mixed_names.txt"
  if python3 "$root/tests/scan/chains.py" names "$logs/mixed_names.txt" > "$logs/mixed_names.log"; then
    cat "$logs/mixed_names.log"
    echo "scan-flush: the names check passed a report with one name in the other form"
    fail=1
  fi
fi

if [ $good_rc -ne 0 ]; then
  echo "scan-flush: the netlist failed the flush"
  fail=1
fi
if [ $broken_rc -ne 1 ] || ! grep -q '^SCAN chain 3 length [0-9]*: FAIL' "$logs/break.log" \
    || [ "$(grep -c '^SCAN chain [0-9]* length [0-9]*: PASS' "$logs/break.log")" -ne 7 ] \
    || { [ $# -ge 2 ] && { ! grep -q '^SCAN chain 3 order: FAIL' "$logs/break.log" \
      || [ "$(grep -c '^SCAN chain [0-9]* order: PASS' "$logs/break.log")" -ne 7 ]; }; }; then
  echo "scan-flush: the self-test did not fail on chain 3 alone (status $broken_rc)"
  fail=1
fi
if [ $fail -eq 0 ]; then
  echo "scan-flush PASS"
else
  echo "scan-flush FAIL"
fi
exit $fail
