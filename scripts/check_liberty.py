# One set of Liberty files: the flow's, make's (ECO, check-clock, views) and sign-off's, corner by corner
#
#   python3 scripts/check_liberty.py [--root DIR] [--config signoff/jsf.toml] [--source FILE ...]
#
# The flow's lists are printed by the flow's own Makefile and make's by ours. A script under flow/
# or scripts/ that names a Liberty file itself bypasses the lists and fails the check. Where
# signoff/jsf.toml names no file for a corner, sign-off reads the flow platform's copy (seen in
# its timing scripts), and that is the file compared.
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile
import tomllib

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
ROLES = {"slow": "slow", "typ": "typical", "fast": "fast"}
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
LIBERTY_NAME = re.compile(r"(sg13g2_stdcell|RM_IHPSG13)[^\s\"'\]]*\.lib\b")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  liberty: {text}")


def stop(text):
    print(f"FAIL  liberty: {text}")
    print("LIBERTY FAIL")
    sys.exit(1)


def expand(path):
    value = os.path.expandvars(path)
    if "$" in value:
        stop(f"{path} names an unset variable")
    return os.path.realpath(value)


def revision(path):
    with open(path, errors="replace") as file:
        for line in file:
            found = re.search(r"revision\s*:\s*\"\$Revision:\s*([\d.]+)", line)
            if found:
                return found.group(1)
    return "no revision"


def printed(command, root, names):
    """Variables as a Makefile prints them, 'NAME: value' a line."""
    result = subprocess.run(command + [f"jsf-print-{name}" for name in names], cwd=root,
                            capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"{' '.join(command[:3])} could not print {names}: {result.stderr.strip()[-300:]}")
    values = {}
    for line in result.stdout.splitlines():
        name, separator, value = line.partition(": ")
        if not separator or name not in names:
            stop(f"unparsed line from make: {line!r}")
        values[name] = value.split()
    missing = [name for name in names if name not in values]
    if missing:
        stop(f"make printed no value for {missing}")
    return values


def flow_lists(root):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    rule = 'jsf-print-%: ; @echo "$*: $($*)"'
    with tempfile.TemporaryDirectory() as work:
        command = ["make", "-s", "--no-print-directory", "-f", f"{flow_home}/Makefile", "--eval", rule,
                   "DESIGN_CONFIG=flow/config.mk", f"WORK_HOME={work}"]
        return printed(command, root, ["SLOW_LIB_FILES", "TYP_LIB_FILES", "FAST_LIB_FILES",
                                       "LIB_FILES", "ADDITIONAL_LIBS"])


def make_lists(root):
    rule = 'jsf-print-%: ; @echo "$*: $($*)"'
    command = ["make", "-s", "--no-print-directory", "-f", "Makefile", "--eval", rule]
    return printed(command, root, ["LIBS_slow", "LIBS_typ", "LIBS_fast"])


def signoff_lists(root, config):
    """Files sign-off reads at each corner, from the configuration and the files it includes."""
    def load(path):
        with open(os.path.join(root, path), "rb") as file:
            data = tomllib.load(file)
        entries = [data]
        include = data.get("include", [])
        for name in [include] if isinstance(include, str) else include:
            entries += load(name)
        return entries

    entries = load(config)
    corners = {}
    macros = {}
    for data in entries:
        for corner in data.get("corner", []):
            corners[corner["name"]] = corner
        for macro in data.get("macro", []):
            macros[macro["name"]] = macro
    if SRAM not in macros:
        stop(f"{config} has no [[macro]] {SRAM}")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
    lists = {}
    for corner, name in CORNERS.items():
        if corners and name not in corners:
            stop(f"{config} lists corners but not {name}")
        entry = corners.get(name, {})
        cells = entry.get("lib", f"{platform}/sg13g2_stdcell_{name}.lib")
        sram_lib = macros[SRAM].get("lib", {})
        memory = sram_lib.get(ROLES[corner], sram_lib.get(name, f"{platform}/{SRAM}_{SRAM_CORNERS[corner]}.lib"))
        extra = entry.get("extra_lib", [])
        lists[corner] = ([cells] if isinstance(cells, str) else cells) + [memory] + \
            ([extra] if isinstance(extra, str) else extra)
    return lists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--config", default="signoff/jsf.toml")
    parser.add_argument("--source", nargs="*", default=[], help="more files to search for Liberty names")
    arguments = parser.parse_args()
    root = os.path.realpath(arguments.root)

    flow = flow_lists(root)
    make = make_lists(root)
    signoff = signoff_lists(root, arguments.config)

    # Scripts that name a Liberty file themselves
    sources = sorted(glob.glob(os.path.join(root, "flow", "*.tcl")) + glob.glob(os.path.join(root, "flow", "*.py")) +
                     glob.glob(os.path.join(root, "scripts", "*.tcl")) + glob.glob(os.path.join(root, "scripts", "*.py")))
    sources += [os.path.realpath(path) for path in arguments.source]
    sources = [path for path in sources if os.path.basename(path) != "check_liberty.py"]
    if not sources:
        stop("no scripts found under flow/ and scripts/")
    named = 0
    for path in sources:
        for number, line in enumerate(open(path, errors="replace"), 1):
            if LIBERTY_NAME.search(line) and not line.lstrip().startswith("#"):
                named += 1
                fail(f"{os.path.relpath(path, root)}:{number} names a Liberty file itself: {line.strip()[:100]}")
    if not named:
        print(f"PASS  liberty: none of {len(sources)} scripts under flow/ and scripts/ names a Liberty file itself")

    # Synthesis and the SRAM's extra list read the slow corner
    if [expand(path) for path in flow["LIB_FILES"]] != [expand(path) for path in flow["SLOW_LIB_FILES"]]:
        fail("flow: LIB_FILES (synthesis) differs from SLOW_LIB_FILES")
    if not set(map(expand, flow["ADDITIONAL_LIBS"])) <= set(map(expand, flow["SLOW_LIB_FILES"])):
        fail("flow: ADDITIONAL_LIBS is not among SLOW_LIB_FILES")

    # Each corner: flow, make, sign-off
    for corner in CORNERS:
        sets = {
            "flow/config.mk": flow[f"{corner.upper()}_LIB_FILES"],
            "Makefile (ECO, check-clock, views)": make[f"LIBS_{corner}"],
            arguments.config: signoff[corner],
        }
        resolved = {}
        for owner, files in sets.items():
            if not files:
                fail(f"{corner}: {owner} names no file")
            for path in files:
                if not os.path.isfile(expand(path)):
                    fail(f"{corner}: {owner} names {path}, which does not exist")
            resolved[owner] = sorted(set(map(expand, files)))
        first = next(iter(resolved.values()))
        if all(files == first for files in resolved.values()):
            cells = [path for path in first if "sg13g2_stdcell" in os.path.basename(path)]
            note = ", ".join(f"{os.path.basename(path)} revision {revision(path)}" for path in cells)
            print(f"PASS  liberty: {corner}: flow, make and sign-off read the same {len(first)} files ({note})")
        else:
            for owner, files in resolved.items():
                described = ", ".join(f"{path} ({revision(path) if os.path.isfile(path) else 'missing'})" for path in files)
                print(f"      {corner}: {owner}: {described}")
            fail(f"{corner}: the files differ between {', '.join(resolved)}")

    print("LIBERTY FAIL" if failures else "LIBERTY PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
