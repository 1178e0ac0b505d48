"""Hand-off views: present, on the same ports and outline, and in corner order."""

import os
import re
import subprocess
import sys
import tempfile

MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
C_UNITS = {"slow": "1.12", "typ": "1", "fast": "0.88"}
SUPPLIES = {"VDD", "VSS"}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


def passed(text):
    print(f"PASS  {text}")


# Liberty reader: groups, simple and complex attributes, nothing else
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable text at offset {position}")
            return
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            yield ("word", match.group(2)[1:-1])
        elif match.group(3):
            yield (match.group(3), match.group(3))
        elif match.group(4):
            yield ("word", match.group(4))


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def parse_liberty(text):
    stream = list(tokens(text.replace("\\\n", " ")))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ValueError("unexpected end of file")
        kind, value = stream[index]
        if expected and kind != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} (token {index})")
        index += 1
        return value

    def body(group):
        nonlocal index
        while True:
            kind, value = stream[index]
            if kind == "}":
                index += 1
                return
            name = take("word")
            kind, _ = stream[index]
            if kind == ":":
                take(":")
                group.attributes[name] = take("word")
                take(";")
                continue
            take("(")
            arguments = []
            while stream[index][0] != ")":
                word = take()
                if word != ",":
                    arguments.append(word)
            take(")")
            if stream[index][0] == "{":
                take("{")
                child = Group(name, arguments)
                body(child)
                group.groups.append(child)
            else:
                take(";")
                group.attributes[name] = arguments

    root = Group("root", [])
    take("word")
    take("(")
    root.arguments = [take("word")]
    take(")")
    take("{")
    body(root)
    if index != len(stream):
        raise ValueError("text after the library group")
    return root


def pins_of(cell):
    found = {}
    for group in cell.groups:
        if group.kind == "pin":
            found[group.arguments[0]] = group
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind == "pin":
                    found[member.arguments[0]] = member
    return found


def first_value(group):
    values = group.attributes.get("values")
    if not values:
        raise ValueError(f"{group.kind} has no values")
    return float(values[0].split(",")[0])


# Arcs whose delay falls from slow to fast: clock to output and the clock tree paths
def delay_arcs(cell):
    arcs = {}
    for pin_name, pin in pins_of(cell).items():
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type not in ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path"):
                continue
            related = timing.attributes.get("related_pin", "")
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    arcs[(pin_name, related, timing_type, table.kind)] = first_value(table)
    return arcs


# Ports of the netlist's top module
def netlist_ports(path):
    text = open(path).read()
    match = re.search(r"\bmodule\s+jsf\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise ValueError("no module jsf")
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    return ports


def lef_view(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))
    return (float(size.group(1)), float(size.group(2))), pins


