#!/bin/bash
# Self-test of scripts/check_liberty.py: two bad configurations must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${LIBERTY_OUT:-$root/build/liberty}
python=${PYTHON:-python3}
rm -rf "$out"
mkdir -p "$out"
cd "$root"

# Sign-off without its [[corner]] files reads the flow platform's copies
sed -e '/^\[\[corner\]\]$/,/^$/d' -e '/^lib = { slow = /d' signoff/jsf.toml > "$out/platform.toml"
if grep -q 'sg13g2_stdcell_.*\.lib' "$out/platform.toml"; then
  echo "FAIL  liberty self-test: the corners were not removed from $out/platform.toml"
  exit 1
fi
if $python scripts/check_liberty.py --config "$out/platform.toml" > "$out/platform.log"; then
  echo "FAIL  liberty self-test: a configuration that leaves sign-off on the platform's files passed"
  exit 1
fi
grep -q '^FAIL  liberty: fast: the files differ' "$out/platform.log"

# A script that names a Liberty file itself
echo 'read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib' > "$out/named.tcl"
if $python scripts/check_liberty.py --source "$out/named.tcl" > "$out/named.log"; then
  echo "FAIL  liberty self-test: a script that names a Liberty file passed"
  exit 1
fi
grep -q 'named.tcl:1 names a Liberty file itself' "$out/named.log"

echo "PASS  liberty self-test: the platform's files in sign-off and a named file in a script both failed"
