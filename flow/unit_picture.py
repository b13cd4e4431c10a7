#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_picture.py  Floorplan picture with standard cells coloured by unit
# ----------------------------------------------------------------------------
"""Draws the routed DEF's cells by unit, its SRAMs and its pins into a PNG."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------- units

# Legend order, colour and the instance prefixes of each unit
UNITS = [
    ("correlator 0",    "#2b6cb0", ("u_corr0",)),
    ("correlator 1",    "#4a9fd8", ("u_corr1",)),
    ("correlator 2",    "#1f8a8a", ("u_corr2",)),
    ("correlator 3",    "#57b8a6", ("u_corr3",)),
    ("metric sum",      "#d62728", ("u_sum",)),
    ("sweep scheduler", "#f0a020", ("u_sched",)),
    ("capture control", "#2ca02c", ("u_capture0", "u_capture1", "u_capture2", "u_capture3", "u_capture")),
    ("metric control",  "#9467bd", ("u_metric0", "u_metric1", "u_metric2", "u_metric3", "u_metric_memory")),
    ("register ring",   "#e377c2", ("u_ring",)),
    ("memory self-test", "#111111", ("u_mbist",)),
]
OTHER = ("clock, reset and port buffers", "#b8b8b8")
SRAM_FILL = "#e8e8e8"
SRAM_FRAME = "#404040"
SRAM_PINS = "#404040"
PIN_COLOUR = "#000000"
TEXT_SIZE = 32.0
TEXT_COLOUR = "#202020"

PREFIX_UNIT = {prefix: index for index, (_, _, prefixes) in enumerate(UNITS) for prefix in prefixes}

# The self-test's port units sit inside the capture and metric units but are
# drawn with the controller. Releases without a self-test have none of its
# cells, and the unit then stays out of the legend.
SELF_TEST = len(UNITS) - 1
SELF_TEST_PORT = ".u_bist_port."

# Cells that the flow adds on the clock and reset trees and at the ports
# keep their own colour; buffers added for slew, fanout or hold take the unit
# of their neighbours.
INFRASTRUCTURE = re.compile(r"^(clkbuf_|clk_|u_(core|ring)_reset_sync|input\d|output\d|scan_out_\d+_port_buffer)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")

# Nets with more pins than this are broadcasts (clocks, resets, scan enable)
# and say nothing about where a cell belongs.
VOTE_FANOUT = 24


def unit_of(name):
    if SELF_TEST_PORT in name:
        return SELF_TEST
    match = re.match(r"^(u_[a-z_]*[a-z][0-9]?)\.", name)
    if match and match.group(1) in PREFIX_UNIT:
        return PREFIX_UNIT[match.group(1)]
    return None


# ---------------------------------------------------------------- LEF and DEF

def read_lefs(paths):
    """Size of every macro, the box of its signal pins in microns, and its outputs."""
    sizes = {}
    pin_boxes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif pin and words[0] == "RECT" and use == "SIGNAL":
                    box = [float(value) for value in words[1:5]]
                    old = pin_boxes.get(macro)
                    pin_boxes[macro] = box if old is None else [min(old[0], box[0]), min(old[1], box[1]),
                                                                  max(old[2], box[2]), max(old[3], box[3])]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pin_boxes, outputs


def read_def(path):
    """Die, components, signal pins and the cell connections of every net."""
    die = None
    scale = None
    components = {}
    pins = []
    nets = []
    section = None
    net = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(words[2]) / scale, float(words[3]) / scale,
                           float(words[6]) / scale, float(words[7]) / scale]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if match:
                        components[words[1].replace("\\", "")] = (
                            words[2], float(match.group(2)) / scale, float(match.group(3)) / scale, match.group(4))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "special": "SPECIAL" in words}
                    pins.append(pin)
                if pin is not None:
                    match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                    if match and "box" not in pin:
                        pin["box"] = [float(value) / scale for value in match.groups()[1:]]
                    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if match:
                        pin["at"] = (float(match.group(2)) / scale, float(match.group(3)) / scale)
            elif section == "NETS":
                if words[0] == "-":
                    net = {"name": words[1].replace("\\", ""), "pins": []}
                    nets.append(net)
                if net is not None:
                    head = line.split("+", 1)[0]
                    net["pins"] += [(cell.replace("\\", ""), term)
                                    for cell, term in re.findall(r"\( (\S+) (\S+) \)", head) if cell != "PIN"]
                    if "+" in line or ";" in line:
                        net = None
    if die is None or not components or not nets:
        raise SystemExit(f"unit_picture: {path} has no die, components or nets")
    return die, components, pins, nets


# ---------------------------------------------------------------- unit of every cell

def assign_units(components, nets, sizes, outputs):
    """Unit index, -1 for infrastructure, of every cell drawn."""
    unit = {}
    free = set()
    for name, (master, _, _, _) in components.items():
        if PHYSICAL.match(master) or master not in sizes:
            continue
        if INFRASTRUCTURE.match(name):
            unit[name] = -1
            continue
        found = unit_of(name)
        if found is None:
            free.add(name)
        else:
            unit[name] = found

    # A net named inside a unit is driven from that unit.
    neighbours = defaultdict(list)
    for net in nets:
        cells = [cell for cell, _ in net["pins"] if cell in unit or cell in free]
        found = unit_of(net["name"])
        if found is not None:
            for cell, term in net["pins"]:
                if cell in free and term in outputs[components[cell][0]]:
                    neighbours[cell] += [found] * 2
        if len(cells) > VOTE_FANOUT:
            continue
        for cell in cells:
            if cell in free:
                neighbours[cell] += [other for other in cells if other != cell]

    # Each free cell takes the unit that most of its labelled neighbours
    # have, in rounds, until no cell changes.
    for _ in range(100):
        changed = 0
        for cell in sorted(free):
            votes = Counter()
            for other in neighbours[cell]:
                value = other if isinstance(other, int) else unit.get(other)
                if value is not None and value >= 0:
                    votes[value] += 1
            if votes:
                best = max(sorted(votes), key=lambda value: votes[value])
                if unit.get(cell) != best:
                    unit[cell] = best
                    changed += 1
        if changed == 0:
            break
    unassigned = [cell for cell in free if cell not in unit]
    for cell in unassigned:
        unit[cell] = -1
    return unit, len(unassigned)


# ---------------------------------------------------------------- drawing

def um(value):
    return int(round(value * 1000))


def box_um(x0, y0, x1, y1):
    return db.Box(um(x0), um(y0), um(x1), um(y1))


def oriented(orient, width, height, box):
    """A box of a master's frame placed in orientation orient, as DEF places it."""
    x0, y0, x1, y1 = box
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return x0, y0, x1, y1


