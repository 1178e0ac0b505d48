# Floorplan picture of a database: SRAMs, macro channels, units by name and by netlist neighbours, clock trunk and taps
# openroad -python -exit scripts/layout_picture.py DATABASE.odb PICTURE.png [WIDTH] [CONGESTION.rpt]
import re
import struct
import sys
import zlib

import numpy
import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
congestion_path = sys.argv[4] if len(sys.argv) > 4 else None

# Units: first component of the instance name (a trailing _ matches a prefix), description, colour
units = [
    ("u_in", "input buffer", (31, 119, 180)),
    ("u_edge", "Sobel classifier", (255, 127, 14)),
    ("u_codewin", "code window", (44, 160, 44)),
    ("u_trace", "run tracer", (214, 39, 40)),
    ("u_fit", "segment fitter", (148, 103, 189)),
    ("u_pixwin", "pixel window", (23, 190, 207)),
    ("u_blend", "blender", (227, 119, 194)),
    ("u_out", "output stage", (140, 86, 75)),
    ("u_lhc", "read crossbar", (188, 189, 34)),
    ("g_memory", "SRAM registers", (40, 40, 150)),
    ("u_codesched", "code schedule", (255, 187, 120)),
    ("u_pixsched", "pixel schedule", (0, 100, 60)),
    ("u_ctrl", "frame control", (120, 60, 140)),
    ("u_ring", "ring node", (255, 152, 150)),
    ("u_cdc", "crossings", (110, 70, 20)),
    ("u_rst_", "synchronizers", (0, 200, 120)),
    ("u_icg_", "clock gates", (250, 210, 0)),
    ("jsf", "BIST read-out", (130, 0, 60)),
]
unassigned = len(units)
clock_tree = len(units) + 1
colours = [colour for _, _, colour in units] + [(220, 220, 220), (70, 70, 70)]
white = (255, 255, 255)
ink = (0, 0, 0)
core_colour = (244, 244, 244)
channel_colour = (255, 238, 200)
macro_colour = (252, 252, 252)
overflow_colour = (255, 0, 255)

