#!/usr/bin/env python3
"""Hold a layout of track_core to its floorplan: keep-out, pin sides, macros and channels."""

import argparse
import json
import re
import sys

import odb

MAX_PARTITION_CHANNEL = 40.0
PLL_PIN_REACH = 20.0
SRAM_EDGE_PERIOD = 6.9
SRAM_EDGE_OFFSET = 0.8
SRAM_EDGE_TOLERANCE = 0.01
MANUFACTURING_GRID = 0.005

# port pattern, edge
PIN_SIDES = [
    (r"hit_(data\[\d+\]|valid|start)", "south"),
    (r"(clk_ref|pll_cfg\[\d+\]|pll_lock)", "south"),
    (r"scan_in\[\d+\]", "south"),
    (r"west_(rx|tx)_data\[\d+\]", "west"),
    (r"(test_clk|test_mode|scan_en|rst_n)", "west"),
    (r"east_(rx|tx)_data\[\d+\]", "east"),
    (r"(trk_(data\[\d+\]|valid\[\d+\]|start)|reg_\w+(\[\d+\])?|scan_out\[\d+\])", "north"),
]
PLL_SUPPLIES = ("vdda_pll", "vssa_pll")
ROUTING_LAYERS = {"MIN_ROUTING_LAYER": "met1", "MAX_ROUTING_LAYER": "met5"}

failures = []


def fail(message):
    failures.append(message)
    print(f"check_top_floorplan FAIL: {message}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect, scale):
    return (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def wire_boxes(wire, scale):
    boxes = []
    path_iter = odb.dbWirePathItr()
    path_iter.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_iter.getNextPath(path):
        while path_iter.getNextShape(shape):
            boxes.append(box_of(shape.shape.getBox(), scale))
    return boxes


def pin_edge(box, die):
    edges = [name for name, touching in (("west", box[0] <= die[0]), ("south", box[1] <= die[1]),
                                         ("east", box[2] >= die[2]), ("north", box[3] >= die[3])) if touching]
    return edges[0] if len(edges) == 1 else None


def check_keepout(block, plan, scale):
    keepout = tuple(plan["pll"]["keepout"])
    pll = [inst for inst in block.getInsts() if inst.getMaster().getName() == plan["pll"]["master"]]
    if len(pll) != 1:
        fail(f"{len(pll)} instances of {plan['pll']['master']}")
        return
    pll = pll[0]
    own_nets = {iterm.getNet().getName() for iterm in pll.getITerms() if iterm.getNet()}

    cells = [inst.getName() for inst in block.getInsts()
             if inst != pll and inst.isPlaced() and overlaps(box_of(inst.getBBox(), scale), keepout)]
    if cells:
        fail(f"{len(cells)} instances over the PLL keep-out, such as {cells[:3]}")

    rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox(), scale), keepout)]
    if rows:
        fail(f"{len(rows)} rows over the PLL keep-out, whose rails would cross it, such as {rows[:3]}")

    special = 0
    signal = 0
    for net in block.getNets():
        if net.getName() in own_nets:
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if overlaps(box_of(sbox, scale), keepout):
                    special += 1
                    if special <= 3:
                        fail(f"supply shape of {net.getName()} over the PLL keep-out at {box_of(sbox, scale)}")
        wire = net.getWire()
        if wire:
            for box in wire_boxes(wire, scale):
                if overlaps(box, keepout):
                    signal += 1
                    if signal <= 3:
                        fail(f"wire of {net.getName()} over the PLL keep-out at {box}")
    if special > 3 or signal > 3:
        fail(f"{special} supply shapes and {signal} wires of other nets over the PLL keep-out in all")

    # Only the PLL's own nets have pins on the die edge under the keep-out.
    for bterm in block.getBTerms():
        if bterm.getNet() and bterm.getNet().getName() in own_nets:
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if overlaps(box_of(box, scale), keepout):
                    fail(f"pin {bterm.getName()} of a core net on the die edge under the PLL keep-out")

    core = box_of(block.getCoreArea(), scale)
    wanted = (max(keepout[0], core[0]), max(keepout[1], core[1]), keepout[2], keepout[3])
    covered = False
    for blockage in block.getBlockages():
        area = box_of(blockage.getBBox(), scale)
        if not blockage.isSoft() and area[0] <= wanted[0] and area[1] <= wanted[1] \
                and area[2] >= wanted[2] and area[3] >= wanted[3]:
            covered = True
    if not covered:
        fail(f"no hard placement blockage covers the keep-out {wanted}")

    for name in PLL_SUPPLIES:
        bterm = block.findBTerm(name)
        if not bterm or not bterm.getBPins():
            fail(f"PLL supply {name} has no feed point")
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                area = box_of(box, scale)
                if not overlaps(area, keepout) or (area[0] > keepout[0] and area[1] > keepout[1]):
                    fail(f"feed point of {name} at {area} is not on the die edge by the PLL")
    return cells, rows, special, signal


