#!/bin/bash
# Equivalence proofs of the surviving mutants of jsf_pixsched and jsf_ctrl, and the proofs' self-tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${PROOF_OUT:-$root/build/proof}
rm -rf "$out"
mkdir -p "$out"
cd "$root"

# Sources, and the kit's cell functions for the multiplexers of jsf_pick
cp rtl/jsf_pkg.sv rtl/jsf_video_pkg.sv rtl/jsf_pick.sv rtl/jsf_ctrl.sv rtl/jsf_pixsched.sv "$out"
cp tests/proof/pixsched_last.sv tests/proof/pixsched_last.sby tests/proof/ctrl_bottom.sby "$out"
ln -s "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$out/cells.lib"

# Mutated copy of a module (1: module, 2: sed expression, 3: copy), renamed with _mutant
mutate() {
  sed -e "s/^module $1\$/module ${1}_mutant/" -e "$2" "rtl/$1.sv" > "$out/$3"
  if [ "$(diff "rtl/$1.sv" "$out/$3" | grep -c '^>')" != 2 ]; then
    echo "FAIL  proof: the mutation of $3 did not apply to rtl/$1.sv"
    exit 1
  fi
}

# jsf_pixsched: the survivor, '!slot_last' stuck at 1 in in_line, and a control mutation,
# 'odd_pairs' stuck at 1 in trail_read, which adds reads at the last slot of a line whose pair
# count is even and so must fail
mutate jsf_pixsched "s/assign in_line = slot_valid \&\& !slot_last;/assign in_line = slot_valid \&\& 1'b1;/" survivor.sv
mutate jsf_pixsched "s/assign trail_read = slot_last \&\& odd_pairs;/assign trail_read = slot_last \&\& 1'b1;/" control.sv

# jsf_ctrl: the survivor, line_bottom_next stuck at 0 in slot_bottom, changes the bottom-row flag
# only of a slot decided as a line ends (step_line). slot_bottom feeds only that flag, and jsf_out
# reads the flag only with the last flag of the same slot, to find the frame's last beat. The
# proof shows that such a slot is never a line's last: a copy of jsf_ctrl asserts it for every
# state. Its control asserts the same of the other slots, which must fail.
checked() {
  if [ "$(grep -c '^    slot_bottom = step_line ? line_bottom_next : line_bottom;$' rtl/jsf_ctrl.sv)" != 1 ]; then
    echo "FAIL  proof: rtl/jsf_ctrl.sv no longer holds the survivor's line"
    exit 1
  fi
  sed '/^endmodule/d' rtl/jsf_ctrl.sv > "$out/$2"
  printf '  always_comb begin\n    if (%s) begin\n      assert (!outcome_next.last);\n    end\n  end\n\nendmodule\n' "$1" >> "$out/$2"
}
checked "step_line" ctrl_survivor.sv
checked "!step_line" ctrl_control.sv

# Each task must reach its expected status within its time limit
cd "$out"
failed=0
for task in pixsched_last:survivor:PASS pixsched_last:zeros:PASS pixsched_last:control:FAIL \
    ctrl_bottom:survivor:PASS ctrl_bottom:control:FAIL; do
  IFS=: read -r proof name expected <<< "$task"
  timeout 600 sby -f "$proof.sby" "$name" > "${proof}_$name.log" 2>&1 || true
  status=$(cat "${proof}_$name/status" 2>/dev/null | awk '{print $1}' || true)
  echo "$proof $name: ${status:-none}, expected $expected ($(tail -n 1 "${proof}_$name.log"))"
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