# 5 x 9 glyphs, row 7 and 8 below the base line
font_rows = """
  |..... ..... ..... ..... ..... ..... ..... ..... .....
0 |.###. #...# #..## #.#.# ##..# #...# .###. ..... .....
1 |..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###. ..... .....
2 |.###. #...# ....# ...#. ..#.. .#... ##### ..... .....
3 |##### ...#. ..#.. ...#. ....# #...# .###. ..... .....
4 |...#. ..##. .#.#. #..#. ##### ...#. ...#. ..... .....
5 |##### #.... ####. ....# ....# #...# .###. ..... .....
6 |..##. .#... #.... ####. #...# #...# .###. ..... .....
7 |##### ....# ...#. ..#.. .#... .#... .#... ..... .....
8 |.###. #...# #...# .###. #...# #...# .###. ..... .....
9 |.###. #...# #...# .#### ....# ...#. .##.. ..... .....
A |.###. #...# #...# ##### #...# #...# #...# ..... .....
B |####. #...# #...# ####. #...# #...# ####. ..... .....
C |.###. #...# #.... #.... #.... #...# .###. ..... .....
D |###.. #..#. #...# #...# #...# #..#. ###.. ..... .....
E |##### #.... #.... ####. #.... #.... ##### ..... .....
F |##### #.... #.... ####. #.... #.... #.... ..... .....
G |.###. #...# #.... #.### #...# #...# .#### ..... .....
H |#...# #...# #...# ##### #...# #...# #...# ..... .....
I |.###. ..#.. ..#.. ..#.. ..#.. ..#.. .###. ..... .....
J |..### ...#. ...#. ...#. ...#. #..#. .##.. ..... .....
K |#...# #..#. #.#.. ##... #.#.. #..#. #...# ..... .....
L |#.... #.... #.... #.... #.... #.... ##### ..... .....
M |#...# ##.## #.#.# #.#.# #...# #...# #...# ..... .....
N |#...# #...# ##..# #.#.# #..## #...# #...# ..... .....
O |.###. #...# #...# #...# #...# #...# .###. ..... .....
P |####. #...# #...# ####. #.... #.... #.... ..... .....
Q |.###. #...# #...# #...# #.#.# #..#. .##.# ..... .....
R |####. #...# #...# ####. #.#.. #..#. #...# ..... .....
S |.#### #.... #.... .###. ....# ....# ####. ..... .....
T |##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#.. ..... .....
U |#...# #...# #...# #...# #...# #...# .###. ..... .....
V |#...# #...# #...# #...# #...# .#.#. ..#.. ..... .....
W |#...# #...# #...# #.#.# #.#.# #.#.# .#.#. ..... .....
X |#...# #...# .#.#. ..#.. .#.#. #...# #...# ..... .....
Y |#...# #...# .#.#. ..#.. ..#.. ..#.. ..#.. ..... .....
Z |##### ....# ...#. ..#.. .#... #.... ##### ..... .....
a |..... ..... .###. ....# .#### #...# .#### ..... .....
b |#.... #.... #.##. ##..# #...# #...# ####. ..... .....
c |..... ..... .###. #.... #.... #...# .###. ..... .....
d |....# ....# .##.# #..## #...# #...# .#### ..... .....
e |..... ..... .###. #...# ##### #.... .###. ..... .....
f |..##. .#..# .#... ###.. .#... .#... .#... ..... .....
g |..... ..... .#### #...# #...# #...# .#### ....# .###.
h |#.... #.... #.##. ##..# #...# #...# #...# ..... .....
i |..#.. ..... .##.. ..#.. ..#.. ..#.. .###. ..... .....
j |...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..
k |#.... #.... #..#. #.#.. ##... #.#.. #..#. ..... .....
l |.##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###. ..... .....
m |..... ..... ##.#. #.#.# #.#.# #.#.# #.#.# ..... .....
n |..... ..... #.##. ##..# #...# #...# #...# ..... .....
o |..... ..... .###. #...# #...# #...# .###. ..... .....
p |..... ..... ####. #...# #...# #...# ####. #.... #....
q |..... ..... .#### #...# #...# #...# .#### ....# ....#
r |..... ..... #.##. ##..# #.... #.... #.... ..... .....
s |..... ..... .###. #.... .###. ....# ####. ..... .....
t |.#... .#... ###.. .#... .#... .#..# ..##. ..... .....
u |..... ..... #...# #...# #...# #..## .##.# ..... .....
v |..... ..... #...# #...# #...# .#.#. ..#.. ..... .....
w |..... ..... #...# #...# #.#.# #.#.# .#.#. ..... .....
x |..... ..... #...# .#.#. ..#.. .#.#. #...# ..... .....
y |..... ..... #...# #...# #...# #...# .#### ....# .###.
z |..... ..... ##### ...#. ..#.. .#... ##### ..... .....
_ |..... ..... ..... ..... ..... ..... ..... ##### .....
. |..... ..... ..... ..... ..... .##.. .##.. ..... .....
, |..... ..... ..... ..... ..... .##.. .##.. ..#.. .#...
: |..... .##.. .##.. ..... .##.. .##.. ..... ..... .....
- |..... ..... ..... ##### ..... ..... ..... ..... .....
( |...#. ..#.. .#... .#... .#... ..#.. ...#. ..... .....
) |.#... ..#.. ...#. ...#. ...#. ..#.. .#... ..... .....
[ |.###. .#... .#... .#... .#... .#... .###. ..... .....
] |.###. ...#. ...#. ...#. ...#. ...#. .###. ..... .....
* |..... ..#.. #.#.# .###. #.#.# ..#.. ..... ..... .....
% |##... ##..# ...#. ..#.. .#... #..## ...## ..... .....
/ |..... ....# ...#. ..#.. .#... #.... ..... ..... .....
"""
font = {}
for line in font_rows.strip("\n").split("\n"):
    character, rows = line[0], line[3:].split()
    font[character] = numpy.array([[cell == "#" for cell in row] for row in rows])


def text(image, x, y, string, colour, size=2):
    for index, character in enumerate(string):
        glyph = numpy.kron(font[character], numpy.ones((size, size), dtype=bool))
        left = x + index * 6 * size
        image[y:y + glyph.shape[0], left:left + glyph.shape[1]][glyph] = colour


def text_width(string, size=2):
    return len(string) * 6 * size - size


def rectangle(image, x0, y0, x1, y1, colour, line=0):
    x0, x1 = max(0, min(x0, x1)), min(image.shape[1], max(x0, x1))
    y0, y1 = max(0, min(y0, y1)), min(image.shape[0], max(y0, y1))
    if line == 0:
        image[y0:y1, x0:x1] = colour
        return
    image[y0:y0 + line, x0:x1] = colour
    image[y1 - line:y1, x0:x1] = colour
    image[y0:y1, x0:x0 + line] = colour
    image[y0:y1, x1 - line:x1] = colour


