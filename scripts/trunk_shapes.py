#!/usr/bin/env python3
"""Trunk wire comparison: the wire shapes of every clock trunk net in two databases.

For each trunk net (as scripts/clock_trunks.py finds them) the shapes of its wire are
listed in both databases; the script prints how many nets are unrouted, kept shape for
shape, changed or rerouted, and the shape counts before and after.
It exits 1 when a trunk net of the first database has no wire in the second or when
either database cannot be read, and with --same also when a trunk net is unrouted in the
first database or its wire differs in the second.

Run inside OpenROAD: openroad -python -exit -no_init scripts/trunk_shapes.py --before A --after B
"""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_trunks import trunks, wire_shapes  # noqa: E402


def shapes_by_net(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"trunk_shapes: cannot read {path}")
    block = db.getChip().getBlock()
    result = {}
    for net in trunks(block):
        wire = net.getWire()
        if wire is None:
            result[net.getName()] = None
            continue
        shapes = set()
        for shape in wire_shapes(wire):
            layer = shape.getTechLayer().getName() if not shape.isVia() else "via"
            name = shape.getTechVia().getName() if shape.isVia() and shape.getTechVia() else ""
            shapes.add((layer, name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        result[net.getName()] = shapes
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--same", action="store_true", help="every trunk wire must be kept shape for shape")
    args = parser.parse_args()
    before = shapes_by_net(args.before)
    after = shapes_by_net(args.after)
    if not before:
        sys.exit("trunk_shapes: no trunk nets in the first database")
    kept = changed = lost = unrouted = 0
    shapes_before = shapes_after = common = 0
    for name, old in sorted(before.items()):
        new = after.get(name)
        if old is None:
            unrouted += 1
            continue
        if new is None:
            lost += 1
            print(f"trunk_shapes: {name} has no wire in {args.after}")
            continue
        shapes_before += len(old)
        shapes_after += len(new)
        common += len(old & new)
        if old == new:
            kept += 1
        else:
            changed += 1
            print(f"trunk_shapes: {name} {len(old)} shapes, {len(new)} after, {len(old & new)} alike")
    print(f"trunk_shapes: {len(before)} trunk nets; unrouted before {unrouted}, kept {kept}, changed {changed}, "
          f"without wire after {lost}")
    print(f"trunk_shapes: shapes before {shapes_before}, after {shapes_after}, alike {common}")
    if lost or (args.same and (changed or unrouted)):
        sys.exit(1)


if __name__ == "__main__":
    main()
