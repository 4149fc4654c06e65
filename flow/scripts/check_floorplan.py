#!/usr/bin/env python3
"""Holds a placed partition and the flow's settings to the floorplan targets."""
import argparse
import re
import sys

SOUTH = ("win_hits", "win_load", "win_first", "clk", "rst_n", "scan_en", "scan_in", "scan_out")
SOUTH_MIDDLE = ("clk", "rst_n", "scan_en", "scan_in", "scan_out")
NORTH = ("mask_row", "mask_first", "min_layers", "cand_")
ROUTING_LAYERS = ("met1", "met2", "met3", "met4")
WINDOW_COLUMNS = 48
UTILIZATION_TOLERANCE = 0.03
UNITS = (("history", r"^u_history\."), ("fabric", r"\.u_fabric\."), ("mask register", r"^mask_q\["))
SEED_ORDER_CORRELATION = 0.9


def statements(text, section):
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_floorplan: no {section} section")
    items = [item.strip() for item in match.group(2).split(";") if item.strip()]
    unnamed = [item for item in items if not item.startswith("- ")]
    if unnamed or len(items) != int(match.group(1)):
        sys.exit(f"check_floorplan: {section} declares {match.group(1)} entries, "
                 f"{len(items) - len(unnamed)} read, {len(unnamed)} unread")
    return items


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) for value in points.groups()]
    design["rows"] = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", text, re.M)
    design["components"] = []
    design["places"] = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        if len(words) >= 3 and words[0] == "-":
            design["components"].append((words[1], words[2]))
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if place:
                design["places"][words[1].replace("\\", "")] = (int(place.group(1)), int(place.group(2)))
    design["pins"] = {}
    design["unplaced_pins"] = []
    for item in statements(text, "PINS"):
        name = re.match(r"-\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
        if name and place:
            design["pins"][name.group(1).replace("\\", "")] = (int(place.group(1)), int(place.group(2)), layers)
        elif name:
            design["unplaced_pins"].append(name.group(1).replace("\\", ""))
    # Supply wires by shape; vias have width 0 and their stacks are DRCFILL.
    design["supply_shapes"] = {}
    for item in statements(text, "SPECIALNETS"):
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)", item):
            if int(width) > 0 and shape != "DRCFILL":
                design["supply_shapes"].setdefault(shape, set()).add(layer)
    return design


def ranks(values):
    order = sorted(range(len(values)), key=lambda index: values[index])
    result = [0] * len(values)
    for rank, index in enumerate(order):
        result[index] = rank
    return result


def rank_correlation(first, second):
    count = len(first)
    first, second = ranks(first), ranks(second)
    return 1 - 6 * sum((a - b) ** 2 for a, b in zip(first, second)) / (count * (count * count - 1))


def cell_areas(lef_paths):
    areas = {}
    sites = {}
    for path in lef_paths:
        kind = name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    size = float(words[1]) * float(words[3].rstrip(";"))
                    (areas if kind == "MACRO" else sites)[name] = (size, float(words[1]), float(words[3].rstrip(";")))
    return areas, sites