database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
scale = (die.xMax() - die.xMin()) / width
plan_height = int((die.yMax() - die.yMin()) / scale) + 1


def pixel(x, y):
    return int((x - die.xMin()) / scale), plan_height - 1 - int((y - die.yMin()) / scale)


def corners(x_min, y_min, x_max, y_max):
    x0, y1 = pixel(x_min, y_min)
    x1, y0 = pixel(x_max, y_max)
    return x0, y0, x1, y1


# Top-level nets and the unit whose output port drives them, from the port connections of the RTL
with open("rtl/jsf.sv") as source:
    top_source = re.sub(r"//.*", "", source.read())
driven_by = {}
for name in re.findall(r"^\s*(\w+)(?:\[[^\]]*\])*\s*<=", top_source, re.M):
    driven_by[name] = "jsf"
connections = r"((?:[^()]|\([^()]*\))*)"
blocks = []
for found in re.finditer(r"\bbegin\s*:\s*(\w+)|\bbegin\b|\bend\b|\b(jsf_\w+)\s*(?:#\s*\(" + connections + r"\)\s*)?(u_\w+)\s*\(" + connections + r"\);", top_source):
    if found.group(0).startswith("begin"):
        blocks.append(found.group(1))
    elif found.group(0) == "end":
        blocks.pop()
    else:
        with open(f"rtl/{found.group(2)}.sv") as source:
            outputs = set(re.findall(r"^\s*output\b.*?(\w+)\s*,?\s*(?://.*)?$", source.read(), re.M))
        generate = [label for label in blocks if label]
        instance = generate[0] if generate else found.group(4)
        for port, net in re.findall(r"\.(\w+)\s*\(\s*(\w+)", found.group(5)):
            if port in outputs:
                driven_by[net] = instance
if set(driven_by.values()) == {"jsf"}:
    sys.exit("error: no unit instance found in rtl/jsf.sv")


def unit_of(name):
    first = re.match(r"[^.\\$]*", name).group(0)
    if "." not in name:
        first = driven_by.get(first, "")
    for index, (prefix, _, _) in enumerate(units):
        if first == prefix or (prefix.endswith("_") and first.startswith(prefix)):
            return index
    return unassigned


