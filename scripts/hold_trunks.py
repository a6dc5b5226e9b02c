#!/usr/bin/env python3
"""Trunk wires held for the signal route, and given back.

The detailed router reads a regular wire at the layer's default width, so
a 0.60 um trunk wire reads as 0.30 um wide; it lays a routed net again
once markers stay on it; and before it writes back it destroys every
regular wire that is not FIXED (run r23). The trunk nets are those of
scripts/clock_trunks.py.

  shadow    each trunk net's wire is encoded again, shape for shape, with
            wire type FIXED, so that the router neither lays it again nor
            writes over it, and its guides are removed; a net of no pins,
            pqr_trunk_shadow, marked special, carries one special box for
            every shape of every trunk wire at its true size, which the
            router reads box by box. (Run r23: with the trunk nets
            themselves special the router's write-back of pin access
            stopped, DRT-0300 or a segmentation fault.)
  unshadow  pqr_trunk_shadow goes, every trunk wire is ROUTED again, and each
            trunk net takes back its guides from GUIDES_ODB (the database
            before shadow): the ECO routes a trunk net again only if it has
            guides, and in run r24, where they were missing, it left 372
            trunk nets without a wire.

The script exits 1 when a trunk net has no wire.
Run inside OpenROAD: openroad -python -exit -no_init scripts/hold_trunks.py MODE IN_ODB OUT_ODB [GUIDES_ODB]
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_trunks import trunks  # noqa: E402


def shape_list(wire):
    """(kind, layer or via, box or point) of every shape of a wire."""
    out = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                # the via's origin: the path point it stands at
                out.append(("via", via, (path_shape.point.getX(), path_shape.point.getY()),
                            (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
            else:
                out.append(("box", shape.getTechLayer(), None,
                            (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return out


def add_boxes(swire, wire):
    boxes = vias = 0
    for kind, what, point, box in shape_list(wire):
        if kind == "via":
            odb.dbSBox_create(swire, what, point[0], point[1], "NONE")
            vias += 1
        else:
            x1, y1, x2, y2 = box
            horizontal = (x2 - x1) > (y2 - y1) or (
                (x2 - x1) == (y2 - y1) and what.getDirection() == "HORIZONTAL")
            direction = odb.dbSBox.HORIZONTAL if horizontal else odb.dbSBox.VERTICAL
            # a wire shape type other than NONE: the router reads the box
            # with truncated ends, at its true length
            odb.dbSBox_create(swire, what, x1, y1, x2, y2, "STRIPE", direction)
            boxes += 1
    return boxes, vias


SHADOW = "pqr_trunk_shadow"


def shadow(block):
    if block.findNet(SHADOW) is not None:
        sys.exit(f"hold_trunks: {SHADOW} exists already")
    net_shadow = odb.dbNet_create(block, SHADOW)
    net_shadow.setSpecial()
    swire = odb.dbSWire_create(net_shadow, "ROUTED")
    count = boxes = vias = 0
    for net in trunks(block):
        if net.getWire() is None:
            sys.exit(f"hold_trunks: {net.getName()} has no wire")
        b, v = add_boxes(swire, net.getWire())
        boxes += b
        vias += v
        reencode(net, "FIXED")
        net.clearGuides()
        count += 1
    print(f"hold_trunks: {count} trunk nets FIXED, shadowed by {SHADOW} ({boxes} boxes, {vias} vias), guides removed")


def copy_guides(block, source):
    """Guides of every trunk net of block, as source has them, flags included."""
    tech = block.getDb().getTech()
    count = 0
    for net in trunks(block):
        if list(net.getGuides()):
            sys.exit(f"hold_trunks: {net.getName()} has guides already")
        other = source.findNet(net.getName())
        if other is None or not list(other.getGuides()):
            sys.exit(f"hold_trunks: {net.getName()} has no guides in the guide database")
        for guide in other.getGuides():
            via_layer = guide.getViaLayer()
            new = odb.dbGuide_create(net, tech.findLayer(guide.getLayer().getName()),
                                     tech.findLayer(via_layer.getName()) if via_layer is not None else None,
                                     guide.getBox(), guide.isCongested())
            if guide.isConnectedToTerm():
                new.setIsConnectedToTerm(True)
            if guide.isJumper():
                new.setIsJumper(True)
            count += 1
    return count


def unshadow(block):
    net_shadow = block.findNet(SHADOW)
    if net_shadow is None:
        sys.exit(f"hold_trunks: no {SHADOW}")
    odb.dbNet_destroy(net_shadow)
    count = 0
    for net in trunks(block):
        if net.getWire() is None:
            sys.exit(f"hold_trunks: {net.getName()} has no wire")
        reencode(net, "ROUTED")
        count += 1
    print(f"hold_trunks: {SHADOW} removed, {count} trunk nets ROUTED again")


def shape_key(wire):
    return sorted((kind, what.getName(), point, box) for kind, what, point, box in shape_list(wire))


def reencode(net, wire_type):
    """Encodes the net's wire again with the wire type, and checks it shape for shape."""
    before = shape_key(net.getWire())
    encode(net, wire_type)
    if shape_key(net.getWire()) != before:
        sys.exit(f"hold_trunks: {net.getName()} changed shape on encoding")
    if wire_type_of(net) != wire_type:
        sys.exit(f"hold_trunks: {net.getName()} reads {wire_type_of(net)} after encoding")


