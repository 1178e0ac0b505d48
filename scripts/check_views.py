"""Hand-off views: present, consistent, and each timing model held to the block's own timing."""

import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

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


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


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


# Verilog reader for the netlists that write_verilog writes: ports, instances, assignments
VERILOG_TOKEN = re.compile(r"\s*(?://[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z0-9_$']+)|([()\[\]{}.,;:=]))", re.S)


def verilog_tokens(text):
    position = 0
    found = []
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Verilog at offset {position}")
            return found
        position = match.end()
        word = match.group(1) or match.group(2) or match.group(3)
        if word:
            found.append(word)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.assignments = set()


def read_netlist(path):
    """Module jsf: bit ports by direction, instances as cell and pin connections, and assignments."""
    words = verilog_tokens(open(path).read())
    netlist = Netlist()
    statements = []
    current = []
    for word in words:
        if word == "endmodule":
            continue
        current.append(word)
        if word == ";":
            statements.append(current)
            current = []
    if current:
        raise ValueError("text after the last statement")
    if [statement[:2] for statement in statements[:1]] != [["module", "jsf"]]:
        raise ValueError("no module jsf first")
    for statement in statements[1:]:
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            body = statement[1:-1]
            bits = [None]
            if body[0] == "[":
                high, low = int(body[1]), int(body[3])
                bits = range(min(high, low), max(high, low) + 1)
                body = body[5:]
            for name in body[::2]:
                for bit in bits:
                    netlist.ports[name if bit is None else f"{name}[{bit}]"] = keyword
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            netlist.assignments.add(" ".join(statement))
        else:
            cell, name = statement[0], statement[1].lstrip("\\")
            if statement[2] != "(" or statement[-2:] != [")", ";"]:
                raise ValueError(f"unreadable instance {name}")
            connections = {}
            index = 3
            while index < len(statement) - 2:
                if statement[index] == ",":
                    index += 1
                    continue
                if statement[index] != "." or statement[index + 2] != "(":
                    raise ValueError(f"unreadable connection of {name}")
                pin = statement[index + 1].lstrip("\\")
                depth = 1
                end = index + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[end], 0)
                    end += 1
                connections[pin] = " ".join(statement[index + 3:end - 1])
                index = end
            if name in netlist.instances:
                raise ValueError(f"instance {name} twice")
            netlist.instances[name] = (cell, connections)
    return netlist


