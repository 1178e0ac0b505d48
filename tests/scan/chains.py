#!/usr/bin/env python3
"""Scan chains of a jsf gate netlist, for the flush bench (tests/scan/run.sh)

  chains.py lengths NETLIST [REPORT]
      One line "CHAIN LENGTH" per chain. With REPORT (lines "CHAIN INSTANCE", as
      flow/scan_stitch.tcl writes them) the lengths are the report's, after a check
      that every instance named there is a scan flop of the netlist; without it they
      come from tracing each chain in the netlist from scan_in[i] to scan_out[i].
      Either way the trace is compared with the report and the differences go to stderr.
      With REPORT, a line "SCAN chain N order: PASS" or "FAIL" on stderr says whether the
      traced flops are the report's, in the report's order, reaching scan_out[N] uninverted.

  chains.py names REPORT
      "SCAN names: PASS" when the report writes every bus bit in one form, u[1] or u\\[1\\],
      and "FAIL" with exit status 1 when it mixes the two.

  chains.py break NETLIST REPORT OUT CHAIN MODE
      Writes to OUT a copy of NETLIST with one fault in chain CHAIN, at the flop in
      the middle of the chain (by the report's order, or the traced one for REPORT -):
        skip    its SCD moves to the SCD net of the flop before it, so the chain
                loses one flop (one bit shorter)
        open    its SCD is left unconnected (it floats)
        invert  an inverter is put in front of its SCD
"""
import re
import sys

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "Z"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*(?:,|$))", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


def name(text):
    """A Verilog name as the report writes it, without escaping"""
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def parse(path):
    text = open(path).read()
    insts = {}
    for m in INSTANCE.finditer(text):
        pins = {p.group(1): name(p.group(2)) for p in PIN.finditer(m.group(3)) if p.group(2).strip()}
        insts[name(m.group(2))] = (m.group(1), pins, m)
    assigns = {name(m.group(1)): name(m.group(2)) for m in ASSIGN.finditer(text)}
    return text, insts, assigns


def is_flop(cell):
    return cell.startswith("sg13g2_sdf")


def trace(insts, assigns, chains):
    """Each chain's flops from scan_in[i] to scan_out[i], through buffers, delay cells and inverters;
    returns {chain: (flops, inversions, end)} where end names what the last flop reaches"""
    loads = {}
    for inst, (cell, pins, _) in insts.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((inst, cell, pin))
    ports = {}
    for port, net in assigns.items():
        ports.setdefault(net, []).append(port)

    def reach(net, inv, seen):
        """Scan inputs and output ports that a net reaches through buffers, delay cells and inverters"""
        if net in seen:
            return []
        seen.add(net)
        found = [("port", p, inv) for p in ports.get(net, [])]
        if net.startswith("scan_out["):
            found.append(("port", net, inv))
        for inst, cell, pin in loads.get(net, []):
            if is_flop(cell) and pin == "SCD":
                found.append(("flop", inst, inv))
            elif re.match(r"sg13g2_(buf|inv|dlygate\w+)_\d+$", cell) and pin == "A":
                out = insts[inst][1].get("X", insts[inst][1].get("Y"))
                if out:
                    found += reach(out, inv ^ cell.startswith("sg13g2_inv"), seen)
        return found

    result = {}
    for chain in chains:
        flops, inv, end = [], 0, "nothing"
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            hits = reach(net, inv, set())
            here = [h for h in hits if h[0] == "flop"]
            outs = [h for h in hits if h[0] == "port" and h[1] == f"scan_out[{chain}]"]
            if outs and not here:
                end, inv = outs[0][1], outs[0][2]
                break
            if len(here) != 1 or here[0][1] in visited:
                end = "no single next flop (%d reached)" % len(here) if len(here) != 1 else "a loop"
                break
            flop, inv = here[0][1], here[0][2]
            visited.add(flop)
            flops.append(flop)
            net = insts[flop][1].get("Q")
            if net is None:
                end = "an unconnected Q"
                break
        result[chain] = (flops, inv, end)
    return result