# Cells by unit: instance name, else the name of the net that the cell drives
unknown = set()
placed = []
units_of_cells = []
kinds_of_cells = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.isFiller() or master.getType() != "CORE" or not instance.isPlaced():
        continue
    name = instance.getName()
    unit = unit_of(name)
    if unit == unassigned and ("." in name or "$_" in name):
        unknown.add(re.match(r"[^.\\$]*", name).group(0))
    kind = "instance name"
    if unit == unassigned:
        kind = "output net name"
        outputs = [iterm.getNet() for iterm in instance.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        unit = next((unit for unit in (unit_of(net.getName()) for net in outputs) if unit != unassigned), unassigned)
    if unit == unassigned:
        if re.match(r"(clkbuf|clkload|clknet|clock_|delaybuf)", name) or any(net.getSigType() == "CLOCK" for net in outputs):
            kind = "clock tree"
            unit = clock_tree
        elif re.match(r"(place|wire|hold|fanout|rebuffer|load_slew|max_cap|input|output|split|scan_)\d*", name):
            kind = "flow buffers"
        elif re.match(r"_\d+_", name):
            kind = "synthesis, no name"
        else:
            kind = "other"
    placed.append(instance)
    units_of_cells.append(unit)
    kinds_of_cells.append(kind)
total = len(placed)

# SRAMs vote for their unit, so that the buffers between the BIST ports and the SRAMs get one, but are not drawn as cells
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        unit = unit_of(instance.getName())
        if unit == unassigned:
            unknown.add(re.match(r"[^.\\$]*", instance.getName()).group(0))
        placed.append(instance)
        units_of_cells.append(unit)
        kinds_of_cells.append("macro")
if unknown:
    sys.exit(f"error: no unit for the hierarchical or register names {', '.join(sorted(unknown))}")

# Neighbours: cells and SRAMs that share a signal net.
# Nets of more than 30 pins, such as enables and resets, would join unrelated units, so we skip them.
largest_net = 30
index_of = {instance.getId(): index for index, instance in enumerate(placed)}
neighbours = [set() for _ in placed]
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.getITermCount() + net.getBTermCount() > largest_net:
        continue
    pins = {index_of[iterm.getInst().getId()] for iterm in net.getITerms() if iterm.getInst().getId() in index_of}
    for pin in pins:
        neighbours[pin].update(pins)
for index, near in enumerate(neighbours):
    near.discard(index)
neighbours = [sorted(near) for near in neighbours]

# Label propagation: each unnamed cell and flow buffer takes the unit of most of its assigned neighbours.
# Waves first assign cells outwards from the named cells, each wave reading the units of the wave before.
# Sweeps in database order then repeat until no cell changes. They end because each change raises the number
# of neighbour pairs with the same unit. A tie keeps the cell's unit, else takes the first unit of the table.
free = [index for index, kind in enumerate(kinds_of_cells) if kind in ("flow buffers", "synthesis, no name", "other")]


def majority(index):
    votes = numpy.bincount([units_of_cells[near] for near in neighbours[index]], minlength=len(colours))[:unassigned]
    current = units_of_cells[index]
    if votes.max() == 0 or (current < unassigned and votes[current] == votes.max()):
        return current
    return int(votes.argmax())


waves = 0
while True:
    changes = [(index, majority(index)) for index in free if units_of_cells[index] == unassigned]
    changes = [(index, unit) for index, unit in changes if unit != unassigned]
    if not changes:
        break
    waves += 1
    for index, unit in changes:
        units_of_cells[index] = unit

sweeps = 0
changed = True
while changed:
    sweeps += 1
    changed = False
    for index in free:
        unit = majority(index)
        if unit != units_of_cells[index]:
            units_of_cells[index] = unit
            changed = True

# Cells for the plan
kinds = {kind: kinds_of_cells.count(kind) for kind in ("instance name", "output net name", "clock tree", "flow buffers", "synthesis, no name", "other")}
by_neighbours = sum(1 for index in free if units_of_cells[index] < unassigned)
cells = []
for instance, unit in zip(placed[:total], units_of_cells):
    box = instance.getBBox()
    x, y = pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    cells.append((unit, min(max(y, 0), plan_height - 1), min(max(x, 0), width - 1), box.getDX() * box.getDY() / micron ** 2))
members = numpy.bincount([cell[0] for cell in cells], minlength=len(colours))

# Cell area by unit in each pixel, summed over the pixel's neighbours, coloured by the largest
area = numpy.zeros((len(colours), plan_height, width))
unit_index, row_index, column_index, cell_area = (numpy.array(values) for values in zip(*cells))
numpy.add.at(area, (unit_index, row_index, column_index), cell_area)
padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
area = sum(padded[:, 1 + dy:1 + dy + plan_height, 1 + dx:1 + dx + width] for dy in (-1, 0, 1) for dx in (-1, 0, 1))
occupied = area.sum(axis=0) > 0
largest = area.argmax(axis=0)

# Macros and the channels between them: gaps of at least 40 um between neighbouring macros
macros = sorted((instance.getBBox() for instance in block.getInsts() if instance.getMaster().isBlock()), key=lambda box: box.xMin())
channels = []
for west, east in zip(macros, macros[1:]):
    if east.xMin() - west.xMax() >= 40 * micron:
        channels.append((west.xMax(), max(west.yMin(), east.yMin()), east.xMin(), core.yMax()))

# Plan: core, channels, cells
legend_top = plan_height + 8
rows_of_legend = (len(units) + 2 + 1) // 2 + 5
image = numpy.zeros((legend_top + rows_of_legend * 24 + 12, width, 3), dtype=numpy.uint8)
image[:] = white
plan = image[:plan_height]
core_box = corners(core.xMin(), core.yMin(), core.xMax(), core.yMax())
rectangle(plan, *core_box, core_colour)
for channel in channels:
    rectangle(plan, *corners(*channel), channel_colour)
plan[occupied] = numpy.array(colours, dtype=numpy.uint8)[largest[occupied]]
rectangle(plan, *core_box, (120, 120, 120), 1)

# Channel widths
for channel in channels:
    x0, y0, x1, y1 = corners(*channel)
    rectangle(plan, x0, y0, x1, y1, ink, 1)
    label = f"{(channel[2] - channel[0]) / micron:.0f}"
    rectangle(plan, (x0 + x1) // 2 - 20, y0 + 6, (x0 + x1) // 2 + 20, y0 + 52, channel_colour)
    text(plan, (x0 + x1 - text_width(label)) // 2, y0 + 8, label, ink)
    text(plan, (x0 + x1 - text_width("um")) // 2, y0 + 30, "um", ink)

# SRAMs: pixel memories first, then code memories
with open("rtl/jsf_video_pkg.sv") as source:
    pixel_macros = int(re.search(r"PIXEL_MACROS\s*=\s*(\d+)", source.read()).group(1))
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        box = instance.getBBox()
        x0, y0, x1, y1 = corners(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        rectangle(plan, x0, y0, x1, y1, macro_colour)
        rectangle(plan, x0, y0, x1, y1, ink, 2)
        index = re.search(r"\d+", instance.getName()).group(0)
        role = "code" if int(index) >= pixel_macros else "pixel"
        middle = (x0 + x1) // 2
        text(plan, middle - text_width("SRAM") // 2, (y0 + y1) // 2 - 34, "SRAM", ink)
        text(plan, middle - text_width(index) // 2, (y0 + y1) // 2 - 10, index, ink)
        text(plan, middle - text_width(role) // 2, (y0 + y1) // 2 + 14, role, ink)

# Clock trunk, H-tree and taps, joined from each buffer to its driver
trunk = [instance for instance in block.getInsts() if re.fullmatch(r"clock_(trunk_\w+|h[12]_\d+)", instance.getName())]
taps = [instance for instance in block.getInsts() if re.fullmatch(r"clock_tap_\d+_(west|east|channel)", instance.getName())]


def centre(box):
    return pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def source_of(instance):
    # Back through the balancing delay cells to the trunk buffer or port before them
    marked = {mark.getName() for mark in trunk + taps}
    for _ in range(20):
        net = next(iterm.getNet() for iterm in instance.getITerms() if iterm.isInputSignal())
        for bterm in net.getBTerms():
            return bterm.getBBox()
        instance = next(iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal())
        if instance.getName() in marked:
            break
    return instance.getBBox()


def span(x0, y0, x1, y1):
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


lines = []
for instance in trunk + taps:
    (x0, y0), (x1, y1) = centre(source_of(instance)), centre(instance.getBBox())
    lines.append(span(x0 - 1, y0 - 1, x1 + 2, y0 + 2))
    lines.append(span(x1 - 1, y0 - 1, x1 + 2, y1 + 2))
trunk_marks = [centre(instance.getBBox()) for instance in trunk]
tap_marks = [centre(instance.getBBox()) for instance in taps]


def trunk_mark(image, x, y):
    rectangle(image, x - 4, y - 4, x + 5, y + 5, ink)


def tap_mark(image, x, y):
    rectangle(image, x - 6, y - 6, x + 7, y + 7, ink)
    rectangle(image, x - 3, y - 3, x + 4, y + 4, white)


# Names of the larger units at their densest spot clear of the clock marks
def window_sum(plane, half):
    sums = numpy.pad(plane, ((half + 1, half), (half + 1, half))).cumsum(0).cumsum(1)
    size = 2 * half + 1
    return sums[size:, size:] - sums[:-size, size:] - sums[size:, :-size] + sums[:-size, :-size]


taken = lines + [(x - 7, y - 7, x + 7, y + 7) for x, y in trunk_marks + tap_marks]
for index in sorted(range(len(units)), key=lambda index: -members[index]):
    prefix = units[index][0]
    if members[index] < 150 or prefix in ("g_memory", "jsf"):
        continue
    middle_y, middle_x = numpy.unravel_index(window_sum(area[index], 12).argmax(), (plan_height, width))
    label_width = text_width(prefix) + 8
    for shift_x, shift_y in sorted(((x, y) for x in range(-90, 91, 3) for y in range(-60, 61, 3)), key=lambda shift: shift[0] ** 2 + shift[1] ** 2):
        x = min(max(middle_x + shift_x, label_width // 2 + 1), width - label_width)
        y = min(max(middle_y + shift_y, 12), plan_height - 12)
        box = (x - label_width // 2, y - 11, x + label_width - label_width // 2, y + 11)
        if all(box[2] < other[0] or box[0] > other[2] or box[3] < other[1] or box[1] > other[3] for other in taken):
            break
    taken.append(box)
    rectangle(plan, *box, white)
    rectangle(plan, *box, colours[index], 2)
    text(plan, box[0] + 4, box[1] + 3, prefix, ink)

# Clock marks on top
for line in lines:
    rectangle(plan, *line, ink)
for x, y in trunk_marks:
    trunk_mark(plan, x, y)
for x, y in tap_marks:
    tap_mark(plan, x, y)

# Global-routing overflow from the router's congestion report, one mark per entry
marks = 0
if congestion_path:
    with open(congestion_path) as report:
        for line in report:
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                x0, y0, x1, y1 = corners(*(float(value) * micron for value in found.groups()))
                rectangle(plan, x0, y0, x1 + 1, y1 + 1, overflow_colour)
                marks += 1

# Legend: how cells got their unit, units with their share of the cells, then the marks
def share(count):
    return f"{100 * count / total:.1f}%"


def unit_label(prefix):
    return prefix + "*" if prefix.endswith("_") else prefix + "[*]" if prefix.startswith("g_") else prefix


grey = members[unassigned]
header = [
    f"{block.getName()}, {'/'.join(database_path.split('/')[-2:])}: {total} cells",
    "unnamed cells take the unit of most of their neighbours",
    f"unit by name {share(kinds['instance name'])}, by net name {share(kinds['output net name'])}, by neighbours {share(by_neighbours)}, none {share(grey)}",
]
for number, line in enumerate(header):
    text(image, 8, legend_top + number * 24, line, ink)
entries = [(colours[index], f"{unit_label(prefix):<12}{description}", members[index]) for index, (prefix, description, _) in enumerate(units)]
entries.append((colours[unassigned], f"{'':<12}no unit", members[unassigned]))
entries.append((colours[clock_tree], f"{'':<12}clock tree", members[clock_tree]))
column_width = width // 2
entries_top = legend_top + len(header) * 24 + 4
for number, (colour, label, count) in enumerate(entries):
    x = 8 + (number % 2) * column_width
    y = entries_top + (number // 2) * 24
    rectangle(image, x, y, x + 16, y + 16, colour)
    rectangle(image, x, y, x + 16, y + 16, ink, 1)
    text(image, x + 24, y, label, ink)
    text(image, x + column_width - 16 - text_width(share(count)), y, share(count), ink)
y = entries_top + ((len(entries) + 1) // 2) * 24
trunk_mark(image, 16, y + 8)
text(image, 32, y, "clock trunk, H-tree buffer", ink)
tap_mark(image, 8 + column_width + 8, y + 8)
text(image, 8 + column_width + 24, y, "clock tap", ink)
rectangle(image, 8, y + 24, 24, y + 40, channel_colour)
rectangle(image, 8, y + 24, 24, y + 40, ink, 1)
text(image, 32, y + 24, "macro channel, width in um", ink)
if congestion_path:
    rectangle(image, 8 + column_width, y + 24, 24 + column_width, y + 40, overflow_colour)
    text(image, 8 + column_width + 24, y + 24, f"overflow, {marks} entries", ink)
image = image[:y + 48]

# PNG without an imaging library
raw = b"".join(b"\x00" + row.tobytes() for row in image)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"wrote {picture_path}: {image.shape[1]} x {image.shape[0]}, {len(macros)} macros, {len(channels)} channels"
      + f" ({', '.join(f'{(channel[2] - channel[0]) / micron:.1f}' for channel in channels)} um), {len(trunk)} trunk and H-tree buffers, {len(taps)} taps")
print(f"cells {total}: " + ", ".join(f"{kind} {count}" for kind, count in kinds.items()))
print(f"unit by instance name {kinds['instance name']} ({share(kinds['instance name'])}), by output net name {kinds['output net name']} ({share(kinds['output net name'])}),"
      + f" by neighbours {by_neighbours} ({share(by_neighbours)}) after {waves} waves and {sweeps} sweeps, clock tree {members[clock_tree]} ({share(members[clock_tree])}), none {grey} ({share(grey)})")
by_name = numpy.bincount([units_of_cells[index] for index in range(total) if kinds_of_cells[index] in ("instance name", "output net name")], minlength=len(colours))
print(f"  {'unit':<12} {'':<22} {'cells':>6} {'share':>6} {'by name':>8} {'by neighbours':>14}")
for index, (prefix, description, _) in enumerate(units):
    print(f"  {unit_label(prefix):<12} {description:<22} {members[index]:6d} {share(members[index]):>6} {by_name[index]:8d} {members[index] - by_name[index]:14d}")
print(f"  {'':<12} {'no unit':<22} {grey:6d} {share(grey):>6}")
print(f"  {'':<12} {'clock tree':<22} {members[clock_tree]:6d} {share(members[clock_tree]):>6}")
