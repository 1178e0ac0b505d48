# Misses that sign-off found on an ECO round's input: prints "SETUP HOLD ELECTRICAL", 1 for a miss
import json
import sys

report = json.load(open(sys.argv[1]))
checks = report["checks"]
for name in ("slack", "electrical"):
    if name not in checks or checks[name]["status"] not in ("pass", "fail"):
        sys.exit(f"eco_misses: sign-off's {name} check did not run on {sys.argv[1]}")
figures = checks["slack"]["figures"]
setup = figures["setup_slack_ns"]["value"]
hold = figures["hold_slack_ns"]["value"]
electrical = checks["electrical"]["status"] == "fail"
print(int(setup < 0), int(hold < 0), int(electrical))
