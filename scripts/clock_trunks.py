#!/usr/bin/env python3
"""Clock trunk report: every clock net above the leaves (any clock net that drives a working
repeater or clock gate of the tree), its layers and widths.

Run inside OpenROAD: openroad -python -exit -no_init scripts/clock_trunks.py --odb DB
"""

import argparse
import re
import sys
from collections import defaultdict

import odb

CLOCK_PORTS = ["clk", "lite_clk", "bypass_clk"]
RULE = "clock_trunk"
TRUNK_LAYERS = {"met3": 0.60, "met4": 0.60}
REPEATER = re.compile(r"^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkinvlp|clkdlybuf4s\d+)_\d+$")
GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
# Wires below met3 are allowed only as pin access, inside this reach of a pin.
PIN_REACH_UM = 1.5


def drives_on(iterm):
    """A repeater or clock gate input whose output reaches a load, unlike a dummy load of the tree builder."""
    if not iterm.isInputSignal():
        return False
    inst = iterm.getInst()
    master = inst.getMaster().getName()
    pin = iterm.getMTerm().getName()
    if REPEATER.match(master) and pin == "A":
        outputs = [output for output in inst.getITerms() if output.isOutputSignal()]
    elif GATE.match(master) and pin == "CLK":
        outputs = [inst.findITerm("GCLK")]
    else:
        return False
    for output in outputs:
        if output.getNet() is not None:
            if any(load.isInputSignal() for load in output.getNet().getITerms()):
                return True
    return False


def network(block):
    """Nets from the clock ports through repeaters and clock gates, in order found."""
    nets = {}
    queue = []
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"clock_trunks: clock port {port} is missing or unconnected")
        queue.append(bterm.getNet())
    while queue:
        net = queue.pop(0)
        if net.getName() in nets:
            continue
        nets[net.getName()] = net
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            following = None
            if REPEATER.match(master) and pin == "A":
                following = next((o.getNet() for o in inst.getITerms() if o.isOutputSignal()), None)
            elif GATE.match(master) and pin == "CLK":
                following = inst.findITerm("GCLK").getNet()
            if following is not None:
                queue.append(following)
    return list(nets.values())


def trunks(block):
    result = []
    for net in network(block):
        if any(drives_on(iterm) for iterm in net.getITerms()):
            result.append(net)
    return result


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def near_pin(shape, boxes, reach):
    return any(shape.xMin() >= box[0] - reach and shape.xMax() <= box[2] + reach
               and shape.yMin() >= box[1] - reach and shape.yMax() <= box[3] + reach for box in boxes)


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"clock_trunks: cannot read {args.odb}")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    reach = round(PIN_REACH_UM * units)

    nets = trunks(block)
    if not nets:
        sys.exit("clock_trunks: no trunk nets found, so the tree is missing")

    failures = []
    print(f"{'net':60s} {'rule':12s} layers (um of wire at width um)")
    for net in sorted(nets, key=lambda n: n.getName()):
        name = net.getName()
        rule = net.getNonDefaultRule()
        rule_name = rule.getName() if rule is not None else "-"
        if rule_name != RULE:
            failures.append(f"{name} has rule {rule_name}, not {RULE}")

        wire = net.getWire()
        if wire is None:
            failures.append(f"{name} is not routed")
            print(f"{name:60s} {rule_name:12s} unrouted")
            continue

        lengths = defaultdict(float)
        boxes = pin_boxes(net)
        for shape in wire_shapes(wire):
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            width = min(shape.getDX(), shape.getDY()) / units
            length = max(shape.getDX(), shape.getDY()) / units
            lengths[(layer, round(width, 3))] += length
            where = f"({shape.xMin() / units:.2f}, {shape.yMin() / units:.2f})"
            if layer in TRUNK_LAYERS:
                if abs(width - TRUNK_LAYERS[layer]) > 0.001:
                    failures.append(f"{name} has a {width:.3f} um wire on {layer} at {where}")
            elif not near_pin(shape, boxes, reach):
                failures.append(f"{name} runs {length:.2f} um on {layer} at {where}, away from its pins")

        summary = ", ".join(f"{layer} {length:.1f} at {width:.2f}"
                            for (layer, width), length in sorted(lengths.items()))
        print(f"{name:60s} {rule_name:12s} {summary}")

    print(f"clock_trunks: {len(nets)} trunk nets")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"clock_trunks: {len(failures)} deviations")
        sys.exit(1)
    print("clock_trunks: every trunk net is on met3 and met4 at 0.60 um under clock_trunk")


if __name__ == "__main__":
    main()
