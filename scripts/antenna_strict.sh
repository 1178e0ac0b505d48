#!/bin/bash
# Antenna ratios of a GDS with the kit's deck, counting a diode or driver only from the metal that joins it
#
#   scripts/antenna_strict.sh GDS TOP OUT [THREADS]
#
# The kit's deck sets one diode flag for the whole net, so a driver that only a
# higher metal joins protects the wires below it too. We run a copy of that deck,
# edited at run time, in which each layer's ratio counts zero only where a diode
# or driver is joined to the gate by that layer or a lower one, and every ratio
# stands against the limit without a diode (200 for the metals). The GDS carries
# the SRAMs' own wires and gates, which the checker of the routed wires does not read.
set -euo pipefail

# Absolute paths, since the deck writes a relative report path under the GDS's folder
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=${4:-4}
python=${PYTHON:-python3}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$out"
mkdir -p "$out"

if [ ! -f "$gds" ]; then
  echo "FAIL  strict antenna: no GDS at $gds"
  exit 1
fi

# Strict copy of the kit's deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"

# Each edit must have taken, or the copy is the kit's deck
edits=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if ! grep -q "put('has_diode', 0)" "$out/strict.drc" ||
   ! grep -q '{ "d" => diode, var => ' "$out/strict.drc" ||
   ! grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$out/strict.drc" ||
   ! grep -q "^ *script_dir = '$decks'" "$out/strict.drc" || [ "$edits" -ne 4 ]; then
  echo "FAIL  strict antenna: the kit's antenna deck did not take the four edits ($edits lines changed)"
  exit 1
fi

# Deck run
start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" -rd log="$out/klayout.log" > "$out/run.log" 2>&1; then
  tail -n 20 "$out/run.log"
  echo "FAIL  strict antenna: klayout stopped on $gds"
  exit 1
fi

# KLayout ends with status 0 when it cannot write the report
if grep -q '^ERROR' "$out/run.log"; then
  grep '^ERROR' "$out/run.log"
  echo "FAIL  strict antenna: klayout reported an error on $gds"
  exit 1
fi
echo "Strict antenna deck on $gds: $(( $(date +%s) - start )) s"

# Markers
$python "$root/scripts/antenna_markers.py" "$out/antenna.lyrdb" "$gds"
