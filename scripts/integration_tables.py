#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_tables.py  Integration tables from the hand-off views
# ----------------------------------------------------------------------------
"""Writes the pin, supply, scan chain and power tables of the integration notes."""

import argparse
import json
import re
import subprocess
import sys
import textwrap
import tomllib


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------- abstract and layout

def read_lef(path, macro_name):
    """Size and pins of one macro: direction, use and (layer, box) shapes."""
    size = None
    pins = {}
    pin = None
    layer = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro_name
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise CannotRun(f"{path}:{number}: unreadable RECT")
                pin["shapes"].append((layer, box))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if size is None or not pins:
        raise CannotRun(f"{path}: no macro {macro_name} with pins")
    return size, pins


def read_def_pins(path):
    """Die and the placed centre and layer of every signal pin of a DEF."""
    die = None
    scale = None
    pins = {}
    section = False
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(float(words[index]) / scale for index in (2, 3, 6, 7))
            elif words[0] == "PINS":
                section = True
            elif section and words[:2] == ["END", "PINS"]:
                break
            elif section:
                if words[0] == "-":
                    pin = pins.setdefault(words[1], {"special": "SPECIAL" in words})
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and pin is not None and "layer" not in pin:
                    pin["layer"] = match.group(1)
                    pin["offset"] = tuple(int(value) for value in match.groups()[1:])
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", line)
                if match and pin is not None:
                    x0, y0, x1, y1 = pin["offset"]
                    pin["centre"] = ((int(match.group(2)) + (x0 + x1) / 2) / scale,
                                     (int(match.group(3)) + (y0 + y1) / 2) / scale)
    if die is None or not pins:
        raise CannotRun(f"{path}: no die or pins")
    return die, pins


# ---------------------------------------------------------------- constraints

# The mode's constraint files are run in tclsh, in which each constraint
# command writes out what it sets. Files outside constraints/ (the sign-off
# installation's arrival procedure) are not read; their procedure returns
# the plain clock, since budgets count from the mean clock arrival.
SDC_READER = r"""
proc objects {kind patterns} { list $kind {*}$patterns }
proc get_ports {args} { objects ports [lindex $args end] }
proc get_clocks {args} { objects clocks [lindex $args end] }
proc get_pins {args} { objects pins [lindex $args end] }
proc all_clocks {} { objects clocks * }
proc all_inputs {} { objects inputs * }
proc all_outputs {} { objects outputs * }
proc at_mean_arrival {clock} { list -clock $clock }

# One line a setting, its fields split by tabs, objects as KIND:PATTERN ...
proc emit {args} {
  set fields [lrange $args 0 end-1]
  set objects [lindex $args end]
  lappend fields "[lindex $objects 0]:[join [lrange $objects 1 end] { }]"
  puts [join $fields \t]
}

proc create_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  emit clock $name $period [lindex $args end]
}

proc port_delay {kind arguments} {
  set clock {}
  set sides {max min}
  set value {}
  for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock         { set clock [lindex $arguments [incr index]] }
      -reference_pin { incr index }
      -max           { set sides max }
      -min           { set sides min }
      -add_delay     {}
      default        { set value $word }
    }
  }
  foreach side $sides {
    emit $kind $clock $side $value [lindex $arguments end]
  }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
proc set_case_analysis {value objects} { emit case $value $objects }
proc set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if { $from >= 0 } { emit max_delay [lindex $args 0] [lindex $args [expr {$from + 1}]] }
}
foreach command {set_false_path set_clock_uncertainty set_timing_derate set_driving_cell set_load
                 unset_case_analysis set_clock_groups set_propagated_clock} {
  proc $command {args} {}
}

rename source read_file
proc source {file} {
  if { [string match constraints/* $file] } {
    uplevel #0 [list read_file $file]
  }
}
"""


def read_sdc(path):
    """Clocks, port delays, case values and maximum delays of one mode."""
    script = SDC_READER + f"\nsource {{{path}}}\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"tclsh on {path}: {error}")
    if result.returncode != 0:
        raise CannotRun(f"{path}: {result.stderr.strip() or 'tclsh failed'}")

    mode = {"clocks": {}, "delays": [], "cases": [], "max_delays": []}
    for line in result.stdout.splitlines():
        *fields, objects = line.split("\t")
        kind, _, patterns = objects.partition(":")
        patterns = patterns.split()
        if fields[0] == "clock":
            mode["clocks"][fields[1]] = (float(fields[2]), patterns)
        elif fields[0] in ("input", "output") and kind == "ports":
            mode["delays"].append((fields[0], fields[1], fields[2], float(fields[3]), patterns))
        elif fields[0] == "case" and kind == "ports":
            mode["cases"].append((fields[1], patterns))
        elif fields[0] == "max_delay" and kind == "ports":
            mode["max_delays"].append((float(fields[1]), patterns))
    if not mode["clocks"] or not mode["delays"]:
        raise CannotRun(f"{path}: no clocks or port delays")
    return mode


