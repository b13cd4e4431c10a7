#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Scan chains traced through a gate-level netlist
# ----------------------------------------------------------------------------
"""Traces every scan chain of a flat netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
SCAN_MODE = "scan_mode"
CLOCKS = ("clk", "ring_clk")

BUFFER_PATTERN = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER_PATTERN = re.compile(r"^sg13g2_inv_")
CLOCK_GATE_PATTERN = re.compile(r"^sg13g2_s?lgcp_")
AND_PATTERN = re.compile(r"^sg13g2_and2_")
FLOP_OUTPUTS = {"Q": 0, "Q_N": 1}

CONSTANTS = {"1'b0", "1'b1"}
TIE_PATTERN = re.compile(r"^sg13g2_tie(lo|hi)$")
SPARE_INPUTS = ("CLK", "D", "SCD", "SCE", "RESET_B")
BYPASS_NAME = "spare_i99_sdff_0"


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------- netlist reading

TOKEN = re.compile(
    r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<directive>`[^\n]*)
    | (?P<escaped>\\\S+)
    | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{},;:.#=])
    """,
    re.S | re.X,
)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment", "directive"):
            tokens.append((kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


class Netlist:
    """One flat module: ports, nets and instances with their pin connections."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        self.tokens = tokenize(self.text, path)
        self.index = 0
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.spans = {}
        self.assigns = []
        self.parse()

    def where(self):
        start = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        return f"{self.path}:{self.text.count(chr(10), 0, start) + 1}"

    def peek(self):
        if self.index >= len(self.tokens):
            raise CannotRun(f"{self.path}: unexpected end of file")
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise CannotRun(f"{self.where()}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def parse(self):
        while self.index < len(self.tokens):
            word = self.take()[1]
            if word != "module":
                raise CannotRun(f"{self.where()}: expected a module, found '{word}'")
            if self.module is not None:
                raise CannotRun(f"{self.where()}: more than one module; the netlist must be flat")
            self.module = self.take()[1]
            self.skip_to(";")
            self.parse_body()

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def parse_body(self):
        while True:
            kind, word, _, _ = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif word == "assign":
                self.parse_assign()
            elif kind in ("name", "escaped"):
                self.parse_instance()
            else:
                raise CannotRun(f"{self.where()}: unexpected '{word}'")

    def parse_range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def parse_declaration(self):
        kind = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            bits = self.parse_range()
        while True:
            name = self.take()[1]
            if bits is not None:
                self.ranges[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            if self.take()[1] == ";":
                return

    def parse_assign(self):
        self.take("assign")
        target = self.parse_expression()
        self.take("=")
        source = self.parse_expression()
        self.take(";")
        if len(target) != len(source):
            raise CannotRun(f"{self.where()}: assignment of unequal widths")
        self.assigns.extend(zip(target, source))

    def parse_instance(self):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            raise CannotRun(f"{self.where()}: parameters on instance of {cell}")
        _, name, name_start, name_end = self.take()
        pins = {}
        spans = {"": (name_start, name_end)}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.peek()[2]
            pins[pin] = self.parse_expression() if self.peek()[1] != ")" else []
            spans[pin] = (start, self.peek()[2])
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CannotRun(f"{self.where()}: instance {name} appears twice")
        self.instances[name] = (cell, pins)
        self.spans[name] = spans

    def parse_expression(self):
        kind, word, _, _ = self.take()
        if word == "{":
            bits = self.parse_expression()
            while self.take()[1] == ",":
                bits += self.parse_expression()
            return bits
        if kind == "number":
            match = re.fullmatch(r"(\d+)'[bB]([01_]+)", word)
            if not match:
                raise CannotRun(f"{self.where()}: constant '{word}' not in binary")
            digits = match.group(2).replace("_", "").zfill(int(match.group(1)))
            return [f"1'b{digit}" for digit in digits[-int(match.group(1)):]]
        if kind not in ("name", "escaped"):
            raise CannotRun(f"{self.where()}: unexpected '{word}' in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
            self.take("]")
            return [f"{word}[{bit}]" for bit in bit_range(high, low)]
        if word in self.ranges:
            return [f"{word}[{bit}]" for bit in bit_range(*self.ranges[word])]
        return [word]


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def read_directions(paths):
    """Pin directions of every cell model in the given Verilog files."""
    directions = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(\[[^\]]*\])?([^;]*);", match.group(2)):
                for pin in declaration.group(3).split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"\w+", pin):
                        pins[pin] = declaration.group(1)
    if not directions:
        raise CannotRun("no cell models read")
    return directions


# ---------------------------------------------------------------- connectivity

class Graph:
    """Drivers and readers of every net bit."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.cells = {}
        self.drivers = {}
        self.readers = defaultdict(list)
        self.output_ports = set()

        for port, kind in netlist.ports.items():
            bits = [f"{port}[{bit}]" for bit in bit_range(*netlist.ranges[port])] if port in netlist.ranges else [port]
            for bit in bits:
                if kind == "input":
                    self.add_driver(bit, ("port", bit))
                elif kind == "output":
                    self.output_ports.add(bit)

        for target, source in netlist.assigns:
            self.add_driver(target, ("assign", source))
            self.readers[source].append(("assign", target))

        for name, (cell, pins) in netlist.instances.items():
            if cell not in directions:
                raise CannotRun(f"no model for cell {cell} of {name}")
            self.cells[name] = cell
            for pin, bits in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise CannotRun(f"cell {cell} of {name} has no pin {pin}")
                for bit in bits:
                    if direction == "output":
                        self.add_driver(bit, (name, pin))
                    elif bit not in CONSTANTS:
                        self.readers[bit].append((name, pin))

    def add_driver(self, bit, driver):
        if bit in self.drivers:
            raise CannotRun(f"net {bit} has two drivers, {self.drivers[bit][0]} and {driver[0]}")
        self.drivers[bit] = driver

    def pin(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def source(self, bit, through_clock_gates=False):
        """Port or cell pin behind a net, through buffers and inverters, and its inversion."""
        inversion = 0
        for _ in range(len(self.drivers) + 1):
            if bit in CONSTANTS:
                return bit, inversion
            driver = self.drivers.get(bit)
            if driver is None:
                return None, inversion
            instance, pin = driver
            if instance == "port":
                return pin, inversion
            if instance == "assign":
                bit = pin
                continue
            cell = self.cells[instance]
            if BUFFER_PATTERN.match(cell):
                bit = self.pin(instance, "A")
            elif INVERTER_PATTERN.match(cell):
                bit = self.pin(instance, "A")
                inversion ^= 1
            elif through_clock_gates and CLOCK_GATE_PATTERN.match(cell):
                bit = self.pin(instance, "CLK")
            else:
                return (instance, pin), inversion
        raise CannotRun(f"loop of buffers behind net {bit}")

    def loads(self, bit, inversion=0):
        """Cell pins and output ports reached from a net through buffers and inverters."""
        found = []
        pending = [(bit, inversion)]
        seen = set()
        while pending:
            bit, inversion = pending.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            if bit in self.output_ports:
                found.append((("port", bit), inversion))
            for instance, pin in self.readers.get(bit, []):
                if instance == "assign":
                    pending.append((pin, inversion))
                    continue
                cell = self.cells[instance]
                if BUFFER_PATTERN.match(cell) and pin == "A":
                    pending.append((self.pin(instance, "X"), inversion))
                elif INVERTER_PATTERN.match(cell) and pin == "A":
                    pending.append((self.pin(instance, "Y"), inversion ^ 1))
                else:
                    found.append(((instance, pin), inversion))
        return found


# ---------------------------------------------------------------- chains

def port_bits(netlist, port):
    if port not in netlist.ports:
        raise CannotRun(f"the netlist has no port {port}")
    if port not in netlist.ranges:
        return [port]
    high, low = netlist.ranges[port]
    return [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def output_gates(graph, netlist, errors):
    """The AND gate of scan_mode and each chain tail that drives scan_out[i]."""
    gates = {}
    for chain, bit in enumerate(port_bits(netlist, SCAN_OUT)):
        driver, inversion = graph.source(bit)
        if not isinstance(driver, tuple) or not AND_PATTERN.match(graph.cells[driver[0]]) or inversion:
            errors.append(f"{bit} is not driven through buffers by an AND gate (driver {driver})")
            continue
        gate = driver[0]
        mode_pins = [pin for pin in ("A", "B") if graph.source(graph.pin(gate, pin)) == (SCAN_MODE, 0)]
        if len(mode_pins) != 1:
            errors.append(f"{bit}: gate {gate} does not take {SCAN_MODE} on exactly one input")
            continue
        tail_pin = "B" if mode_pins[0] == "A" else "A"
        gates[(gate, tail_pin)] = chain
    return gates


# The last chain shifts on the ring clock, all others on the core clock.
def chain_clock(netlist, chain):
    return CLOCKS[1] if chain == len(port_bits(netlist, SCAN_IN)) - 1 else CLOCKS[0]


def flop_clock(graph, instance):
    clock, inversion = graph.source(graph.pin(instance, "CLK"), through_clock_gates=True)
    if clock not in CLOCKS or inversion:
        return None
    return clock


def is_tied_spare(graph, flop):
    """A spare flip-flop: every input held by a tie cell or a constant, and no load on its outputs."""
    for pin in SPARE_INPUTS:
        source, _ = graph.source(graph.pin(flop, pin))
        if source in CONSTANTS:
            continue
        if not isinstance(source, tuple) or not TIE_PATTERN.match(graph.cells[source[0]]):
            return False
    return not any(graph.loads(graph.pin(flop, pin)) for pin in FLOP_OUTPUTS if graph.pin(flop, pin))


def trace(netlist, graph, errors, spare_pattern=None):
    flops = {name for name, cell in graph.cells.items() if "SCD" in netlist.instances[name][1]}
    gates = output_gates(graph, netlist, errors)
    owner = {}
    chains = []

    for chain, start in enumerate(port_bits(netlist, SCAN_IN)):
        members = []
        inversion = 0
        bit = start
        end = None
        while True:
            loads = graph.loads(bit)
            links = [(load, parity) for load, parity in loads if load[0] in flops and load[1] == "SCD"]
            tails = [(gates[load], parity) for load, parity in loads if load in gates]
            where = members[-1] if members else start
            if len(links) + len(tails) != 1:
                names = [load[0] for load, _ in links] + [f"{SCAN_OUT}[{tail}]" for tail, _ in tails]
                errors.append(f"chain {chain}: after {where} the chain reaches "
                              f"{len(names)} scan inputs or outputs {names[:4]}")
                break
            if tails:
                end, parity = tails[0]
                inversion ^= parity
                break
            (flop, _), parity = links[0]
            inversion ^= parity
            if flop in owner:
                errors.append(f"chain {chain}: {flop} is already on chain {owner[flop]}")
                break
            owner[flop] = chain
            members.append(flop)
            outputs = [(graph.pin(flop, pin), parity) for pin, parity in FLOP_OUTPUTS.items() if graph.pin(flop, pin)]
            used = [(net, parity) for net, parity in outputs if any(
                load[1] == "SCD" or load in gates for load, _ in graph.loads(net))]
            if not used:
                errors.append(f"chain {chain}: ends at {flop}, whose output reaches no scan input or output")
                break
            if len(used) > 1:
                errors.append(f"chain {chain}: {flop} continues the chain from both outputs")
                break
            bit, parity = used[0]
            inversion ^= parity

        if end is not None and end != chain:
            errors.append(f"chain {chain}: {start} ends at {SCAN_OUT}[{end}]")
        clocks = sorted({flop_clock(graph, flop) or "unknown" for flop in members})
        if len(clocks) != 1 or clocks[0] == "unknown":
            errors.append(f"chain {chain}: flip-flops on clocks {clocks}")
        elif clocks[0] != chain_clock(netlist, chain):
            errors.append(f"chain {chain}: on {clocks[0]}, not on {chain_clock(netlist, chain)}")
        enables = {graph.source(graph.pin(flop, "SCE")) for flop in members}
        if enables - {(SCAN_ENABLE, 0)}:
            errors.append(f"chain {chain}: scan enable not from {SCAN_ENABLE} on some flip-flops")
        chains.append({"chain": chain, "clock": clocks[0] if clocks else "unknown", "members": members,
                       "inversion": inversion, "end": end})

    missing = sorted(flops - set(owner))
    spares = [flop for flop in missing if spare_pattern and spare_pattern.match(flop) and is_tied_spare(graph, flop)]
    missing = [flop for flop in missing if flop not in spares]
    if missing:
        errors.append(f"{len(missing)} scan flip-flops on no chain, first {missing[:3]}")
    return chains, len(flops), len(spares)


# ---------------------------------------------------------------- broken copy

def write_broken(netlist, chains, kind, chain, path):
    """A copy of the netlist with one chain broken; returns the chains that must fail."""
    members = chains[chain]["members"]
    edits = []
    if kind == "tie":
        flop = members[len(members) // 2]
        edits.append((flop, "SCD", "1'b0"))
        note = f"scan input of {flop} (chain {chain}) tied low"
        failing = [chain]
    elif kind == "bypass":
        position = len(members) // 2
        flop = members[position]
        flop_net = netlist.text[slice(*netlist.spans[flop]["SCD"])]
        edits.append((members[position + 1], "SCD", flop_net))
        edits.append((flop, "SCD", "1'b0"))
        edits.append((flop, "", BYPASS_NAME))
        note = f"flip-flop {flop} (chain {chain}) taken off its chain, still clocked, and renamed {BYPASS_NAME}"
        failing = []
    else:
        others = [entry for entry in chains if entry["chain"] != chain and entry["clock"] == chains[chain]["clock"]]
        if not others:
            raise CannotRun(f"chain {chain} has no other chain on its clock to swap with")
        other = others[0]
        position = min(len(members), len(other["members"])) // 2
        first = members[position]
        second = other["members"][position]
        first_net = netlist.text[slice(*netlist.spans[first]["SCD"])]
        second_net = netlist.text[slice(*netlist.spans[second]["SCD"])]
        edits.append((first, "SCD", second_net))
        edits.append((second, "SCD", first_net))
        note = f"scan inputs of {first} (chain {chain}) and {second} (chain {other['chain']}) swapped"
        failing = sorted([chain, other["chain"]])

    text = netlist.text
    for instance, pin, value in sorted(edits, key=lambda edit: -netlist.spans[edit[0]][edit[1]][0]):
        start, end = netlist.spans[instance][pin]
        text = text[:start] + value + text[end:]
    with open(path, "w") as handle:
        handle.write(f"// Copy of {netlist.path} with the {note}\n")
        handle.write(text)
    print(f"Broken copy {path}: {note}")
    return failing


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--cells", action="append", required=True, help="Verilog models of the cells")
    parser.add_argument("--table", help="chain table to write")
    parser.add_argument("--plusargs", help="simulator plusargs to write")
    parser.add_argument("--break", dest="break_kind", choices=("tie", "swap", "bypass"))
    parser.add_argument("--break-chain", type=int, default=3)
    parser.add_argument("--broken", help="broken copy of the netlist to write")
    parser.add_argument("--failing", help="file to list the chains that the broken copy must fail")
    parser.add_argument("--spares", help="regular expression of spare flip-flops, counted apart while on no chain")
    arguments = parser.parse_args()
    spare_pattern = re.compile(arguments.spares) if arguments.spares else None

    errors = []
    try:
        netlist = Netlist(arguments.netlist)
        graph = Graph(netlist, read_directions(arguments.cells))
        chains, flop_count, spare_count = trace(netlist, graph, errors, spare_pattern)
    except CannotRun as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1

    lines = [f"Scan chains of {arguments.netlist}", "",
             f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'inverted':>8}  {'first flip-flop':<48}  last flip-flop"]
    for entry in chains:
        members = entry["members"]
        lines.append(f"{entry['chain']:>5}  {entry['clock']:<8}  {len(members):>6}  {entry['inversion']:>8}  "
                     f"{(members[0] if members else '-'):<48}  {members[-1] if members else '-'}")
    lines.append("")
    lines.append(f"{sum(len(entry['members']) for entry in chains)} of {flop_count} scan flip-flops on chains")
    if spare_pattern:
        lines.append(f"{spare_count} spare flip-flops on no chain, counted apart")
    lines += [f"error: {error}" for error in errors]
    print("\n".join(lines))
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if errors:
        print(f"SCAN TRACE FAIL: {len(errors)} errors")
        return 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for entry in chains:
                handle.write(f"+scan_length_{entry['chain']}={len(entry['members'])}\n")
                handle.write(f"+scan_clock_{entry['chain']}={CLOCKS.index(entry['clock'])}\n")
                handle.write(f"+scan_invert_{entry['chain']}={entry['inversion']}\n")

    if arguments.break_kind:
        if not arguments.broken or not arguments.failing:
            print("SCAN TRACE FAIL: --break needs --broken and --failing")
            return 1
        if not 0 <= arguments.break_chain < len(chains):
            print(f"SCAN TRACE FAIL: no chain {arguments.break_chain}")
            return 1
        try:
            failing = write_broken(netlist, chains, arguments.break_kind, arguments.break_chain, arguments.broken)
        except CannotRun as error:
            print(f"SCAN TRACE FAIL: {error}")
            return 1
        with open(arguments.failing, "w") as handle:
            handle.write(" ".join(str(chain) for chain in failing) + "\n")

    print(f"SCAN TRACE PASS: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
