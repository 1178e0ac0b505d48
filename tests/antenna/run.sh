#!/bin/bash
# Self-test of scripts/antenna_strict.sh: a gate at a Metal2 ratio of 300 fails without a diode and with a diode joined only through Metal3, and passes with one joined on Metal1
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${ANTENNA_OUT:-$root/build/antenna-test}
python=${PYTHON:-python3}
rm -rf "$out"
mkdir -p "$out"

for diode in none metal1 metal3; do
  mkdir -p "$out/layouts"
  $python "$root/tests/antenna/layouts.py" "$out/layouts/$diode.gds" $diode

  # Relative paths from another folder than the GDS's, as make passes them
  if (cd "$out" && PYTHON=$python "$root/scripts/antenna_strict.sh" layouts/$diode.gds top $diode 1) > "$out/$diode.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  cat "$out/$diode.log"
  expected=fail
  [ $diode = metal1 ] && expected=pass
  if [ $result != $expected ]; then
    echo "FAIL  strict antenna self-test: the gate with diode '$diode' should $expected and did not"
    exit 1
  fi
  if [ $result = fail ] && ! grep -q '^top .* Ant.b_Metal2 ' "$out/$diode.log"; then
    echo "FAIL  strict antenna self-test: the gate with diode '$diode' failed, but not on Ant.b_Metal2"
    exit 1
  fi
done

echo "PASS  strict antenna self-test: no diode and a diode joined through Metal3 failed, a diode joined on Metal1 passed"
