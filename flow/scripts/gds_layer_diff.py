#!/usr/bin/env python3
"""Layers that differ between two GDS files of one design, with the count of differing shapes."""

import argparse
import hashlib
import sys

import klayout.db as db

# sky130 layers that a metal-only change may alter, by GDS layer number: the local
# interconnect li1 (67/20), the first metal, with its contact to met1 (mcon, 67/44), and met1
# to met5 with their vias (68 to 72, cut layers on datatype 44), drawing, pins and labels
# alike. The layers up to the first metal's contact (licon1, 66/44) are the base layers and
# must stay.
METAL_LAYERS = {67: ("li1", "mcon"), 68: ("met1", "via"), 69: ("met2", "via2"), 70: ("met3", "via3"),
                71: ("met4", "via4"), 72: ("met5", None)}
OTHER_NAMES = {64: ("nwell", None), 65: ("diff", "tap"), 66: ("poly", "licon1"), 93: ("nsdm", None),
               94: ("psdm", None), 95: ("npc", None), 78: ("hvtp", None), 81: ("areaid", None),
               235: ("prBoundary", None)}


def may_change(layer, datatype):
    return layer in METAL_LAYERS


def layer_name(layer, datatype):
    drawing, cut = METAL_LAYERS.get(layer) or OTHER_NAMES.get(layer) or ("unknown", None)
    name = cut if datatype == 44 and cut else drawing
    if datatype in (5, 16):
        name += " pin" if datatype == 16 else " label"
    return f"{layer}/{datatype} ({name})"


def is_via(layout, instance):
    """The DEF's vias stand in the GDS as cells named VIA_*, placed in the top like cells."""
    return layout.cell(instance.cell_index).name.startswith("VIA_")


def cell_digest(cell):
    """A digest of a cell's own shapes by layer and of its instances, not of its children."""
    digest = hashlib.sha256()
    layout = cell.layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype}:".encode())
            digest.update("\n".join(shapes).encode())
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.size()}"
                       for instance in cell.each_inst())
    digest.update("\n".join(instances).encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--output", required=True, help="report")
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"gds layer diff: FAIL, cannot read {path}: {error}")
        if not layout.has_cell(args.top):
            sys.exit(f"gds layer diff: FAIL, {path} has no cell {args.top}")
        layouts.append(layout)
    base, changed = layouts

    lines = [f"Layers of {args.changed} against {args.base}, cell {args.top}", ""]
    failures = []

    # every cell but the top: same names and the same contents
    names = {cell.name for cell in base.each_cell()} | {cell.name for cell in changed.each_cell()}
    other_cells = 0
    for name in sorted(names - {args.top}):
        if not base.has_cell(name) or not changed.has_cell(name):
            failures.append(f"cell {name} is in one file only")
        elif cell_digest(base.cell(name)) != cell_digest(changed.cell(name)):
            failures.append(f"cell {name} differs")
        else:
            other_cells += 1
    lines.append(f"{other_cells} of {len(names) - 1} cells below the top are the same in both")

    # the top's instances: placement of every cell and macro, the vias aside
    placements = []
    for layout in (base, changed):
        top = layout.cell(args.top)
        placements.append(sorted(f"{layout.cell(instance.cell_index).name} {instance.trans}"
                                 for instance in top.each_inst() if not is_via(layout, instance)))
    moved = len(set(placements[0]) ^ set(placements[1]))
    lines.append(f"{len(placements[1])} cell and macro instances in the top, {moved} placements in one file only")
    if moved:
        failures.append(f"{moved} instance placements differ")

    # the top's own shapes with its vias, layer by layer
    via_cells = []
    for layout in (base, changed):
        top = layout.cell(args.top)
        via_cells.append(sorted({instance.cell_index for instance in top.each_inst() if is_via(layout, instance)}))
    infos = {}
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = True
    rows = []
    for key in sorted(infos):
        regions = []
        for layout, vias in zip((base, changed), via_cells):
            index = layout.find_layer(key[0], key[1])
            region = db.Region()
            if index is not None:
                top = layout.cell(args.top)
                shapes = top.begin_shapes_rec(index)
                shapes.max_depth = 1
                shapes.unselect_cells([child for child in top.each_child_cell() if child not in vias])
                region = db.Region(shapes)
            regions.append(region.merged())
        difference = (regions[0] ^ regions[1]).merged()
        # A difference that the cells below the top cover in full, such as a via's pad on a
        # cell's own pin, leaves the layer's mask as it was.
        index = changed.find_layer(key[0], key[1])
        if not difference.is_empty() and index is not None:
            top = changed.cell(args.top)
            below = db.Region()
            for polygon in difference.each():
                shapes = top.begin_shapes_rec_overlapping(index, polygon.bbox())
                shapes.unselect_cells([top.cell_index()] + via_cells[1])
                below.insert(shapes)
            difference = (difference - below).merged()
        count = difference.count()
        if count:
            rows.append((layer_name(*key), regions[0].count(), regions[1].count(), count,
                         difference.area() / 1e6))
            if not may_change(*key):
                failures.append(f"layer {layer_name(*key)} differs in {count} shapes, and a metal-only change may not change it")

    lines += ["", "Layers that differ, over the top cell's shapes and vias, where the cells below do not "
                  "cover the difference (shapes after merging; area in um2)"]
    header = ("Layer", "Base", "Changed", "Differing", "Area")
    table = [header] + [(name, str(a), str(b), str(c), f"{area:.1f}") for name, a, b, c, area in rows]
    widths = [max(len(row[column]) for row in table) for column in range(5)]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    if not rows:
        lines.append("  none")
    lines.append("")
    if failures:
        lines += ["Findings:"] + [f"  {failure}" for failure in failures]
        lines.append(f"gds layer diff: FAIL, {len(failures)} findings")
    else:
        lines.append(f"gds layer diff: PASS, {len(rows)} metal and via layers differ, "
                     f"no base layer and no cell below the top")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.output, "w") as handle:
        handle.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
