#!/bin/bash
# Equivalence proof of the surviving jsf_pixsched mutant, and the proof's self-test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${PROOF_OUT:-$root/build/proof}
rm -rf "$out"
mkdir -p "$out"
cd "$root"

# Sources, and the kit's cell functions for the multiplexers of jsf_pick
cp rtl/jsf_pkg.sv rtl/jsf_video_pkg.sv rtl/jsf_pick.sv rtl/jsf_ctrl.sv rtl/jsf_pixsched.sv "$out"
cp tests/proof/pixsched_last.sv tests/proof/pixsched_last.sby "$out"
ln -s "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$out/cells.lib"

# Mutated copies: the survivor, '!slot_last' stuck at 1 in in_line, and a control mutation,
# 'odd_pairs' stuck at 1 in trail_read, which adds reads at the last slot of a line whose pair
# count is even and so must fail
mutate() {
  sed -e 's/^module jsf_pixsched$/module jsf_pixsched_mutant/' -e "$1" rtl/jsf_pixsched.sv > "$out/$2"
  if [ "$(diff rtl/jsf_pixsched.sv "$out/$2" | grep -c '^>')" != 2 ]; then
    echo "FAIL  proof: the mutation of $2 did not apply to rtl/jsf_pixsched.sv"
    exit 1
  fi
}
mutate "s/assign in_line = slot_valid \&\& !slot_last;/assign in_line = slot_valid \&\& 1'b1;/" survivor.sv
mutate "s/assign trail_read = slot_last \&\& odd_pairs;/assign trail_read = slot_last \&\& 1'b1;/" control.sv

# Each task must reach its expected status within its time limit
cd "$out"
failed=0
for task in survivor:PASS zeros:PASS control:FAIL; do
  name=${task%%:*}
  expected=${task#*:}
  timeout 600 sby -f pixsched_last.sby "$name" > "$name.log" 2>&1 || true
  status=$(cat "pixsched_last_$name/status" 2>/dev/null | awk '{print $1}' || true)
  echo "$name: ${status:-none}, expected $expected ($(tail -n 1 "$name.log"))"
  if [ "$status" != "$expected" ]; then
    failed=1
  fi
done

if [ $failed = 0 ]; then
  echo "PROOF PASS"
else
  echo "PROOF FAIL"
fi
exit $failed
