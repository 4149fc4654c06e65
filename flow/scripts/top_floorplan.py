#!/usr/bin/env python3
"""Derive the banded floorplan of track_core from the macros' LEF sizes."""

import argparse
import json
import math
import re
from pathlib import Path

# Bands and margins, south to north
PLL_HALO = 40.0
PARTITION_CHANNEL = 40.0
# The partition row stands over the keep-out, a channel clear of it, so that the PLL's clock output,
# the root and the west column's nets can turn east.
CLOCK_CHANNEL = 40.0
WEST_COLUMN = 60.0
MASK_BAND = 233.0
SRAM_ROW_GAP = 90.0
# The middle column channel carries the upper row's mask bits and the port 0 write and read data; at 80 um its
# mouths at the upper row were short of tracks in global routing.
SRAM_CHANNEL = 120.0
NORTH_BAND = 120.0
EAST_COLUMN = 60.0
CORE_MARGIN = 10.0

# sky130hd grids: sites and rows, vertical (met2, met4) and horizontal (met1, met3) tracks
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
VERTICAL_TRACKS = 0.92
HORIZONTAL_TRACKS = 0.68
MANUFACTURING_GRID = 0.005

# A column of SRAMs routed where its top edge stood 0.8 um above a multiple of 6.9 um; 2.5 and 3.6 overflowed.
# Here the edge that holds the port 0 pins keeps to that rule, mirrored for a bottom edge: the upper row's bottom
# edge at 3.5 um into a routing cell left its column channels' mouths short of tracks.
SRAM_EDGE_PERIOD = 6.9
ROUTING_CELL = 6.9
ROUTING_CELL_SLACK = 0.1
# Column pitch in whole vertical tracks and routing cells, so that every column's west edge sits alike
COLUMN_STEP = 27.6
SRAM_WEST_EDGE_OFFSET = 0.92
SRAM_EDGE_OFFSET = 0.8

# Macros
PARTITION_MASTER = "sector_finder"
SRAM_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
PLL_MASTER = "clock_pll"
SECTORS = 4
SRAM_COLUMNS = 4

# PLL supply pair, its straps and the corridors left open to its signal pins
PLL_SUPPLIES = {"VDDA": "vdda_pll", "VSSA": "vssa_pll"}
CORRIDOR_MARGIN = 3.0
FEED_LENGTH = 5.0


def lef_macro(path, master):
    text = Path(path).read_text()
    macro = re.search(rf"^\s*MACRO\s+{master}\b(.*?)^\s*END\s+{master}\b", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"top_floorplan: no MACRO {master} in {path}")
    return macro.group(1)


