#!/usr/bin/env python3
"""Global routing guides of the clock trunk nets: met1 and met2 only as pin access.

Run inside OpenROAD: openroad -python -exit -no_init scripts/trunk_guides.py --odb 5_1_grt.odb --guide route.guide
"""

import argparse
import os
import sys
from collections import Counter, defaultdict

import odb

from clock_trunks import pin_boxes, trunks

LOW_LAYERS = ("met1", "met2")


def read_guides(path, tech):
    if not os.path.isfile(path):
        sys.exit(f"trunk_guides: no guide file {path}")
    guides = defaultdict(list)
    net = None
    state = "name"
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if state == "name" and len(fields) == 1 and fields[0] not in ("(", ")"):
                net = fields[0]
                state = "open"
            elif state == "open" and fields == ["("]:
                state = "box"
            elif state == "box" and fields == [")"]:
                state = "name"
            elif state == "box" and parsed_box(fields, tech):
                guides[net].append((*(int(value) for value in fields[:4]), fields[4]))
            else:
                sys.exit(f"trunk_guides: {path}:{number}: unparsed line: {line.rstrip()}")
    if state != "name":
        sys.exit(f"trunk_guides: {path} ends inside the guides of {net}")
    return guides


def parsed_box(fields, tech):
    if len(fields) != 5 or tech.findLayer(fields[4]) is None:
        return False
    try:
        xl, yl, xh, yh = (int(value) for value in fields[:4])
    except ValueError:
        return False
    return xl <= xh and yl <= yh


# Pin access overlaps or touches a pin of the net, ungrown, because the pin's own gcell always overlaps the pin.
def pin_access(box, pins):
    return any(box[0] <= pin[2] and box[2] >= pin[0] and box[1] <= pin[3] and box[3] >= pin[1] for pin in pins)


def failure(name, box, units):
    corners = f"({box[0] / units:.2f}, {box[1] / units:.2f}) to ({box[2] / units:.2f}, {box[3] / units:.2f})"
    return f"{name} has a {box[4]} guide at {corners}, away from its pins"


# The stray guide goes to the gcell, among the die corners, edge middles and
# centre, that is farthest from every pin of the net.
def add_stray(path, out, block, net):
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("trunk_guides: the database has no gcell grid")
    xs = grid.getGridX()
    ys = grid.getGridY()
    candidates = [(xs[i], ys[j], xs[i + 1], ys[j + 1])
                  for i in (0, len(xs) // 2, len(xs) - 2) for j in (0, len(ys) // 2, len(ys) - 2)]
    pins = pin_boxes(net)

    def gap(box):
        return min(max(pin[0] - box[2], box[0] - pin[2], pin[1] - box[3], box[1] - pin[3]) for pin in pins)

    stray = (*max(candidates, key=gap), "met2")
    name = net.getName()

    current = None
    with open(path) as text, open(out, "w") as copy:
        for line in text:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in ("(", ")"):
                current = fields[0]
            if current == name and fields == [")"]:
                copy.write(" ".join(str(value) for value in stray) + "\n")
            copy.write(line)
    units = block.getDbUnitsPerMicron()
    print(f"trunk_guides: wrote {out} with a met2 guide {gap(stray[:4]) / units:.1f} um from the pins of {name}")
    print(f"expected: FAIL: {failure(name, stray, units)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--add-stray", metavar="COPY", help="write a bad copy of the guide file and stop")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"trunk_guides: no database {args.odb}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"trunk_guides: cannot read {args.odb}")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    guides = read_guides(args.guide, db.getTech())

    nets = trunks(block)
    if not nets:
        sys.exit("trunk_guides: no trunk nets found, so the tree is missing")

    # The database and the guides must come from the same run.
    strangers = [name for name in guides if block.findNet(name) is None]
    if strangers:
        sys.exit(f"trunk_guides: {len(strangers)} nets of {args.guide} are not in {args.odb}, first {strangers[0]}")
    missing = [net.getName() for net in nets if net.getName() not in guides]
    if missing:
        sys.exit(f"trunk_guides: {args.guide} has no guides for {len(missing)} trunk nets, first {missing[0]}")

    if args.add_stray:
        add_stray(args.guide, args.add_stray, block, nets[0])
        return

    failures = []
    low_count = 0
    print(f"{'net':60s} guides by layer, then met1 and met2 guides away from pins")
    for net in sorted(nets, key=lambda n: n.getName()):
        name = net.getName()
        pins = pin_boxes(net)
        layers = Counter(box[4] for box in guides[name])
        away = [box for box in guides[name] if box[4] in LOW_LAYERS and not pin_access(box, pins)]
        low_count += sum(layers[layer] for layer in LOW_LAYERS)
        failures += [failure(name, box, units) for box in away]
        summary = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        print(f"{name:60s} {summary}, {len(away)} away")

    print(f"trunk_guides: {len(nets)} trunk nets, {low_count} met1 and met2 guides")
    for line in failures:
        print(f"FAIL: {line}")
    if failures:
        print(f"trunk_guides: {len(failures)} met1 and met2 guides away from pins")
        sys.exit(1)
    print("trunk_guides: every met1 and met2 guide of a trunk net is pin access")


if __name__ == "__main__":
    main()
