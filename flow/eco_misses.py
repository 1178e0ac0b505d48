# Misses that sign-off found on an ECO round's input
#
#   eco_misses.py REPORT_JSON           prints "SETUP HOLD ELECTRICAL", 1 for a miss
#   eco_misses.py REPORT_JSON --pins    prints each pin over its capacitance or slew limit in any
#                                       mode and corner as PIN:RATIO, its worst value over the limit
import json
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
report = json.load(open(path))
checks = report["checks"]
for name in ("slack", "electrical"):
    if name not in checks or checks[name]["status"] not in ("pass", "fail"):
        sys.exit(f"eco_misses: sign-off's {name} check did not run on {path}")

# Pins over their limits, from the electrical reports of every mode and corner
# Fanout is left out: sign-off judges it without the antenna diodes, which
# these reports count.
reports = sorted(path.parent.glob("timing/*/*/max_capacitance.rpt")) + sorted(path.parent.glob("timing/*/*/max_slew.rpt"))
if not reports:
    sys.exit(f"eco_misses: no electrical report under {path.parent}/timing")
worst = {}
for rpt in reports:
    for line in rpt.read_text().splitlines():
        fields = line.split()
        if not line.rstrip().endswith("(VIOLATED)"):
            continue
        if len(fields) != 5:
            sys.exit(f"eco_misses: unparsed line in {rpt}: {line}")
        pin = fields[0]
        ratio = float(fields[2]) / float(fields[1])
        worst[pin] = max(ratio, worst.get(pin, 0.0))

if sys.argv[2:] == ["--pins"]:
    print(" ".join(f"{pin}:{ratio:.4f}" for pin, ratio in sorted(worst.items())))
    sys.exit(0)

# Misses by kind
# An electrical miss is a pin over its limit or a failing item other than a
# pending row. A pending row fails once nothing fails under it, which the
# layout cannot repair.
figures = checks["slack"]["figures"]
setup = figures["setup_slack_ns"]["value"]
hold = figures["hold_slack_ns"]["value"]
failing = [item["name"] for item in checks["electrical"]["items"]
           if item["status"] == "fail" and not item["name"].startswith("pending/")]
electrical = bool(worst) or bool(failing)
print(int(setup < 0), int(hold < 0), int(electrical))
