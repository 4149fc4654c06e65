#!/usr/bin/env python3
"""Map the global routes of track_core against the tracks left free, and sum up the mask band."""

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

HORIZONTAL = "HORIZONTAL"
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
# Share of a gcell's free tracks that a cell row's pins and rails leave on met1
MET1_SHARE = 0.5
OPEN_SHARE = 0.3


def read_lef_layers(paths):
    layers = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            if not re.search(r"TYPE\s+ROUTING", body):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
            pitch = re.search(r"PITCH\s+([\d.]+)(?:\s+([\d.]+))?", body)
            value = float(pitch.group(2) if pitch.group(2) and direction == HORIZONTAL else pitch.group(1))
            layers[match.group(1)] = {"direction": direction, "pitch": value}
    return layers


def read_lef_obstructions(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            boxes = []
            obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
            if obs:
                layer = None
                for line in obs.group(1).splitlines():
                    named = re.match(r"\s*LAYER\s+(\S+)", line)
                    rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if named:
                        layer = named.group(1)
                    elif rect and layer in SIGNAL_LAYERS:
                        boxes.append((layer, [float(value) for value in rect.groups()]))
            macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "obs": boxes}
    return macros


def orient_box(box, size, orient):
    x1, y1, x2, y2 = box
    width, height = size
    if orient in ("N", "R0"):
        return (x1, y1, x2, y2)
    if orient in ("FS", "MX"):
        return (x1, height - y2, x2, height - y1)
    if orient in ("FN", "MY"):
        return (width - x2, y1, width - x1, y2)
    if orient in ("S", "R180"):
        return (width - x2, height - y2, width - x1, height - y1)
    raise SystemExit(f"top_congestion_map: orientation {orient} is not handled")


def read_def(path, macros):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    blocked = []
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placed = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components, re.S | re.M):
        master = match.group(2)
        if master not in macros:
            continue
        where = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        if not where:
            continue
        x, y = float(where.group(1)) / scale, float(where.group(2)) / scale
        placed.append((match.group(1), master, x, y, where.group(3)))
        for layer, box in macros[master]["obs"]:
            x1, y1, x2, y2 = orient_box(box, macros[master]["size"], where.group(3))
            blocked.append((layer, (x + x1, y + y1, x + x2, y + y2)))
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(1)):
            if match.group(1) in SIGNAL_LAYERS:
                blocked.append((match.group(1), tuple(float(value) / scale for value in match.groups()[1:])))
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(met\d)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)",
                                 section.group(1)):
            layer = match.group(1)
            half = float(match.group(2)) / scale / 2
            x1, y1 = float(match.group(3)) / scale, float(match.group(4)) / scale
            x2 = x1 if match.group(5) == "*" else float(match.group(5)) / scale
            y2 = y1 if match.group(6) == "*" else float(match.group(6)) / scale
            blocked.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return die, blocked, placed


def read_guides(path):
    guides = []
    net = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line == "(":
            continue
        if line == ")":
            net = None
            continue
        parts = line.split()
        if len(parts) == 5 and net is not None:
            guides.append((net, parts[4], tuple(float(value) for value in parts[:4])))
        elif len(parts) == 1:
            net = parts[0]
    if not guides:
        raise SystemExit(f"top_congestion_map: no guides in {path}")
    return guides


