#!/usr/bin/env python3
"""Fold early and late derates into the delays of an SDF written by OpenSTA.

With --arcs, the IOPATH entries of each instance, input and output pin in
the arc table (flow/backend/view_fold.tcl) are written from the table, one
entry for each input edge, in place of write_sdf's entries, which give one
value per output edge for each arc set and so can't tell two arc sets
between the same pins apart.
"""

import argparse
import re
import sys
from pathlib import Path

TRIPLET = re.compile(r"\(([-\d.eE+]*):([-\d.eE+]*):([-\d.eE+]*)\)")


def fail(message):
    sys.exit(f"derate_sdf: {message}")


def pair(text):
    try:
        early, late = (float(value) for value in text.split(","))
    except ValueError:
        fail(f"expected EARLY,LATE, not {text}")
    return early, late


def scale(line, early, late, early_only):
    def one(match):
        low, typical, high = match.groups()
        if typical:
            fail(f"a typical value in {line.strip()}")
        if early_only:
            high = low
            late_factor = early
        else:
            late_factor = late
        low = f"{float(low) * early:.5f}" if low else ""
        high = f"{float(high) * late_factor:.5f}" if high else ""
        return f"({low}::{high})"
    scaled = TRIPLET.sub(one, line)
    if re.search(r"\([-\d.eE+]+\)", scaled):
        fail(f"a value other than a triplet in {line.strip()}")
    return scaled


IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s")


def plain_name(name):
    """An instance name without SDF or Tcl escapes."""
    return name.replace("\\", "")


def read_arcs(path):
    """The arc table: {(instance, from, to): [IOPATH lines]}."""
    if not path.is_file():
        fail(f"missing arc table {path}")
    arcs = {}
    with path.open() as table:
        for number, row in enumerate(table, 1):
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[3] not in ("posedge", "negedge"):
                fail(f"{path}:{number}: unparsed row {row.strip()}")
            instance, source, sink, edge = fields[:4]
            values = fields[4:]
            for value in values:
                if value:
                    try:
                        float(value)
                    except ValueError:
                        fail(f"{path}:{number}: {value} is not a delay")
            triples = []
            for low, high in (values[0:2], values[2:4]):
                if bool(low) != bool(high):
                    fail(f"{path}:{number}: a delay without its pair")
                triples.append(f"({low}::{high})" if low else "()")
            arcs.setdefault((instance, source, sink), []).append(
                f"    (IOPATH ({edge} {source}) {sink} {triples[0]} {triples[1]})\n")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--net", required=True, type=pair, help="EARLY,LATE for interconnect")
    parser.add_argument("--cell", required=True, type=pair, help="EARLY,LATE for every cell")
    parser.add_argument("--cell-type", action="append", default=[], metavar="NAME=EARLY,LATE",
                        help="factors for the instances of one library cell")
    parser.add_argument("--early-only", action="store_true",
                        help="give the late delays the early values too, for a model of the earliest paths")
    parser.add_argument("--arcs", type=Path, required=True,
                        help="arc table of the pin pairs that need an entry for each input edge")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    arguments = parser.parse_args()

    cell_types = {}
    for item in arguments.cell_type:
        name, _, factors = item.partition("=")
        cell_types[name] = pair(factors)

    if not arguments.source.is_file():
        fail(f"missing {arguments.source}")
    arcs = read_arcs(arguments.arcs)
    written = set()
    entries = {}
    counts = {"INTERCONNECT": 0, "IOPATH": 0}
    factors = arguments.cell
    instance = None
    timescale = None
    depth = 0
    skipping = None
    with arguments.source.open() as source, arguments.target.open("w") as target:
        for line in source:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "(TIMESCALE":
                timescale = line.split(None, 1)[1].strip().rstrip(")").strip()
            if word == "(INSTANCE":
                instance = plain_name(line.split(None, 1)[1].strip().rstrip(")").strip())
            if word == "(IOPATH":
                match = IOPATH.match(line.strip())
                if not match:
                    fail(f"unparsed line {line.strip()}")
                key = (instance, plain_name(match.group(1)), plain_name(match.group(2)))
                entries[key] = entries.get(key, 0) + 1
                if key in arcs:
                    # The table's entries go where write_sdf's first one was.
                    if key in written:
                        continue
                    written.add(key)
                    for entry in arcs[key]:
                        target.write(scale(entry, *factors, arguments.early_only))
                        counts["IOPATH"] += 1
                    continue
            # Timing checks are left to the libraries, since the grade set
            # derates no check.
            if skipping is None and word == "(TIMINGCHECK":
                skipping = depth
            if word == "(CELLTYPE":
                name = re.search(r'"([^"]+)"', line)
                if not name:
                    fail(f"unparsed line {line.strip()}")
                factors = cell_types.get(name.group(1), arguments.cell)
            if word == "(INTERCONNECT":
                line = scale(line, *arguments.net, arguments.early_only)
                counts["INTERCONNECT"] += 1
            elif word == "(IOPATH":
                line = scale(line, *factors, arguments.early_only)
                counts["IOPATH"] += 1
            # OpenROAD's flat instance names hold the hierarchy divider, which
            # read_sdf finds only unescaped (with -unescaped_dividers).
            line = line.replace("\\/", "/")
            depth += line.count("(") - line.count(")")
            if skipping is not None:
                if depth <= skipping:
                    skipping = None
                continue
            target.write(line)
    if depth != 0:
        fail(f"unbalanced parentheses in {arguments.source}")
    if timescale != "1ns":
        fail(f"{arguments.source} has the timescale {timescale}, and the arc table is in ns")
    shared = sorted(key for key, count in entries.items() if count > 1 and key not in arcs)
    if shared:
        instance, source, sink = shared[0]
        fail(f"{len(shared)} pin pairs have more than one IOPATH and no row in the arc table, "
             f"the first {instance} {source} to {sink}")
    missing = sorted(set(arcs) - written)
    if missing:
        instance, source, sink = missing[0]
        fail(f"{len(missing)} pin pairs of the arc table have no IOPATH in {arguments.source}, "
             f"the first {instance} {source} to {sink}")
    if not counts["INTERCONNECT"] or not counts["IOPATH"]:
        fail(f"{arguments.source} has {counts['INTERCONNECT']} interconnect and {counts['IOPATH']} cell delays")
    print(f"derate_sdf: {counts['IOPATH']} cell and {counts['INTERCONNECT']} interconnect delays derated into "
          f"{arguments.target}, {len(written)} pin pairs of them from the arc table")


if __name__ == "__main__":
    main()