def check_pins(block, plan, scale, die, partitions):
    columns = [box_of(inst.getBBox(), scale) for inst in partitions]
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box_of(box, scale) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fail(f"port {name} has no pin")
            continue
        box = boxes[0]
        edge = pin_edge(box, die)
        wanted = [side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)]
        if not wanted:
            fail(f"port {name} has no edge in the floorplan")
            continue
        if edge != wanted[0]:
            fail(f"port {name} is on the {edge} edge, not the {wanted[0]}")
        sides[name] = box

    misplaced_hits = []
    for name, box in sides.items():
        hit = re.fullmatch(r"hit_data\[(\d+)\]", name)
        if hit:
            sector = int(hit.group(1)) // 64
            if sector >= len(columns) or not columns[sector][0] <= (box[0] + box[2]) / 2 <= columns[sector][2]:
                misplaced_hits.append(name)
        if re.fullmatch(r"(clk_ref|pll_cfg\[\d+\]|pll_lock)", name) \
                and box[2] > plan["pll"]["keepout"][2] + PLL_PIN_REACH:
            fail(f"{name} is not by the PLL, within {PLL_PIN_REACH:.0f} um east of the keep-out")

    if misplaced_hits:
        fail(f"{len(misplaced_hits)} hit pins are not under their sector's partition, such as {misplaced_hits[:3]}")

    link = [box[1] for name, box in sides.items() if name.startswith("west_")]
    for name in ("test_clk", "test_mode", "scan_en", "rst_n"):
        if name in sides and link and sides[name][3] > min(link):
            fail(f"{name} is not south of the west link")
    return len(sides)


