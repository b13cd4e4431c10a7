#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py  Floorplan picture of the cells an ECO added
# ----------------------------------------------------------------------------
"""Marks the cells of the ECO's routed DEF that the base DEF lacks, by group."""

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------- groups

# First match wins, so the sum gates (eco1_masked*) come before the ring's
# eco1_mask_* cells.
GROUP_SETS = {
    "eco1": [
        ("scheduler mask", "#e08000", r"u_sched\.sweep_mask|eco\d+_sweep_"),
        ("sum gates",      "#d01c1c", r"eco\d+_masked"),
        ("core copy",      "#1f9a3a", r"u_ring\.u_core\.|eco\d+_copy_"),
        ("register ring",  "#2050d0", r"u_ring\.u_node|eco\d+_(address_|mask_|read_word|start_|payload_)"),
    ],
    "spares": [
        ("spare flip-flops", "#d01c1c", r"spare_i\d+_sdff_"),
        ("tie cells",        "#2050d0", r"spare_i\d+_tielo_"),
        ("spare gates",      "#e08000", r"spare_i\d+_"),
    ],
}
GROUPS = GROUP_SETS["eco1"]
OTHERS = ("others", "#9030b0")

FILL = re.compile(r"^FILLER_")
FILL_MASTER = re.compile(r"^sg13g2_fill_")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")

# Density tiles of the base cells and their grey levels, lightest first
TILE = 24.0
DENSITY_STEPS = [(0.05, "#f2f2f2"), (0.30, "#e2e2e2"), (0.55, "#d2d2d2")]
SRAM_FILL = "#b4b4b4"
SRAM_FRAME = "#505050"
MARKER = 14.0
MARKER_FRAME = "#000000"
TEXT_SIZE = 32.0
TEXT_COLOUR = "#202020"
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def group_names():
    return [name for name, _, _ in GROUPS] + [OTHERS[0]]


def group_colours():
    return [colour for _, colour, _ in GROUPS] + [OTHERS[1]]


def group_of(name):
    for index, (_, _, pattern) in enumerate(GROUPS):
        if re.match(pattern, name):
            return index
    return len(GROUPS)


# ---------------------------------------------------------------- LEF and DEF

