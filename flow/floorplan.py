#!/usr/bin/env python3
"""Floorplan of pqr. The outline was sized at RTL freeze from that netlist and is
held; a later netlist is measured and its starting utilization reported."""

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_order  # noqa: E402

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_WIDTH, SRAM_HEIGHT = 683.1, 416.54
SRAM_COUNT = 7
CELL_LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"

SITE_WIDTH, ROW_HEIGHT = 0.46, 2.72
UTILIZATION = 0.45
ASPECT = 1.5
CORE_MARGIN_X, CORE_MARGIN_Y = 48 * SITE_WIDTH, 8 * ROW_HEIGHT

# Outline fixed at RTL freeze (88c9734): that netlist's standard cells and the
# seven SRAMs at 45% starting utilization, 3:2. The die it gives is the
# outline of the specification's area goal.
FROZEN_COMMIT = "88c9734"
FROZEN_CELL_AREA_UM2 = 485186.6
FROZEN_DIE_UM = (2916.4, 1958.4)

EDGE_INSET = 40.0
# The strip above the top SRAMs takes both top macros' read ports (dout1) and
# their capture registers. At 40 um it held the read-data nets to detours of
# 253 to 586 um (run r16, nine pins over their capacitance); the columns move
# down into the room below the bottom SRAMs to give it about 100 um.
TOP_STRIP = 100.0
HALO = 10.0
CORRIDOR = 200.0
CHANNEL = 60.0
# A top edge 0.8 um above a multiple of 6.9 um routed; 2.5 and 3.6 overflowed.
TOP_EDGE_STEP, TOP_EDGE_OFFSET = 6.9, 0.8

# SRAM columns, from top to bottom
WEST_COLUMN = ["u_mem_prev", "u_mem_weight0", "u_mem_weight1"]
EAST_COLUMN = ["u_mem_left", "u_mem_weight2", "u_mem_weight3"]
RATE = "u_mem_rate"
PIN_GAP = 20.0


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def top_edge_at_or_below(limit):
    return round(math.floor((limit - TOP_EDGE_OFFSET) / TOP_EDGE_STEP) * TOP_EDGE_STEP + TOP_EDGE_OFFSET, 3)


def top_edge_at_or_above(limit):
    return round(math.ceil((limit - TOP_EDGE_OFFSET) / TOP_EDGE_STEP) * TOP_EDGE_STEP + TOP_EDGE_OFFSET, 3)


