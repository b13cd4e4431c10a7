#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_tree_picture.py  Picture of the clk tree of routed layouts
# ----------------------------------------------------------------------------
"""Draws the clk tree of each routed DEF, one panel each, stacked from the top."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

from eco_picture import Canvas as LayerCanvas, render as render_layers
from layout_files import CannotRun, read_def_components, read_def_nets, read_lef_pins, read_lef_sizes

# ---------------------------------------------------------------- names

PORT = "clk"
RING_PORT = "ring_clk"
TRUNK = re.compile(r"^clk_(trunk_|tap_)")
TAP = re.compile(r"^clk_tap_(\d+)$")
INFERRED_GATE = re.compile(r"(^|\.)clockgate\$?_\d+$")
RTL_GATE = re.compile(r"\.u_cell$")
GATE_MASTER = re.compile(r"^sg13g2_slgcp_")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
REGISTER_MASTER = re.compile(r"^sg13g2_(sdf|df|dlh|dll)")
REGISTER_PINS = ("CLK", "GATE", "GATE_N")
SRAM_MASTER = re.compile(r"^RM_IHPSG13_")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIE = re.compile(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# ---------------------------------------------------------------- style

# Gate colours, reused round the palette
PALETTE = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#00b8d9",
           "#f032e6", "#808000", "#469990", "#9a6324", "#800000", "#000075"]
TAP_COLOURS = ["#0050c8", "#d00000", "#008a00", "#a000a0"]
DENSITY_STEPS = [(0.10, "#f4f4f4"), (0.40, "#ebebeb")]
TILE = 24.0
SRAM_FILL = "#c4c4c4"
SRAM_FRAME = "#606060"
TRUNK_COLOUR = "#202020"
FREE_BUFFER = "#707070"
FREE_REGISTER = "#b4b4b4"
EDGE_COLOUR = "#404040"

# Marker sizes in um, the picture showing about 0.74 px per um
TAP_SIZE = 44.0
TRUNK_SIZE = 30.0
DELAY_SIZE = 18.0
GATE_SIZE = 20.0
GATED_DOT = 5.0
FREE_BUFFER_DOT = 7.0
FREE_REGISTER_DOT = 3.5
DASH = 14.0
TEXT_SIZE = 28.0
LINE = 1.7 * TEXT_SIZE

# ---------------------------------------------------------------- layout reading


def footprint(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def read_layout(path, sizes):
    """Die, placed components by name (master, box) and nets of a DEF."""
    text, scale, entries = read_def_components(path)
    die = DIE.search(text)
    if not die:
        raise CannotRun(f"{path} has no DIEAREA")
    components = {}
    for name, master, rest in entries:
        place = PLACEMENT.search(rest)
        if not place:
            continue
        if master not in sizes:
            raise CannotRun(f"{path}: no LEF size for master {master} ({name})")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        components[name.replace("\\", "")] = (master, footprint(master, x, y, place.group(3), sizes))
    nets = read_def_nets(path, text)
    return [int(value) / scale for value in die.groups()], components, nets


def port_net(nets, port):
    for name, connections in nets.items():
        if ("PIN", port) in connections:
            return name
    return None


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# ---------------------------------------------------------------- tree tracing


class Tree:
    """Cells and sinks of one clock tree, each with the tap and gate above it."""

    def __init__(self):
        self.cells = {}
        self.registers = {}
        self.srams = {}
        self.others = Counter()
        self.links = []

    def buffers(self, gated):
        return [name for name, (kind, _, gate) in self.cells.items()
                if kind == "buffer" and (gate is not None) == gated]

    def gates(self):
        return [name for name, (kind, _, _) in self.cells.items() if kind == "gate"]


def trace(components, nets, pins, port):
    """Follows the nets from the port through buffers, inverters and gates."""
    start = port_net(nets, port)
    if start is None:
        return None
    outputs = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in components and pins.get(components[instance][0], {}).get(pin) == "OUTPUT":
                outputs[instance].append(net)

    tree = Tree()
    seen = set()
    stack = [(start, None, None, None)]
    while stack:
        net, tap, gate, driver = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN" or instance not in components:
                continue
            master = components[instance][0]
            if pins.get(master, {}).get(pin) == "OUTPUT":
                continue
            below_tap, below_gate = tap, gate
            if BUFFER_MASTER.match(master):
                tap_match = TAP.match(instance)
                if tap_match:
                    below_tap = int(tap_match.group(1))
                kind = "trunk" if TRUNK.match(instance) else "buffer"
            elif GATE_MASTER.match(master) and pin == "CLK":
                kind = "gate"
                below_gate = instance
            elif REGISTER_MASTER.match(master) and pin in REGISTER_PINS:
                tree.registers[instance] = (tap, gate)
                continue
            elif SRAM_MASTER.match(master) and pin.endswith("CLK"):
                tree.srams[instance] = (tap, gate)
                continue
            else:
                tree.others[f"{master}/{pin}"] += 1
                continue
            tree.cells[instance] = (kind, tap, gate)
            if kind == "trunk" and driver is not None:
                tree.links.append((driver, instance))
            for output in outputs[instance]:
                stack.append((output, below_tap, below_gate, instance if kind == "trunk" else None))
    return tree


def hull(points):
    """Convex hull, counter-clockwise (monotone chain)."""
    points = sorted(set(points))
    if len(points) < 3:
        return points

    def turn(origin, first, second):
        return (first[0] - origin[0]) * (second[1] - origin[1]) - (first[1] - origin[1]) * (second[0] - origin[0])

    lower, upper = [], []
    for point in points:
        while len(lower) >= 2 and turn(lower[-2], lower[-1], point) <= 0:
            lower.pop()
        lower.append(point)
    for point in reversed(points):
        while len(upper) >= 2 and turn(upper[-2], upper[-1], point) <= 0:
            upper.pop()
        upper.append(point)
    return lower[:-1] + upper[:-1]


def gate_colours(groups):
    """Palette index of each gate, so that near groups differ in colour."""
    colours = {}
    placed = defaultdict(list)
    for gate, (x, y) in sorted(groups.items(), key=lambda item: (item[1][0], item[1][1])):
        def distance(index):
            near = min((math.hypot(x - other_x, y - other_y) for other_x, other_y in placed[index]), default=1e9)
            return near, -len(placed[index])
        index = max(range(len(PALETTE)), key=distance)
        colours[gate] = index
        placed[index].append((x, y))
    return colours


# ---------------------------------------------------------------- panel figures


class Panel:
    def __init__(self, label, path, die, components, tree, ring, columns):
        self.label = label
        self.path = path
        self.die = die
        self.components = components
        self.tree = tree
        self.ring = ring
        self.columns = columns
        gates = tree.gates()
        self.inferred = [gate for gate in gates if INFERRED_GATE.search(gate)]
        self.rtl = [gate for gate in gates if RTL_GATE.search(gate) and gate not in self.inferred]
        self.other_gates = [gate for gate in gates if gate not in self.inferred and gate not in self.rtl]
        self.gated_registers = [name for name, (_, gate) in tree.registers.items() if gate is not None]
        self.free_registers = [name for name, (_, gate) in tree.registers.items() if gate is None]
        self.free_buffers = tree.buffers(False)
        self.gated_buffers = tree.buffers(True)
        self.trunk = [name for name, (kind, _, _) in tree.cells.items() if kind == "trunk"]
        self.taps = sorted(int(TAP.match(name).group(1)) for name in self.trunk if TAP.match(name))

        # Gated groups, coloured by the gate's own position
        self.members = defaultdict(list)
        for name, (kind, _, gate) in tree.cells.items():
            if kind == "buffer" and gate is not None:
                self.members[gate].append(name)
        for name in self.gated_registers:
            self.members[tree.registers[name][1]].append(name)
        self.colours = gate_colours({gate: self.position(gate) for gate in gates})

        # Register points reached by each tap
        self.reach = defaultdict(list)
        for name, (tap, _) in tree.registers.items():
            self.reach[tap].append(self.position(name))

    def position(self, name):
        return centre(self.components[name][1])

    def column(self, tap):
        if tap is None or not 0 <= tap < len(self.columns) - 1:
            return None
        return self.columns[tap], self.columns[tap + 1]

    def counts_line(self):
        return (f"gates inferred: {len(self.inferred)}, RTL gates: {len(self.rtl)}, "
                f"registers behind gates: {len(self.gated_registers)}, "
                f"free-running registers: {len(self.free_registers)}, "
                f"tree buffers: {len(self.free_buffers) + len(self.gated_buffers)}")

    def report(self):
        print(f"{self.label}: {self.path}")
        print(f"  gates inferred / RTL        {len(self.inferred):>5} / {len(self.rtl)}"
              + (f"  (other gates {len(self.other_gates)})" if self.other_gates else ""))
        print(f"  registers behind gates      {len(self.gated_registers):>5}")
        print(f"  free-running registers      {len(self.free_registers):>5}")
        print(f"  tree buffers free / gated   {len(self.free_buffers):>5} / {len(self.gated_buffers)}")
        print(f"  trunk and tap buffers       {len(self.trunk):>5}")
        print(f"  SRAM clock pins             {len(self.tree.srams):>5}  (not in the tap groups' boxes)")
        others = sum(self.tree.others.values())
        print(f"  other clock sinks           {others:>5}"
              + (f"  ({', '.join(f'{key} {value}' for key, value in sorted(self.tree.others.items()))})"
                 if others else ""))
        print(f"  {'tap':<5} {'registers':>9} {'box x0':>9} {'box x1':>9} {'width':>8}"
              f" {'column x0':>10} {'x1':>9} {'past west':>10} {'past east':>10}  um, negative is inside")
        for tap in sorted(self.reach, key=lambda key: (key is None, key)):
            xs = [x for x, _ in self.reach[tap]]
            column = self.column(tap)
            name = "none" if tap is None else str(tap)
            line = f"  {name:<5} {len(xs):>9} {min(xs):>9.1f} {max(xs):>9.1f} {max(xs) - min(xs):>8.1f}"
            if column:
                line += (f" {column[0]:>10.1f} {column[1]:>9.1f}"
                         f" {column[0] - min(xs):>10.1f} {max(xs) - column[1]:>10.1f}")
            print(line)
        if self.ring:
            print(f"  ring_clk tree (not drawn)   {len(self.ring.cells):>5} buffers and gates, "
                  f"{len(self.ring.registers)} registers")


# ---------------------------------------------------------------- drawing


def um(value):
    return int(round(value * 1000))


def box_um(x0, y0, x1, y1):
    return db.Box(um(x0), um(y0), um(x1), um(y1))


def polygon_um(points):
    return db.Polygon([db.Point(um(x), um(y)) for x, y in points])


def marker(shape, x, y, size):
    half = size / 2
    if shape == "square":
        return box_um(x - half, y - half, x + half, y + half)
    if shape == "diamond":
        return polygon_um([(x, y - half), (x + half, y), (x, y + half), (x - half, y)])
    if shape == "triangle":
        return polygon_um([(x - half, y - 0.45 * size), (x + half, y - 0.45 * size), (x, y + 0.55 * size)])
    corners = 8
    return polygon_um([(x + half * math.cos(math.pi * (2 * step + 1) / corners),
                        y + half * math.sin(math.pi * (2 * step + 1) / corners)) for step in range(corners)])


class Canvas(LayerCanvas):
    """One layout of shapes and texts, a layer for each key in order of use."""

    def label(self, string, x, y, anchor=0):
        text = db.Text(string, db.Trans(db.Vector(um(x), um(y))))
        text.size = um(TEXT_SIZE)
        text.halign = anchor
        text.valign = 2
        self.shapes("text").insert(text)


def styles():
    """Layers bottom to top: key, fill, frame, dither (1 hollow), frame width in px."""
    result = [(("density", level), grey, grey, 0, 1) for level, (_, grey) in enumerate(DENSITY_STEPS)]
    result += [("die", "#ffffff", "#000000", 1, 2),
               ("sram", SRAM_FILL, SRAM_FRAME, 0, 1),
               ("free register", FREE_REGISTER, FREE_REGISTER, 0, 1),
               ("free buffer", FREE_BUFFER, FREE_BUFFER, 0, 1)]
    result += [(("gated", index), colour, colour, 0, 1) for index, colour in enumerate(PALETTE)]
    result.append(("column edge", EDGE_COLOUR, EDGE_COLOUR, 1, 1))
    result += [(("reach", index), colour, colour, 1, 3) for index, colour in enumerate(TAP_COLOURS)]
    result.append(("link", TRUNK_COLOUR, TRUNK_COLOUR, 1, 2))
    result += [(("gate", index), colour, "#000000", 0, 1) for index, colour in enumerate(PALETTE)]
    result.append(("trunk", TRUNK_COLOUR, "#000000", 0, 1))
    result.append(("tap", TRUNK_COLOUR, "#ffffff", 0, 2))
    result += [(("label box", index), "#ffffff", colour, 0, 3) for index, colour in enumerate(TAP_COLOURS)]
    result.append(("text", "#ffffff", "#ffffff", 0, 2))
    return result


def draw_panel(canvas, panel, shift):
    """One panel with its die at y = shift; returns the legend's lowest y."""
    shapes = canvas.shapes
    die_x0, die_y0, die_x1, die_y1 = panel.die

    def moved(x, y):
        return x, y + shift

    shapes("die").insert(box_um(die_x0, die_y0 + shift, die_x1, die_y1 + shift))

    # Standard-cell density
    area = defaultdict(float)
    for master, box in panel.components.values():
        if SRAM_MASTER.match(master) or NOT_LOGIC.match(master):
            continue
        area[(int((box[0] - die_x0) // TILE), int((box[1] - die_y0) // TILE))] += \
            (box[2] - box[0]) * (box[3] - box[1])
    for (column, row), used in area.items():
        level = max((step for step, (limit, _) in enumerate(DENSITY_STEPS) if used / TILE ** 2 >= limit),
                    default=None)
        if level is not None:
            x, y = die_x0 + column * TILE, die_y0 + row * TILE + shift
            shapes(("density", level)).insert(box_um(x, y, min(x + TILE, die_x1), min(y + TILE, die_y1 + shift)))

    # SRAM macros
    for name, (master, box) in panel.components.items():
        if SRAM_MASTER.match(master):
            shapes("sram").insert(box_um(box[0], box[1] + shift, box[2], box[3] + shift))
            kind = "capture" if "capture" in name else "metric" if "metric" in name else "SRAM"
            digit = re.search(r"(\d+)", name.split(".")[0])
            canvas.label(f"{kind} {digit.group(1) if digit else ''}", (box[0] + box[2]) / 2,
                         (box[1] + box[3] - TEXT_SIZE) / 2 + shift, anchor=1)

    # Free-running registers and buffers
    for name in panel.free_registers:
        shapes("free register").insert(marker("square", *moved(*panel.position(name)), FREE_REGISTER_DOT))
    for name in panel.free_buffers:
        shapes("free buffer").insert(marker("square", *moved(*panel.position(name)), FREE_BUFFER_DOT))

    # Gated groups and their gates
    for gate, members in panel.members.items():
        for name in members:
            shapes(("gated", panel.colours[gate])).insert(marker("square", *moved(*panel.position(name)), GATED_DOT))
    for gate in panel.tree.gates():
        shape = "triangle" if gate in panel.inferred else "diamond" if gate in panel.rtl else "square"
        shapes(("gate", panel.colours[gate])).insert(marker(shape, *moved(*panel.position(gate)), GATE_SIZE))

    # Column edges, dashed
    for x in panel.columns:
        y = die_y0
        while y < die_y1:
            shapes("column edge").insert(db.Edge(um(x), um(y + shift), um(x), um(min(y + DASH, die_y1) + shift)))
            y += 2 * DASH

    # Reach of each tap, the hull of its register positions
    for tap, points in panel.reach.items():
        if tap is None:
            continue
        outline = hull(points)
        if len(outline) >= 3:
            shapes(("reach", tap % len(TAP_COLOURS))).insert(polygon_um([moved(x, y) for x, y in outline]))

    # Trunk, taps and the links between them
    for driver, sink in panel.tree.links:
        shapes("link").insert(db.Edge(db.Point(*map(um, moved(*panel.position(driver)))),
                                      db.Point(*map(um, moved(*panel.position(sink))))))
    for name in panel.trunk:
        x, y = moved(*panel.position(name))
        tap = TAP.match(name)
        if tap:
            shapes("tap").insert(marker("octagon", x, y, TAP_SIZE))
            text = f"tap {tap.group(1)}"
            half = 0.45 * TEXT_SIZE * len(text) + 0.3 * TEXT_SIZE
            low = y + 0.5 * TAP_SIZE + 0.3 * TEXT_SIZE
            shapes(("label box", int(tap.group(1)) % len(TAP_COLOURS))).insert(
                box_um(x - half, low, x + half, low + 1.5 * TEXT_SIZE))
            canvas.label(text, x, low + 0.25 * TEXT_SIZE, anchor=1)
        else:
            shapes("trunk").insert(marker("square", x, y, DELAY_SIZE if "_delay_" in name else TRUNK_SIZE))

    # Title above, legend below
    canvas.label(panel.label, die_x0, die_y1 + shift + 0.5 * LINE + TEXT_SIZE)
    entries = [
        ("tap", "octagon", TAP_SIZE, "tap clk_tap_N, frame in the tap's colour"),
        ("trunk", "square", TRUNK_SIZE, "trunk buffer (small: tap delay buffer)"),
        ("link", "line", 0, "trunk connection as a straight line"),
        (("gate", 0), "diamond", GATE_SIZE, "RTL clock gate (...u_cell)"),
        (("gate", 1), "triangle", GATE_SIZE, "inferred clock gate (clockgate$_N)"),
        (("gated", 2), "dots", GATED_DOT, "gated buffer or register, gate's colour"),
        ("free buffer", "square", FREE_BUFFER_DOT, "free-running tree buffer"),
        ("free register", "square", FREE_REGISTER_DOT * 2, "free-running register"),
        (("reach", 0), "box", 0, "tap group, hull of its registers"),
        ("column edge", "dash", 0, "tap column edge (core in four)"),
        ("sram", "box", 0, "SRAM macro"),
        (("density", 1), "box", 0, "standard-cell density"),
    ]
    per_row = 3
    width = (die_x1 - die_x0) / per_row
    y = die_y0 + shift - 0.5 * LINE
    for position, (key, shape, size, text) in enumerate(entries):
        x = die_x0 + (position % per_row) * width
        if position % per_row == 0:
            y -= LINE
        middle_x, middle_y = x + 1.2 * TEXT_SIZE, y + 0.5 * TEXT_SIZE
        if shape == "line":
            shapes(key).insert(db.Edge(um(x), um(middle_y), um(x + 2.4 * TEXT_SIZE), um(middle_y)))
        elif shape == "dash":
            shapes(key).insert(db.Edge(um(middle_x), um(y - 0.2 * TEXT_SIZE), um(middle_x), um(y + 1.2 * TEXT_SIZE)))
        elif shape == "box":
            shapes(key).insert(box_um(x, y, x + 2.4 * TEXT_SIZE, y + TEXT_SIZE))
        elif shape == "dots":
            for step, colour in enumerate((2, 3, 4)):
                shapes(("gated", colour)).insert(marker("square", x + (0.4 + 0.8 * step) * TEXT_SIZE, middle_y, size))
        else:
            shapes(key).insert(marker(shape, middle_x, middle_y, min(size, 1.3 * TEXT_SIZE)))
        canvas.label(text, x + 3.0 * TEXT_SIZE, y)

    # Figures, the first line as the task's legend
    y -= 1.2 * LINE
    figures = panel.counts_line()
    canvas.label(figures[0].upper() + figures[1:], die_x0, y)
    y -= LINE
    others = f", {len(panel.other_gates)} other gates as squares" if panel.other_gates else ""
    canvas.label(f"Tree buffers {len(panel.free_buffers)} free-running and {len(panel.gated_buffers)} gated, "
                 f"{len(panel.trunk)} trunk and tap buffers, {len(panel.tree.srams)} SRAM clock pins "
                 f"(not in the hulls){others}", die_x0, y)
    y -= LINE
    ring = (f"ring_clk tree left out ({len(panel.ring.cells)} buffers and gates, {len(panel.ring.registers)} "
            "registers)" if panel.ring else "no ring_clk tree in this layout")
    canvas.label(f"{ring}, registers drawn at their cell centres", die_x0, y)
    return y - 0.3 * LINE


def render(canvas, target, out, width):
    """Draws the layers in the order of styles(), the last one on top."""
    render_layers(canvas, styles(), target, out, width)


# ---------------------------------------------------------------- main


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, standard-cell and SRAM LEFs")
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="routed DEF, one panel each, top to bottom")
    parser.add_argument("--label", action="append", required=True, help="panel title, one per --def")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=2400, help="picture width in pixels")
    parser.add_argument("--core-x", nargs=2, type=float, default=[20.16, 3124.80], metavar=("X0", "X1"),
                        help="core x range in um that the tap columns split")
    parser.add_argument("--columns", type=int, default=4, help="tap columns, tap N serving column N")
    arguments = parser.parse_args()
    if len(arguments.label) != len(arguments.defs):
        parser.error(f"{len(arguments.defs)} --def but {len(arguments.label)} --label")

    try:
        sizes, _ = read_lef_sizes(arguments.lef)
        pins = read_lef_pins(arguments.lef)
        core_x0, core_x1 = arguments.core_x
        pitch = (core_x1 - core_x0) / arguments.columns
        columns = [core_x0 + index * pitch for index in range(arguments.columns + 1)]
        panels = []
        for path, label in zip(arguments.defs, arguments.label):
            die, components, nets = read_layout(path, sizes)
            tree = trace(components, nets, pins, PORT)
            if tree is None:
                raise CannotRun(f"{path} has no net on the {PORT} port")
            if not any(TAP.match(name) for name in tree.cells) or not tree.registers:
                raise CannotRun(f"{path}: no clock tree below the {PORT} port "
                                f"(no clk_tap_N buffer or no register reached)")
            panels.append(Panel(label, path, die, components, tree, trace(components, nets, pins, RING_PORT),
                                columns))
    except CannotRun as error:
        sys.exit(f"clock_tree_picture: {error}")

    # Panels stacked from the top, one die height plus title and legend apart
    canvas = Canvas("clock_trees")
    margin = 2 * TEXT_SIZE
    shift = 0.0
    top = panels[0].die[3] + 1.5 * LINE + margin
    bottom = 0.0
    for panel in panels:
        bottom = draw_panel(canvas, panel, shift)
        shift = bottom - 1.5 * LINE - margin - (panel.die[3] - panel.die[1]) - panel.die[1]
    left = min(panel.die[0] for panel in panels) - margin
    right = max(panel.die[2] for panel in panels) + margin
    render(canvas, db.DBox(left, bottom - margin, right, top), arguments.out, arguments.width)

    for panel in panels:
        panel.report()
    print(f"Picture: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