def matches(name, patterns):
    """Port name against SDC patterns, in which only * and ? are wild."""
    for pattern in patterns:
        expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
        if re.fullmatch(expression, name):
            return True
    return False


def port_budget(mode, name, direction):
    """Clock and outside budget of one port in one mode, as text."""
    for value, ports in mode["cases"]:
        if matches(name, ports):
            return "", f"{value} (case)"
    for clock, (period, ports) in mode["clocks"].items():
        if matches(name, ports):
            return clock, f"period {period:g}"
    for value, ports in mode["max_delays"]:
        if matches(name, ports):
            return "async", f"max {value:g}"
    kind = "input" if direction == "INPUT" else "output"
    found = [(clock, value) for entry_kind, clock, side, value, ports in mode["delays"]
             if entry_kind == kind and side == "max" and matches(name, ports)]
    if len(found) != 1:
        raise CannotRun(f"port {name}: {len(found)} maximum {kind} delays in the constraints")
    clock, value = found[0]
    return clock, f"{value:g}"


# ---------------------------------------------------------------- pin table

def edge_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    if y1 >= height - 1e-6:
        return "north"
    if y0 <= 1e-6:
        return "south"
    if x0 <= 1e-6:
        return "west"
    if x1 >= width - 1e-6:
        return "east"
    return None


def pin_rows(size, lef_pins, def_pins, modes):
    """One row per run of bits of one port on one edge with the same budgets."""
    pins = []
    for name, pin in lef_pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            raise CannotRun(f"pin {name} has {len(pin['shapes'])} shapes in the abstract")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, size)
        if edge is None:
            raise CannotRun(f"pin {name} is not on an edge of the abstract")
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        placed = def_pins.get(name)
        if placed is None or placed.get("layer") != layer or "centre" not in placed \
                or abs(placed["centre"][0] - centre[0]) > 0.005 or abs(placed["centre"][1] - centre[1]) > 0.005:
            raise CannotRun(f"pin {name}: the abstract's {layer} {centre} differs from the layout's {placed}")
        base, bit = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name).groups()
        budgets = [port_budget(mode, name, pin["direction"]) for mode in modes]
        clock = next((clock for clock, _ in budgets if clock), "static")
        position = centre[0] if edge in ("north", "south") else centre[1]
        pins.append({"base": base, "bit": None if bit is None else int(bit), "direction": pin["direction"],
                     "layer": layer, "edge": edge, "position": position, "clock": clock,
                     "budgets": tuple(budget for _, budget in budgets)})

    missing = set(def_pins) - set(lef_pins)
    if any(not def_pins[name]["special"] for name in missing):
        raise CannotRun(f"pins of the layout missing from the abstract: {sorted(missing)[:4]}")

    edges = ("north", "south", "west", "east")
    pins.sort(key=lambda pin: (edges.index(pin["edge"]), pin["position"]))
    rows = []
    for pin in pins:
        key = (pin["base"], pin["direction"], pin["layer"], pin["edge"], pin["clock"], pin["budgets"])
        if rows and rows[-1]["key"] == key and pin["bit"] is not None and rows[-1]["bits"][-1] is not None:
            rows[-1]["bits"].append(pin["bit"])
            rows[-1]["positions"].append(pin["position"])
        else:
            rows.append({"key": key, "bits": [pin["bit"]], "positions": [pin["position"]]})

    pitches = {}
    for pin, following in zip(pins, pins[1:]):
        if pin["edge"] == following["edge"]:
            pitches.setdefault(pin["edge"], set()).add(round(following["position"] - pin["position"], 2))
    return rows, {edge: min(values) for edge, values in pitches.items()}


def bits_text(bits):
    if bits == [None]:
        return ""
    if len(bits) == 1:
        return f"[{bits[0]}]"
    step = 1 if bits[1] > bits[0] else -1
    if bits != list(range(bits[0], bits[-1] + step, step)):
        raise CannotRun(f"bits {bits} of one row are not in order")
    return f"[{bits[-1]}:{bits[0]}]"


def position_text(edge, positions):
    axis = "x" if edge in ("north", "south") else "y"
    if len(positions) == 1:
        return f"{axis} {positions[0]:.2f}"
    return f"{axis} {positions[0]:.2f} to {positions[-1]:.2f}"