def encode(net, wire_type):
    wire = net.getWire()
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    ops = []
    last = None
    op = dec.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op == odb.dbWireDecoder.PATH:
            ops.append(["PATH", dec.getLayer(), None])
        elif op == odb.dbWireDecoder.JUNCTION:
            ops.append(["JUNCTION", dec.getLayer(), None, dec.getJunctionValue()])
        elif op == odb.dbWireDecoder.SHORT:
            ops.append(["SHORT", dec.getLayer(), None, dec.getJunctionValue()])
        elif op == odb.dbWireDecoder.VWIRE:
            ops.append(["VWIRE", dec.getLayer(), None, dec.getJunctionValue()])
        elif op == odb.dbWireDecoder.RULE:
            ops[-1][2] = dec.getRule()
        elif op == odb.dbWireDecoder.POINT:
            point = tuple(dec.getPoint())
            last = point[:2]
            ops.append(["POINT", dec.getJunctionId(), point])
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = tuple(dec.getPoint_ext())
            last = point[:2]
            ops.append(["POINT_EXT", dec.getJunctionId(), point])
        elif op == odb.dbWireDecoder.VIA:
            ops.append(["VIA", dec.getJunctionId(), dec.getVia()])
        elif op == odb.dbWireDecoder.TECH_VIA:
            ops.append(["TECH_VIA", dec.getJunctionId(), dec.getTechVia()])
        elif op == odb.dbWireDecoder.RECT:
            # the decoder's rectangle is relative to the path's last point;
            # its absolute box is the wire's shape at this id
            shape = odb.dbShape()
            wire.getShape(dec.getJunctionId(), shape)
            ops.append(["RECT", dec.getJunctionId(), (shape.xMin() - last[0], shape.yMin() - last[1],
                                                      shape.xMax() - last[0], shape.yMax() - last[1])])
        elif op == odb.dbWireDecoder.ITERM:
            ops.append(["ITERM", dec.getITerm()])
        elif op == odb.dbWireDecoder.BTERM:
            ops.append(["BTERM", dec.getBTerm()])
        else:
            sys.exit(f"hold_trunks: {net.getName()}: wire opcode {op} not handled")
        op = dec.next()
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    ids = {}
    for item in ops:
        kind = item[0]
        if kind == "PATH":
            if item[2] is not None:
                enc.newPath(item[1], wire_type, item[2])
            else:
                enc.newPath(item[1], wire_type)
        elif kind in ("JUNCTION", "SHORT", "VWIRE"):
            junction = ids[item[3]]
            if kind == "JUNCTION":
                if item[2] is not None:
                    enc.newPath(junction, wire_type, item[2])
                else:
                    enc.newPath(junction, wire_type)
            elif kind == "SHORT":
                if item[2] is not None:
                    enc.newPathShort(junction, item[1], wire_type, item[2])
                else:
                    enc.newPathShort(junction, item[1], wire_type)
            else:
                if item[2] is not None:
                    enc.newPathVirtualWire(junction, item[1], wire_type, item[2])
                else:
                    enc.newPathVirtualWire(junction, item[1], wire_type)
        elif kind == "POINT":
            ids[item[1]] = enc.addPoint(*item[2])
        elif kind == "POINT_EXT":
            ids[item[1]] = enc.addPoint(*item[2])
        elif kind == "VIA":
            ids[item[1]] = enc.addVia(item[2])
        elif kind == "TECH_VIA":
            ids[item[1]] = enc.addTechVia(item[2])
        elif kind == "RECT":
            ids[item[1]] = enc.addRect(*item[2])
        elif kind == "ITERM":
            enc.addITerm(item[1])
        elif kind == "BTERM":
            enc.addBTerm(item[1])
    enc.end()


def wire_type_of(net):
    dec = odb.dbWireDecoder()
    dec.begin(net.getWire())
    dec.next()
    return dec.getWireType()


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: hold_trunks.py MODE IN_ODB OUT_ODB [GUIDES_ODB]")
    mode, src, dst = sys.argv[1:4]
    db = odb.dbDatabase.create()
    if odb.read_db(db, src) is None:
        sys.exit(f"hold_trunks: cannot read {src}")
    block = db.getChip().getBlock()
    if mode == "shadow":
        shadow(block)
    elif mode == "unshadow":
        if len(sys.argv) != 5:
            sys.exit("hold_trunks: unshadow needs GUIDES_ODB")
        unshadow(block)
        guide_db = odb.dbDatabase.create()
        if odb.read_db(guide_db, sys.argv[4]) is None:
            sys.exit(f"hold_trunks: cannot read {sys.argv[4]}")
        print(f"hold_trunks: {copy_guides(block, guide_db.getChip().getBlock())} guides of the trunk nets back")
    else:
        sys.exit(f"hold_trunks: unknown mode {mode}")
    odb.write_db(db, dst)


if __name__ == "__main__":
    main()
