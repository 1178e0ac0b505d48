"""Wire capacitance of sign-off's extraction against the flow's estimate, net by net.

    python3 scripts/cap_correlation.py SIGNOFF_SPEF ESTIMATE_SPEF [--above FF]

SIGNOFF_SPEF is sign-off's typical SPEF (parasitics/typ_*.spef), whose capacitance
carries no corner scale. ESTIMATE_SPEF is written on the flow's global-route database
after sourcing flow/layer_rc.tcl, by estimate_parasitics -global_routing -spef_file.
Prints the median, 90th and 99th percentile and the largest ratio over the nets whose
sign-off wire capacitance exceeds --above (default 120 fF), and the ten largest.
"""
import argparse
import re
import statistics
import sys

UNITS = {"PF": 1e3, "FF": 1.0}


def read_spef(path):
    names = {}
    caps = {}
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                caps[fields[1]] = float(fields[2])
            elif re.match(r"^\*\d+ ", line):
                index, name = line.split(None, 1)
                names[index] = name.strip()
    if scale is None:
        sys.exit(f"FAIL: no *C_UNIT line in {path}")
    if not caps:
        sys.exit(f"FAIL: no *D_NET line in {path}")
    return {names.get(key, key).replace("\\", ""): value * scale for key, value in caps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("estimate")
    parser.add_argument("--above", type=float, default=120.0)
    args = parser.parse_args()

    signoff = read_spef(args.signoff)
    estimate = read_spef(args.estimate)

    rows = []
    for name, cap in signoff.items():
        if cap > args.above and estimate.get(name, 0) > 0:
            rows.append((cap / estimate[name], cap, estimate[name], name))
    if not rows:
        sys.exit("FAIL: no net in both files above the threshold")
    rows.sort()
    ratios = [row[0] for row in rows]

    print(f"{len(rows)} nets above {args.above:.0f} fF in both files")
    print(f"sign-off over estimate: median {statistics.median(ratios):.2f}, "
          f"90th percentile {ratios[int(0.9 * len(ratios))]:.2f}, "
          f"99th percentile {ratios[int(0.99 * len(ratios))]:.2f}, largest {ratios[-1]:.2f}")
    print("ratio  sign-off fF  estimate fF  net")
    for ratio, cap, estimated, name in reversed(rows[-10:]):
        print(f"{ratio:5.2f}  {cap:11.1f}  {estimated:11.1f}  {name}")


main()
