#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_analysis.py  Workload power by group, register and clock tree
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import sys

import numpy

from layout_files import CannotRun, read_lef_pins

# Clock ports
CORE_CLOCK = "clk"
RING_CLOCK = "ring_clk"

# Cell classes
SRAM_MASTER = re.compile(r"^RM_IHPSG13_")
GATE_MASTER = re.compile(r"^sg13g2_slgcp_")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_MASTER = re.compile(r"^sg13g2_inv_\d+$")
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
ANTENNA_MASTER = re.compile(r"^sg13g2_antenna")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")
CLOCK_NAME = re.compile(r"^(clkbuf_|clk_trunk_|clk_tap_)")
ENABLE_TAG = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")
REGISTER_CLOCK_PINS = ("CLK", "CK", "C")
SRAM_CLOCK_PIN = re.compile(r"^[AB]_CLK$")
TABLE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOTAL_TOLERANCE = 0.001

# Logic functions of the standard cells that the enable trace reads
LOGIC = {
    "buf": lambda p: p["A"],
    "dlygate4sd1": lambda p: p["A"],
    "dlygate4sd2": lambda p: p["A"],
    "dlygate4sd3": lambda p: p["A"],
    "inv": lambda p: ~p["A"],
    "and2": lambda p: p["A"] & p["B"],
    "and3": lambda p: p["A"] & p["B"] & p["C"],
    "and4": lambda p: p["A"] & p["B"] & p["C"] & p["D"],
    "or2": lambda p: p["A"] | p["B"],
    "or3": lambda p: p["A"] | p["B"] | p["C"],
    "or4": lambda p: p["A"] | p["B"] | p["C"] | p["D"],
    "nand2": lambda p: ~(p["A"] & p["B"]),
    "nand3": lambda p: ~(p["A"] & p["B"] & p["C"]),
    "nand4": lambda p: ~(p["A"] & p["B"] & p["C"] & p["D"]),
    "nor2": lambda p: ~(p["A"] | p["B"]),
    "nor3": lambda p: ~(p["A"] | p["B"] | p["C"]),
    "nor4": lambda p: ~(p["A"] | p["B"] | p["C"] | p["D"]),
    "nand2b": lambda p: ~(~p["A_N"] & p["B"]),
    "nand3b": lambda p: ~(~p["A_N"] & p["B"] & p["C"]),
    "nor2b": lambda p: ~(p["A"] | ~p["B_N"]),
    "xor2": lambda p: p["A"] ^ p["B"],
    "xnor2": lambda p: ~(p["A"] ^ p["B"]),
    "a21o": lambda p: (p["A1"] & p["A2"]) | p["B1"],
    "a21oi": lambda p: ~((p["A1"] & p["A2"]) | p["B1"]),
    "o21ai": lambda p: ~((p["A1"] | p["A2"]) & p["B1"]),
    "a22oi": lambda p: ~((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "a221oi": lambda p: ~((p["A1"] & p["A2"]) | (p["B1"] & p["B2"]) | p["C1"]),
    "mux2": lambda p: (~p["S"] & p["A0"]) | (p["S"] & p["A1"]),
}
TRACE_DEPTH = 6
TRACE_LEAVES = 16
TRACE_JOINT_LEAVES = 20
TRACE_WIDTH = 10
TRACE_PAIRS = 12
TRACE_BAND = 0.01

ENABLE_BINS = ((0.0, 0.1, "<10%"), (0.1, 0.5, "10-50%"), (0.5, 0.8, "50-80%"), (0.8, 1.01, ">80%"))
GATE_COSTLY = 0.8


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_instances(path):
    """Per-instance power table: name -> (cell, internal, switching, leakage, total) in W."""
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in TABLE_COLUMNS if column not in header]
        if missing:
            raise CannotRun(f"{path}: column {', '.join(missing)} missing from the header")
        index = [header.index(column) for column in TABLE_COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CannotRun(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
            try:
                values = tuple(float(fields[position]) for position in index[2:])
            except ValueError:
                raise CannotRun(f"{path}:{number}: power value is not a number")
            name = fields[index[0]]
            if name in rows:
                raise CannotRun(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (fields[index[1]],) + values
    if not rows:
        raise CannotRun(f"{path}: no rows")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Workload activity: pin or port -> (toggles per second, static probability).

    The file's own loader maps each pin's full name with backslashes removed
    and '/' turned into '.', so a key is INSTANCE.PIN or the port name."""
    activity = {}
    loader = 0
    depth = 0
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if depth:
                depth += text.count("{") - text.count("}")
                loader += 1
                continue
            if not text or text.startswith("#"):
                continue
            if text.startswith("foreach ") and text.endswith("{"):
                depth = text.count("{") - text.count("}")
                loader += 1
                continue
            match = ACTIVITY_LINE.match(text)
            if not match:
                raise CannotRun(f"{path}:{number}: unparsable line '{text[:80]}'")
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise CannotRun(f"{path}:{number}: activity values are not numbers")
            if rate < 0 or not 0.0 <= probability <= 1.0:
                raise CannotRun(f"{path}:{number}: activity out of range ({rate}, {probability})")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, probability)
    if depth:
        raise CannotRun(f"{path}: loader block is not closed")
    if not activity:
        raise CannotRun(f"{path}: no activity entries")
    return activity, loader


VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    """Flat gate-level netlist: instances, nets, drivers and loads."""

    def __init__(self):
        self.ports = {}
        self.pins = {}
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)


def verilog_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif word is not None:
            tokens.append(("name", word))
        elif constant is not None:
            tokens.append(("constant", constant))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    return tokens


def constant_width(text):
    size = text.split("'")[0]
    return int(size) if size else 32


def read_verilog(path, pins):
    """Reads one flat module; pins is the LEF's macro -> {pin: direction}."""
    tokens = verilog_tokens(path)
    netlist = Netlist()
    netlist.pins = pins
    ranges = {}
    position = 0
    count = len(tokens)

    def fail(message):
        line = " ".join(value for _, value in tokens[max(0, position - 3):position + 5])
        raise CannotRun(f"{path}: {message} near '{line}'")

    def take(kind=None, value=None):
        nonlocal position
        if position >= count:
            fail("unexpected end of file")
        token = tokens[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"expected {value or kind}")
        position += 1
        return token[1]

    def peek():
        return tokens[position][1] if position < count else None

    def bits(name):
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression():
        # A connection: net, bit, part select, constant or concatenation, most significant first
        if peek() == "{":
            take()
            parts = []
            while True:
                parts.extend(expression())
                if peek() == ",":
                    take()
                    continue
                take("symbol", "}")
                return parts
        kind, value = tokens[position]
        if kind == "constant":
            take()
            return [None] * constant_width(value)
        if kind == "number":
            take()
            return [None] * 32
        name = take("name")
        if peek() == "[":
            take()
            high = int(take("number"))
            if peek() == ":":
                take()
                low = int(take("number"))
                take("symbol", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("symbol", "]")
            return [f"{name}[{high}]"]
        return bits(name)

    modules = 0
    while position < count:
        word = take()
        if word == "module":
            modules += 1
            if modules > 1:
                fail("more than one module (only a flat netlist is read)")
            take("name")
            while take() != ";":
                pass
        elif word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            span = None
            if peek() == "[":
                take()
                high = int(take("number"))
                take("symbol", ":")
                low = int(take("number"))
                take("symbol", "]")
                span = (high, low)
            while True:
                name = take("name")
                if span:
                    ranges[name] = span
                if word in ("input", "output", "inout"):
                    for bit in bits(name):
                        netlist.ports[bit] = word
                        if word == "input":
                            netlist.driver[bit] = (None, bit)
                        elif word == "output":
                            netlist.loads[bit].append((None, bit))
                if take() == ";":
                    break
        elif word == "assign":
            fail("assign statements are not read")
        elif word == "endmodule":
            continue
        elif tokens[position - 1][0] == "name":
            master = word
            if peek() == "#":
                fail("parameterized instance")
            name = take("name")
            if master not in pins:
                fail(f"master {master} of {name} is not in the LEF files")
            connections = {}
            take("symbol", "(")
            while peek() != ")":
                take("symbol", ".")
                pin = take("name")
                take("symbol", "(")
                nets = [] if peek() == ")" else expression()
                take("symbol", ")")
                if len(nets) == 1 and pin in pins[master]:
                    connections[pin] = nets[0]
                elif nets:
                    width = sum(1 for lef_pin in pins[master] if lef_pin.startswith(pin + "["))
                    if width < len(nets) and not all(net is None for net in nets[width:]):
                        fail(f"{name}: pin {pin} has {width} bits, {len(nets)} connected")
                    for offset, net in enumerate(reversed(nets[-width:] if width else [])):
                        connections[f"{pin}[{offset}]"] = net
                if peek() == ",":
                    take()
            take("symbol", ")")
            take("symbol", ";")
            if name in netlist.instances:
                fail(f"instance {name} declared twice")
            netlist.instances[name] = (master, connections)
            for pin, net in connections.items():
                if net is None:
                    continue
                direction = pins[master].get(pin)
                if direction is None:
                    fail(f"{name}: pin {pin} is not a signal pin of {master}")
                if direction == "OUTPUT":
                    if net in netlist.driver:
                        fail(f"net {net} has two drivers")
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
        else:
            fail(f"unexpected '{word}'")
    if not modules or not netlist.instances:
        raise CannotRun(f"{path}: no module or no instances")
    return netlist


def read_def_wires(path):
    """Routed wire length per net in um, from the ROUTED segments of the NETS section."""
    lengths = {}
    scale = None
    name = None
    in_nets = False
    routing = False
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                name = words[1].replace("\\", "")
                lengths[name] = 0
                routing = False
                words = words[2:]
            total = 0
            previous = None
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                    routing = True
                    previous = None
                    index += 2
                    continue
                if word == "+":
                    routing = False
                elif routing and word == "RECT":
                    index += 6
                    continue
                elif routing and word == "VIRTUAL":
                    previous = None
                elif routing and word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if len(values) not in (2, 3):
                        raise CannotRun(f"{path}: net {name}: unreadable point {' '.join(values)}")
                    x = previous[0] if values[0] == "*" and previous else values[0]
                    y = previous[1] if values[1] == "*" and previous else values[1]
                    if x == "*" or y == "*":
                        raise CannotRun(f"{path}: net {name}: '*' without a previous point")
                    point = (float(x), float(y))
                    if previous is not None:
                        total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
                    index = end + 1
                    continue
                index += 1
            if name is not None and total:
                lengths[name] += total
    if scale is None or not in_nets:
        raise CannotRun(f"{path}: no UNITS line or NETS section")
    return {net: length / scale for net, length in lengths.items()}


def lef_paths(entries):
    paths = []
    for entry in entries:
        if os.path.isdir(entry):
            paths.extend(sorted(glob.glob(os.path.join(entry, "*.lef"))))
        elif os.path.isfile(entry):
            paths.append(entry)
        else:
            raise CannotRun(f"LEF {entry} does not exist")
    if not paths:
        raise CannotRun("no LEF files given")
    return paths


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

class ClockTree:
    """Cells and sinks reached from one clock port through buffers, inverters and gates."""

    def __init__(self, port):
        self.port = port
        self.cells = {}
        self.sinks = {}
        self.other = []


def trace_clock(netlist, port):
    tree = ClockTree(port)
    if port not in netlist.ports:
        raise CannotRun(f"clock port {port} is not a port of the netlist")
    # Nets by level, with the gate above them
    frontier = [(port, 0, None)]
    while frontier:
        following = []
        for net, level, gate in frontier:
            for instance, pin in netlist.loads.get(net, []):
                if instance is None:
                    tree.other.append((instance, pin, net))
                    continue
                master, connections = netlist.instances[instance]
                if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
                    output = connections.get("X", connections.get("Y"))
                    below = gate
                elif GATE_MASTER.match(master) and pin == "CLK":
                    output = connections.get("GCLK")
                    below = instance
                elif "df" in master and pin in REGISTER_CLOCK_PINS:
                    tree.sinks[(instance, pin)] = (net, gate)
                    continue
                elif SRAM_MASTER.match(master) and SRAM_CLOCK_PIN.match(pin):
                    tree.sinks[(instance, pin)] = (net, gate)
                    continue
                else:
                    tree.other.append((instance, pin, net))
                    continue
                if instance in tree.cells:
                    raise CannotRun(f"clock cell {instance} is reached twice from {port}")
                tree.cells[instance] = {"level": level, "gate": gate, "input": net, "output": output}
                if output is not None:
                    following.append((output, level + 1, below))
        frontier = following
    return tree


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

class Table:
    def __init__(self, title, columns, aligns=None):
        self.title = title
        self.columns = columns
        self.aligns = aligns or ["<"] + [">"] * (len(columns) - 1)
        self.rows = []
        self.notes = []

    def add(self, *cells):
        self.rows.append([str(cell) for cell in cells])

    def rule(self):
        self.rows.append(None)

    def widths(self):
        widths = [len(column) for column in self.columns]
        for row in self.rows:
            if row:
                widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
        return widths

    def line(self, cells, widths):
        return "  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(cells, self.aligns, widths)).rstrip()

    def text(self):
        widths = self.widths()
        lines = [self.title, "", self.line(self.columns, widths), "  ".join("-" * width for width in widths)]
        for row in self.rows:
            lines.append("  ".join("-" * width for width in widths) if row is None else self.line(row, widths))
        lines.extend(self.notes)
        return "\n".join(lines)

    def rst(self):
        widths = self.widths()
        border = "  ".join("=" * width for width in widths)
        lines = ["Table " + self.title.rstrip(".") + ".", "", border, self.line(self.columns, widths), border]
        for row in self.rows:
            if row is None:
                continue
            cells = list(row)
            if not cells[0].strip():
                cells[0] = ".."
            lines.append(self.line(cells, widths))
        lines.append(border)
        if self.notes:
            lines.append("")
            lines.extend(note.strip() for note in self.notes)
        return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def share(value):
    return "n/a" if value is None else f"{value * 100:.2f}%"


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

def source_name(register):
    return register.split("$", 1)[0]


def register_group(register):
    return re.sub(r"(\[\d+\])+$", "", source_name(register))


def unit_prefix(register):
    source = source_name(register)
    if "." not in source:
        return "(top level)"
    return source.rsplit(".", 1)[0]


def fold_units(prefixes):
    """Folds the digits of repeated units: u_corr0 and u_corr3 become u_corrN."""
    folded = {prefix: re.sub(r"\d+", "N", prefix) for prefix in prefixes}
    variants = collections.defaultdict(set)
    for prefix, fold in folded.items():
        variants[fold].add(prefix)
    return {prefix: fold if len(variants[fold]) > 1 else prefix for prefix, fold in folded.items()}


def cell_kind(master):
    base = re.sub(r"^sg13g2_", "", master)
    return re.sub(r"_\d+$", "", base)


# ----------------------------------------------------------------------------
# Enable trace
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, activity, power, wires):
        self.netlist = netlist
        self.activity = activity
        self.power = power
        self.wires = wires
        self.buffered = {}

    def pin_activity(self, instance, pin):
        return self.activity.get(f"{instance.replace('/', '.')}.{pin}" if instance else pin)

    def net_activity(self, net):
        driver = self.netlist.driver.get(net)
        if driver:
            found = self.pin_activity(*driver)
            if found:
                return found
        for instance, pin in self.netlist.loads.get(net, []):
            found = self.pin_activity(instance, pin)
            if found:
                return found
        return None

    def copies(self, net):
        """The net and the nets that carry it through buffers."""
        if net in self.buffered:
            return self.buffered[net]
        found = {net}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for instance, pin in self.netlist.loads.get(current, []):
                if instance is None:
                    continue
                master, connections = self.netlist.instances[instance]
                if BUFFER_MASTER.match(master) and pin == "A":
                    output = connections.get("X")
                    if output and output not in found:
                        found.add(output)
                        frontier.append(output)
        self.buffered[net] = found
        return found

    def unbuffered(self, net):
        """Follows a net back through buffers to the net that feeds them."""
        while True:
            driver = self.netlist.driver.get(net)
            if not driver or driver[0] is None:
                return net
            master, connections = self.netlist.instances[driver[0]]
            if not BUFFER_MASTER.match(master) or "A" not in connections:
                return net
            net = connections["A"]


def trace_mux(design, register, connections):
    """Enable share from a hold multiplexer at the D pin, or None."""
    d_net = design.unbuffered(connections.get("D"))
    q_nets = design.copies(connections.get("Q"))
    driver = design.netlist.driver.get(d_net)
    if not driver or driver[0] is None:
        return None
    master, mux = design.netlist.instances[driver[0]]
    if cell_kind(master) != "mux2":
        return None
    zero, one = mux.get("A0") in q_nets, mux.get("A1") in q_nets
    if zero == one:
        return None
    select = design.pin_activity(driver[0], "S")
    if select is None:
        return None
    return select[1] if zero else 1.0 - select[1]


def trace_logic(design, bits, others):
    """Load share of the D pins' logic cone as (value, lower, upper, dependent).

    bits are the (D net, Q nets) of the register bits taken together, others
    the Q nets of the rest of the register's group. The cone is cut at growing
    depths, with the bits' Q among its inputs. The bits hold for the other
    input values at which every D equals its Q, whatever the Q values are, and
    load at all others. A net of the cone that computes the load condition, or
    its inverse, gives the share of cycles from its static probability.
    Otherwise nets whose value implies a hold, alone or in pairs, bound the
    share from above, and nets whose value a hold implies bound it from below;
    the bounds are those of the one cut that narrows them most, as each cut
    holds its own inputs fixed. Bits that hold in some states and change in
    others for the same inputs (a state machine) have no such condition and
    are not traced. dependent tells that the load condition depends on others,
    so that the bits should be traced together with them."""
    netlist = design.netlist
    state = {}
    for position, (d_net, q_nets) in enumerate(bits):
        for net in q_nets:
            state[net] = position
    width = len(bits)
    best = (0.0, 1.0, False)
    for depth in range(1, TRACE_DEPTH + 1):
        # Nets of the cone by distance from the D pins
        distance = {d_net: 0 for d_net, _ in bits}
        order = list(distance)
        expanded = {}
        leaves = []
        for net in order:
            driver = netlist.driver.get(net)
            gate = None
            if net not in state and distance[net] < depth and driver and driver[0] is not None:
                master, pins = netlist.instances[driver[0]]
                function = LOGIC.get(cell_kind(master))
                if function:
                    gate = (function, {pin: value for pin, value in pins.items() if pin not in ("X", "Y")})
            if gate is None:
                leaves.append(net)
                continue
            expanded[net] = gate
            for input_net in gate[1].values():
                if input_net is None:
                    return (None,) + best
                if input_net not in distance:
                    distance[input_net] = distance[net] + 1
                    order.append(input_net)
        if {state[net] for net in leaves if net in state} != set(range(width)):
            continue
        inputs = sorted({net for net in leaves if net not in state})
        if width + len(inputs) > (TRACE_LEAVES if width == 1 else TRACE_JOINT_LEAVES):
            break
        # State bits take the low positions, so that a value reshapes to (inputs, states)
        index = numpy.arange(1 << (width + len(inputs)))
        values = {}
        for net in leaves:
            position = state[net] if net in state else width + inputs.index(net)
            values[net] = ((index >> position) & 1).astype(bool)

        def evaluate(net):
            if net not in values:
                function, pins = expanded[net]
                values[net] = function({pin: evaluate(value) for pin, value in pins.items()})
            return values[net]

        same = numpy.ones(len(index), dtype=bool)
        fixed = numpy.ones(len(index) >> width, dtype=bool)
        for position, (d_net, _) in enumerate(bits):
            same &= evaluate(d_net) == ((index >> position) & 1).astype(bool)
            value = evaluate(d_net).reshape(-1, 1 << width)
            fixed &= (value == value[:, :1]).all(axis=1)
        same = same.reshape(-1, 1 << width)
        follows = same.all(axis=1)
        load = ~follows
        if not load.any() or load.all():
            continue
        # A load must change every state or set one value: a state machine's enable depends on its state
        if not (follows | (~same).all(axis=1) | fixed).all():
            continue
        lower, upper = 0.0, 1.0
        dependent = False
        for net in inputs:
            if net in others:
                step = 1 << inputs.index(net)
                split = load.reshape(-1, 2, step)
                if not numpy.array_equal(split[:, 0, :], split[:, 1, :]):
                    dependent = True
        conditions = []
        for net in order:
            if net in state:
                continue
            value = evaluate(net).reshape(-1, 1 << width)
            if not (value == value[:, :1]).all():
                continue
            value = value[:, 0]
            found = design.net_activity(net)
            if found is None:
                continue
            high = found[1]
            if numpy.array_equal(value, load):
                return high, high, high, dependent
            if numpy.array_equal(value, ~load):
                return 1.0 - high, 1.0 - high, 1.0 - high, dependent
            for level, other in ((True, 1.0 - high), (False, high)):
                # other is the probability that the net is not at this level
                at = value if level else ~value
                if not (at & load).any():
                    upper = min(upper, other)
                elif (at & follows).any() and len(conditions) < 2 * TRACE_PAIRS:
                    conditions.append((at, other))
                if not (follows & ~at).any():
                    lower = max(lower, other)
        for first in range(len(conditions)):
            for second in range(first + 1, len(conditions)):
                bound = conditions[first][1] + conditions[second][1]
                if bound < upper and not (conditions[first][0] & conditions[second][0] & load).any():
                    upper = bound
        if upper - lower < best[1] - best[0]:
            best = (lower, upper, dependent)
    return (None,) + best


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def group_report(design, trees, tables, messages):
    power = design.power
    netlist = design.netlist
    traced = set()
    for tree in trees.values():
        traced.update(tree.cells)
    named = {name for name in netlist.instances
             if CLOCK_NAME.match(name) or GATE_MASTER.match(netlist.instances[name][0])}
    groups = {}
    others = {}
    for name, (cell, *_values) in power.items():
        if SRAM_MASTER.match(cell):
            group = "SRAM macros"
        elif "df" in cell:
            group = "registers"
        elif name in traced:
            group = "clock tree"
        else:
            group = "other"
            if FILL_MASTER.match(cell):
                others[name] = "fill"
            elif ANTENNA_MASTER.match(cell):
                others[name] = "antenna"
            elif TIE_MASTER.match(cell):
                others[name] = "ties"
            elif DELAY_MASTER.match(cell):
                others[name] = "delay cells"
            else:
                others[name] = "logic"
        groups[name] = group

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, group in groups.items():
        entry = sums[group]
        entry[0] += 1
        for position in range(4):
            entry[position + 1] += power[name][position + 1]
        if group == "other":
            entry = sums["  " + others[name]]
            entry[0] += 1
            for position in range(4):
                entry[position + 1] += power[name][position + 1]

    table = Table("1. Power by group",
                  ["Group", "Instances", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"])
    total = [0, 0.0, 0.0, 0.0, 0.0]
    table_total = sum(values[4] for values in power.values())
    order = ["registers", "clock tree", "SRAM macros", "other"]
    for group in order:
        entry = sums[group]
        table.add(group, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
                  f"{entry[4] / table_total * 100:.1f}%")
        for position in range(5):
            total[position] += entry[position]
        if group == "other":
            for kind in ("logic", "delay cells", "ties", "fill", "antenna"):
                if "  " + kind in sums:
                    entry = sums["  " + kind]
                    table.add("  " + kind, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
                              f"{entry[4] / table_total * 100:.1f}%")
    table.rule()
    table.add("sum of groups", total[0], mw(total[1]), mw(total[2]), mw(total[3]), mw(total[4]), "")
    column_sums = [sum(values[position] for values in power.values()) for position in (1, 2, 3)]
    table.add("sum of table", len(power), mw(column_sums[0]), mw(column_sums[1]), mw(column_sums[2]),
              mw(table_total), "")
    tables.append(table)

    difference = abs(total[4] - table_total) / table_total if table_total else 1.0
    parts = abs(sum(column_sums) - table_total) / table_total if table_total else 1.0
    table.notes.append(f"Groups against table total: {difference * 100:.4f}% apart; "
                       f"internal + switching + leakage against total_w: {parts * 100:.4f}% apart "
                       f"(limit {TOTAL_TOLERANCE * 100:.1f}%).")
    ok = difference <= TOTAL_TOLERANCE and parts <= TOTAL_TOLERANCE

    only_traced = sorted(traced - named)
    only_named = sorted(named - traced)
    if only_traced or only_named:
        messages.append(f"Clock tree by trace and by name disagree: {len(only_traced)} traced cells not named as "
                        f"clock cells ({', '.join(only_traced[:6])}{' ...' if len(only_traced) > 6 else ''}), "
                        f"{len(only_named)} named cells not on a traced tree "
                        f"({', '.join(only_named[:6])}{' ...' if len(only_named) > 6 else ''}).")
    else:
        messages.append(f"Clock tree by trace and by name agree ({len(traced)} cells).")
    missing = [name for name in netlist.instances if name not in power]
    if missing:
        raise CannotRun(f"{len(missing)} netlist instances have no row in the power table ({missing[0]} ...)")
    absent = collections.Counter(power[name][0] for name in power if name not in netlist.instances)
    driving = [cell for cell in absent if "OUTPUT" in netlist.pins.get(cell, {"?": "OUTPUT"}).values()]
    if driving:
        raise CannotRun(f"power table rows of {', '.join(sorted(driving))} are not in the netlist")
    if absent:
        messages.append("Power table rows not in the netlist, of cells without an output: "
                        + ", ".join(f"{count} {cell}" for cell, count in sorted(absent.items())) + ".")
    return ok


def classify_registers(design, trees):
    """Register name -> record of clock kind, gate, enable tag, unit and group."""
    netlist = design.netlist
    sinks = {}
    for clock, tree in trees.items():
        for (instance, pin), (net, gate) in tree.sinks.items():
            sinks[instance] = (clock, gate)
    registers = {}
    for name, (master, connections) in netlist.instances.items():
        if "df" not in master:
            continue
        clock, gate = sinks.get(name, (None, None))
        if clock == CORE_CLOCK:
            kind = "gated" if gate else "free"
        elif clock is None:
            kind = "none"
        else:
            kind = "ring" if not gate else "ring gated"
        registers[name] = {
            "kind": kind,
            "gate": gate,
            "enable": bool(ENABLE_TAG.search(name)),
            "unit": unit_prefix(name),
            "group": register_group(name),
            "power": design.power[name],
        }
    folded = fold_units({record["unit"] for record in registers.values()})
    for record in registers.values():
        record["unit"] = folded[record["unit"]]
    return registers


def register_report(design, registers, tables):
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for record in registers.values():
        _, internal, switching, leakage, total = record["power"]
        for key, target in (((record["unit"], record["kind"], record["enable"]), rows),
                            ((record["kind"], record["enable"]), kinds)):
            entry = target[key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total

    table = Table("2. Registers by unit, clock and enable",
                  ["Unit", "Clock", "Enable", "Count", "Power mW", "Clock mW", "Data mW", "uW/reg"],
                  ["<", "<", "<", ">", ">", ">", ">", ">"])
    for key in sorted(rows, key=lambda key: -rows[key][4]):
        entry = rows[key]
        table.add(key[0], key[1], "yes" if key[2] else "no", entry[0], mw(entry[4]), mw(entry[1]), mw(entry[2]),
                  f"{entry[4] / entry[0] * 1e6:.2f}")
    total = [sum(entry[position] for entry in rows.values()) for position in range(5)]
    table.rule()
    table.add("all", "", "", total[0], mw(total[4]), mw(total[1]), mw(total[2]),
              f"{total[4] / total[0] * 1e6:.2f}" if total[0] else "n/a")
    table.notes.append("Clock mW is the internal power of the register cells, which their clock pin dominates, and "
                       "Data mW is the switching power of the nets that the registers drive, as the table books it "
                       "to the driving cell; leakage makes up the rest.")
    tables.append(table)

    table = Table("2a. Registers by clock and enable",
                  ["Clock", "Enable", "Count", "Power mW", "Clock mW", "Data mW", "Leakage mW", "uW/reg"],
                  ["<", "<", ">", ">", ">", ">", ">", ">"])
    for key in sorted(kinds, key=lambda key: -kinds[key][4]):
        entry = kinds[key]
        table.add(key[0], "yes" if key[1] else "no", entry[0], mw(entry[4]), mw(entry[1]), mw(entry[2]),
                  mw(entry[3]), f"{entry[4] / entry[0] * 1e6:.2f}")
    table.rule()
    table.add("all", "", total[0], mw(total[4]), mw(total[1]), mw(total[2]), mw(total[3]),
              f"{total[4] / total[0] * 1e6:.2f}" if total[0] else "n/a")
    table.notes.append(f"Register clock (internal) {mw(total[1])} mW, register data (switching) {mw(total[2])} mW, "
                       f"leakage {mw(total[3])} mW. Clock 'none' is a register whose clock pin no clock port reaches "
                       "(spare cells with a tied clock).")
    tables.append(table)


def enable_report(design, registers, rates, tables, messages):
    netlist = design.netlist
    members = collections.defaultdict(list)
    for name, record in registers.items():
        if record["kind"] in rates and record["enable"]:
            members[record["group"]].append(name)
    groups = {}
    clocks = {}
    for group, names in members.items():
        q_nets = {name: design.copies(netlist.instances[name][1].get("Q")) for name in names}
        results = {}
        together = []
        for name in names:
            record = registers[name]
            connections = netlist.instances[name][1]
            q_activity = design.pin_activity(name, "Q")
            toggles = q_activity[0] / rates[record["kind"]] if q_activity else 0.0
            clocks[group] = record["kind"]
            value = trace_mux(design, name, connections)
            lower, upper = toggles, 1.0
            method = "mux select"
            if value is None:
                method = "logic trace"
                others = set().union(*(q_nets[other] for other in names if other != name))
                value, low, high, dependent = trace_logic(design, [(connections.get("D"), q_nets[name])], others)
                if dependent:
                    together.append(name)
                    value, low, high = None, 0.0, 1.0
                lower, upper = max(lower, low), min(upper, high)
            results[name] = [value, method, toggles, record["power"][4], lower, upper]

        # Bits whose load condition depends on other bits of the group (counters) are traced with them
        joint = together
        if together and len(names) <= TRACE_WIDTH:
            joint = [name for name in names if results[name][1] != "mux select"]
        if together and len(joint) <= TRACE_WIDTH:
            bits = [(netlist.instances[name][1].get("D"), q_nets[name]) for name in joint]
            others = set().union(*(q_nets[other] for other in names if other not in joint))
            value, low, high, _ = trace_logic(design, bits, others)
            for name in together:
                results[name][1] = "joint trace"
                results[name][0] = value
                results[name][4] = max(results[name][2], low)
                results[name][5] = min(1.0, high)
        for result in results.values():
            if result[0] is None and result[5] - result[4] <= TRACE_BAND:
                result[0] = (result[4] + result[5]) / 2
            if result[0] is None:
                result[1] = "not traced"
        groups[group] = [tuple(result) for result in results.values()]

    table = Table("3. Enable activity of the ungated registers with an RTL enable",
                  ["Register group", "Clock", "Bits", "Traced", "Mean", "Min", "Max", "Q tog/cyc", "Untraced range",
                   "Method", "Power mW"],
                  ["<", "<", ">", ">", ">", ">", ">", ">", ">", "<", ">"])
    counts = collections.Counter()
    below = []
    high = []
    for group in sorted(groups, key=lambda group: -sum(bit[3] for bit in groups[group])):
        bits = groups[group]
        values = [bit[0] for bit in bits if bit[0] is not None]
        untraced = [bit for bit in bits if bit[0] is None]
        methods = sorted({bit[1] for bit in bits})
        band = (f"{min(bit[4] for bit in untraced) * 100:.1f}-{max(bit[5] for bit in untraced) * 100:.1f}%"
                if untraced else "")
        table.add(group, clocks[group], len(bits), len(values),
                  share(sum(values) / len(values)) if values else "n/a",
                  share(min(values)) if values else "n/a",
                  share(max(values)) if values else "n/a",
                  f"{max(bit[2] for bit in bits):.4f}", band,
                  " + ".join(methods), f"{sum(bit[3] for bit in bits) * 1e3:.3f}")
        counts["bits traced"] += len(values)
        counts["bits not traced"] += len(untraced)
        counts["groups traced" if not untraced else "groups partly traced" if values else "groups not traced"] += 1
        if values and sum(values) / len(values) > 0.5 and max(bit[2] for bit in bits) < 0.1:
            high.append(group)
        for bit in bits:
            counts["method " + bit[1]] += 1
            if bit[0] is not None and bit[2] > bit[0] + 0.005:
                below.append(group)
    table.notes.append("Mean, Min and Max are the share of cycles of the register's clock (clk for free, ring_clk "
                       "for ring) in which its traced bits load, that is their D does not follow Q. Mux select reads "
                       "the select of a hold multiplexer at D; logic trace evaluates the D pin's cone and takes the "
                       "static probability of the net that computes the load condition, or bounds from nets that "
                       "imply a hold when they lie within 1 point; joint trace does the same for the bits of a "
                       "counter or state register together. Q tog/cyc is the highest Q toggle rate per cycle of the "
                       "group's bits, a lower bound of the load share, and Untraced range is the span left open for "
                       "the bits not traced.")
    if high:
        table.notes.append("A trace counts a value that D takes whatever Q is (a clear, or a next state that every "
                           "state leads to) as a load, so that a register resting at that value reads high. Groups "
                           "over 50% with under 0.1 toggles per cycle, to be read against the RTL: "
                           + ", ".join(high) + ".")
    table.notes.append(f"Groups: {len(groups)} ({counts['groups traced']} traced in full, "
                       f"{counts['groups partly traced']} in part, {counts['groups not traced']} not traced). "
                       f"Bits: {counts['bits traced'] + counts['bits not traced']} "
                       f"({counts['method mux select']} by mux select, {counts['method logic trace']} by logic trace, "
                       f"{counts['method joint trace']} by joint trace, {counts['method not traced']} not traced).")
    if below:
        messages.append(f"Enable share below the Q toggle rate in {len(set(below))} groups "
                        f"({', '.join(sorted(set(below))[:6])}): the trace found a wrong hold term there.")
    tables.append(table)


def tree_report(design, trees, registers, tables):
    netlist = design.netlist
    power = design.power
    for clock, tree in trees.items():
        missing = [cell["output"] for cell in tree.cells.values()
                   if cell["output"] and cell["output"] not in design.wires]
        if missing:
            raise CannotRun(f"clock net {missing[0]} of {clock} is not in the DEF ({len(missing)} nets missing)")

    tree = trees[CORE_CLOCK]
    rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, cell in tree.cells.items():
        master = netlist.instances[name][0]
        fanout = len(netlist.loads.get(cell["output"], []))
        key = (cell["level"], "gated" if cell["gate"] else "free", master)
        entry = rows[key]
        entry[0] += 1
        entry[1] += fanout
        entry[2] += design.wires.get(cell["output"], 0.0)
        entry[3] += power[name][4]
    table = Table("4. Clock tree of clk by level (level = cells between the port and the cell)",
                  ["Level", "Behind gate", "Master", "Count", "Mean fanout", "Wire um", "Power mW"],
                  [">", "<", "<", ">", ">", ">", ">"])
    port_wire = design.wires.get(tree.port, 0.0)
    table.add("port", "free", "(net clk)", "", len(netlist.loads.get(tree.port, [])), f"{port_wire:.0f}", "")
    for key in sorted(rows):
        entry = rows[key]
        table.add(key[0], key[1], key[2], entry[0], f"{entry[1] / entry[0]:.1f}", f"{entry[2]:.0f}", mw(entry[3]))
    cells = sum(entry[0] for key, entry in rows.items() if not GATE_MASTER.match(key[2]))
    gates = sum(entry[0] for key, entry in rows.items() if GATE_MASTER.match(key[2]))
    wire = port_wire + sum(entry[2] for entry in rows.values())
    tree_power = sum(entry[3] for entry in rows.values())
    table.rule()
    table.add("all", "", f"{cells} buffers, {gates} gates", cells + gates, "", f"{wire:.0f}", mw(tree_power))
    levels = max((key[0] for key in rows), default=-1) + 1
    table.notes.append(f"clk: {cells} buffers and inverters and {gates} clock gates on {levels} levels, "
                       f"{wire / 1000:.2f} mm of wire, {mw(tree_power)} mW, {len(tree.sinks)} sinks.")
    for clock, other in trees.items():
        if clock == CORE_CLOCK:
            continue
        wire = design.wires.get(other.port, 0.0) + sum(design.wires.get(cell["output"], 0.0)
                                                        for cell in other.cells.values())
        other_power = sum(power[name][4] for name in other.cells)
        levels = max((cell["level"] for cell in other.cells.values()), default=-1) + 1
        table.notes.append(f"{clock}: {len(other.cells)} cells on {levels} levels, {wire / 1000:.2f} mm of wire, "
                           f"{mw(other_power)} mW, {len(other.sinks)} sinks.")
    for clock, other in trees.items():
        if other.other:
            loads = collections.Counter(f"{netlist.instances[instance][0] if instance else 'port'} {pin}"
                                        for instance, pin, _ in other.other)
            table.notes.append(f"{clock} also reaches {len(other.other)} pins that are neither tree cells nor "
                               "clock sinks: " + ", ".join(f"{count} {what}" for what, count in loads.most_common(6)))
    tables.append(table)

    # Leaf buffers
    leaves = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for clock, other in trees.items():
        leaf_cells = collections.Counter()
        for (instance, pin), (net, gate) in other.sinks.items():
            driver = netlist.driver.get(net)
            if driver and driver[0] in other.cells:
                leaf_cells[driver[0]] += 1
        for name in leaf_cells:
            cell = other.cells[name]
            master = netlist.instances[name][0]
            fanout = len(netlist.loads.get(cell["output"], []))
            key = (clock, master, "gated" if cell["gate"] or GATE_MASTER.match(master) else "free")
            entry = leaves[key]
            entry[0] += 1
            entry[1] += power[name][4]
            entry[2][min(fanout, 9)] += 1
    table = Table("4a. Leaf cells of the clock trees (cells that drive register or SRAM clock pins)",
                  ["Clock", "Master", "Gated", "Count", "Power mW"] + [str(n) for n in range(1, 9)] + [">8"],
                  ["<", "<", "<"] + [">"] * 11)
    for key in sorted(leaves, key=lambda key: (key[0] != CORE_CLOCK, key[0], key[2], -leaves[key][0])):
        entry = leaves[key]
        table.add(key[0], key[1], key[2], entry[0], mw(entry[1]), *[entry[2][n] for n in range(1, 10)])
    table.rule()
    histogram = collections.Counter()
    for entry in leaves.values():
        histogram.update(entry[2])
    table.add("all", "", "", sum(entry[0] for entry in leaves.values()),
              mw(sum(entry[1] for entry in leaves.values())), *[histogram[n] for n in range(1, 10)])
    table.notes.append("Columns 1 to >8 count the leaf cells by fanout (loads on the output net). A clock gate that "
                       "drives clock pins itself counts as a gated leaf.")
    tables.append(table)


def gate_report(design, trees, registers, rates, tables, messages):
    netlist = design.netlist
    power = design.power
    clock_of = {}
    buffers = collections.defaultdict(list)
    srams = collections.Counter()
    for clock, tree in trees.items():
        for name, cell in tree.cells.items():
            if GATE_MASTER.match(netlist.instances[name][0]):
                clock_of[name] = clock
            elif cell["gate"]:
                buffers[cell["gate"]].append(name)
        srams.update(gate for (instance, pin), (net, gate) in tree.sinks.items()
                     if gate and SRAM_MASTER.match(netlist.instances[instance][0]))
    gates = list(clock_of)
    if not gates:
        return
    behind = collections.defaultdict(list)
    for name, record in registers.items():
        if record["gate"]:
            behind[record["gate"]].append(name)

    records = []
    for gate in gates:
        clock_rate = rates[clock_of[gate]]
        enable = design.pin_activity(gate, "GATE")
        gclk = design.pin_activity(gate, "GCLK")
        if enable is None or gclk is None:
            raise CannotRun(f"no activity for the GATE or GCLK pin of {gate}")
        register_power = sum(power[name][4] for name in behind[gate])
        tree_power = power[gate][4] + sum(power[name][4] for name in buffers[gate])
        groups = collections.Counter(registers[name]["group"] for name in behind[gate])
        origin = "inferred" if gate.startswith("clockgate") else "RTL" if gate.endswith("u_cell") else "other"
        records.append({"name": gate, "clock": clock_of[gate], "origin": origin, "registers": len(behind[gate]),
                        "groups": groups, "enable": enable[1], "pulses": gclk[0] / 2 / clock_rate, "srams": srams[gate],
                        "tree": tree_power, "power": tree_power + register_power})

    table = Table("5. Clock gates", ["Gate", "Clock", "Origin", "Regs", "Source groups", "P(GATE)", "GCLK pulses/cyc",
                                     "Gate+tree mW", "Total mW"],
                  ["<", "<", "<", ">", "<", ">", ">", ">", ">"])
    for record in sorted(records, key=lambda record: -record["power"]):
        names = sorted(record["groups"], key=lambda group: -record["groups"][group])
        text = ", ".join(names[:2]) + (f" +{len(names) - 2}" if len(names) > 2 else "")
        if record["srams"]:
            text += f" ({record['srams']} SRAM)"
        table.add(record["name"], record["clock"], record["origin"], record["registers"], text, share(record["enable"]),
                  f"{record['pulses']:.3f}", mw(record["tree"]), mw(record["power"]))
    table.notes.append("GCLK pulses per cycle are half the GCLK toggle rate over the frequency of the gate's clock. "
                       "Total is the gate, "
                       "the tree cells behind it and the registers it clocks.")
    tables.append(table)
    mismatch = [record["name"] for record in records if abs(record["pulses"] - record["enable"]) > 0.05]
    if mismatch:
        messages.append(f"{len(mismatch)} gates have GCLK pulses per cycle more than 5 points from P(GATE) "
                        f"({', '.join(mismatch[:4])}).")

    table = Table("5a. Clock gates by enable share", ["Enable share", "Gates", "Inferred", "RTL", "Registers",
                                                      "Gate+tree mW", "Total mW"])
    for low, high, label in ENABLE_BINS:
        chosen = [record for record in records if low <= record["enable"] < high]
        table.add(label, len(chosen), sum(record["origin"] == "inferred" for record in chosen),
                  sum(record["origin"] == "RTL" for record in chosen),
                  sum(record["registers"] for record in chosen),
                  mw(sum(record["tree"] for record in chosen)), mw(sum(record["power"] for record in chosen)))
    table.rule()
    table.add("all", len(records), sum(record["origin"] == "inferred" for record in records),
              sum(record["origin"] == "RTL" for record in records), sum(record["registers"] for record in records),
              mw(sum(record["tree"] for record in records)), mw(sum(record["power"] for record in records)))
    tables.append(table)

    costly = [record for record in records if record["enable"] > GATE_COSTLY]
    table = Table(f"5b. Clock gates enabled in more than {GATE_COSTLY * 100:.0f}% of cycles, which cost more than "
                  "they save", ["Gate", "Origin", "P(GATE)", "Regs", "Source group", "Bits", "Total mW"],
                  ["<", "<", ">", ">", "<", ">", ">"])
    groups = collections.Counter()
    for record in sorted(costly, key=lambda record: -record["enable"]):
        first = True
        for group, bits in sorted(record["groups"].items(), key=lambda item: -item[1]):
            table.add(record["name"] if first else "", record["origin"] if first else "",
                      share(record["enable"]) if first else "", record["registers"] if first else "",
                      group, bits, mw(record["power"]) if first else "")
            first = False
            groups[group] += bits
        if first:
            table.add(record["name"], record["origin"], share(record["enable"]), 0, "(none)", 0, mw(record["power"]))
    table.notes.append(f"{len(costly)} gates over {GATE_COSTLY * 100:.0f}% with {sum(groups.values())} registers in "
                       f"{len(groups)} source groups, {mw(sum(record['power'] for record in costly))} mW with "
                       "their trees and registers.")
    tables.append(table)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Workload power by group, register and clock tree")
    parser.add_argument("--instances", required=True, help="sign-off per-instance power table (instances.tsv)")
    parser.add_argument("--activity", required=True, help="sign-off workload activity (activity.tcl)")
    parser.add_argument("--netlist", required=True, help="routed netlist (6_final.v)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF (6_final.def)")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="LEF files or folders of LEF files")
    parser.add_argument("--run", required=True, help="run folder that the inputs come from")
    parser.add_argument("--rst", help="also write the tables as reStructuredText to this file")
    arguments = parser.parse_args()

    try:
        power = read_instances(arguments.instances)
        activity, loader = read_activity(arguments.activity)
        netlist = read_verilog(arguments.netlist, read_lef_pins(lef_paths(arguments.lef)))
        wires = read_def_wires(arguments.def_file)
        design = Design(netlist, activity, power, wires)
        rates = {}
        for port, kind in ((CORE_CLOCK, "free"), (RING_CLOCK, "ring")):
            found = activity.get(port)
            if not found or found[0] <= 0:
                raise CannotRun(f"no toggle rate for the clock port {port} in {arguments.activity}")
            rates[port] = rates[kind] = found[0] / 2
        trees = {CORE_CLOCK: trace_clock(netlist, CORE_CLOCK), RING_CLOCK: trace_clock(netlist, RING_CLOCK)}

        tables = []
        messages = []
        ok = group_report(design, trees, tables, messages)
        registers = classify_registers(design, trees)
        register_report(design, registers, tables)
        enable_report(design, registers, rates, tables, messages)
        tree_report(design, trees, registers, tables)
        gate_report(design, trees, registers, rates, tables, messages)
    except CannotRun as error:
        sys.exit(f"power_analysis: {error}")

    heading = (f"Workload power of run {arguments.run}: {len(power)} instances, {len(activity)} activity entries "
               f"(and {loader} lines of the file's loader), {len(netlist.instances)} netlist instances, "
               f"{len(wires)} DEF nets. The workload runs {CORE_CLOCK} at {1e9 / rates[CORE_CLOCK]:.2f} ns and "
               f"{RING_CLOCK} at {1e9 / rates[RING_CLOCK]:.2f} ns.")
    print(heading)
    print()
    for message in messages:
        print(message)
    for table in tables:
        print()
        print(table.text())
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(f".. Generated by scripts/power_analysis.py from run {arguments.run}; do not edit.\n\n")
            handle.write(f"The tables below break down the workload power of run {arguments.run}, from the run's "
                         "sign-off power table and activity and its routed netlist and DEF.\n\n")
            for message in messages:
                handle.write(message + "\n\n")
            for table in tables:
                handle.write(table.rst() + "\n\n")
    if not ok:
        sys.exit(f"power_analysis: the totals of table 1 differ by more than {TOTAL_TOLERANCE * 100:.1f}%")


if __name__ == "__main__":
    main()