def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"eco_picture: missing LEF {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    """Die in microns and the placed components, fill cells left out."""
    if not os.path.isfile(path):
        sys.exit(f"eco_picture: missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or not die or start < 0 or end < 0:
        sys.exit(f"eco_picture: {path} has no units, die area or COMPONENTS section")
    scale = float(units.group(1))
    components = {}
    for match in COMPONENT.finditer(text, start, end):
        name, master, x, y, orient = match.groups()
        if FILL.match(name) or FILL_MASTER.match(master):
            continue
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    if not components:
        sys.exit(f"eco_picture: {path} has no placed components")
    return [int(value) / scale for value in die.groups()], components


def footprint(component, sizes):
    master, x, y, orient = component
    if master not in sizes:
        sys.exit(f"eco_picture: no LEF size for master {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# ---------------------------------------------------------------- drawing

def um(value):
    return int(round(value * 1000))


def box_um(x0, y0, x1, y1):
    return db.Box(um(x0), um(y0), um(x1), um(y1))


def label(shapes, string, x, y, anchor=0):
    text = db.Text(string, db.Trans(db.Vector(um(x), um(y))))
    text.size = um(TEXT_SIZE)
    text.halign = anchor
    text.valign = 2
    shapes.insert(text)


def draw(die, base, eco, added, sizes, run, what, out, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco_cells")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    die_x0, die_y0, die_x1, die_y1 = die
    shapes("die").insert(box_um(*die))

    # Base cell density
    area = defaultdict(float)
    for component in base.values():
        if component[0].startswith("RM_") or NOT_LOGIC.match(component[0]):
            continue
        x0, y0, x1, y1 = footprint(component, sizes)
        area[(int((x0 - die_x0) // TILE), int((y0 - die_y0) // TILE))] += (x1 - x0) * (y1 - y0)
    for (column, row), used in area.items():
        level = max((step for step, (limit, _) in enumerate(DENSITY_STEPS) if used / TILE ** 2 >= limit), default=None)
        if level is not None:
            x = die_x0 + column * TILE
            y = die_y0 + row * TILE
            shapes(("density", level)).insert(box_um(x, y, min(x + TILE, die_x1), min(y + TILE, die_y1)))

    # SRAMs
    for name, component in eco.items():
        if component[0].startswith("RM_"):
            x0, y0, x1, y1 = footprint(component, sizes)
            shapes("sram").insert(box_um(x0, y0, x1, y1))
            kind = "capture" if "capture" in name else "metric"
            label(shapes("sram text"), f"{kind} {name.split('.')[0][-1]}", (x0 + x1) / 2,
                  (y0 + y1 - TEXT_SIZE) / 2, anchor=1)

    # Added cells, one fixed-size marker on each cell centre
    half = MARKER / 2
    for name, group in added.items():
        x0, y0, x1, y1 = footprint(eco[name], sizes)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        shapes(("added", group)).insert(box_um(x - half, y - half, x + half, y + half))

    # Title and legend under the die
    counts = [sum(1 for group in added.values() if group == index) for index in range(len(group_names()))]
    line = 1.7 * TEXT_SIZE
    texts = shapes("text")
    label(texts, f"razorbill_acq floorplan, run {run}: {len(added)} cells added by {what}, "
          "base cells as grey density, routing not drawn", die_x0, die_y0 - 1.5 * line)
    entries = [(("added", index), f"{group_names()[index]} ({counts[index]})") for index in range(len(group_names()))]
    entries += [("sram", "SRAM"), (("density", 1), "base cells")]
    columns = 4
    for position, (key, text) in enumerate(entries):
        x = die_x0 + (position % columns) * (die_x1 - die_x0) / columns
        y = die_y0 - (2.7 + position // columns) * line
        shapes(key).insert(box_um(x, y, x + 2 * TEXT_SIZE, y + TEXT_SIZE))
        label(texts, text, x + 2.5 * TEXT_SIZE, y)
    bottom = y - 0.6 * line

    # Colours, the last layer listed on top
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-font", "2"), ("apply-text-trans", "true"), ("text-color", TEXT_COLOUR),
                       ("markers-visible", "false")):
        view.set_config(key, value)
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def style(key, fill, frame, dither=0, width_px=1):
        if key not in layers:
            return
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
        properties.fill_color = int(fill.lstrip("#"), 16)
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = dither
        properties.width = width_px
        view.insert_layer(view.end_layers(), properties)

    for level, (_, grey) in enumerate(DENSITY_STEPS):
        style(("density", level), grey, grey)
    style("die", "#ffffff", "#000000", dither=1, width_px=2)
    style("sram", SRAM_FILL, SRAM_FRAME, width_px=2)
    style("sram text", "#ffffff", "#ffffff", width_px=2)
    for group, colour in enumerate(group_colours()):
        style(("added", group), colour, MARKER_FRAME)
    style("text", "#ffffff", "#ffffff", width_px=2)

    margin = 2 * TEXT_SIZE
    target = db.DBox(die_x0 - margin, bottom, die_x1 + margin, die_y1 + margin)
    height = int(round(width * target.height() / target.width()))
    view.save_image_with_options(out, width, height, 0, 1, 0, target, False)
    return counts


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF before the ECO")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--groups", choices=sorted(GROUP_SETS), default="eco1", help="grouping of the added cells")
    parser.add_argument("--what", default="the ECO", help="what added the cells, for the title")
    arguments = parser.parse_args()
    global GROUPS
    GROUPS = GROUP_SETS[arguments.groups]

    sizes = read_sizes(arguments.lef)
    _, base = read_components(arguments.base)
    die, eco = read_components(arguments.eco)
    added = {name: group_of(name) for name in sorted(set(eco) - set(base))}
    if not added:
        sys.exit(f"eco_picture: no added cell in {arguments.eco} against {arguments.base}")
    counts = draw(die, base, eco, added, sizes, arguments.run, arguments.what, arguments.out, arguments.width)

    print(f"{'group':<24} {'cells':>5}   {'box x0':>8} {'y0':>8} {'x1':>8} {'y1':>8}  um")
    for index, name in enumerate(group_names()):
        boxes = [footprint(eco[cell], sizes) for cell, group in added.items() if group == index]
        if boxes:
            corners = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                       max(box[2] for box in boxes), max(box[3] for box in boxes))
            print(f"{name:<24} {counts[index]:>5}   " + " ".join(f"{value:>8.2f}" for value in corners))
        else:
            print(f"{name:<24} {counts[index]:>5}   {'-':>8}")
    print(f"{'total':<24} {len(added):>5}")
    print(f"{len(set(base) - set(eco))} base cells are absent from the ECO DEF")
    print(f"Picture of run {arguments.run}: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