# Supply pins of the kit's cells and SRAM, by the net they belong on
SUPPLY_PINS = {"VDD": "VDD", "VSS": "VSS", "VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}


def compare_netlists(plain, power):
    """Faults of the netlist with supplies against the one without, as text."""
    faults = []
    extra_ports = set(power.ports) - set(plain.ports)
    if extra_ports != SUPPLIES or any(power.ports[name] != plain.ports[name] for name in plain.ports):
        faults.append(f"ports differ beyond VDD and VSS: {sorted(extra_ports ^ SUPPLIES)[:4]}")
    if power.assignments != plain.assignments:
        faults.append(f"{len(power.assignments ^ plain.assignments)} assignments differ")
    missing = [name for name in plain.instances if name not in power.instances]
    if missing:
        faults.append(f"not in the netlist with supplies: {counted(len(missing), 'instance')}, such as {missing[0]}")
    unsupplied = []
    crossed = []
    changed = []
    stray = []
    for name, (cell, connections) in power.instances.items():
        supplies = {net for pin, net in connections.items() if pin in SUPPLY_PINS}
        if supplies != SUPPLIES:
            unsupplied.append(name)
        for pin, net in connections.items():
            if (pin in SUPPLY_PINS) != (net in SUPPLIES) or (pin in SUPPLY_PINS and SUPPLY_PINS[pin] != net):
                crossed.append(f"{name}/{pin}")
        signals = {pin: net for pin, net in connections.items() if pin not in SUPPLY_PINS}
        if name in plain.instances:
            if plain.instances[name] != (cell, signals):
                changed.append(name)
        elif signals:
            stray.append(name)
    for name, (cell, connections) in plain.instances.items():
        if any(pin in SUPPLY_PINS or net in SUPPLIES for pin, net in connections.items()):
            crossed.append(f"{name} (without supplies)")
    for label, names in (("without VDD or VSS", unsupplied), ("with a supply pin off its supply or a signal pin on one", crossed),
                         ("whose signal pins differ from the netlist without supplies", changed),
                         ("with signal pins but not in the netlist without supplies", stray)):
        if names:
            faults.append(f"{label}: {counted(len(names), 'instance')}, such as {names[0]}")
    return faults


# LEF reader for the one macro of the abstract: size, pins and obstructions, each as shapes by layer
def read_shapes(lines, owner):
    shapes = {}
    layer = None
    use = None
    for line in lines:
        words = line.split()
        if not words or words[0] in ("PORT", "END", "DIRECTION", "SHAPE"):
            continue
        if words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif words[0] == "RECT" and layer and len(words) == 6 and words[5] == ";":
            shapes[layer].append(tuple(float(word) for word in words[1:5]))
        else:
            raise ValueError(f"unread line in {owner}: {line.strip()}")
    return use, shapes


def lef_macro(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if macros != ["jsf"]:
        raise ValueError(f"macros {macros}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END (?:\S+)\n", text, re.M | re.S):
        pins[name] = read_shapes(body.splitlines(), name)
    if len(pins) != len(re.findall(r"^\s*PIN\s", text, re.M)):
        raise ValueError("unread PIN groups")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    obstructions = read_shapes(obstruction.group(1).splitlines(), "OBS")[1] if obstruction else {}
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_LAYERS = {"Metal2", "Metal3"}


def lef_faults(size, pins, obstructions):
    """Faults of the abstract's layers, as text."""
    faults = []
    outline = (0.0, 0.0, size[0], size[1])
    if list(obstructions) != BLOCKED or any(obstructions[layer] != [outline] for layer in BLOCKED):
        faults.append(f"obstructions on {list(obstructions)}, not the outline on each of {BLOCKED}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin_use, shapes = pins.get(supply, (None, {}))
        if pin_use != use or list(shapes) != ["TopMetal1"] or not shapes["TopMetal1"]:
            faults.append(f"{supply} is {pin_use} with shapes on {list(shapes)}, not {use} on TopMetal1 alone")
    off_layer = []
    inside = []
    for name, (use, shapes) in pins.items():
        if name in SUPPLIES:
            continue
        if use != "SIGNAL" or not shapes or set(shapes) - SIGNAL_LAYERS:
            off_layer.append(name)
        for rects in shapes.values():
            for left, bottom, right, top in rects:
                if left > 0 and bottom > 0 and right < size[0] and top < size[1]:
                    inside.append(name)
    if off_layer:
        faults.append(f"{len(off_layer)} signal pins are not on {sorted(SIGNAL_LAYERS)} alone, such as {off_layer[0]}")
    if inside:
        faults.append(f"{len(inside)} signal pin shapes do not reach the outline, such as one of {inside[0]}")
    layers = {layer for _, shapes in pins.values() for layer in shapes} | set(obstructions)
    if layers & {"TopVia2", "TopMetal2"}:
        faults.append(f"shapes on {sorted(layers & {'TopVia2', 'TopMetal2'})}")
    return faults


# GDS layers of the kit's layer map: TopMetal1 drawn, and TopVia2 and TopMetal2 of any datatype
TOP_METAL1 = (126, 0)
ABOVE = (133, 134)


def gds_view(path, supply_rects):
    """Outline of the layout, and its TopMetal1 outside the supply pins and shapes above, in um2."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "jsf":
        raise ValueError(f"top cells {[cell.name for cell in tops]}")
    top = tops[0]
    box = top.dbbox()

    unit = layout.dbu
    pins = db.Region()
    for left, bottom, right, upper in supply_rects:
        pins.insert(db.Box(round(left / unit), round(bottom / unit), round(right / unit), round(upper / unit)))
    index = layout.find_layer(*TOP_METAL1)
    outside = (db.Region() if index is None else db.Region(top.begin_shapes_rec(index))) - pins
    above = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in ABOVE:
            above += db.Region(top.begin_shapes_rec(index))
    return (box.left, box.bottom, box.width(), box.height()), outside.area() * unit * unit, above.area() * unit * unit


# Port arcs of each model against the block
# The models take every pin at an ideal edge with the SDC's loads, so both sides are timed under the
# SDC without its drivers. The clock-to-output tables interpolate the last driver's own load table
# where the block times the extracted net to the pin: on run 15's layout that differs by 0.0020 ns at
# most, and 5 ps covers it. A typical model checked as fast differs by 0.23 ns at the median.
TOLERANCE_NS = 0.005
INTERFACES = [("pix_in", ("pix_in_",)), ("pix_out", ("pix_out_",)), ("ring", ("ring_in_", "ring_out_", "ring_rst_n")),
              ("bist", ("bist_",)), ("scan", ("scan_in", "scan_out")), ("reset", ("rst_n",))]
# Reset inputs have no port delay in the SDC: each is released into its own clock's domain.
RESET_CLOCKS = {"rst_n": "clk", "ring_rst_n": "ring_clk"}
ARCS_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views_arcs.tcl")


def interface_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for interface, names in INTERFACES:
        if any(base == name or name.endswith("_") and base.startswith(name) for name in names):
            return interface
    return None


def sdc_statements(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


# Commands of the hand-off SDC that the comparison keeps, sets aside, or moves to the drivers pass
KEPT = {"create_clock", "set_propagated_clock", "set_case_analysis", "set_load", "set_max_delay", "set_false_path"}
SET_ASIDE = {"current_design", "set_input_delay", "set_output_delay", "set_timing_derate", "set_clock_uncertainty"}


def comparison_sdc(sdc_path, arcs, folder, label):
    """The mode's SDC without drivers, port delays, derates and uncertainty, plus an input or output
    delay of 0 on each sampled port; and the drivers alone."""
    kept = []
    drivers = []
    for statement in sdc_statements(sdc_path):
        command = statement.split()[0]
        if re.search(r"\bget_(pins|cells|nets)\b", statement) and command not in SET_ASIDE:
            raise ValueError(f"{sdc_path} names a point inside the block: {statement[:80]}")
        if command in KEPT:
            kept.append(statement)
        elif command == "set_driving_cell":
            drivers.append(statement)
        elif command not in SET_ASIDE:
            raise ValueError(f"{sdc_path} has a command that the comparison does not know: {command}")
    delays = set()
    for kind, port, edge, clock in arcs:
        command = "set_output_delay" if kind == "output" else "set_input_delay"
        delays.add(f"{command} 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
    comparison = os.path.join(folder, f"compare_{label}.sdc")
    with open(comparison, "w") as handle:
        handle.write("\n".join(kept + sorted(delays)) + "\n")
    driven = os.path.join(folder, f"drivers_{label}.sdc")
    with open(driven, "w") as handle:
        handle.write("\n".join(drivers) + "\n")
    return comparison, driven, len(drivers)


def port_clocks(sdc_path):
    clocks = dict(RESET_CLOCKS)
    for statement in sdc_statements(sdc_path):
        match = re.match(r"set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{(\S+)\}\]$", statement)
        if match:
            clocks[match.group(2)] = match.group(1)
    return clocks


def model_figures(cell):
    """Each arc's figure in a model: setup and hold constraints, and clock-to-output delay at its lightest load."""
    figures = {}
    for port, pin in pins_of(cell).items():
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}.get(timing.attributes.get("timing_type"))
            for table in timing.groups:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                if kind and edge:
                    figures[(kind, port, edge)] = first_value(table)
    return figures


def sample(netlist, figures):
    """Ports of every interface: each single port, the ends of each bus, and the ports with the model's
    smallest and largest figure of each kind."""
    chosen = set()
    buses = {}
    for port in netlist.ports:
        if interface_of(port) is None:
            continue
        match = re.match(r"(.*)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            chosen.add(port)
    for bus, bits in buses.items():
        chosen.add(f"{bus}[{min(bits)}]")
        chosen.add(f"{bus}[{max(bits)}]")
    groups = {}
    for (kind, port, edge), value in figures.items():
        if interface_of(port):
            groups.setdefault((interface_of(port), kind, edge), []).append((value, port))
    for values in groups.values():
        chosen.add(min(values)[1])
        chosen.add(max(values)[1])
    return sorted(chosen)


def wrapper(netlist, path):
    """A top with the block's ports around one instance of the model."""
    declarations = {}
    for port, direction in netlist.ports.items():
        match = re.match(r"(.*)\[(\d+)\]$", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        entry = declarations.setdefault(name, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module jsf_top ({', '.join(declarations)});"]
    for name, (direction, bits) in declarations.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append("  jsf model (")
    lines.append(",\n".join(f"    .{name}({name})" for name in declarations) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


ARC_LINE = re.compile(r"^(bare|driven) (setup|hold|output) \{?([^\s{}]+)\}? (rise|fall) (\w+) (\S+)$")


def run_arcs(label, folder, environment):
    """One openroad session of check_views_arcs.tcl; its arcs by pass, kind, port and edge."""
    out = os.path.join(folder, f"{label}.arcs")
    log = os.path.join(folder, f"{label}.log")
    environment = dict(os.environ, JSF_OUT=out, **environment)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", ARCS_TCL], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, text=True, timeout=1200)
    text = open(log).read()
    complaints = [line for line in text.splitlines() if re.match(r"\[(WARNING|ERROR)", line) or line.startswith("Error")]
    if result.returncode != 0 or complaints or not os.path.isfile(out):
        raise ValueError(f"{label}: exit {result.returncode}, {complaints[:2]} (log {log})")
    arcs = {}
    lines = open(out).read().splitlines()
    if lines[-1:] != ["end"]:
        raise ValueError(f"{label}: the arcs end early")
    for line in lines[:-1]:
        match = ARC_LINE.match(line)
        if not match:
            raise ValueError(f"{label}: unread line {line}")
        value = None if match.group(6) == "none" else float(match.group(6))
        arcs[match.groups()[:3] + (match.group(4),)] = value
    return arcs


def check_arcs(folder, netlist):
    """Holds each mode's model at each corner to the block's own timing on sampled port arcs."""
    libraries = {corner: os.environ.get(f"JSF_LIBS_{corner}", "").split() for corner in CORNERS}
    tech = os.environ.get("JSF_TECH_LEF", "")
    cells = os.environ.get("JSF_CELL_LEFS", "").split()
    absent = [path for path in [tech] + cells + sum(libraries.values(), []) if not os.path.isfile(path)]
    if not tech or not cells or any(not paths for paths in libraries.values()) or absent:
        fail(f"arcs: JSF_TECH_LEF, JSF_CELL_LEFS and JSF_LIBS_CORNER must name the kit's files (absent: {absent[:2]})")
        return
    scratch = tempfile.mkdtemp(prefix="views_arcs_")
    failures_before = len(failures)
    top = os.path.join(scratch, "jsf_top.v")
    wrapper(netlist, top)

    # Sessions: the block and the model of each mode at each corner
    jobs = {}
    plans = {}
    for mode in MODES:
        clocks = port_clocks(os.path.join(folder, f"jsf_{mode}.sdc"))
        for corner in CORNERS:
            model = os.path.join(folder, f"jsf_{mode}_{corner}.lib")
            library = parse_liberty(open(model).read())
            ports = sample(netlist, model_figures([group for group in library.groups if group.kind == "cell"][0]))
            unclocked = [port for port in ports if port not in clocks]
            if unclocked:
                fail(f"arcs {mode} {corner}: no clock for {unclocked[:4]} in jsf_{mode}.sdc")
                continue
            arcs = [(kind, port, edge, clocks[port]) for port in ports
                    for kind in (("output",) if netlist.ports[port] == "output" else ("setup", "hold"))
                    for edge in ("rise", "fall")]
            arcs_path = os.path.join(scratch, f"{mode}_{corner}.txt")
            with open(arcs_path, "w") as handle:
                handle.write("".join(f"{kind} {{{port}}} {edge} {clock}\n" for kind, port, edge, clock in arcs))
            sdc, drivers, driver_count = comparison_sdc(os.path.join(folder, f"jsf_{mode}.sdc"), arcs, scratch, f"{mode}_{corner}")
            common = {"JSF_LIBS": " ".join(libraries[corner]), "JSF_SDC": sdc, "JSF_DRIVERS": drivers, "JSF_ARCS": arcs_path}
            jobs[(mode, corner, "block")] = dict(common, JSF_LEFS=" ".join([tech] + cells), JSF_VERILOG=os.path.join(folder, "jsf.v"),
                                                 JSF_TOP="jsf", JSF_SPEF=os.path.join(folder, f"jsf_{corner}.spef"))
            jobs[(mode, corner, "model")] = dict(common, JSF_LEFS=" ".join([tech] + cells + [os.path.join(folder, "jsf.lef")]),
                                                 JSF_LIBS=f"{common['JSF_LIBS']} {model}", JSF_VERILOG=top, JSF_TOP="jsf_top", JSF_SPEF="")
            plans[(mode, corner)] = (len(ports), driver_count)

    # Four sessions at a time
    with ThreadPoolExecutor(max_workers=4) as pool:
        futures = {key: pool.submit(run_arcs, "_".join(key), scratch, environment) for key, environment in jobs.items()}
    results = {}
    for key, future in futures.items():
        try:
            results[key] = future.result()
        except Exception as error:
            fail(f"arcs {key[0]} {key[1]} {key[2]}: {error}")

    # Differences
    for (mode, corner), (port_count, driver_count) in plans.items():
        block = results.get((mode, corner, "block"))
        model = results.get((mode, corner, "model"))
        if block is None or model is None:
            continue
        if set(block) != set(model):
            fail(f"arcs {mode} {corner}: the sessions wrote different arcs")
            continue
        compared = []
        one_sided = []
        driven = []
        pathless = 0
        for key in sorted(block):
            pass_name, kind, port, edge = key
            if block[key] is None and model[key] is None:
                pathless += pass_name == "bare"
                continue
            if block[key] is None or model[key] is None:
                if pass_name == "bare":
                    one_sided.append(f"{port} {kind} {edge} ({'model' if block[key] is None else 'block'} alone)")
                continue
            difference = model[key] - block[key]
            (compared if pass_name == "bare" else driven).append((abs(difference), port, kind, edge, block[key], model[key]))
        over = sorted((item for item in compared if item[0] > TOLERANCE_NS), reverse=True)
        if one_sided or over or not compared:
            fail(f"arcs {mode} {corner}: {len(over)} of {len(compared)} sampled arcs differ by more than {TOLERANCE_NS} ns, "
                 f"{len(one_sided)} are in one of block and model alone"
                 + "".join(f"; {port} {kind} {edge}: block {value:.4f}, model {figure:.4f} ns" for _, port, kind, edge, value, figure in over[:3])
                 + "".join(f"; {text}" for text in one_sided[:3]))
        else:
            worst = max(compared)
            passed(f"arcs {mode} {corner}: {len(compared)} arcs of {port_count} sampled ports, the model within "
                   f"{worst[0]:.4f} ns of the block (largest at {worst[1]} {worst[2]} {worst[3]}), "
                   f"{pathless} more with a path in neither")
        if driven:
            worst = max(driven)
            print(f"NOTE  arcs {mode} {corner}: with the SDC's {driver_count} drivers, on every input and clock, the block is up to "
                  f"{worst[0]:.4f} ns from the model, at {worst[1]} {worst[2]} {worst[3]} "
                  f"(block {worst[4]:.4f}, model {worst[5]:.4f} ns)")

    # Sessions' files stay for a look where the arcs failed.
    if len(failures) == failures_before:
        shutil.rmtree(scratch)
    else:
        print(f"NOTE  arcs: sessions' SDC, arcs and logs are in {scratch}")


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/views"
    names = ["jsf.gds", "jsf.lef", "jsf.v", "jsf_power.v", "jsf_scan_chains.txt"]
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

    # Netlists
    netlist = read_netlist(path("jsf.v"))
    power = read_netlist(path("jsf_power.v"))
    ports = set(netlist.ports)
    faults = compare_netlists(netlist, power)
    if faults:
        fail("jsf_power.v: " + "; ".join(faults))
    else:
        passed(f"jsf_power.v has jsf.v's {len(netlist.instances)} instances with the same signal pins, "
               f"{len(power.instances) - len(netlist.instances)} more without any, and VDD and VSS on every instance")

    # Abstract: ports, layers and outline
    size, lef_pins, obstructions = lef_macro(path("jsf.lef"))
    if set(lef_pins) - SUPPLIES == ports and SUPPLIES <= set(lef_pins):
        passed(f"jsf.lef has the netlist's {len(ports)} ports and VDD and VSS")
    else:
        fail(f"jsf.lef pins differ from the netlist: {sorted((set(lef_pins) - SUPPLIES) ^ ports)[:8]}, supplies {sorted(set(lef_pins) & SUPPLIES)}")
    faults = lef_faults(size, lef_pins, obstructions)
    if faults:
        fail("jsf.lef: " + "; ".join(faults))
    else:
        passed(f"jsf.lef blocks {BLOCKED[0]} to {BLOCKED[-1]} whole, has VDD and VSS on TopMetal1 alone, "
               f"signal pins on {' and '.join(sorted(SIGNAL_LAYERS))} at the edge, and nothing above TopMetal1")
    supply_rects = [rect for supply in SUPPLIES for rect in lef_pins[supply][1].get("TopMetal1", [])]
    (left, bottom, width, height), outside, above = gds_view(path("jsf.gds"), supply_rects)
    if abs(left) < 1e-3 and abs(bottom) < 1e-3 and abs(width - size[0]) < 1e-3 and abs(height - size[1]) < 1e-3:
        passed(f"jsf.lef size {size[0]} x {size[1]} um is the GDS outline")
    else:
        fail(f"jsf.lef size {size} against the GDS outline {left}, {bottom}, {width} x {height}")
    if outside == 0 and above == 0:
        passed("jsf.gds draws TopMetal1 inside the LEF's supply pins alone, and nothing on TopVia2 or TopMetal2")
    else:
        fail(f"jsf.gds: {outside:.3f} um2 of TopMetal1 outside the LEF's supply pins, {above:.3f} um2 on TopVia2 and TopMetal2")

    # Scan chains: eight, every flop an instance of the netlist
    instances = set(netlist.instances)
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

    # Models against the block's own timing
    check_arcs(folder, netlist)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"check stopped: {error}")
    print("VIEWS FAIL" if failures else "VIEWS PASS")
    sys.exit(1 if failures else 0)
