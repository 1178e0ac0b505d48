"""Compares each net's wires between two lists from scripts/wire_records.tcl, for flow/eco_hold_route.tcl.

    python3 scripts/hold_compare.py IN.rec OUT.rec NETS

Every net not in NETS must have the same records in both lists; every net in NETS
must have wires in OUT. Writes a digest per net beside each list (.digest) and
fails with lines starting FAIL.
"""
import hashlib
import sys


def digests(path):
    nets = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                sys.exit(f"FAIL: unparsed line {number} in {path}: {line.rstrip()}")
            name, record = fields
            if name not in nets:
                nets[name] = [hashlib.sha256(), 0]
            nets[name][0].update(record.encode() + b"\n")
            nets[name][1] += 1
    if not nets:
        sys.exit(f"FAIL: no net in {path}")
    result = {name: (entry[0].hexdigest(), entry[1]) for name, entry in nets.items()}
    with open(path.rsplit(".", 1)[0] + ".digest", "w") as out:
        for name in sorted(result):
            out.write(f"{name} {result[name][0]} {result[name][1]}\n")
    return result


before = digests(sys.argv[1])
after = digests(sys.argv[2])
with open(sys.argv[3]) as listing:
    listed = {line.strip() for line in listing if line.strip()}

held = (set(before) | set(after)) - listed
changed = sorted(name for name in held if before.get(name) != after.get(name))
open_nets = sorted(name for name in listed if name not in after)

print(f"Hold compare: {len(held)} held nets, {len(changed)} with changed wires; "
      f"{len(listed)} listed nets, {len(listed) - len(open_nets)} with wires")
for name in changed[:20]:
    print(f"FAIL: held net {name} changed its wires: "
          f"{before.get(name, ('none', 0))[1]} records before, {after.get(name, ('none', 0))[1]} after")
for name in open_nets[:20]:
    print(f"FAIL: listed net {name} has no wires in the output")
if changed or open_nets:
    sys.exit(1)