# ---------------------------------------------------------------- supply table

def supply_rows(lef_pins, sources):
    rows = []
    for name, pin in lef_pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        boxes = sorted(box for _, box in pin["shapes"])
        widths = {round(box[2] - box[0], 3) for box in boxes}
        if len(layers) != 1 or len(widths) != 1:
            raise CannotRun(f"supply pin {name}: straps on {layers} with widths {widths}")
        centres = [(box[0] + box[2]) / 2 for box in boxes]
        pitches = {round(after - before, 3) for before, after in zip(centres, centres[1:])}
        if len(pitches) != 1:
            raise CannotRun(f"supply pin {name}: straps at pitches {sorted(pitches)}")
        y0 = max(box[1] for box in boxes)
        y1 = min(box[3] for box in boxes)

        # Every source of the IR analysis must lie on a strap of its net.
        fed = set()
        for source in sources.get(name, []):
            layer, x, y = source
            hits = [index for index, box in enumerate(boxes)
                    if layer in layers and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not hits:
                raise CannotRun(f"IR source {source} of {name} lies on no strap of the abstract")
            fed.add(hits[0])
        rows.append({"name": name, "use": pin["use"].lower(), "layer": layers.pop(), "count": len(boxes),
                     "width": widths.pop(), "pitch": pitches.pop(), "first": centres[0], "last": centres[-1],
                     "y0": y0, "y1": y1, "sources": len(sources.get(name, [])), "fed": len(fed)})
    if len(rows) < 2:
        raise CannotRun("the abstract has no power and ground pins")
    return sorted(rows, key=lambda row: row["use"] != "power")


# ---------------------------------------------------------------- scan chains

def read_chains(table_path, log_path):
    chains = []
    with open(table_path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        match = re.fullmatch(r"\s*(\d+)\s+(\w+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)", line)
        if match:
            chains.append({"chain": int(match.group(1)), "clock": match.group(2), "length": int(match.group(3)),
                           "first": flop_name(match.group(5)), "last": flop_name(match.group(6)), "shift": None})
    # Spare flip-flops of the spare pool stand on no chain and are counted
    # apart by the trace; every other scan flip-flop must be on a chain.
    counts = [re.fullmatch(r"(\d+) of (\d+) scan flip-flops on chains", line) for line in lines]
    counts = [match for match in counts if match]
    spares = [re.fullmatch(r"(\d+) spare flip-flops on no chain, counted apart", line) for line in lines]
    spare_count = sum(int(match.group(1)) for match in spares if match)
    if not chains or len(counts) != 1 or int(counts[0].group(1)) + spare_count != int(counts[0].group(2)):
        raise CannotRun(f"{table_path}: no chains, or not every scan flip-flop on one")
    with open(log_path) as handle:
        log = handle.read()
    for chain in chains:
        match = re.search(rf"^SCAN chain {chain['chain']} \S+\s+length\s+(\d+) .* (PASS|FAIL)$", log, re.M)
        if not match or int(match.group(1)) != chain["length"]:
            raise CannotRun(f"{log_path}: no shift result for chain {chain['chain']} at its length")
        chain["shift"] = match.group(2).lower()
    return chains


def flop_name(name):
    return re.sub(r"\$_\w+$", "", name.lstrip("\\"))


# ---------------------------------------------------------------- power table

def read_power(entries):
    rows = []
    for entry in entries:
        corner, path = entry.split("=", 1)
        try:
            with open(path) as handle:
                total = json.load(handle)["Total"]
            rows.append((corner, *(1e3 * total[key] for key in ("total", "internal", "switching", "leakage"))))
        except (OSError, KeyError, ValueError) as error:
            raise CannotRun(f"power of {corner} from {path}: {error}")
    return rows


# ---------------------------------------------------------------- reStructuredText

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write(path, run, source, lines):
    lines = textwrap.wrap(lines[0], 78) + lines[1:]
    with open(path, "w") as handle:
        handle.write(f".. Generated by scripts/integration_tables.py from run {run} ({source}); do not edit.\n\n")
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {path}")


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="layout run that the views come from")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--sdc", nargs=2, metavar=("FUNC", "SHIFT"), required=True, help="constraints of each mode")
    parser.add_argument("--config", required=True, help="sign-off configuration with the IR sources")
    parser.add_argument("--chains", required=True, help="scan chain table of the routed netlist")
    parser.add_argument("--shift-log", required=True, help="scan shift simulation log")
    parser.add_argument("--power", nargs="+", required=True, metavar="CORNER=JSON", help="workload power by corner")
    parser.add_argument("--out", required=True, help="folder of the generated tables")
    parser.add_argument("--suffix", default="", help="added to each table's file name (_v4 for release 4.0)")
    arguments = parser.parse_args()

    try:
        size, lef_pins = read_lef(arguments.lef, "razorbill_acq")
        die, def_pins = read_def_pins(arguments.def_file)
        if abs(die[2] - die[0] - size[0]) > 0.005 or abs(die[3] - die[1] - size[1]) > 0.005:
            raise CannotRun(f"abstract size {size} differs from the layout's die {die}")
        modes = [read_sdc(path) for path in arguments.sdc]
        rows, pitches = pin_rows(size, lef_pins, def_pins, modes)
        with open(arguments.config, "rb") as handle:
            config = tomllib.load(handle)
        sources = {net: [tuple(source) for source in points]
                   for net, points in config.get("power", {}).get("sources", {}).items()}
        supplies = supply_rows(lef_pins, sources)
        chains = read_chains(arguments.chains, arguments.shift_log)
        power = read_power(arguments.power)
    except (CannotRun, OSError) as error:
        print(f"INTEGRATION TABLES FAIL: {error}")
        return 1

    run = arguments.run

    # Pins
    x0, y0, x1, y1 = lef_pins["clk"]["shapes"][0][1]
    width, depth = x1 - x0, y1 - y0
    lines = [f"The signal pins of run {run} are listed below by edge, from the abstract, and agree with the "
             f"routed layout. Positions are pin centres in um from the block's origin, from the lowest bit "
             f"to the highest, at a pitch of {pitches.get('north', 0):.2f} um on the long edges and "
             f"{pitches.get('west', 0):.2f} um on the short ones. Each pin is a {width:.2f} by {depth:.2f} um "
             f"shape at the edge. Budgets are the largest delays outside the block, in ns, counted from the "
             f"mean clock arrival at the block's registers. The smallest delays are 0.", ""]
    body = []
    for row in rows:
        base, direction, layer, edge, clock, budgets = row["key"]
        body.append([f"``{base}{bits_text(row['bits'])}``", direction.lower().replace("put", ""), layer, edge,
                     position_text(edge, row["positions"]), clock, *budgets])
    lines += table(["Pin", "Dir", "Layer", "Edge", "Position (um)", "Clock", "func (ns)", "shift (ns)"], body)
    write(f"{arguments.out}/integration_pins{arguments.suffix}.rst", run, "abstract, layout and constraints", lines)

    # Supply pins
    lines = [f"The supply pins of run {run} are upright TopMetal1 straps over the height of the core, listed "
             f"below from the abstract. The last column counts the strap ends at which the IR analysis fed each net.", ""]
    body = [[f"``{row['name']}``", row["use"], row["layer"], row["count"], f"{row['width']:g}", f"{row['pitch']:g}",
             f"{row['first']:.2f} to {row['last']:.2f}", f"{row['y0']:.2f} to {row['y1']:.2f}",
             f"{row['sources']} on {row['fed']} straps"] for row in supplies]
    lines += table(["Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres x (um)",
                    "Common y (um)", "IR sources"], body)
    write(f"{arguments.out}/integration_supply{arguments.suffix}.rst", run, "abstract and sign-off configuration", lines)

    # Scan chains
    lines = [f"The scan chains of run {run} are listed below, as traced through the routed netlist. The last "
             f"column gives the result of the scan shift simulation of that netlist.", ""]
    body = [[chain["chain"], f"``scan_in[{chain['chain']}]``", f"``scan_out[{chain['chain']}]``", chain["clock"],
             chain["length"], f"``{chain['first']}``", f"``{chain['last']}``", chain["shift"]] for chain in chains]
    lines += table(["Chain", "In", "Out", "Clock", "Length", "First flip-flop", "Last flip-flop", "Shift"], body)
    write(f"{arguments.out}/integration_chains{arguments.suffix}.rst", run, "scan chain trace and shift simulation", lines)

    # Workload power
    lines = [f"The workload power of run {run} at each corner is listed below. Each figure is the routed "
             f"netlist with that corner's cell and SRAM models and the sign-off's parasitics of that corner, "
             f"under the activity that the sign-off counted over the bench's workload run.", ""]
    body = [[corner, f"{total:.2f}", f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.3f}"]
            for corner, total, internal, switching, leakage in power]
    lines += table(["Corner", "Total (mW)", "Internal (mW)", "Switching (mW)", "Leakage (mW)"], body)
    write(f"{arguments.out}/integration_power{arguments.suffix}.rst", run, "workload power by corner", lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
