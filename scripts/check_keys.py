#!/usr/bin/env python3
"""Every project file that a flow stage reads is in that stage's key or an earlier one."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

# Flow stages in order, each with its key's variable in the Makefile and the ORFS hook
# variables that the stage runs
STAGES = [
    ("synth", "SYNTH_INPUTS", ["SYNTH_SCRIPT"]),
    ("floorplan", "FLOORPLAN_INPUTS", ["LAYER_PARASITICS_FILE", "MAKE_TRACKS", "FASTROUTE_TCL",
                                       "POST_FLOORPLAN_TCL", "MACRO_PLACEMENT_TCL",
                                       "POST_MACRO_PLACE_TCL", "TAPCELL_TCL", "PDN_TCL",
                                       "POST_PDN_TCL"]),
    ("place", "PLACE_INPUTS", ["POST_GLOBAL_PLACE_TCL", "PRE_RESIZE_TCL"]),
    ("cts", "CTS_INPUTS", ["PRE_CTS_TCL", "POST_CTS_TCL"]),
    ("grt", "GRT_INPUTS", ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL"]),
    ("route", "ROUTE_INPUTS", ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL"]),
]

# Settings files, each with the first stage whose key must hold it
SETTINGS = {"flow/config.mk": "synth", "flow/liberty.mk": "synth", "flow/layout.mk": "cts"}

PROJECT_PATH = re.compile(r"\b((?:flow|constraints|scripts|rtl)/[\w.-]+\.(?:tcl|tsv|py|sdc|mk|sv))\b")
ENV_NAME = re.compile(r"\$::env\((\w+)\)")
EXPORT = re.compile(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$")


def make_values(makefile, names):
    """Values of Makefile variables, expanded by make itself."""
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as extra:
        extra.write("print-%:\n\t@echo '$*=$($*)'\n")
    try:
        command = ["make", "--no-print-directory", "-s", "-f", makefile, "-f", extra.name]
        command += ["print-" + name for name in names]
        output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    finally:
        os.unlink(extra.name)
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.split()
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"FAIL  keys: make printed no value for {', '.join(missing)}")
    return values


def settings_exports():
    """Exported settings of the flow's files: name -> (value, file)."""
    exports = {}
    for path in SETTINGS:
        with open(path) as handle:
            for line in handle:
                match = EXPORT.match(line)
                if match:
                    exports[match.group(1)] = (match.group(2), path)
    return exports


def reads(path, exports, seen):
    """Project files that a script reads, itself included, followed through sources."""
    if path in seen:
        return
    seen.add(path)
    if not os.path.isfile(path):
        sys.exit(f"FAIL  keys: {path} is read by the flow but does not exist")
    if not path.endswith((".tcl", ".py")):
        return
    with open(path) as handle:
        text = handle.read()
    for name in PROJECT_PATH.findall(text):
        reads(name, exports, seen)
    for name in ENV_NAME.findall(text):
        value = exports.get(name, ("", ""))[0]
        for word in value.split():
            if PROJECT_PATH.fullmatch(word):
                reads(word, exports, seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--makefile", default="Makefile")
    args = parser.parse_args()

    values = make_values(args.makefile, [key for _, key, _ in STAGES])
    exports = settings_exports()
    order = [stage for stage, _, _ in STAGES]
    failures = []

    # Every hook that the settings name belongs to a stage
    known = {hook for _, _, hooks in STAGES for hook in hooks}
    for name, (value, path) in sorted(exports.items()):
        if PROJECT_PATH.fullmatch(value) and name not in known and not name.startswith("JSF_") \
                and name != "SDC_FILE":
            failures.append(f"{path} sets {name} = {value}, which no stage of this check runs")

    # Files that each stage's key holds, with the earlier keys
    covered = set()
    checked = set()
    for stage, key, hooks in STAGES:
        covered |= {word for word in values[key] if not word.startswith("build/")}
        needed = set()
        for hook in hooks:
            if hook not in exports:
                continue
            value, path = exports[hook]
            first = SETTINGS[path]
            if order.index(first) > order.index(stage):
                failures.append(f"{hook} of stage {stage} is set in {path}, which only the {first} key holds")
            reads(value, exports, needed)
        for path, first in SETTINGS.items():
            if order.index(first) <= order.index(stage):
                needed.add(path)
        for path in sorted(needed - covered):
            failures.append(f"stage {stage} reads {path}, which is not in {key} nor an earlier key")
        checked |= needed

    for failure in failures:
        print(f"FAIL  keys: {failure}")
    if failures:
        return 1
    print(f"PASS  keys: {len(checked)} files read by {len(STAGES)} stages are in their keys")
    return 0


if __name__ == "__main__":
    sys.exit(main())