def text(shapes, string, x, y, height, anchor="left"):
    label = db.Text(string, db.Trans(db.Vector(um(x), um(y))))
    label.size = um(height)
    label.halign = {"left": 0, "centre": 1, "right": 2}[anchor]
    label.valign = 2
    shapes.insert(label)


def bus_groups(pins):
    """Runs of signal pins on one edge that belong together, with their label."""
    groups = defaultdict(list)
    for pin in pins:
        if pin["special"] or "at" not in pin:
            continue
        name = pin["name"]
        if name.startswith("lane"):
            label = f"lane {name[4]}"
        elif name.startswith("ring_out"):
            label = "ring out"
        elif name.startswith("ring"):
            label = "ring in, ring_clk, ring_rst_n"
        else:
            label = "scan, clk, rst_n, beam command, status"
        groups[label].append(pin["at"])
    return groups


def edge_labels(groups, die_y1):
    """Joins the labels of lanes whose pins sit closer than their labels are wide."""
    north = sorted((label, points) for label, points in groups.items()
                   if label.startswith("lane") and min(point[1] for point in points) >= die_y1 - 1)
    north.sort(key=lambda item: min(point[0] for point in item[1]))
    joined = []
    for label, points in north:
        centre = sum(point[0] for point in points) / len(points)
        if joined:
            last_label, last_points = joined[-1]
            last_centre = sum(point[0] for point in last_points) / len(last_points)
            if centre - last_centre < 0.6 * TEXT_SIZE * (len(last_label) + len(label)) / 2 + TEXT_SIZE:
                lanes = last_label.replace("lanes ", "").replace("lane ", "")
                joined[-1] = (f"lanes {lanes}, {label.split()[-1]}", last_points + points)
                continue
        joined.append((label, points))
    others = [(label, points) for label, points in groups.items() if label not in dict(north)]
    return joined + others