def lef_size(path, master):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef_macro(path, master), re.M)
    if not size:
        raise SystemExit(f"top_floorplan: MACRO {master} in {path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def lef_pins(path, master):
    macro = lef_macro(path, master)
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        layer = None
        for line in pin.group(2).splitlines():
            named = re.match(r"\s*LAYER\s+(\S+)", line)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if named:
                layer = named.group(1)
            elif rect:
                pins.append({"name": pin.group(1), "use": use.group(1) if use else "SIGNAL", "layer": layer,
                             "rect": [float(value) for value in rect.groups()]})
    if not pins:
        raise SystemExit(f"top_floorplan: MACRO {master} in {path} has no pin shapes")
    return pins


def units(value):
    return round(value / MANUFACTURING_GRID)


def microns(count):
    return round(count * MANUFACTURING_GRID, 3)


def snap_up(value, step):
    return microns(math.ceil(units(value) / units(step) - 1e-9) * units(step))


def snap_down(value, step):
    return microns(math.floor(units(value) / units(step) + 1e-9) * units(step))


# Lowest SRAM origin at or above floor whose top edge lies SRAM_EDGE_OFFSET above a multiple of SRAM_EDGE_PERIOD
def sram_origin(floor, height):
    top = floor + height - SRAM_EDGE_OFFSET
    k = math.ceil(top / SRAM_EDGE_PERIOD - 1e-9)
    return round(k * SRAM_EDGE_PERIOD + SRAM_EDGE_OFFSET - height, 3)


# SRAM column origin nearest x on a vertical track whose west edge, which holds port 0 pins too, keeps the
# same offset into its routing cell as the port 0 rows. The west edges at 2.3 to 3.7 um into their cells left a
# track over at the middle channel's crossing with the row gap.
def sram_origin_x(x):
    step = COLUMN_STEP / 2
    return round(round((x - SRAM_WEST_EDGE_OFFSET) / step) * step + SRAM_WEST_EDGE_OFFSET, 3)


# Lowest SRAM origin at or above floor whose bottom edge lies SRAM_EDGE_OFFSET below a multiple of SRAM_EDGE_PERIOD
def sram_origin_from_bottom(floor):
    k = math.ceil((floor + SRAM_EDGE_OFFSET) / SRAM_EDGE_PERIOD - 1e-9)
    return round(k * SRAM_EDGE_PERIOD - SRAM_EDGE_OFFSET, 3)


# Lowest row at or above floor that puts the partitions' south edge on a routing cell's edge. With the edge
# 4.16 um into a cell, the cell kept 60% of its tracks under the window pins and ran a track over.
def partition_row_origin(floor):
    y = snap_up(floor, ROW_HEIGHT)
    while not (y % ROUTING_CELL <= ROUTING_CELL_SLACK or y % ROUTING_CELL >= ROUTING_CELL - ROUTING_CELL_SLACK):
        y = round(y + ROW_HEIGHT, 3)
    return y


def subtract(span, holes):
    pieces = []
    start = span[0]
    for low, high in sorted(holes):
        if high <= start or low >= span[1]:
            continue
        if low > start:
            pieces.append((start, low))
        start = max(start, high)
    if start < span[1]:
        pieces.append((start, span[1]))
    return pieces


# Routing blockages over the halo, with a corridor from each PLL signal pin to the halo's outer edge
def halo_obstructions(pll_pins, origin, size, keepout):
    px, py = origin
    width, height = size
    strips = {
        "south": ([keepout[0], keepout[1], keepout[2], py], 0),
        "north": ([keepout[0], py + height, keepout[2], keepout[3]], 0),
        "west": ([keepout[0], py, px, py + height], 1),
        "east": ([px + width, py, keepout[2], py + height], 1),
    }
    holes = {side: [] for side in strips}
    for pin in pll_pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x1, y1, x2, y2 = pin["rect"]
        if y1 <= 0.0:
            holes["south"].append((px + x1 - CORRIDOR_MARGIN, px + x2 + CORRIDOR_MARGIN))
        elif y2 >= height:
            holes["north"].append((px + x1 - CORRIDOR_MARGIN, px + x2 + CORRIDOR_MARGIN))
        elif x1 <= 0.0:
            holes["west"].append((py + y1 - CORRIDOR_MARGIN, py + y2 + CORRIDOR_MARGIN))
        elif x2 >= width:
            holes["east"].append((py + y1 - CORRIDOR_MARGIN, py + y2 + CORRIDOR_MARGIN))
        else:
            raise SystemExit(f"top_floorplan: PLL pin {pin['name']} is not on an edge")

    boxes = []
    for side, (box, axis) in strips.items():
        for low, high in subtract((box[axis], box[axis + 2]), holes[side]):
            piece = list(box)
            piece[axis], piece[axis + 2] = low, high
            boxes.append([round(value, 3) for value in piece])
    return boxes


# Each PLL supply pin that faces the west or south die edge gets a strap of its own width out to that edge
def pll_straps(pll_pins, origin):
    px, py = origin
    straps = []
    for pin in pll_pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        net = PLL_SUPPLIES.get(pin["name"])
        if not net:
            raise SystemExit(f"top_floorplan: PLL supply pin {pin['name']} has no net")
        x1, y1, x2, y2 = pin["rect"]
        if x1 <= 0.0:
            strap = [0.0, py + y1, px + x2, py + y2]
            feed = [0.0, py + y1, FEED_LENGTH, py + y2]
        elif y1 <= 0.0:
            strap = [px + x1, 0.0, px + x2, py + y2]
            feed = [px + x1, 0.0, px + x2, FEED_LENGTH]
        else:
            continue
        straps.append({"net": net, "layer": pin["layer"], "strap": [round(value, 3) for value in strap],
                       "feed": [round(value, 3) for value in feed]})
    if {strap["net"] for strap in straps} != set(PLL_SUPPLIES.values()):
        raise SystemExit("top_floorplan: a PLL supply pin faces neither the west nor the south edge")
    return straps


def derive(partition_size, sram_size, pll_size, pll_pins):
    side, partition_height = partition_size
    if abs(side - partition_height) > 0.01:
        raise SystemExit(f"top_floorplan: the partition is not square ({side} x {partition_height})")
    sram_width, sram_height = sram_size
    pll_width, pll_height = pll_size

    # PLL in the southwest corner, its halo reaching the die edges; its signal pins sit on met2 and met3 tracks
    # once its origin does.
    pll_x = snap_up(PLL_HALO, SITE_WIDTH)
    pll_y = snap_up(PLL_HALO, HORIZONTAL_TRACKS)
    # The keep-out's north and east edges go out to the next routing cell edge: 5.5 um into a cell, the router
    # counted 3 tracks over the sliver above the keep-out and sent 5 nets west through it.
    keepout = [0.0, 0.0, snap_up(pll_x + pll_width + PLL_HALO, ROUTING_CELL),
               snap_up(pll_y + pll_height + PLL_HALO, ROUTING_CELL)]

    # partition row over the keep-out
    row_x = snap_up(WEST_COLUMN, VERTICAL_TRACKS)
    row_y = partition_row_origin(keepout[3] + CLOCK_CHANNEL)
    pitch = snap_down(side + PARTITION_CHANNEL, VERTICAL_TRACKS)
    partitions = [[round(row_x + s * pitch, 3), row_y] for s in range(SECTORS)]
    row_east = partitions[-1][0] + side
    row_north = row_y + partition_height

    # SRAM columns centred over the partition row
    column_pitch = snap_up(sram_width + SRAM_CHANNEL, COLUMN_STEP)
    array_width = (SRAM_COLUMNS - 1) * column_pitch + sram_width
    array_x = sram_origin_x((row_x + row_east - array_width) / 2)
    lower_y = sram_origin(row_north + MASK_BAND, sram_height)
    upper_y = sram_origin_from_bottom(lower_y + sram_height + SRAM_ROW_GAP)
    srams = []
    for row, (y, orient) in enumerate(((lower_y, "MX"), (upper_y, "R0"))):
        for column in range(SRAM_COLUMNS):
            srams.append({"row": row, "column": column, "x": round(array_x + column * column_pitch, 3),
                          "y": y, "orient": orient})

    die = [0.0, 0.0, snap_up(row_east + EAST_COLUMN, SITE_WIDTH),
           snap_up(upper_y + sram_height + NORTH_BAND, ROW_HEIGHT)]
    core = [snap_up(CORE_MARGIN, SITE_WIDTH), snap_up(CORE_MARGIN, ROW_HEIGHT),
            snap_down(die[2] - CORE_MARGIN, SITE_WIDTH), snap_down(die[3] - CORE_MARGIN, ROW_HEIGHT)]

    sram_top = upper_y + sram_height
    row_gap = [round(array_x, 3), round(lower_y + sram_height, 3), round(array_x + array_width, 3), upper_y]
    channels = []
    for column in range(SRAM_COLUMNS - 1):
        west = srams[column]["x"] + sram_width
        east = srams[column + 1]["x"]
        channels.append([round(west, 3), lower_y, round(east, 3), round(sram_top, 3)])

    return {
        "die": die,
        "core": core,
        "partition": {"master": PARTITION_MASTER, "side": side, "pitch": pitch,
                      "channel": round(pitch - side, 3), "origins": partitions, "orient": "R0"},
        "sram": {"master": SRAM_MASTER, "width": sram_width, "height": sram_height,
                 "column_pitch": column_pitch, "channel": round(column_pitch - sram_width, 3),
                 "row_gap": round(upper_y - lower_y - sram_height, 3), "row_gap_box": row_gap, "slots": srams,
                 "channels": channels},
        "pll": {"master": PLL_MASTER, "origin": [pll_x, pll_y], "size": [pll_width, pll_height],
                "orient": "R0", "halo": PLL_HALO, "keepout": keepout,
                "obstructions": halo_obstructions(pll_pins, (pll_x, pll_y), pll_size, keepout),
                "straps": pll_straps(pll_pins, (pll_x, pll_y))},
        "bands": {
            "south": [die[1], row_y],
            "partitions": [row_y, round(row_north, 3)],
            "mask": [round(row_north, 3), lower_y],
            "sram": [lower_y, round(sram_top, 3)],
            "north": [round(sram_top, 3), die[3]],
        },
    }


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def tcl_list(values):
    return "{" + " ".join(number(value) if isinstance(value, float) else str(value) for value in values) + "}"


def write_figures_tcl(path, plan):
    partition = plan["partition"]
    sram = plan["sram"]
    pll = plan["pll"]
    lines = [
        "# Floorplan figures of track_core, generated by flow/scripts/top_floorplan.py",
        f"set ::floorplan(die) {tcl_list(plan['die'])}",
        f"set ::floorplan(core) {tcl_list(plan['core'])}",
        f"set ::floorplan(partition_master) {partition['master']}",
        f"set ::floorplan(partition_side) {number(partition['side'])}",
        f"set ::floorplan(partition_x) {tcl_list([origin[0] for origin in partition['origins']])}",
        f"set ::floorplan(partition_y) {number(partition['origins'][0][1])}",
        f"set ::floorplan(sram_master) {sram['master']}",
        f"set ::floorplan(sram_size) {tcl_list([sram['width'], sram['height']])}",
        f"set ::floorplan(sram_channels) {{{' '.join(tcl_list(box) for box in sram['channels'])}}}",
        f"set ::floorplan(sram_row_gap) {tcl_list(sram['row_gap_box'])}",
        f"set ::floorplan(pll_master) {pll['master']}",
        f"set ::floorplan(pll_origin) {tcl_list(pll['origin'])}",
        f"set ::floorplan(pll_size) {tcl_list(pll['size'])}",
        f"set ::floorplan(pll_halo) {number(pll['halo'])}",
        f"set ::floorplan(keepout) {tcl_list(pll['keepout'])}",
        f"set ::floorplan(halo_obstructions) {{{' '.join(tcl_list(box) for box in pll['obstructions'])}}}",
        "set ::floorplan(pll_straps) {",
    ]
    for strap in pll["straps"]:
        lines.append(f"  {{{strap['net']} {strap['layer']} {tcl_list(strap['strap'])} {tcl_list(strap['feed'])}}}")
    lines.append("}")
    for band, (low, high) in plan["bands"].items():
        lines.append(f"set ::floorplan(band_{band}) {tcl_list([low, high])}")
    path.write_text("\n".join(lines) + "\n")


def write_macro_tcl(path, plan):
    partition = plan["partition"]
    sram = plan["sram"]
    pll = plan["pll"]
    partition_x = " ".join(f"{number(origin[0])}" for origin in partition["origins"])
    slots = " ".join(f"{{{number(slot['x'])} {number(slot['y'])} {slot['orient']}}}" for slot in sram["slots"])
    text = f"""# Macro placement of track_core, generated by flow/scripts/top_floorplan.py

proc macro_instances {{master count}} {{
  set names {{}}
  foreach inst [[ord::get_db_block] getInsts] {{
    if {{[[$inst getMaster] getName] eq $master}} {{
      lappend names [$inst getName]
    }}
  }}
  if {{[llength $names] != $count}} {{
    error "top_floorplan: [llength $names] instances of $master, expected $count"
  }}
  return [lsort -dictionary $names]
}}

# PLL in the southwest corner
set pll [macro_instances {pll['master']} 1]
place_macro -macro_name $pll -location {{{number(pll['origin'][0])} {number(pll['origin'][1])}}} -orientation {pll['orient']} -exact

# sector partitions, west to east in instance order
foreach inst [macro_instances {partition['master']} {len(partition['origins'])}] x {{{partition_x}}} {{
  place_macro -macro_name $inst -location [list $x {number(partition['origins'][0][1])}] -orientation {partition['orient']} -exact
}}

# SRAM m holds row bits 32m+31 to 32m: the lower row (read port south) takes 0 to 3, the upper row 4 to 7
foreach inst [macro_instances {sram['master']} {len(sram['slots'])}] slot {{{slots}}} {{
  lassign $slot x y orient
  place_macro -macro_name $inst -location [list $x $y] -orientation $orient -exact
}}

foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    $inst setPlacementStatus FIRM
  }}
}}
"""
    path.write_text(text)


def write_make(path, plan):
    lines = [
        "# Die and core of track_core, generated by flow/scripts/top_floorplan.py",
        f"export DIE_AREA = {' '.join(f'{number(value)}' for value in plan['die'])}",
        f"export CORE_AREA = {' '.join(f'{number(value)}' for value in plan['core'])}",
    ]
    path.write_text("\n".join(lines) + "\n")


def report(plan):
    die = plan["die"]
    partition = plan["partition"]
    sram = plan["sram"]
    print(f"die {die[2]:.2f} x {die[3]:.2f} um, core {plan['core']}")
    for band, (low, high) in plan["bands"].items():
        print(f"band {band:<10} y {low:8.2f} to {high:8.2f} ({high - low:7.2f} um)")
    print(f"partitions {partition['side']:.2f} um at x {[origin[0] for origin in partition['origins']]}, "
          f"y {partition['origins'][0][1]}, channel {partition['channel']:.2f} um")
    print(f"SRAM columns at x {[slot['x'] for slot in sram['slots'][:SRAM_COLUMNS]]}, channel {sram['channel']:.2f} um, "
          f"rows at y {sram['slots'][0]['y']} (MX) and {sram['slots'][-1]['y']} (R0), gap {sram['row_gap']:.2f} um")
    print(f"PLL at {plan['pll']['origin']}, keep-out {plan['pll']['keepout']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--pll-lef", required=True)
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    args = parser.parse_args()

    plan = derive(lef_size(args.partition_lef, PARTITION_MASTER), lef_size(args.sram_lef, SRAM_MASTER),
                  lef_size(args.pll_lef, PLL_MASTER), lef_pins(args.pll_lef, PLL_MASTER))
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")
    write_figures_tcl(args.out / "floorplan.tcl", plan)
    write_macro_tcl(args.out / "macros.tcl", plan)
    write_make(args.out / "floorplan.mk", plan)
    report(plan)


if __name__ == "__main__":
    main()
