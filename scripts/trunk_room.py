"""Width probe, step one: horizontal met3 trunk segments of at least 12 um with 2.5 um of free met3 above them.

A trial script of attempt seven (runs/r23_trunk_hold.rst); the flow does not run it.
Run inside OpenROAD: openroad -python -exit -no_init scripts/trunk_room.py ODB
"""
import sys, os
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
from clock_trunks import trunks, wire_shapes
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
m3 = db.getTech().findLayer("met3")
shapes = []  # every met3 box of any net, wires and special wires
for net in block.getNets():
    w = net.getWire()
    if w is not None:
        for s in wire_shapes(w):
            if s.isVia():
                v = s.getTechVia() or s.getVia()
                if v is not None and m3 in (v.getBottomLayer(), v.getTopLayer()):
                    shapes.append((s.xMin(), s.yMin(), s.xMax(), s.yMax()))
                continue
            if s.getTechLayer() == m3:
                shapes.append((s.xMin(), s.yMin(), s.xMax(), s.yMax()))
    for sw in net.getSWires():
        for b in sw.getWires():
            if b.isVia():
                shapes.append((b.xMin() - 1000, b.yMin() - 1000, b.xMax() + 1000, b.yMax() + 1000))
            elif b.getTechLayer() == m3:
                shapes.append((b.xMin(), b.yMin(), b.xMax(), b.yMax()))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        b = inst.getBBox()
        shapes.append((b.xMin(), b.yMin(), b.xMax(), b.yMax()))
print("met3 boxes", len(shapes))
found = 0
for net in trunks(block):
    w = net.getWire()
    if w is None:
        continue
    for s in wire_shapes(w):
        if s.isVia() or s.getTechLayer() != m3:
            continue
        if s.yMax() - s.yMin() != 600 or s.xMax() - s.xMin() < 12000:
            continue
        yc = (s.yMin() + s.yMax()) // 2
        x1, x2 = s.xMin() + 3000, s.xMax() - 3000
        # room: 2.5 um above the wire's centre line along x1-1..x2+1
        qx1, qx2, qy1, qy2 = x1 - 1500, x2 + 1500, yc + 300, yc + 2500
        clash = [b for b in shapes if b[0] < qx2 and b[2] > qx1 and b[1] < qy2 and b[3] > qy1]
        if not clash:
            print(f"candidate {net.getName()} yc={yc} x1={x1} x2={x2} seg={s.xMin()},{s.yMin()},{s.xMax()},{s.yMax()}")
            found += 1
            if found >= 8:
                sys.exit(0)
