# Setup and hold WNS by mode and corner from a sign-off report, as a reStructuredText table
#
#   python3 scripts/slack_table.py REPORT_JSON
#
# Setup is the least slack of the setup, output setup and recovery checks, hold the least of
# the hold, output hold and removal checks, as sign-off's setup_slack_ns and hold_slack_ns count.
import json
import re
import sys

SETUP = ("setup", "output_setup", "recovery")
HOLD = ("hold", "output_hold", "removal")
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slack_table.py REPORT_JSON")
    report = json.load(open(sys.argv[1]))
    if "slack" not in report["checks"]:
        sys.exit(f"slack_table: {sys.argv[1]} has no slack check")
    slack = {}
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in SETUP + HOLD:
            continue
        value = re.match(r"(-?[0-9.e+-]+) ns", item["text"])
        if not value:
            sys.exit(f"slack_table: unparsed item {item['name']}: {item['text']}")
        slack[kind, mode, corner] = float(value.group(1))

    # One row per mode and corner
    print("=====  ================  ========  ========")
    print("mode   corner            setup     hold")
    print("=====  ================  ========  ========")
    for mode in MODES:
        for corner in CORNERS:
            worst = []
            for kinds in (SETUP, HOLD):
                found = [slack[kind, mode, corner] for kind in kinds if (kind, mode, corner) in slack]
                if not found:
                    sys.exit(f"slack_table: no {kinds[0]} item for {mode} {corner}")
                worst.append(min(found))
            print(f"{mode:5}  {corner:16}  {worst[0]:+8.3f}  {worst[1]:+8.3f}")
    print("=====  ================  ========  ========")


main()