def draw(die, components, pins, sizes, pin_boxes, unit, run, out, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    # Cells by unit, SRAMs with their pin side
    die_x0, die_y0, die_x1, die_y1 = die
    top.shapes(layer("die")).insert(box_um(*die))
    counts = Counter()
    for name, (master, x, y, orient) in components.items():
        if name not in unit and not (master in sizes and master in pin_boxes and master.startswith("RM_")):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("RM_"):
            top.shapes(layer("sram")).insert(box_um(x, y, x + w, y + h))
            px0, py0, px1, py1 = oriented(orient, w, h, pin_boxes[master])
            band = 6.0
            if py1 <= h / 2:
                top.shapes(layer("sram pins")).insert(box_um(x + px0, y, x + px1, y + band))
            else:
                top.shapes(layer("sram pins")).insert(box_um(x + px0, y + h - band, x + px1, y + h))
            unit_name = name.split(".")[0]
            kind = "capture buffer" if "capture" in name else "metric bank"
            if unit_name[-1].isdigit():
                label = f"{kind} {unit_name[-1]}"
            else:
                label = "capture memory" if "capture" in name else "metric memory"
            text(top.shapes(layer("sram text")), label, x + w / 2, y + (h - TEXT_SIZE) / 2, TEXT_SIZE, "centre")
            continue
        index = unit[name]
        counts[index] += 1
        top.shapes(layer(index)).insert(box_um(x, y, x + w, y + h))

    # Pins as ticks across the edge, a label for each group outside it
    tick = 14.0
    labels = top.shapes(layer("text"))
    for pin in pins:
        if pin["special"] or "at" not in pin:
            continue
        px, py = pin["at"]
        if py >= die_y1 - 1 or py <= die_y0 + 1:
            y0 = die_y1 - tick / 2 if py >= die_y1 - 1 else die_y0 - tick / 2
            top.shapes(layer("pins")).insert(box_um(px - 0.4, y0, px + 0.4, y0 + tick))
        else:
            x0 = die_x1 - tick / 2 if px >= die_x1 - 1 else die_x0 - tick / 2
            top.shapes(layer("pins")).insert(box_um(x0, py - 0.4, x0 + tick, py + 0.4))
    for label, points in edge_labels(bus_groups(pins), die_y1):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        if min(ys) >= die_y1 - 1:
            text(labels, label, (min(xs) + max(xs)) / 2, die_y1 + tick, TEXT_SIZE, "centre")
        elif max(ys) <= die_y0 + 1:
            text(labels, label, (min(xs) + max(xs)) / 2, die_y0 - tick - TEXT_SIZE, TEXT_SIZE, "centre")
        elif max(xs) <= die_x0 + 1:
            text(labels, label.split(",")[0], die_x0 - tick, (min(ys) + max(ys) - TEXT_SIZE) / 2, TEXT_SIZE, "right")
        else:
            text(labels, label, die_x1 + tick, (min(ys) + max(ys) - TEXT_SIZE) / 2, TEXT_SIZE, "left")

    # Title and legend under the die
    line = 1.7 * TEXT_SIZE
    text(labels, f"razorbill_acq floorplan, run {run}: cells coloured by unit, routing not drawn",
         die_x0, die_y0 - tick - TEXT_SIZE - 1.5 * line, TEXT_SIZE)
    drawn = set(unit.values())
    entries = [(index, name, colour) for index, (name, colour, _) in enumerate(UNITS) if index != SELF_TEST or index in drawn]
    entries += [(-1, OTHER[0], OTHER[1]), ("sram", "SRAM, pin side dark", SRAM_FILL)]
    columns = 3 if (die_x1 - die_x0) / 3 >= 24 * TEXT_SIZE else 2
    column_width = (die_x1 - die_x0) / columns
    for position, (key, name, _) in enumerate(entries):
        column = position % columns
        row = position // columns
        x = die_x0 + column * column_width
        y = die_y0 - tick - TEXT_SIZE - (2.7 + row) * line
        top.shapes(layer(key)).insert(box_um(x, y, x + 2 * TEXT_SIZE, y + TEXT_SIZE))
        text(labels, name, x + 2.5 * TEXT_SIZE, y, TEXT_SIZE)
    bottom = y - 0.5 * line

    # Colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", TEXT_COLOUR)
    view.set_config("markers-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()

    def style(key, fill, frame, dither=0, width_px=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
        properties.fill_color = int(fill.lstrip("#"), 16)
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = dither
        properties.width = width_px
        view.insert_layer(view.end_layers(), properties)

    view.clear_layers()
    style("die", "#ffffff", "#000000", dither=1, width_px=2)
    for key in range(len(UNITS)):
        if key in layers:
            style(key, UNITS[key][1], UNITS[key][1])
    if -1 in layers:
        style(-1, OTHER[1], OTHER[1])
    style("sram", SRAM_FILL, SRAM_FRAME, width_px=2)
    style("sram pins", SRAM_PINS, SRAM_PINS)
    style("sram text", SRAM_FILL, SRAM_FILL, width_px=2)
    style("pins", PIN_COLOUR, PIN_COLOUR)
    style("text", "#ffffff", "#ffffff", width_px=2)

    # Image
    left = die_x0 - tick - 6.5 * TEXT_SIZE
    right = die_x1 + tick + 7.5 * TEXT_SIZE
    target = db.DBox(left, bottom, right, die_y1 + tick + 1.5 * TEXT_SIZE)
    height = int(round(width * target.height() / target.width()))
    view.save_image_with_options(out, width, height, 0, 2, 0, target, False)
    return counts


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    sizes, pin_boxes, outputs = read_lefs(arguments.lef)
    die, components, pins, nets = read_def(arguments.def_file)
    unit, unassigned = assign_units(components, nets, sizes, outputs)
    counts = draw(die, components, pins, sizes, pin_boxes, unit, arguments.run, arguments.out, arguments.width)

    names = [name for name, _, _ in UNITS]
    for index in list(range(len(UNITS))) + [-1]:
        print(f"{names[index] if index >= 0 else OTHER[0]:<32} {counts[index]:>6} cells")
    if any(counts[index] == 0 for index in range(len(UNITS)) if index != SELF_TEST):
        print("unit_picture: a unit has no cells")
        return 1
    print(f"{unassigned} cells reach no unit and are drawn grey")
    print(f"Picture of run {arguments.run}: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
