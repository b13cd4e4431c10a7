#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py  Floorplan picture of the cells an ECO changed
# ----------------------------------------------------------------------------
"""Marks the cells of the ECO's routed DEF that the base DEF lacks, by group,
or for a metal-only change the reconnected cells and the rerouted nets."""

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------- groups

# First match wins, so the sum gates (eco1_masked*) come before the ring's
# eco1_mask_* cells. The metal-only set matches the cell's name and the net
# on its output, so that each spare cell is grouped by the net it drives.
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
    "eco2": [
        ("lock flip-flop",       "#d01c1c", r"spare_\S+ (u_ring\.u_node\.config_lock|eco2_net_lock_(next|write|copy|n))$"),
        ("lock decode and read", "#e08000", r"spare_\S+ eco2_net_(decode_|lock_read|not_lock_read|read_data)"),
        ("refused bit",          "#e040a0", r"spare_\S+ eco2_net_(settings_|refused_)"),
        ("settings write gates", "#1f9a3a", r"spare_\S+ "),
        ("existing cells",       "#9030b0", r"(?!spare_)"),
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
# Wires of the metal-only change, the ring node area and its density tiles
NEW_WIRE = "#000000"
ROUTED_WIRE = "#2050d0"
INSET_SHARE = 0.56
INSET_TILE = 12.0
ISLAND = re.compile(r"spare_(i\d+)_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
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


def read_outputs(paths):
    """Output pins of every macro."""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
    return outputs


def read_nets(path):
    """Connections and routing text of every net, PIN entries left out."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not units or start < 0 or end < 0:
        sys.exit(f"eco_picture: {path} has no units or NETS section")
    nets = {}
    for statement in text[text.find("\n", start + 1):end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        head, _, routing = statement.partition("+")
        name = head.split()[1].replace("\\", "")
        pins = sorted((cell.replace("\\", ""), pin) for cell, pin in CONNECTION.findall(head) if cell != "PIN")
        nets[name] = (tuple(pins), " ".join(routing.split()))
    if not nets:
        sys.exit(f"eco_picture: {path} has no nets")
    return float(units.group(1)), nets


def wires(routing, scale):
    """Layer and end points in microns of each straight wire of a net."""
    segments = []
    for part in re.split(r"\bNEW\b|\+\s*ROUTED\b", routing):
        words = part.split()
        if not words or not words[0].startswith("Metal") or "RECT" in words:
            continue
        points = []
        for x, y in POINT.findall(part):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
        for start, end in zip(points, points[1:]):
            segments.append((words[0], start, end))
    return segments


def pin_map(nets):
    return {pin: name for name, (pins, _) in nets.items() for pin in pins}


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


class Canvas:
    """One layout of boxes and texts, a layer for each key in order of use."""

    def __init__(self, name):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.layers = {}

    def shapes(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        return self.top.shapes(self.layers[key])


def density(base, sizes, origin, tile):
    """Grey level of each tile of the base cells, by column and row."""
    area = defaultdict(float)
    for component in base.values():
        if component[0].startswith("RM_") or NOT_LOGIC.match(component[0]):
            continue
        x0, y0, x1, y1 = footprint(component, sizes)
        area[(int((x0 - origin[0]) // tile), int((y0 - origin[1]) // tile))] += (x1 - x0) * (y1 - y0)
    levels = {}
    for place, used in area.items():
        level = max((step for step, (limit, _) in enumerate(DENSITY_STEPS) if used / tile ** 2 >= limit), default=None)
        if level is not None:
            levels[place] = level
    return levels


def draw_srams(canvas, eco, sizes):
    for name, component in eco.items():
        if component[0].startswith("RM_"):
            x0, y0, x1, y1 = footprint(component, sizes)
            canvas.shapes("sram").insert(box_um(x0, y0, x1, y1))
            kind = "capture" if "capture" in name else "metric"
            label(canvas.shapes("sram text"), f"{kind} {name.split('.')[0][-1]}", (x0 + x1) / 2,
                  (y0 + y1 - TEXT_SIZE) / 2, anchor=1)


def render(canvas, styles, target, out, width):
    """Draws the layers in the order of styles, the last one on top."""
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-font", "2"), ("apply-text-trans", "true"), ("text-color", TEXT_COLOUR),
                       ("markers-visible", "false")):
        view.set_config(key, value)
    index = view.show_layout(canvas.layout, False)
    view.max_hier()
    view.clear_layers()
    for key, fill, frame, dither, width_px in styles:
        if key not in canvas.layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{canvas.layout.get_info(canvas.layers[key]).layer}/0@{index + 1}"
        properties.fill_color = int(fill.lstrip("#"), 16)
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = dither
        properties.width = width_px
        view.insert_layer(view.end_layers(), properties)
    height = int(round(width * target.height() / target.width()))
    view.save_image_with_options(out, width, height, 0, 1, 0, target, False)


def base_styles():
    styles = [(("density", level), grey, grey, 0, 1) for level, (_, grey) in enumerate(DENSITY_STEPS)]
    styles.append(("die", "#ffffff", "#000000", 1, 2))
    styles.append(("sram", SRAM_FILL, SRAM_FRAME, 0, 2))
    styles.append(("sram text", "#ffffff", "#ffffff", 0, 2))
    return styles


def draw(die, base, eco, added, sizes, run, what, out, width):
    canvas = Canvas("eco_cells")
    shapes = canvas.shapes

    die_x0, die_y0, die_x1, die_y1 = die
    shapes("die").insert(box_um(*die))

    # Base cell density
    for (column, row), level in density(base, sizes, (die_x0, die_y0), TILE).items():
        x = die_x0 + column * TILE
        y = die_y0 + row * TILE
        shapes(("density", level)).insert(box_um(x, y, min(x + TILE, die_x1), min(y + TILE, die_y1)))

    draw_srams(canvas, eco, sizes)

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

    styles = base_styles()
    styles += [(("added", group), colour, MARKER_FRAME, 0, 1) for group, colour in enumerate(group_colours())]
    styles.append(("text", "#ffffff", "#ffffff", 0, 2))
    margin = 2 * TEXT_SIZE
    render(canvas, styles, db.DBox(die_x0 - margin, bottom, die_x1 + margin, die_y1 + margin), out, width)
    return counts


def draw_metal(die, base, eco, changed, nets, sizes, run, what, placement, region, out, width):
    """Reconnected cells and the wires of the changed nets, the whole die
    above and the region enlarged below it."""
    canvas = Canvas("eco_metal")
    shapes = canvas.shapes
    die_x0, die_y0, die_x1, die_y1 = die
    shapes("die").insert(box_um(*die))
    line = 1.7 * TEXT_SIZE

    # Whole die
    for (column, row), level in density(base, sizes, (die_x0, die_y0), TILE).items():
        x = die_x0 + column * TILE
        y = die_y0 + row * TILE
        shapes(("density", level)).insert(box_um(x, y, min(x + TILE, die_x1), min(y + TILE, die_y1)))
    draw_srams(canvas, eco, sizes)
    shapes("region").insert(box_um(*region))
    for kind, segments in nets.values():
        for _, (x0, y0), (x1, y1) in segments:
            shapes(("wire", kind)).insert(box_um(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    half = MARKER / 2
    for name, group in changed.items():
        x0, y0, x1, y1 = footprint(eco[name], sizes)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        shapes(("changed", group)).insert(box_um(x - half, y - half, x + half, y + half))

    # Region enlarged under the die, left-aligned
    region_x0, region_y0, region_x1, region_y1 = region
    scale = INSET_SHARE * (die_x1 - die_x0) / (region_x1 - region_x0)
    inset_x0 = die_x0
    inset_y1 = die_y0 - 2.7 * line
    inset_y0 = inset_y1 - scale * (region_y1 - region_y0)
    inset_x1 = inset_x0 + scale * (region_x1 - region_x0)

    def inset(x0, y0, x1, y1, key):
        x0, y0 = max(x0, region_x0), max(y0, region_y0)
        x1, y1 = min(x1, region_x1), min(y1, region_y1)
        if x0 <= x1 and y0 <= y1:
            shapes(key).insert(box_um(inset_x0 + scale * (x0 - region_x0), inset_y0 + scale * (y0 - region_y0),
                                      inset_x0 + scale * (x1 - region_x0), inset_y0 + scale * (y1 - region_y0)))

    shapes("inset").insert(box_um(inset_x0, inset_y0, inset_x1, inset_y1))
    for (column, row), level in density(base, sizes, (region_x0, region_y0), INSET_TILE).items():
        x = region_x0 + column * INSET_TILE
        y = region_y0 + row * INSET_TILE
        inset(x, y, x + INSET_TILE, y + INSET_TILE, ("density", level))
    islands = defaultdict(list)
    for name, group in changed.items():
        box = footprint(eco[name], sizes)
        inset(*box, ("inset cell", group))
        island = ISLAND.match(name)
        if island:
            islands[island.group(1)].append(box)
    for kind, segments in nets.values():
        for _, (x0, y0), (x1, y1) in segments:
            inset(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), ("inset wire", kind))

    # Island names above their used cells
    texts = shapes("text")
    for island, boxes in sorted(islands.items()):
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = max(box[3] for box in boxes) + 4.0
        if region_x0 <= x <= region_x1 and y + TEXT_SIZE / scale <= region_y1:
            label(texts, island, inset_x0 + scale * (x - region_x0), inset_y0 + scale * (y - region_y0), anchor=1)

    # Title, and the legend right of the enlarged region
    counts = [sum(1 for group in changed.values() if group == index) for index in range(len(group_names()))]
    kinds = {kind: sum(1 for net_kind, _ in nets.values() if net_kind == kind) for kind in ("new", "routed")}
    spares = sum(1 for name in changed if name.startswith("spare_"))
    label(texts, f"razorbill_acq floorplan, run {run}: {len(changed)} cells reconnected by {what} "
          f"({spares} spare cells), {len(nets)} nets routed again", die_x0, die_y0 - 1.5 * line)
    legend_x = inset_x1 + 3 * TEXT_SIZE
    label(texts, "Reconnected cells, spare cells by the net they drive:", legend_x, inset_y1 - TEXT_SIZE)
    entries = [(("changed", index), f"{group_names()[index]} ({counts[index]})")
               for index in range(len(group_names())) if counts[index] or index < len(GROUPS)]
    entries += [(None, f"Wires after {what}, in nets whose routing differs:"),
                (("wire", "new"), f"new nets ({kinds['new']})"),
                (("wire", "routed"), f"nets routed again ({kinds['routed']})"),
                (None, "Background:"),
                ("sram", "SRAM"), (("density", 1), f"cells before {what} as grey density"),
                (None, f"Enlarged {scale:.1f} times below the die:"),
                (None, f"x {region_x0:,.0f} to {region_x1:,.0f} um, y {region_y0:,.0f} to {region_y1:,.0f} um,"),
                (None, "spare islands named"),
                (None, f"Placement: {placement}")]
    y = inset_y1 - TEXT_SIZE
    for key, text in entries:
        y -= line
        if key is None:
            y -= 0.4 * line if text.endswith(":") or text.startswith("Placement") else 0
            label(texts, text, legend_x, y)
        elif key[0] == "wire":
            shapes(key).insert(box_um(legend_x + 0.5 * TEXT_SIZE, y + 0.5 * TEXT_SIZE,
                                      legend_x + 2.5 * TEXT_SIZE, y + 0.5 * TEXT_SIZE))
            label(texts, text, legend_x + 3 * TEXT_SIZE, y)
        else:
            shapes(key).insert(box_um(legend_x + 0.5 * TEXT_SIZE, y, legend_x + 2.5 * TEXT_SIZE, y + TEXT_SIZE))
            label(texts, text, legend_x + 3 * TEXT_SIZE, y)

    styles = base_styles()
    styles.append(("inset", "#ffffff", "#000000", 1, 2))
    styles.append(("region", "#ffffff", "#000000", 1, 2))
    for kind, colour in (("routed", ROUTED_WIRE), ("new", NEW_WIRE)):
        styles.append((("wire", kind), colour, colour, 0, 1))
        styles.append((("inset wire", kind), colour, colour, 0, 2))
    for group, colour in enumerate(group_colours()):
        styles.append((("inset cell", group), colour, MARKER_FRAME, 0, 1))
    styles += [(("changed", group), colour, MARKER_FRAME, 0, 1) for group, colour in enumerate(group_colours())]
    styles.append(("text", "#ffffff", "#ffffff", 0, 2))
    margin = 2 * TEXT_SIZE
    bottom = min(inset_y0, y - 0.6 * line) - margin
    render(canvas, styles, db.DBox(die_x0 - margin, bottom, die_x1 + margin, die_y1 + margin), out, width)
    return counts


# ---------------------------------------------------------------- main

def cell_table(names, counts, boxes):
    print(f"{'group':<24} {'cells':>5}   {'box x0':>8} {'y0':>8} {'x1':>8} {'y1':>8}  um")
    for index, name in enumerate(names):
        if boxes[index]:
            corners = (min(box[0] for box in boxes[index]), min(box[1] for box in boxes[index]),
                       max(box[2] for box in boxes[index]), max(box[3] for box in boxes[index]))
            print(f"{name:<24} {counts[index]:>5}   " + " ".join(f"{value:>8.2f}" for value in corners))
        else:
            print(f"{name:<24} {counts[index]:>5}   {'-':>8}")


def metal_only(arguments, sizes, die, base, eco):
    """Cells whose pins changed nets and nets whose routing changed."""
    moved = [name for name in set(base) & set(eco) if base[name] != eco[name]]
    outputs = read_outputs(arguments.lef)
    _, base_nets = read_nets(arguments.base)
    scale, eco_nets = read_nets(arguments.eco)
    base_pins, eco_pins = pin_map(base_nets), pin_map(eco_nets)
    cells = sorted({cell for cell, _ in set(base_pins) ^ set(eco_pins)} |
                   {pin[0] for pin in set(base_pins) & set(eco_pins) if base_pins[pin] != eco_pins[pin]})
    cells = [cell for cell in cells if cell in eco]
    if not cells:
        sys.exit(f"eco_picture: no cell of {arguments.eco} changed its connections against {arguments.base}")
    changed = {}
    for cell in cells:
        driven = sorted(eco_pins[(cell, pin)] for pin in outputs.get(eco[cell][0], ()) if (cell, pin) in eco_pins)
        changed[cell] = group_of(f"{cell} {driven[0] if driven else '-'}")
    nets = {}
    for name, (_, routing) in sorted(eco_nets.items()):
        if name not in base_nets:
            nets[name] = ("new", wires(routing, scale))
        elif base_nets[name][1] != routing:
            nets[name] = ("routed", wires(routing, scale))
    if not nets:
        sys.exit(f"eco_picture: no net of {arguments.eco} differs in routing from {arguments.base}")

    if arguments.inset:
        region = arguments.inset
    else:
        boxes = [footprint(eco[cell], sizes) for cell in changed]
        region = [50 * ((min(box[0] for box in boxes) - 25) // 50), 50 * ((min(box[1] for box in boxes) - 25) // 50),
                  50 * ((max(box[2] for box in boxes) + 75) // 50), 50 * ((max(box[3] for box in boxes) + 75) // 50)]
    added, removed = len(set(eco) - set(base)), len(set(base) - set(eco))
    if added or removed or moved:
        placement = f"{added} cells added, {removed} removed, {len(moved)} moved"
    else:
        placement = "no cell added, removed or moved"
    counts = draw_metal(die, base, eco, changed, nets, sizes, arguments.run, arguments.what, placement, region,
                        arguments.out, arguments.width)

    boxes = [[footprint(eco[cell], sizes) for cell, group in changed.items() if group == index]
             for index in range(len(group_names()))]
    cell_table(group_names(), counts, boxes)
    print(f"{'total':<24} {len(changed):>5}")
    for cell, group in changed.items():
        print(f"  {group_names()[group]:<22} {cell} ({eco[cell][0]})")
    print(f"{'nets':<24} {'wires':>5}   {'length':>8}  um")
    for kind in ("new", "routed"):
        segments = [segment for net_kind, net_segments in nets.values() if net_kind == kind for segment in net_segments]
        length = sum(abs(end[0] - start[0]) + abs(end[1] - start[1]) for _, start, end in segments)
        print(f"{kind:<10} {sum(1 for net_kind, _ in nets.values() if net_kind == kind):>5} nets "
              f"{len(segments):>5}   {length:>8.1f}")
    print(f"{added} cells added, {removed} removed, {len(moved)} moved or turned")
    print(f"Picture of run {arguments.run}: {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF before the ECO")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--mode", choices=["added", "metal"], default="added",
                        help="cells added, or reconnected cells and rerouted nets of a metal-only change")
    parser.add_argument("--groups", choices=sorted(GROUP_SETS), help="grouping of the marked cells")
    parser.add_argument("--what", default="the ECO", help="what changed the cells, for the title")
    parser.add_argument("--inset", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area in um enlarged in metal mode (default: around the reconnected cells)")
    arguments = parser.parse_args()
    global GROUPS
    GROUPS = GROUP_SETS[arguments.groups or ("eco2" if arguments.mode == "metal" else "eco1")]

    sizes = read_sizes(arguments.lef)
    _, base = read_components(arguments.base)
    die, eco = read_components(arguments.eco)
    if arguments.mode == "metal":
        return metal_only(arguments, sizes, die, base, eco)

    added = {name: group_of(name) for name in sorted(set(eco) - set(base))}
    if not added:
        sys.exit(f"eco_picture: no added cell in {arguments.eco} against {arguments.base}")
    counts = draw(die, base, eco, added, sizes, arguments.run, arguments.what, arguments.out, arguments.width)

    boxes = [[footprint(eco[cell], sizes) for cell, group in added.items() if group == index]
             for index in range(len(group_names()))]
    cell_table(group_names(), counts, boxes)
    print(f"{'total':<24} {len(added):>5}")
    print(f"{len(set(base) - set(eco))} base cells are absent from the ECO DEF")
    print(f"Picture of run {arguments.run}: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
