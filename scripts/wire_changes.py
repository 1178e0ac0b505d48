"""Counts nets whose wires differ between two lists from scripts/net_wires.tcl.

    python3 scripts/wire_changes.py BEFORE AFTER
"""
import sys


def read(path):
    nets = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL: unparsed line in {path}: {line.rstrip()}")
            nets[fields[0]] = (fields[1], fields[2])
    if not nets:
        sys.exit(f"FAIL: no net in {path}")
    return nets


before = read(sys.argv[1])
after = read(sys.argv[2])
common = set(before) & set(after)
changed = [name for name in common if before[name] != after[name]]
rule = [name for name in changed if after[name][1] == "1"]
print(f"{len(common)} nets in both, {len(changed)} with changed wires, "
      f"{len(rule)} of them with a non-default rule; "
      f"{len(set(after) - set(before))} new, {len(set(before) - set(after))} removed")
