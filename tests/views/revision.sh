#!/bin/bash
# Self-test of make views: a model written from the other Liberty revision must fail the check
#
#   JSF_TECH_LEF= JSF_CELL_LEFS= JSF_LIBS_slow= JSF_LIBS_typ= JSF_LIBS_fast= tests/views/revision.sh VIEWS
#
# Writes every model again from the flow platform's copies (standard cells at revision 0.1.3),
# finds the mode and corner where they differ most from the chosen files' models, puts that one
# model into a copy of the views, and runs scripts/check_views.py on the copy, which must fail
# on that mode and corner.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
views=$(cd "$1" && pwd)
out=${REVISION_OUT:-$root/build/views-revision}
python=${PYTHON:-python3}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
rm -rf "$out"
mkdir -p "$out/other" "$out/views"
db=${JSF_VIEW_DB:?JSF_VIEW_DB names the layout the views were written from}
case $db in
  /*) ;;
  *) db=$root/$db ;;
esac
cd "$root"

# Models from the other revision
declare -A cells=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A memory=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
for mode in func shift; do
  for corner in slow typ fast; do
    JSF_DB=$db JSF_SPEF=$views/jsf_$corner.spef JSF_SDC=$views/model_$mode.sdc \
      JSF_LIBS="$platform/sg13g2_stdcell_${cells[$corner]}.lib $platform/${sram}_${memory[$corner]}.lib" \
      JSF_LIBRARY=jsf_${mode}_$corner JSF_OUT=$out/other/jsf_${mode}_$corner.lib \
      openroad -exit -no_init -no_splash flow/view_model.tcl > "$out/other/jsf_${mode}_$corner.log" 2>&1
    $python flow/view_liberty.py "$out/other/jsf_${mode}_$corner.lib"
  done
done
grep -q 'revision : "$Revision: 0.1.3 \$"' "$platform/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The mode and corner where the two differ most
$python tests/views/model_difference.py "$views" "$out/other" | tee "$out/difference.txt"
read -r _ mode corner _ < <(grep '^WORST ' "$out/difference.txt")

# That model in a copy of the views
for file in "$views"/*; do
  ln -s "$file" "$out/views/$(basename "$file")"
done
rm "$out/views/jsf_${mode}_$corner.lib"
cp "$out/other/jsf_${mode}_$corner.lib" "$out/views/"

# The check must fail there, and pass the other models
if $python scripts/check_views.py "$out/views" > "$out/check.log" 2>&1; then
  echo "FAIL  views self-test: the check passed with jsf_${mode}_$corner.lib from the other revision"
  exit 1
fi
grep "^FAIL" "$out/check.log"
if ! grep -q "^FAIL  arcs $mode $corner:" "$out/check.log"; then
  echo "FAIL  views self-test: the check failed, but not on the arcs of $mode $corner"
  exit 1
fi
if [ "$(grep -c '^FAIL' "$out/check.log")" != 1 ]; then
  echo "FAIL  views self-test: the check failed on more than the replaced model"
  exit 1
fi
echo "PASS  views self-test: jsf_${mode}_$corner.lib from the other revision failed the check, alone"
