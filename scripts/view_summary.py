# Figures of the integration notes from a Liberty timing model: python3 scripts/view_summary.py jsf_func_slow.lib jsf_func.sdc
# Clock-to-output figures are the cell_rise and cell_fall tables at the SDC's load on the port.
import re
import sys

GROUPS = [
    ("pix_in_*", r"pix_in_(?!ready)"),
    ("pix_in_ready", r"pix_in_ready"),
    ("pix_out_ready", r"pix_out_ready"),
    ("pix_out_*", r"pix_out_(?!ready)"),
    ("ring_in_*", r"ring_in_"),
    ("ring_out_*", r"ring_out_"),
    ("bist_*", r"bist_"),
    ("scan_in", r"scan_in"),
    ("scan_out", r"scan_out"),
    ("resets", r"(ring_)?rst_n$"),
    ("scan_en, scan_mode", r"scan_(en|mode)$"),
]

text = open(sys.argv[1]).read()
if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I):
    sys.exit("view_summary: the model's load unit is not 1 pF")
loads = {}
for load, ports in re.findall(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]*)\}\]", open(sys.argv[2]).read()):
    for port in ports.split():
        loads[port.replace("\\", "")] = float(load)


def at_load(timing, table, load):
    match = re.search(table + r"\([^)]*\)\s*\{\s*index_1\(\"([^\"]*)\"\);\s*values\(\"([^\"]*)\"\)", timing)
    if not match:
        return None
    index = [float(v) for v in match.group(1).split(",")]
    values = [float(v) for v in match.group(2).split(",")]
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1]:
            return values[i] + (values[i + 1] - values[i]) * (load - index[i]) / (index[i + 1] - index[i])
    sys.exit(f"view_summary: load {load} pF outside the table {index}")
figures = {}
clock_tree = {}
for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
    port = re.sub(r"\[\d+\]$", "", pin)
    for timing in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        kind = kind.group(1) if kind else "combinational"
        values = [float(v) for group in re.findall(r'values\(([^)]*)\)', timing)
                  for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", group)]
        if not values:
            sys.exit(f"view_summary: no values in a {kind} arc of {pin}")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            clock_tree.setdefault(pin, []).extend(values)
            continue
        column = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}.get(kind)
        if column is None:
            continue
        if column == "clock to output":
            if pin not in loads:
                sys.exit(f"view_summary: the SDC sets no load on {pin}")
            values = [at_load(timing, table, loads[pin]) for table in ("cell_rise", "cell_fall")]
            values = [v for v in values if v is not None]
            if not values:
                sys.exit(f"view_summary: no cell_rise or cell_fall table on {pin}")
        for name, pattern in GROUPS:
            if re.match(pattern, port):
                figures.setdefault((name, column), []).extend(values)
                break
        else:
            sys.exit(f"view_summary: port {pin} belongs to no group")

for pin in sorted(clock_tree):
    print(f"insertion {pin}: {min(clock_tree[pin]):.3f} to {max(clock_tree[pin]):.3f} ns")
for name, _ in GROUPS:
    cells = []
    for column in ("setup", "hold", "clock to output"):
        values = figures.get((name, column))
        cells.append(f"{min(values):.3f} to {max(values):.3f} ns" if values else "")
    print(f"{name:16s} | " + " | ".join(cells))