def check_macros(block, plan, scale):
    grid = round(MANUFACTURING_GRID * scale)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        location = inst.getLocation()
        if location[0] % grid or location[1] % grid:
            fail(f"macro {inst.getName()} is off the manufacturing grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(box_of(first.getBBox(), scale), box_of(second.getBBox(), scale)):
                fail(f"macros {first.getName()} and {second.getName()} overlap")

    def of_master(master):
        found = sorted((inst for inst in macros if inst.getMaster().getName() == master),
                       key=lambda inst: [int(part) if part.isdigit() else part
                                         for part in re.split(r"(\d+)", inst.getName())])
        return found

    partitions = of_master(plan["partition"]["master"])
    if len(partitions) != len(plan["partition"]["origins"]):
        fail(f"{len(partitions)} partitions, expected {len(plan['partition']['origins'])}")
    boxes = [box_of(inst.getBBox(), scale) for inst in partitions]
    channels = []
    for inst, box in zip(partitions, boxes):
        if inst.getOrient() != plan["partition"]["orient"]:
            fail(f"partition {inst.getName()} is {inst.getOrient()}, not {plan['partition']['orient']}")
        if abs((box[2] - box[0]) - (box[3] - box[1])) > 0.01:
            fail(f"partition {inst.getName()} is not square")
    for (west, west_box), (east, east_box) in zip(zip(partitions, boxes), zip(partitions[1:], boxes[1:])):
        channel = east_box[0] - west_box[2]
        channels.append(round(channel, 3))
        if channel <= 0 or channel > MAX_PARTITION_CHANNEL:
            fail(f"channel between {west.getName()} and {east.getName()} is {channel:.2f} um, "
                 f"not within 0 to {MAX_PARTITION_CHANNEL:.0f}")
        if west_box[1] != east_box[1]:
            fail(f"{west.getName()} and {east.getName()} are not in one row")

    srams = of_master(plan["sram"]["master"])
    if len(srams) != len(plan["sram"]["slots"]):
        fail(f"{len(srams)} SRAMs, expected {len(plan['sram']['slots'])}")
    rows = sorted({round(box_of(inst.getBBox(), scale)[1], 3) for inst in srams})
    for inst in srams:
        box = box_of(inst.getBBox(), scale)
        wanted = "MX" if rows and box[1] == rows[0] else "R0"
        if inst.getOrient() != wanted:
            fail(f"SRAM {inst.getName()} is {inst.getOrient()}, not {wanted}")
        # The port 0 edge faces the gap between the rows: the lower row's top edge lies the offset above a
        # multiple of the period, the upper row's bottom edge the offset below one.
        lower = bool(rows) and box[1] == rows[0]
        edge = box[3] if lower else box[1]
        remainder = (edge - (SRAM_EDGE_OFFSET if lower else -SRAM_EDGE_OFFSET)) % SRAM_EDGE_PERIOD
        if min(remainder, SRAM_EDGE_PERIOD - remainder) > SRAM_EDGE_TOLERANCE:
            fail(f"SRAM {inst.getName()} {'top' if lower else 'bottom'} edge {edge:.3f} is not {SRAM_EDGE_OFFSET} um "
                 f"{'above' if lower else 'below'} a multiple of {SRAM_EDGE_PERIOD} um")
    if len(rows) != 2:
        fail(f"SRAMs stand in {len(rows)} rows, expected 2")

    pll = of_master(plan["pll"]["master"])
    for inst in pll:
        box = box_of(inst.getBBox(), scale)
        halo = plan["pll"]["halo"]
        keepout = plan["pll"]["keepout"]
        if box[0] - halo < keepout[0] - 0.001 or box[1] - halo < keepout[1] - 0.001 \
                or box[2] + halo > keepout[2] + 0.001 or box[3] + halo > keepout[3] + 0.001:
            fail(f"PLL {inst.getName()} with its halo does not fit the keep-out {keepout}")
        if inst.getOrient() != plan["pll"]["orient"]:
            fail(f"PLL {inst.getName()} is {inst.getOrient()}, not {plan['pll']['orient']}")
    return partitions, srams, channels


def utilization(block, scale, keepout):
    core = box_of(block.getCoreArea(), scale)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        box = box_of(inst.getBBox(), scale)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if inst.getMaster().isBlock():
            macro_area += area
        elif inst.isPlaced():
            cell_area += area
    free = core_area - macro_area - (keepout[2] - max(keepout[0], core[0])) * (keepout[3] - max(keepout[1], core[1]))
    return cell_area, macro_area, core_area, free


def check_settings(config):
    with open(config) as handle:
        text = handle.read()
    for name, wanted in ROUTING_LAYERS.items():
        found = re.search(rf"^\s*export\s+{name}\s*\??=\s*(\S+)", text, re.M)
        if not found or found.group(1) != wanted:
            fail(f"{name} is {found.group(1) if found else 'not set'} in {config}, not {wanted}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        plan = json.load(handle)
    db = odb.dbDatabase.create()
    for lef in args.lef:
        if not odb.read_lef(db, lef):
            sys.exit(f"check_top_floorplan FAIL: cannot read {lef}")
    if not odb.read_def(db.getTech(), args.def_file):
        sys.exit(f"check_top_floorplan FAIL: cannot read {args.def_file}")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea(), scale)
    if [round(value, 3) for value in die] != [round(value, 3) for value in plan["die"]]:
        fail(f"die {die} differs from the floorplan's {plan['die']}")

    check_settings(args.config)
    cells, rows, special, signal = check_keepout(block, plan, scale) or ([], [], 0, 0)
    partitions, srams, channels = check_macros(block, plan, scale)
    pins = check_pins(block, plan, scale, die, partitions)
    cell_area, macro_area, core_area, free = utilization(block, scale, plan["pll"]["keepout"])

    print(f"check_top_floorplan: keep-out {plan['pll']['keepout']}: {len(cells)} cells, {len(rows)} rows, "
          f"{special} supply shapes and {signal} wires of other nets")
    print(f"check_top_floorplan: {pins} signal pins on their edges")
    print(f"check_top_floorplan: {len(partitions)} partitions, channels {channels} um; {len(srams)} SRAMs")
    print(f"check_top_floorplan: cells and taps {cell_area:.0f} um2, {100 * cell_area / free:.1f}% of the "
          f"{free:.0f} um2 outside macros and keep-out; with macros {100 * (cell_area + macro_area) / core_area:.1f}% "
          f"of the core")
    if failures:
        print(f"check_top_floorplan: FAIL, {len(failures)} findings")
        sys.exit(1)
    print("check_top_floorplan: PASS")


if __name__ == "__main__":
    main()