def cell_areas():
    text = CELL_LIBERTY.read_text()
    areas = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{(.*?)^\s*area\s*:\s*([\d.]+)', text, re.M | re.S):
        areas[match.group(1)] = float(match.group(3))
    if not areas:
        sys.exit(f"floorplan.py: no cell areas in {CELL_LIBERTY}")
    return areas


def standard_cell_area(netlist):
    """Total area of the kit cells in the hierarchical netlist, the SRAMs aside."""
    areas = cell_areas()
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+|[\w$]+)\s*\(.*?^endmodule", netlist, re.M | re.S):
        instances = re.findall(r"^\s+(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\(", match.group(0), re.M)
        modules[match.group(1)] = [master for master, _ in instances]

    def area(module, trail=()):
        if module in trail:
            sys.exit(f"floorplan.py: module {module} instantiates itself")
        total, srams = 0.0, 0
        for master in modules[module]:
            if master == SRAM:
                srams += 1
            elif master in areas:
                total += areas[master]
            elif master in modules:
                inner, inner_srams = area(master, trail + (module,))
                total, srams = total + inner, srams + inner_srams
            else:
                sys.exit(f"floorplan.py: {master} in {module} is neither a kit cell nor a module")
        return total, srams

    top = "pqr"
    if top not in modules:
        sys.exit("floorplan.py: the netlist has no module pqr")
    total, srams = area(top)
    if srams != SRAM_COUNT:
        sys.exit(f"floorplan.py: the netlist has {srams} SRAMs, not {SRAM_COUNT}")
    return total


def plan(cell_area):
    core_area = (cell_area + SRAM_COUNT * SRAM_WIDTH * SRAM_HEIGHT) / UTILIZATION
    core_height = snap(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
    core_width = snap(core_height * ASPECT, SITE_WIDTH)
    x0, y0 = CORE_MARGIN_X, CORE_MARGIN_Y
    x1, y1 = round(x0 + core_width, 3), round(y0 + core_height, 3)
    die = [0.0, 0.0, round(x1 + CORE_MARGIN_X, 3), round(y1 + CORE_MARGIN_Y, 3)]

    # SRAM columns, top SRAM about TOP_STRIP below the core's top edge
    west_x = snap_up(x0 + EDGE_INSET, SITE_WIDTH)
    east_x = round(x1 - EDGE_INSET - SRAM_WIDTH, 3)
    east_x = round(x0 + math.floor((east_x - x0) / SITE_WIDTH) * SITE_WIDTH, 3)
    tops = [top_edge_at_or_below(y1 - TOP_STRIP)]
    tops.append(top_edge_at_or_below(tops[0] - SRAM_HEIGHT - CORRIDOR))
    tops.append(top_edge_at_or_below(tops[1] - SRAM_HEIGHT - CHANNEL))
    macros = {}
    for column, x, orientation in ((WEST_COLUMN, west_x, "MY"), (EAST_COLUMN, east_x, "R0")):
        for name, top in zip(column, tops):
            macros[name] = {"x": x, "y": round(top - SRAM_HEIGHT, 3), "orientation": orientation}

    # central region and RATE
    central = [round(west_x + SRAM_WIDTH, 3), y0, east_x, y1]
    rate_x = snap((central[0] + central[2] - SRAM_WIDTH) / 2, SITE_WIDTH)
    rate_top = top_edge_at_or_above(y0 + CHANNEL + SRAM_HEIGHT)
    macros[RATE] = {"x": rate_x, "y": round(rate_top - SRAM_HEIGHT, 3), "orientation": "R0"}
    lowest = min(macros[name]["y"] for name in WEST_COLUMN + EAST_COLUMN)
    if lowest < y0 + CHANNEL or central[2] - central[0] < SRAM_WIDTH + 2 * PIN_GAP:
        sys.exit(f"floorplan.py: a core of {core_width} x {core_height} um is too small for the SRAM columns")

    for macro in macros.values():
        macro["box"] = [macro["x"], macro["y"], round(macro["x"] + SRAM_WIDTH, 3), round(macro["y"] + SRAM_HEIGHT, 3)]

    # channels: the corridor between the top and middle SRAMs, then the lower channel
    corridor = [tops[1], round(tops[0] - SRAM_HEIGHT, 3)]
    channels = []
    for low, high in (corridor, [tops[2], round(tops[1] - SRAM_HEIGHT, 3)]):
        channels.append([x0, low, central[0], high])
        channels.append([central[2], low, x1, high])
    strips = [[x0, lowest, west_x, tops[0]], [round(east_x + SRAM_WIDTH, 3), lowest, x1, tops[0]]]
    rate_box = macros[RATE]["box"]
    below_rate = [rate_box[0], y0, rate_box[2], rate_box[1]]

    # pins
    left, right = central[0] + HALO + PIN_GAP, central[2] - HALO - PIN_GAP
    pins = {
        "north": [["top", left, right, pin_order.NORTH]],
        "south": [["bottom", left, rate_box[0] - PIN_GAP, pin_order.SOUTH_WEST],
                  ["bottom", rate_box[2] + PIN_GAP, right, pin_order.SOUTH_EAST]],
        "west": [["left", corridor[0] + HALO, corridor[1] - HALO, pin_order.WEST]],
        "east": [["right", corridor[0] + HALO, corridor[1] - HALO, pin_order.EAST]],
    }

    # bypass columns, centred on the corridor at the ends of the central region
    bypass = {
        "stage1": round(central[0] + HALO + 4 * SITE_WIDTH, 3),
        "stage2": round(central[2] - HALO - 4 * SITE_WIDTH, 3),
        "middle": round((corridor[0] + corridor[1]) / 2, 3),
    }

    if (die[2], die[3]) != FROZEN_DIE_UM:
        sys.exit(f"floorplan.py: the outline came out {die[2]} x {die[3]} um, not the frozen {FROZEN_DIE_UM}")

    return {
        "cell_area_um2": round(cell_area, 1),
        "frozen_commit": FROZEN_COMMIT,
        "die": die,
        "core": [x0, y0, x1, y1],
        "central": central,
        "corridor": corridor,
        "macros": macros,
        "halo": HALO,
        "soft_blockages": channels + strips + [below_rate],
        "pins": pins,
        "bypass": bypass,
        "edge_inset": EDGE_INSET,
        "utilization": UTILIZATION,
        "aspect": ASPECT,
    }


def area_tcl(geometry):
    die, core = geometry["die"], geometry["core"]
    return (
        "# Generated by flow/floorplan.py. Do not edit.\n\n"
        f"set ::env(DIE_AREA) {{{' '.join(f'{value:g}' for value in die)}}}\n"
        f"set ::env(CORE_AREA) {{{' '.join(f'{value:g}' for value in core)}}}\n"
    )


def pins_tcl(geometry):
    lines = ["# Generated by flow/floorplan.py from flow/pin_order.py. Do not edit.", ""]
    for edge, regions in geometry["pins"].items():
        lines.append(f"# {edge} edge")
        for side, start, end, groups in regions:
            count = sum(len(ports) for ports in groups.values())
            step = (end - start) / count
            position = start
            for name, ports in groups.items():
                stop = position + step * len(ports)
                lines.append(f"# {name}")
                lines.append(f"set_io_pin_constraint -group -order -region {side}:{position:.2f}-{stop:.2f} -pin_names {{")
                lines.extend(f"    {port}" for port in ports)
                lines.append("}")
                position = stop
        lines.append("")
    lines += [
        "place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks",
        "",
        "# Later sessions lose the constraints above, so the pins are fixed where they stand.",
        "foreach bterm [[ord::get_db_block] getBTerms] {",
        "    foreach bpin [$bterm getBPins] {",
        "        $bpin setPlacementStatus FIRM",
        "    }",
        "}",
        "",
    ]
    return "\n".join(lines)


def macros_tcl(geometry):
    lines = [
        "# Generated by flow/floorplan.py. Do not edit.",
        "",
        f"set sram_master {SRAM}",
        "",
        "# Each wrapper holds one macro. The wrapper may sit inside a unit, and a",
        "# generate loop names u_mem_weight0 as g_mem_weight[0].u_mem_weight.",
        "proc find_sram {wrapper} {",
        "    set found {}",
        "    foreach inst [[ord::get_db_block] getInsts] {",
        "        if {[[$inst getMaster] getName] ne $::sram_master} continue",
        "        set path [string map {\\\\ {}} [$inst getName]]",
        "        regsub -all {g_(\\w+)\\[(\\d+)\\]\\.u_\\1} $path {u_\\1\\2} path",
        "        if {[regexp \"(^|/)${wrapper}/\\[^/\\]+\\$\" $path]} {",
        "            lappend found $inst",
        "        }",
        "    }",
        "    if {[llength $found] != 1} {",
        "        error \"floorplan: [llength $found] SRAMs in a wrapper named $wrapper\"",
        "    }",
        "    return [lindex $found 0]",
        "}",
        "",
        "# SRAM columns and RATE",
    ]
    for name, macro in geometry["macros"].items():
        lines.append(f"set sram [find_sram {name}]")
        lines.append(f"place_macro -macro_name [$sram getName] -location {{{macro['x']:g} {macro['y']:g}}} "
                     f"-orientation {macro['orientation']} -exact")
        lines.append("$sram setPlacementStatus FIRM")
    halo = geometry["halo"]
    lines += ["", "# keep-outs"]
    for macro in geometry["macros"].values():
        x0, y0, x1, y1 = macro["box"]
        lines.append(f"create_blockage -region {{{x0 - halo:g} {y0 - halo:g} {x1 + halo:g} {y1 + halo:g}}}")
    lines += [
        "",
        "# The stock macro placer runs after this script and stops with MPL-0065 when",
        "# every macro is already fixed, so it is replaced for this session.",
        "proc rtl_macro_placer {args} {",
        "    puts \"rtl_macro_placer: every macro is placed by the floorplan\"",
        "}",
    ]
    lines += ["", "# channels and edge strips"]
    lines.append("# The placer would fill them with logic, and global routing then overflows at their mouths.")
    for box in geometry["soft_blockages"]:
        lines.append(f"create_blockage -region {{{' '.join(f'{value:g}' for value in box)}}} -soft")
    lines.append("")
    return "\n".join(lines)


def bypass_tcl(geometry):
    bypass = geometry["bypass"]
    return "\n".join([
        "# Generated by flow/floorplan.py. Do not edit.",
        "",
        f"set bypass_middle {bypass['middle']:g}",
        f"set bypass_columns {{stage1 {bypass['stage1']:g} stage2 {bypass['stage2']:g}}}",
        "",
    ])


def keepout_tcl(geometry):
    return f"# Generated by flow/floorplan.py. Do not edit.\n\nset macro_halo {geometry['halo']:g}\n"


def write(path, text):
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)
        print(f"floorplan.py: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    netlist_area = standard_cell_area(arguments.netlist.read_text())
    geometry = plan(FROZEN_CELL_AREA_UM2)
    geometry["netlist_cell_area_um2"] = round(netlist_area, 1)
    arguments.out.mkdir(parents=True, exist_ok=True)
    write(arguments.out / "area.tcl", area_tcl(geometry))
    write(arguments.out / "pins.tcl", pins_tcl(geometry))
    write(arguments.out / "macros.tcl", macros_tcl(geometry))
    write(arguments.out / "bypass.tcl", bypass_tcl(geometry))
    write(arguments.out / "keepout.tcl", keepout_tcl(geometry))
    write(arguments.out / "plan.json", json.dumps(geometry, indent=1) + "\n")
    core = geometry["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    srams = SRAM_COUNT * SRAM_WIDTH * SRAM_HEIGHT
    print(f"floorplan.py: outline frozen at {FROZEN_COMMIT}, core {core[2] - core[0]:g} x {core[3] - core[1]:g} um; "
          f"standard cells {FROZEN_CELL_AREA_UM2:.0f} um2 at freeze ({100 * (FROZEN_CELL_AREA_UM2 + srams) / core_area:.1f}%), "
          f"{netlist_area:.0f} um2 in this netlist ({100 * (netlist_area + srams) / core_area:.1f}%)")


if __name__ == "__main__":
    main()