def make_variables(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--global-place", required=True, help="DEF after global placement, before repair")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    args = parser.parse_args()

    failures = []
    settings = make_variables(args.config)
    floorplan = make_variables(args.floorplan)
    areas, sites = cell_areas(args.lef)
    placed = read_def(args.placed)
    early = read_def(args.global_place)
    units = placed["units"]

    # Square die
    x0, y0, x1, y1 = placed["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    if width != height:
        failures.append(f"die is {width} x {height} um, not square")

    # Utilization before repair
    missing = {master for _, master in early["components"] if master not in areas}
    if missing:
        failures.append(f"no LEF size for {', '.join(sorted(missing))}")
    cell_area = sum(areas[master][0] for _, master in early["components"] if master in areas)
    core_area = sum(sites[site][0] * int(count_x) * int(count_y)
                    for site, _, _, count_x, count_y in early["rows"])
    if core_area == 0:
        failures.append("no rows in the global placement DEF")
        utilization = 0.0
    else:
        utilization = cell_area / core_area
    target = float(floorplan.get("FLOORPLAN_UTILIZATION", "nan"))
    if not abs(utilization - target) <= UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.1%} is not within 3 points of {target:.0%}")

    # Pins on their edges
    edges = {}
    for name, (x, y, layers) in placed["pins"].items():
        if y == y0:
            edges[name] = "south"
        elif y == y1:
            edges[name] = "north"
        elif x == x0:
            edges[name] = "west"
        elif x == x1:
            edges[name] = "east"
        else:
            # A pin shape lies inside the die edge; the nearest edge counts.
            distances = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
            edges[name] = min(distances, key=distances.get)
        for layer in layers:
            if layer not in ROUTING_LAYERS:
                failures.append(f"pin {name} on {layer}")
    for name in placed["unplaced_pins"]:
        failures.append(f"pin {name} is not placed")
    signal_pins = [name for name in placed["pins"] if name not in ("VDD", "VSS")]
    for name in signal_pins:
        base = name.split("[")[0]
        if base.startswith(SOUTH):
            expected = "south"
        elif base.startswith(NORTH):
            expected = "north"
        else:
            failures.append(f"pin {name} has no planned edge")
            continue
        if edges[name] != expected:
            failures.append(f"pin {name} on the {edges[name]} edge, planned {expected}")
        if base.startswith(SOUTH_MIDDLE) and abs(placed["pins"][name][0] - (x0 + x1) / 2) > 0.1 * (x1 - x0):
            failures.append(f"pin {name} is not in the middle of the south edge")

    # Window columns west to east
    columns = {}
    for name, (x, _, _) in placed["pins"].items():
        match = re.fullmatch(r"win_hits\[(\d+)\]", name)
        if match:
            columns.setdefault(int(match.group(1)) % WINDOW_COLUMNS, []).append(x)
    if len(columns) != WINDOW_COLUMNS:
        failures.append(f"{len(columns)} window columns among the pins, planned {WINDOW_COLUMNS}")
    for column in range(1, len(columns)):
        if column in columns and column - 1 in columns and max(columns[column - 1]) >= min(columns[column]):
            failures.append(f"window column {column} is not east of column {column - 1}")

    # Units south to north, and the fabric in seed order
    heights = {}
    fabric_x = {}
    for name, (x, y) in placed["places"].items():
        for unit, pattern in UNITS:
            if re.search(pattern, name):
                heights.setdefault(unit, []).append(y / units)
        match = re.match(r"g_position\[(\d+)\]\.u_fabric\.", name)
        if match:
            fabric_x.setdefault(int(match.group(1)), []).append(x / units)
    means = {unit: sum(values) / len(values) for unit, values in heights.items()}
    if len(means) != len(UNITS):
        failures.append(f"units found by name: {sorted(means)}, planned {[unit for unit, _ in UNITS]}")
    elif not means["history"] < means["fabric"] < means["mask register"]:
        failures.append("units not in order history, fabric, mask register from south to north")
    positions = sorted(fabric_x)
    seed_order = 0.0
    if len(positions) > 2:
        seed_order = rank_correlation(positions, [sum(fabric_x[p]) / len(fabric_x[p]) for p in positions])
    if seed_order < SEED_ORDER_CORRELATION:
        failures.append(f"fabric seed order west to east holds to a rank correlation of {seed_order:.3f}")

    # Routing layers and supply straps
    if settings.get("MIN_ROUTING_LAYER") != "met1" or settings.get("MAX_ROUTING_LAYER") != "met4":
        failures.append(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to "
                        f"{settings.get('MAX_ROUTING_LAYER')}, planned met1 to met4")
    shapes = placed["supply_shapes"]
    if shapes.get("STRIPE") != {"met4"}:
        failures.append(f"supply straps on {sorted(shapes.get('STRIPE', []))}, planned met4 only")
    if shapes.get("FOLLOWPIN") != {"met1"}:
        failures.append(f"supply rails on {sorted(shapes.get('FOLLOWPIN', []))}, planned met1")
    stray = set().union(*shapes.values()) - {"met1", "met4"}
    if stray:
        failures.append(f"supply wiring on {sorted(stray)}")

    print(f"check_floorplan: die {width:.2f} x {height:.2f} um, utilization {utilization:.1%} "
          f"({cell_area:.0f} of {core_area:.0f} um2), {len(signal_pins)} signal pins, "
          f"straps on {sorted(placed['supply_shapes'].get('STRIPE', []))}")
    print("check_floorplan: unit heights " + ", ".join(f"{unit} {value:.0f} um" for unit, value in means.items())
          + f", fabric seed order {seed_order:.3f}")
    for failure in failures:
        print(f"check_floorplan FAIL: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
