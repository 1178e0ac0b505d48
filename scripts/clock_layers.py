# Wire length by layer of the clock nets with a non-default rule: openroad -python -exit scripts/clock_layers.py DATABASE.odb
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
total = {}
nets = 0
for net in block.getNets():
    if net.getNonDefaultRule() is None or net.isSpecial():
        continue
    nets += 1
    wire = net.getWire()
    if wire is None:
        continue
    it = odb.dbWirePathItr()
    it.begin(wire)
    while True:
        path = odb.dbWirePath()
        if not it.getNextPath(path):
            break
        while True:
            shape = odb.dbWirePathShape()
            if not it.getNextShape(shape):
                break
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            total[layer] = total.get(layer, 0) + max(box.getDX(), box.getDY()) / 1000.0
s = sum(total.values())
print("nets", nets)
for layer in sorted(total):
    print(f"{layer:10s} {total[layer]:10.0f} um {100 * total[layer] / s:5.1f}%")
