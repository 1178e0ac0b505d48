# Stage times and checksums of one make signoff call, as reStructuredText tables for a release record
#
#   python3 scripts/release_figures.py BUILD START END [OTHER_BUILD]
#
# BUILD is the call's build folder, START and END its start and end (UTC, ISO 8601). A stage's end is
# the modification time of the last file it writes, and its time runs from the end of the stage
# before. With OTHER_BUILD, each checksum is compared with the same file there. Last come the worst
# setup path at slow and the worst hold path at fast in func, as sign-off's reports give them.
import datetime
import hashlib
import os
import re
import sys

RESULTS = "flow/results/ihp-sg13g2/jsf"
STAGES = [
    ("synthesis", f"{RESULTS}/base/1_synth.odb"),
    ("floorplan, macros, grid, slices", f"{RESULTS}/base/2_floorplan.odb"),
    ("global placement, scan stitching", f"{RESULTS}/base/3_3_place_gp.odb"),
    ("repair and detailed placement", f"{RESULTS}/base/3_place.odb"),
    ("clock tree and repair", f"{RESULTS}/base/4_cts.odb"),
    ("global routing and repair", f"{RESULTS}/base/5_1_grt.odb"),
    ("detailed routing and antenna rounds", f"{RESULTS}/base/5_2_route.odb"),
    ("fill, final report, GDS", f"{RESULTS}/base/6_final.gds"),
    ("LEF of the views", "views/jsf.lef"),
    ("signoff run --record", "signoff/jsf/report.json"),
    ("make check-clock", "flow/check/clock-base.txt"),
    ("make check-slices, make scan-flush", "scan/break.log"),
    ("make xcheck", "xcheck/vvp.log"),
    ("make check-floorplan", "views/jsf.gds"),
]
VIEWS = ["jsf.gds", "jsf.lef", "jsf.v", "jsf_power.v", "jsf_scan_chains.txt",
         "jsf_func.sdc", "jsf_shift.sdc",
         "jsf_func_slow.lib", "jsf_func_typ.lib", "jsf_func_fast.lib",
         "jsf_shift_slow.lib", "jsf_shift_typ.lib", "jsf_shift_fast.lib",
         "jsf_slow.spef", "jsf_typ.spef", "jsf_fast.spef"]
DATABASES = [f"{RESULTS}/base/6_final.odb", f"{RESULTS}/base/6_final.gds", f"{RESULTS}/base/6_1_fill.odb"]


def moment(text):
    return datetime.datetime.fromisoformat(text.replace("Z", "+00:00"))


def duration(seconds):
    minutes = round(seconds / 60)
    return f"{minutes // 60} h {minutes % 60:02d} min" if minutes >= 60 else f"{minutes} min"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def worst_path(path):
    """The path of least slack in a sign-off timing report, as its lines."""
    if not os.path.isfile(path):
        sys.exit(f"release_figures: {path} is missing")
    blocks = re.split(r"\n(?=Startpoint: )", open(path).read())
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit(f"release_figures: a path in {path} has no slack line")
        found.append((float(slack.group(1)), block))
    if not found:
        sys.exit(f"release_figures: {path} has no path")
    return min(found, key=lambda item: item[0])[1].rstrip().splitlines()


def main():
    arguments = sys.argv[1:]
    if len(arguments) not in (3, 4):
        sys.exit("usage: release_figures.py BUILD START END [OTHER_BUILD]")
    build, start, end = arguments[0], moment(arguments[1]), moment(arguments[2])
    other = arguments[3] if len(arguments) == 4 else None
    stages = STAGES
    databases = DATABASES
    views = "views"
    configuration = "jsf"

    # Stage times
    rows = []
    previous = start
    for name, path in stages:
        full = os.path.join(build, path)
        if not os.path.exists(full):
            sys.exit(f"release_figures: {full} is missing")
        finished = datetime.datetime.fromtimestamp(os.path.getmtime(full), datetime.timezone.utc)
        if finished < previous:
            sys.exit(f"release_figures: {path} is older than the stage before it")
        rows.append((name, finished.strftime("%H:%M:%S"), duration((finished - previous).total_seconds())))
        previous = finished
    rows.append(("make views", end.strftime("%H:%M:%S"), duration((end - previous).total_seconds())))
    rows.append(("whole call", end.strftime("%H:%M:%S"), duration((end - start).total_seconds())))
    print(table(("stage", "ended (UTC)", "time"), rows))
    print()

    # Checksums
    rows = []
    for path in databases + [f"{views}/{name}" for name in VIEWS]:
        full = os.path.join(build, path)
        if not os.path.isfile(full):
            sys.exit(f"release_figures: {full} is missing")
        digest = sha256(full)
        row = [path.replace(f"{RESULTS}/", ""), digest]
        if other:
            twin = os.path.join(other, path)
            row.append("no file" if not os.path.isfile(twin) else "equal" if sha256(twin) == digest else "differs")
        rows.append(tuple(row))
    print(table(("file", "SHA-256") + (("against the other build",) if other else ()), rows))

    # Worst paths
    timing = os.path.join(build, "signoff", configuration, "timing", "func")
    for title, report in (("setup, func, slow", "slow_1p08V_125C/setup.rpt"), ("hold, func, fast", "fast_1p32V_m40C/hold.rpt")):
        print()
        print(f"Worst {title} ({report}):")
        print()
        for line in worst_path(os.path.join(timing, report)):
            print(f"   {line}")


if __name__ == "__main__":
    main()