def read_report(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return chains


def names(path):
    """PASS when the report writes every bus bit in one form, with or without backslashes"""
    escaped = []
    plain = []
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            continue
        if "\\" in fields[1]:
            escaped.append(fields[1])
        elif re.search(r"[\[\]]", fields[1]):
            plain.append(fields[1])
    if escaped and plain:
        print(f"SCAN names: FAIL, {path} writes {len(escaped)} names escaped and {len(plain)} plain, "
              f"first escaped {escaped[0]}, first plain {plain[0]}")
        return 1
    print(f"SCAN names: PASS, {path} writes all {len(escaped) + len(plain)} bus bits "
          f"{'escaped' if escaped else 'plain'}")
    return 0


def lengths(netlist, report=None):
    _, insts, assigns = parse(netlist)
    ports = sorted(int(m) for m in re.findall(r"scan_in\[(\d+)\]", open(netlist).read()))
    count = max(ports) + 1 if ports else 0
    traced = trace(insts, assigns, range(count))
    if report:
        chains = read_report(report)
        bad = [f for c in chains.values() for f in c if f not in insts or not is_flop(insts[f][0])]
        if bad:
            sys.exit(f"chains.py: {len(bad)} report instances are not scan flops of the netlist, first {bad[0]}")
        flops = sum(1 for cell, _, _ in insts.values() if is_flop(cell))
        listed = sum(len(c) for c in chains.values())
        if listed != flops:
            print(f"chains.py: the report lists {listed} flops, the netlist has {flops}", file=sys.stderr)
    else:
        chains = {c: traced[c][0] for c in traced}
    for chain in sorted(chains):
        flops, inv, end = traced.get(chain, ([], 0, "no scan_in port"))
        same = flops == chains[chain] and end.startswith("scan_out") and not inv
        print(f"chains.py: chain {chain}: traced {len(flops)} flops to {end}"
              f"{', inverted' if inv else ''}{'' if same or not report else ', differs from the report'}",
              file=sys.stderr)
        if report and same:
            print(f"SCAN chain {chain} order: PASS ({len(flops)} flops as the report lists them)", file=sys.stderr)
        elif report:
            listed = chains[chain]
            first = next((k for k in range(min(len(flops), len(listed))) if flops[k] != listed[k]), min(len(flops), len(listed)))
            print(f"SCAN chain {chain} order: FAIL, traced {len(flops)} flops to {end}{', inverted' if inv else ''}, "
                  f"the report lists {len(listed)}, first difference at flop {first + 1}", file=sys.stderr)
        print(chain, len(chains[chain]))


def break_chain(netlist, report, out, chain, mode):
    text, insts, assigns = parse(netlist)
    if report == "-":
        order = trace(insts, assigns, [chain])[chain][0]
    else:
        order = read_report(report)[chain]
    victim = order[len(order) // 2]
    cell, pins, m = insts[victim]
    scd_pin = re.compile(r"\.SCD\((.*?)\)(?=\s*(?:,|$))", re.S)
    body = m.group(3)
    scd = scd_pin.search(body)

    # Net expressions as the netlist writes them, since a bus bit may be an escaped scalar net
    previous = scd_pin.search(insts[order[len(order) // 2 - 1]][2].group(3)).group(1).strip()
    own = scd.group(1).strip()
    extra = ""
    if mode == "skip":
        new = f".SCD({previous} )"
    elif mode == "open":
        new = ".SCD()"
    elif mode == "invert":
        new = ".SCD(scan_break_n)"
        extra = f"wire scan_break_n;\n sg13g2_inv_1 scan_break_inv (.A({own} ), .Y(scan_break_n));\n "
    else:
        sys.exit(f"chains.py: unknown break mode {mode}")
    body = body[:scd.start()] + new + body[scd.end():]
    text = text[:m.start(1)] + extra + text[m.start(1):m.start(3)] + body + text[m.end(3):]
    open(out, "w").write(text)
    print(f"chains.py: chain {chain} broken ({mode}) at flop {len(order) // 2 + 1} of {len(order)}, {victim}",
          file=sys.stderr)


if __name__ == "__main__":
    if len(sys.argv) in (3, 4) and sys.argv[1] == "lengths":
        lengths(*sys.argv[2:])
    elif len(sys.argv) == 3 and sys.argv[1] == "names":
        sys.exit(names(sys.argv[2]))
    elif len(sys.argv) == 7 and sys.argv[1] == "break":
        break_chain(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]), sys.argv[6])
    else:
        sys.exit(__doc__)
