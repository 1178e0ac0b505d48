"""Markers of the strict antenna deck (scripts/antenna_strict.sh), a line per gate, and the verdict.

    antenna_markers.py REPORT.lyrdb [GDS]

With the GDS, each marker names the cell instance of the top that holds it.
"""
import re
import sys
import xml.etree.ElementTree as tree

# Rules of the deck: the poly and contact ratios, the cumulative metal and via
# ratios without and with a diode, the diode size and wells
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{kind}_{layer}" for kind in "be" for layer in LAYERS]
         + [f"Ant.{kind}_{via}" for kind in "df" for via in VIAS])
RATIO = {layer: ("m1_ratio" if index == 0 else f"sum_m1_{short}")
         for index, (layer, short) in enumerate(zip(LAYERS, ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]))}
RATIO.update({via: ("sum_v1" if index == 0 else f"sum_v1_{short}")
              for index, (via, short) in enumerate(zip(VIAS, ["v1", "v2", "v3", "v4", "tv1", "tv2"]))})


def fail(message):
    print(f"FAIL  strict antenna: {message}")
    sys.exit(1)


def polygon_box(text):
    points = [tuple(float(value) for value in point.split(","))
              for point in re.match(r"polygon: \((.*)\)$", text).group(1).split(";")]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def instances(gds):
    """Top cell's instances with their boxes in um, from the GDS."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    found = []
    for instance in top.each_inst():
        box = instance.dbbox()
        found.append((box, layout.cell(instance.cell_index).name))
    return found


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: antenna_markers.py REPORT.lyrdb [GDS]")
    try:
        root = tree.parse(sys.argv[1]).getroot()
    except (OSError, tree.ParseError) as error:
        fail(f"report not read: {error}")

    # Every rule of the deck must stand in the report
    categories = {element.findtext("name") for element in root.iter("category")
                  if element.findtext("name")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"rules missing from the report: {', '.join(missing)}")

    # Markers by gate
    gates = {}
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        values = [value.text for value in item.iter("value")]
        shapes = [value for value in values if value.startswith("polygon: ")]
        if rule not in RULES or len(shapes) != 1:
            fail(f"marker not understood: {rule} {values[:1]}")
        figures = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                figures[match.group(1)] = float(match.group(2))
            elif not value.startswith("polygon: "):
                fail(f"value not understood in {rule}: {value}")
        key = (item.findtext("cell"), polygon_box(shapes[0]))
        gates.setdefault(key, []).append((rule, figures))

    if not gates:
        print(f"PASS  strict antenna: no marker in {len(RULES)} rules")
        return

    # A line for each gate: its first rule over the limit and its largest ratio
    placed = instances(sys.argv[2]) if len(sys.argv) == 3 else []
    print(f"{'cell':<36} {'gate box (um)':<40} {'first over':<16} {'ratio':>8} {'largest':>8}  instance")
    for (cell, box), markers in sorted(gates.items(), key=lambda entry: entry[0][1]):
        rule, figures = markers[0]
        name = rule.split("_", 1)[-1] if "_" in rule else None
        ratio = figures.get(RATIO.get(name), float("nan"))
        largest = max(figures.get(RATIO.get(marker_rule.split("_", 1)[-1]), float("nan"))
                      for marker_rule, _ in markers if "_" in marker_rule) if name else float("nan")
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        holders = [master for outline, master in placed
                   if outline.left <= x <= outline.right and outline.bottom <= y <= outline.top]
        corners = f"{box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}"
        print(f"{cell:<36} {corners:<40} {rule:<16} {ratio:8.1f} {largest:8.1f}  {' '.join(holders) or '-'}")
    fail(f"{len(gates)} gates over the limit ({sum(len(markers) for markers in gates.values())} markers)")


if __name__ == "__main__":
    main()