def gds_outline(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "jsf":
        raise ValueError(f"top cells {[cell.name for cell in tops]}")
    box = tops[0].dbbox()
    return box.left, box.bottom, box.width(), box.height()


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/views"
    names = ["jsf.gds", "jsf.lef", "jsf.v", "jsf_scan_chains.txt"]
    names += [f"jsf_{corner}.spef" for corner in CORNERS]
    names += [f"jsf_{mode}.sdc" for mode in MODES]
    names += [f"jsf_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]

    # Files
    missing = [name for name in names if not os.path.isfile(os.path.join(folder, name)) or os.path.getsize(os.path.join(folder, name)) == 0]
    for name in missing:
        fail(f"{name} is missing or empty")
    if missing:
        return

    def path(name):
        return os.path.join(folder, name)

    # Ports and outline
    ports = netlist_ports(path("jsf.v"))
    size, lef_pins = lef_view(path("jsf.lef"))
    if lef_pins - SUPPLIES == ports and SUPPLIES <= lef_pins:
        passed(f"jsf.lef has the netlist's {len(ports)} ports and VDD and VSS")
    else:
        fail(f"jsf.lef pins differ from the netlist: {sorted((lef_pins - SUPPLIES) ^ ports)[:8]}, supplies {sorted(lef_pins & SUPPLIES)}")
    left, bottom, width, height = gds_outline(path("jsf.gds"))
    if abs(left) < 1e-3 and abs(bottom) < 1e-3 and abs(width - size[0]) < 1e-3 and abs(height - size[1]) < 1e-3:
        passed(f"jsf.lef size {size[0]} x {size[1]} um is the GDS outline")
    else:
        fail(f"jsf.lef size {size} against the GDS outline {left}, {bottom}, {width} x {height}")

    # Scan chains: eight, every flop an instance of the netlist
    instances = set(re.findall(r"^\s*sg13g2_\w+\s+\\?(\S+)\s*\(", open(path("jsf.v")).read(), re.M))
    chains = {}
    for line in open(path("jsf_scan_chains.txt")):
        chain, name = line.split()
        chains.setdefault(chain, []).append(name.replace("\\", ""))
    absent = [name for names_of_chain in chains.values() for name in names_of_chain if name not in instances]
    if sorted(chains) == [str(index) for index in range(8)] and not absent:
        passed(f"jsf_scan_chains.txt has chains 0 to 7 of {', '.join(str(len(chains[key])) for key in sorted(chains))} flops, all in the netlist")
    else:
        fail(f"jsf_scan_chains.txt: chains {sorted(chains)}, {len(absent)} flops not in the netlist, such as {absent[:3]}")

    # Parasitics
    for corner in CORNERS:
        with open(path(f"jsf_{corner}.spef")) as spef:
            head = [next(spef) for _ in range(20)]
        design = any(line.strip() == '*DESIGN "jsf"' for line in head)
        unit = any(line.strip() == f"*C_UNIT {C_UNITS[corner]} PF" for line in head)
        if design and unit:
            passed(f"jsf_{corner}.spef is jsf's, with C_UNIT {C_UNITS[corner]} PF")
        else:
            fail(f"jsf_{corner}.spef: design jsf {design}, C_UNIT {C_UNITS[corner]} PF {unit}")

    # Constraints
    for mode, clk, ring_clk, scan in (("func", "8.3330", "37.0370", "0"), ("shift", "20.0000", "20.0000", "1")):
        text = open(path(f"jsf_{mode}.sdc")).read()
        clocks = f"create_clock -name clk -period {clk} [get_ports {{clk}}]" in text
        clocks = clocks and f"create_clock -name ring_clk -period {ring_clk} [get_ports {{ring_clk}}]" in text
        case = f"set_case_analysis {scan} [get_ports {{scan_en}}]" in text
        if clocks and case:
            passed(f"jsf_{mode}.sdc has clk at {clk} ns, ring_clk at {ring_clk} ns and scan_en at {scan}")
        else:
            fail(f"jsf_{mode}.sdc: clocks at {clk} and {ring_clk} ns {clocks}, scan_en at {scan} {case}")

    # OpenSTA reads every model, each in a session of its own
    for mode in MODES:
        for corner in CORNERS:
            name = f"jsf_{mode}_{corner}.lib"
            with tempfile.NamedTemporaryFile("w", suffix=".tcl") as handle:
                handle.write(f"read_liberty {path(name)}\nputs VIEW_READ\n")
                handle.flush()
                result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", handle.name],
                                        capture_output=True, text=True, timeout=600)
            complaints = [line for line in result.stdout.splitlines() if re.match(r"\[(WARNING|ERROR)", line)]
            if result.returncode == 0 and "VIEW_READ" in result.stdout and not complaints:
                passed(f"OpenSTA reads {name} without a warning")
            else:
                fail(f"OpenSTA on {name}: exit {result.returncode}, {complaints[:3]} {result.stderr[-300:]}")

    # Models: ports, then delays in corner order
    for mode in MODES:
        arcs = {}
        for corner in CORNERS:
            library = parse_liberty(open(path(f"jsf_{mode}_{corner}.lib")).read())
            cells = [group for group in library.groups if group.kind == "cell"]
            if library.arguments != [f"jsf_{mode}_{corner}"] or [cell.arguments for cell in cells] != [["jsf"]]:
                fail(f"jsf_{mode}_{corner}.lib: library {library.arguments}, cells {[cell.arguments for cell in cells]}")
                continue
            model_ports = set(pins_of(cells[0]))
            if model_ports == ports:
                passed(f"jsf_{mode}_{corner}.lib has the netlist's {len(ports)} ports")
            else:
                fail(f"jsf_{mode}_{corner}.lib ports differ from the netlist: {sorted(model_ports ^ ports)[:8]}")
            arcs[corner] = delay_arcs(cells[0])
        if len(arcs) != len(CORNERS):
            continue
        keys = set(arcs["slow"])
        if not keys or any(set(arcs[corner]) != keys for corner in CORNERS):
            fail(f"{mode}: the models' clock-to-output and clock tree arcs differ between corners or are none")
            continue
        order = [key for key in sorted(keys) if not arcs["slow"][key] > arcs["typ"][key] > arcs["fast"][key]]
        if order:
            key = order[0]
            fail(f"{mode}: {len(order)} of {len(keys)} arcs are not slower at slow than typ than fast, "
                 f"such as {key}: {arcs['slow'][key]}, {arcs['typ'][key]}, {arcs['fast'][key]} ns")
        else:
            worst = max(keys, key=lambda key: arcs["fast"][key] / arcs["slow"][key])
            passed(f"{mode}: all {len(keys)} clock-to-output and clock tree arcs fall from slow to typ to fast "
                   f"(highest fast to slow ratio at {worst[0]} {worst[2]} {worst[3]}: "
                   f"{arcs['slow'][worst]}, {arcs['typ'][worst]}, {arcs['fast'][worst]} ns)")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"check stopped: {error}")
    print("VIEWS FAIL" if failures else "VIEWS PASS")
    sys.exit(1 if failures else 0)
