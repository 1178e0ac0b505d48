#!/bin/bash
# Self-test of scripts/check_keys.py: a routing key without a file that detailed routing sources must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${KEYS_OUT:-$root/build/keys}
python=${PYTHON:-python3}
rm -rf "$out"
mkdir -p "$out"
cd "$root"

# Routing key without flow/eco_unroute.tcl, which flow/drt_post.tcl sources
sed '/^ROUTE_INPUTS :=/s| flow/eco_unroute.tcl||' Makefile > "$out/Makefile"
if cmp -s Makefile "$out/Makefile"; then
  echo "FAIL  keys self-test: flow/eco_unroute.tcl was not removed from ROUTE_INPUTS in $out/Makefile"
  exit 1
fi
if $python scripts/check_keys.py --makefile "$out/Makefile" > "$out/route.log"; then
  echo "FAIL  keys self-test: a routing key without flow/eco_unroute.tcl passed"
  exit 1
fi
grep -q '^FAIL  keys: stage route reads flow/eco_unroute.tcl' "$out/route.log"

echo "PASS  keys self-test: a routing key without flow/eco_unroute.tcl failed"