def gcell_size(guides, scale):
    widths = {}
    for _, _, box in guides:
        for size in (box[2] - box[0], box[3] - box[1]):
            widths[round(size)] = widths.get(round(size), 0) + 1
    return min(size for size, count in widths.items() if count > len(guides) // 20) / scale


def coverage(grid_shape, gcell, boxes):
    covered = np.zeros(grid_shape)
    rows, columns = grid_shape
    for x1, y1, x2, y2 in boxes:
        for column in range(max(0, int(x1 // gcell)), min(columns, int(x2 // gcell) + 1)):
            overlap_x = min(x2, (column + 1) * gcell) - max(x1, column * gcell)
            if overlap_x <= 0:
                continue
            for row in range(max(0, int(y1 // gcell)), min(rows, int(y2 // gcell) + 1)):
                overlap_y = min(y2, (row + 1) * gcell) - max(y1, row * gcell)
                if overlap_y > 0:
                    covered[row, column] += overlap_x * overlap_y / (gcell * gcell)
    return np.minimum(covered, 1.0)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Blue through green and yellow to red as the share of free tracks in use goes from 0 to 1; white past 1.
# Covered gcells are dark grey, macro outlines light grey.
def colour(share):
    share = np.clip(share, 0.0, 1.2)
    red = np.clip(2.0 * share, 0, 1)
    green = np.clip(2.0 - 2.0 * share, 0, 1) * (share > 0.25) + (share <= 0.25) * share * 4
    blue = np.clip(1.0 - 4.0 * share, 0, 1)
    pixels = np.stack([red, green, blue], axis=-1) * 255
    pixels[share > 1.0] = 255
    return pixels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the macros")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    args = parser.parse_args()

    layers = read_lef_layers(args.lef[:1])
    macros = read_lef_obstructions(args.lef[1:])
    die, blocked, placed = read_def(args.def_file, macros)
    guides = read_guides(args.guides)
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", Path(args.def_file).read_text(errors="ignore")[:5000]).group(1))
    gcell = gcell_size(guides, scale)
    plan = json.loads(Path(args.floorplan).read_text())
    shape = (int(np.ceil(die[3] / gcell)), int(np.ceil(die[2] / gcell)))

    # Free tracks through each gcell along each layer's direction
    capacity = {}
    nominal = {}
    for layer in SIGNAL_LAYERS:
        free = 1.0 - coverage(shape, gcell, [box for name, box in blocked if name == layer])
        nominal[layer] = gcell / layers[layer]["pitch"] * (MET1_SHARE if layer == "met1" else 1.0)
        capacity[layer] = free * nominal[layer]

    # Demand: each guide takes one track in every gcell that it spans
    demand = {layer: np.zeros(shape) for layer in SIGNAL_LAYERS}
    crossing = {}
    for net, layer, box in guides:
        if layer not in demand:
            continue
        x1, y1, x2, y2 = (value / scale for value in box)
        first_column, last_column = int(x1 // gcell), min(shape[1], int(round(x2 / gcell)))
        first_row, last_row = int(y1 // gcell), min(shape[0], int(round(y2 / gcell)))
        demand[layer][first_row:max(last_row, first_row + 1), first_column:max(last_column, first_column + 1)] += 1
        if layers[layer]["direction"] == HORIZONTAL:
            crossing.setdefault(net, []).append((x1, y1, x2, y2))

    horizontal = [layer for layer in SIGNAL_LAYERS if layers[layer]["direction"] == HORIZONTAL]
    vertical = [layer for layer in SIGNAL_LAYERS if layer not in horizontal]
    # Share of the free tracks in use; gcells with under OPEN_SHARE of their tracks free are taken as
    # covered by a macro or the keep-out, where guides only reach pins, and are left out.
    share = {}
    for name, group in (("horizontal", horizontal), ("vertical", vertical)):
        used = sum(demand[layer] for layer in group)
        free = sum(capacity[layer] for layer in group)
        whole = sum(nominal[layer] for layer in group)
        share[name] = np.where(free >= OPEN_SHARE * whole, used / np.maximum(free, 1e-9), np.nan)

    # Mask band: nets and free tracks across vertical cuts, west to east
    low, high = plan["bands"]["mask"]
    rows = slice(int(low // gcell), int(np.ceil(high / gcell)))
    lines = [f"gcell {gcell:.2f} um; mask band y {low:.1f} to {high:.1f} um ({high - low:.1f} um)",
             "cut x (um)  east-west nets  free tracks (met1 met3 met5)  share"]
    worst = 0.0
    core = plan["core"]
    for x in np.arange(core[0] + 2 * gcell, core[2] - 2 * gcell, 100.0):
        column = int(x // gcell)
        nets = sum(1 for boxes in crossing.values()
                   if any(box[0] <= x <= box[2] and box[1] < high and box[3] > low for box in boxes))
        free = {layer: float(capacity[layer][rows, column].sum()) for layer in horizontal}
        total = sum(free.values())
        ratio = nets / total if total else float("inf")
        worst = max(worst, ratio)
        lines.append(f"{x:9.1f}  {nets:14d}  {total:8.0f} ({' '.join(f'{free[layer]:.0f}' for layer in horizontal)})"
                     f"  {ratio:.2f}")
    band_share = {name: float(np.nanmax(values[rows, :])) for name, values in share.items()}
    lines.append(f"mask band, highest share of free tracks at a cut: {worst:.2f}")
    lines.append(f"mask band, fullest gcell: horizontal {band_share['horizontal']:.2f}, "
                 f"vertical {band_share['vertical']:.2f}")
    lines.append(f"die, fullest open gcell: horizontal {float(np.nanmax(share['horizontal'])):.2f}, "
                 f"vertical {float(np.nanmax(share['vertical'])):.2f}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "mask_band.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Picture: the fuller direction of each gcell, north up
    fuller = np.fmax(share["horizontal"], share["vertical"])
    pixels = colour(np.nan_to_num(fuller))
    pixels[np.isnan(fuller)] = 40
    for name, master, x, y, orient in placed:
        width, height = macros[master]["size"]
        if orient not in ("N", "R0", "FS", "MX", "FN", "MY", "S", "R180"):
            continue
        x1, y1 = int(x // gcell), int(y // gcell)
        x2, y2 = min(shape[1] - 1, int((x + width) // gcell)), min(shape[0] - 1, int((y + height) // gcell))
        pixels[[y1, y2], x1:x2 + 1] = 160
        pixels[y1:y2 + 1, [x1, x2]] = 160
    pixels = np.repeat(np.repeat(pixels[::-1], args.scale, axis=0), args.scale, axis=1)
    write_png(args.out / "congestion.png", pixels)
    print(f"top_congestion_map: {args.out / 'congestion.png'}")
    if not np.isfinite(worst):
        sys.exit("top_congestion_map: a cut through the mask band has no free track")


if __name__ == "__main__":
    main()
