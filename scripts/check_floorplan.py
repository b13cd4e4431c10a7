#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------------
"""Holds the placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 1.0
# A release that adds logic to the frozen strip (5.0) is held to a ceiling
# at synthesis instead of the starting figure.
UTILIZATION_GROWN_MAX = 57.0
ASPECT_MIN = 3.99
ASPECT_MAX = 4.01
CAPTURE_CELL = "RM_IHPSG13_1P_256x48_c2_bm_bist"
METRIC_CELL = "RM_IHPSG13_1P_256x32_c2_bm_bist"
CENTRE_GAP = 300.0
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SCAN_CELLS = set(SCAN_TWIN.values())
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID_WIRE_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
CHIP_LAYER = "TopMetal2"
CORE_CHAINS = 8

# Release 4.0, the 2:1 derivative (specification, section 10.5)
DERIVATIVE_ASPECT = (1.99, 2.01)
DERIVATIVE_AREA = (2240400.0, 2240450.0)
PLACED_UTILIZATION_MAX = 70.0
SOUTH_GAP_MIN = 200.0
LANE_REACH = 100.0

# Release 6.0, the memory derivative (specification, release 6.0 floorplan)
MEMORY_CAPTURE_CELL = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
MEMORY_METRIC_CELL = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
MEMORY_AREA = (2173000.0, 2173200.0)
MEMORY_UTILIZATION = (57.0, 62.0)
WALL_CENTRE_TOLERANCE = 1.0


class CannotRun(Exception):
    pass


failures = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


# ---------------------------------------------------------------- readers

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def unescape(name):
    return name.replace("\\", "")


def read_make_settings(path, settings=None):
    settings = {} if settings is None else settings
    for line in read_text(path).splitlines():
        included = re.match(r"\s*include\s+\$\(dir\s+\$\(\w+\)\)(\S+)\s*$", line)
        if included:
            read_make_settings(os.path.join(os.path.dirname(path), included.group(1)), settings)
            continue
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            value = match.group(2).strip()
            value = re.sub(r"\$\((\w+)\)", lambda name: settings.get(name.group(1), name.group(0)), value)
            settings[match.group(1)] = value
    return settings


def read_lef_masters(paths):
    """Size and pin directions of each macro, in um."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in sections:
            raise CannotRun(f"the DEF has no {name} section")
    return sections


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CannotRun("the DEF has no units or die area")
    dbu = float(units.group(1))
    design = {"dbu": dbu, "die": [int(value) / dbu for value in die.groups()]}

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count * step) / dbu))

    sections = def_sections(text)
    design["components"] = {}
    for entry in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        location = None
        orient = None
        if place:
            location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu)
            orient = place.group(4)
        design["components"][unescape(name)] = {"master": master, "location": location, "orient": orient}

    design["pins"] = {}
    for entry in sections["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        design["pins"][unescape(name)] = {
            "net": unescape(net),
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    design["nets"] = {}
    for entry in sections["NETS"].split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+")[0]
        design["nets"][unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    special = sections["SPECIALNETS"]
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special))
    design["special_wire_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+[1-9]\d*\s+(?:\+\s+SHAPE\s+\w+\s+)?\(", special))
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", sections["NETS"]))
    return design


# ---------------------------------------------------------------- netlist views

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.pin_net[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        master = self.design["components"][inst]["master"]
        return self.masters.get(master, {"pins": {}})["pins"].get(pin, "UNKNOWN")

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                continue
            if self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
        return None

    def source(self, inst, pin):
        """Follows a pin back through buffers, inverters and clock gates."""
        for _ in range(200):
            net = self.pin_net.get((inst, pin))
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = self.design["components"][driver[0]]["master"]
            if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                inst, pin = driver[0], "A"
            elif master == "sg13g2_slgcp_1":
                inst, pin = driver[0], "CLK"
            else:
                return driver
        return None

    def readers(self, net):
        """Input pins that a net reaches, through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design["nets"].get(net, []):
                if inst == "PIN" or self.direction(inst, pin) != "INPUT":
                    continue
                master = self.design["components"][inst]["master"]
                if master.startswith(("sg13g2_buf_", "sg13g2_inv_")) and pin == "A":
                    out = self.pin_net.get((inst, "X" if master.startswith("sg13g2_buf_") else "Y"))
                    if out is not None:
                        pending.append(out)
                else:
                    found.append((inst, pin))
        return found

    def reaches_port(self, net, port):
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design["nets"].get(net, []):
                if inst == "PIN" and pin == port:
                    return True
                if inst != "PIN" and pin == "A" and self.design["components"][inst]["master"].startswith("sg13g2_buf_"):
                    out = self.pin_net.get((inst, "X"))
                    if out is not None:
                        pending.append(out)
        return False

    def clock_of(self, inst):
        source = self.source(inst, "CLK")
        return source[1] if source and source[0] == "PIN" else None


# ---------------------------------------------------------------- checks

def check_utilization(settings, synth_cells, masters, grown=False, window=None):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    scan_extra = 0.0
    found = False
    for line in read_text(synth_cells).splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not match:
            continue
        count, cell_area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        if cell == "cells":
            area = cell_area
            found = True
        elif cell in SCAN_TWIN:
            plain = masters[cell]["size"]
            twin = masters[SCAN_TWIN[cell]]["size"]
            scan_extra += count * (twin[0] * twin[1] - plain[0] * plain[1])
    if not found:
        raise CannotRun(f"no cell total in {synth_cells}")
    utilization = 100.0 * (area + scan_extra) / core_area
    print(f"      synthesis area {area:.0f} um2, scan flip-flops add {scan_extra:.0f} um2, core {core_area:.0f} um2")
    if window:
        check(window[0] <= utilization <= window[1], f"utilization at synthesis {utilization:.1f}% ({window[0]}% to {window[1]}%)")
    elif grown:
        check(UTILIZATION_TARGET - UTILIZATION_TOLERANCE <= utilization <= UTILIZATION_GROWN_MAX,
              f"utilization at synthesis {utilization:.1f}% ({UTILIZATION_TARGET - UTILIZATION_TOLERANCE}% to {UTILIZATION_GROWN_MAX}%)")
    else:
        check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
              f"utilization at synthesis {utilization:.1f}% (target {UTILIZATION_TARGET}% +/- {UTILIZATION_TOLERANCE})")


def check_outline(design, settings):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    check(ASPECT_MIN <= aspect <= ASPECT_MAX, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.4f} (3.99 to 4.01)")
    die_setting = [float(value) for value in settings["DIE_AREA"].split()]
    check(all(abs(a - b) < 0.01 for a, b in zip(die_setting, design["die"])), "die of the DEF equals DIE_AREA of the flow settings")


def macro_boxes(design, masters, cells=(CAPTURE_CELL, METRIC_CELL)):
    boxes = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master not in cells:
            continue
        width, height = masters[master]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        boxes[name] = (master, component["orient"], (x, y, x + width, y + height))
    return boxes


def check_macros(design, masters, settings):
    boxes = macro_boxes(design, masters)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    column = (core[2] - core[0]) / 4.0
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    check(len(boxes) == 8, f"{len(boxes)} SRAMs found (8 expected)")
    found = {}
    for name, (master, orient, box) in sorted(boxes.items()):
        kind = "capture" if master == CAPTURE_CELL else "metric"
        match = re.search(rf"u_{kind}([0-3])\.", name)
        check(match is not None, f"{name} belongs to a {kind} unit by name")
        if not match:
            continue
        index = int(match.group(1))
        found[(kind, index)] = box
        centre = (box[0] + box[2]) / 2.0
        check(core[0] + index * column <= centre <= core[0] + (index + 1) * column, f"{name} in column {index}")
        if kind == "capture":
            check(orient == "N", f"{name} orientation R0 (DEF {orient})")
            check(abs(box[3] - core[3]) < 3.78, f"{name} in the north row")
        else:
            check(orient == "FS", f"{name} orientation MX (DEF {orient})")
            check(abs(box[1] - core[1]) < 3.78, f"{name} in the south row")
    if ("metric", 1) in found and ("metric", 2) in found:
        gap = found[("metric", 2)][0] - found[("metric", 1)][2]
        check(gap >= CENTRE_GAP, f"centre gap of the south row {gap:.1f} um (300 or more)")

    check_keep_outs(design, masters, boxes, halo)
    return found, column, core


# Keep-outs: no row and no cell inside a halo
def check_keep_outs(design, masters, boxes, halo):
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a = boxes[names[first]][2]
            b = boxes[names[second]][2]
            apart = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            check(apart >= 2 * halo, f"{names[first]} and {names[second]} {apart:.1f} um apart (halos {2 * halo:.0f})")
    rows_inside = 0
    for x0, y0, x1 in design["rows"]:
        for _, _, box in boxes.values():
            if x0 < box[2] + halo - 0.01 and x1 > box[0] - halo + 0.01 and y0 + 3.78 > box[1] - halo + 0.01 and y0 < box[3] + halo - 0.01:
                rows_inside += 1
    check(rows_inside == 0, f"rows inside a macro halo: {rows_inside}")
    cells_inside = 0
    for name, component in design["components"].items():
        if name in boxes or component["location"] is None:
            continue
        x, y = component["location"]
        size = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
        for _, _, box in boxes.values():
            if x < box[2] + halo - 0.01 and x + size[0] > box[0] - halo + 0.01 and y < box[3] + halo - 0.01 and y + size[1] > box[1] - halo + 0.01:
                cells_inside += 1
    check(cells_inside == 0, f"cells inside a macro halo: {cells_inside}")


def side_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pin_layers(design):
    die = design["die"]
    sides = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            check(False, f"pin {name} is placed")
            continue
        sides[side_of(pin["location"], die)].append(name)
        check(pin["layer"] in SIGNAL_LAYERS, f"pin {name} on {pin['layer']}")
    return sides


def check_pins(design, found, column, core):
    die = design["die"]
    sides = check_pin_layers(design)

    def on(name, side):
        return name in sides[side]

    west_of_lane = []
    for lane in range(4):
        names = [name for name in design["pins"] if name.startswith(f"lane{lane}_")]
        check(len(names) == 14, f"lane {lane} has {len(names)} pins (14)")
        check(all(on(name, "north") for name in names), f"lane {lane} pins on the north edge")
        xs = [design["pins"][name]["location"][0] for name in names]
        gap_x0 = core[0] + lane * column
        gap_x1 = found[("capture", lane)][0] if ("capture", lane) in found else gap_x0 + column
        check(gap_x0 <= min(xs) and max(xs) <= gap_x1, f"lane {lane} pins in the gap west of capture buffer {lane} ({min(xs):.1f} to {max(xs):.1f} um)")
        west_of_lane.append((min(xs), max(xs)))
    check(all(west_of_lane[lane][1] < west_of_lane[lane + 1][0] for lane in range(3)), "lanes in order from west to east")

    gap_x0 = found[("metric", 1)][2] if ("metric", 1) in found else die[0]
    gap_x1 = found[("metric", 2)][0] if ("metric", 2) in found else die[2]
    check_side_pins(design, sides, gap_x0, gap_x1)


# Beam command, status, clock, reset and scan in the south centre gap, ring
# input on the west edge and ring output on the east edge
def check_side_pins(design, sides, gap_x0, gap_x1):
    def on(name, side):
        return name in sides[side]

    south = [name for name in design["pins"] if re.match(r"(beam_|stat_|scan_|clk$|rst_n$)", name)]
    check(all(on(name, "south") for name in south), "beam, status, clock, reset and scan pins on the south edge")
    xs = [design["pins"][name]["location"][0] for name in south]
    check(gap_x0 <= min(xs) and max(xs) <= gap_x1, f"south pins within the centre gap ({min(xs):.1f} to {max(xs):.1f} um)")
    west = [name for name in design["pins"] if re.match(r"(ring_in_|ring_clk$|ring_rst_n$)", name)]
    check(len(west) == 20 and all(on(name, "west") for name in west), "ring input, ring clock and ring reset on the west edge")
    east = [name for name in design["pins"] if name.startswith("ring_out_")]
    check(len(east) == 18 and all(on(name, "east") for name in east), "ring output on the east edge")


def check_scan(design, masters):
    netlist = Netlist(design, masters)
    components = design["components"]
    plain = [name for name, component in components.items() if component["master"] in SCAN_TWIN]
    check(not plain, f"flip-flops without scan: {len(plain)}")
    flops = {name for name, component in components.items() if component["master"] in SCAN_CELLS}

    def first_stage(inst, clock):
        source = netlist.source(inst, "D")
        if source is None or source[0] == "PIN":
            return True
        master = components[source[0]]["master"]
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            return True
        if master in SCAN_CELLS and netlist.clock_of(source[0]) != clock:
            return True
        return False

    chained = set()
    for chain in range(CORE_CHAINS + 1):
        clock_wanted = "clk" if chain < CORE_CHAINS else "ring_clk"
        port_net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        members = []
        net = port_net
        tail_gate = None
        while net is not None and len(members) <= len(flops):
            readers = netlist.readers(net)
            scan_readers = [inst for inst, pin in readers if pin == "SCD" and inst in flops]
            if len(scan_readers) == 1:
                members.append(scan_readers[0])
                net = netlist.pin_net.get((scan_readers[0], "Q"))
                continue
            if len(scan_readers) > 1:
                check(False, f"chain {chain} branches after {len(members)} flip-flops")
            for inst, pin in readers:
                out_net = netlist.pin_net.get((inst, "X"))
                if members and out_net is not None and netlist.reaches_port(out_net, f"scan_out[{chain}]"):
                    tail_gate = inst
            break
        clocks = {netlist.clock_of(inst) for inst in members}
        check(len(members) > 0 and clocks == {clock_wanted}, f"chain {chain}: {len(members)} flip-flops on {sorted(str(c) for c in clocks)} ({clock_wanted} expected)")
        drives_out = False
        if tail_gate is not None:
            inputs = [pin for pin, direction in masters[components[tail_gate]["master"]]["pins"].items() if direction == "INPUT"]
            drives_out = any(netlist.source(tail_gate, pin) == ("PIN", "scan_mode") for pin in inputs)
        check(drives_out, f"chain {chain} ends at the scan_mode gate of scan_out[{chain}]")
        if members:
            check(not first_stage(members[-1], clock_wanted), f"chain {chain} does not end on a synchronizer's first stage ({members[-1]})")
        chained.update(members)
    check(len(chained) == len(flops), f"flip-flops in chains: {len(chained)} of {len(flops)}")


def check_layers(design, settings, fastroute):
    check(settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "Metal5",
          f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} in the flow settings")
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", read_text(fastroute))
    check(match is not None and match.group(2) == "Metal5" and match.group(1) in SIGNAL_LAYERS,
          "global router limited to Metal5 for signals")
    check(design["signal_layers"] <= SIGNAL_LAYERS, f"signal wires on {sorted(design['signal_layers']) or 'no layer yet'}")
    check(design["special_wire_layers"] <= GRID_WIRE_LAYERS, f"grid wires on {sorted(design['special_wire_layers'])} (Metal1, Metal5, TopMetal1)")
    check(CHIP_LAYER not in design["special_layers"] | design["signal_layers"], f"{CHIP_LAYER} left to the chip")


# ---------------------------------------------------------------- the 2:1 derivative

def check_placed_utilization(design, masters, settings):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        if component["location"] is None:
            continue
        size = masters.get(component["master"], {}).get("size")
        if size is None:
            raise CannotRun(f"no LEF size for {component['master']}")
        area += size[0] * size[1]
    utilization = 100.0 * area / core_area
    print(f"      cells and SRAMs {area:.0f} um2, core {core_area:.0f} um2")
    check(utilization <= PLACED_UTILIZATION_MAX, f"placed utilization {utilization:.1f}% ({PLACED_UTILIZATION_MAX}% or less)")


def check_derivative_outline(design, settings):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    area = (x1 - x0) * (y1 - y0)
    check(DERIVATIVE_ASPECT[0] <= aspect <= DERIVATIVE_ASPECT[1], f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.4f} (1.99 to 2.01)")
    check(DERIVATIVE_AREA[0] <= area <= DERIVATIVE_AREA[1], f"die area {area:.0f} um2 (2,240,400 to 2,240,450)")
    die_setting = [float(value) for value in settings["DIE_AREA"].split()]
    check(all(abs(a - b) < 0.01 for a, b in zip(die_setting, design["die"])), "die of the DEF equals DIE_AREA of the flow settings")


def check_derivative_macros(design, masters, settings):
    boxes = macro_boxes(design, masters)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    lane_channel = float(settings["LANE_CHANNEL"])
    check(len(boxes) == 8, f"{len(boxes)} SRAMs found (8 expected)")
    found = {}
    for name, (master, orient, box) in sorted(boxes.items()):
        kind = "capture" if master == CAPTURE_CELL else "metric"
        match = re.search(rf"u_{kind}([0-3])\.", name)
        check(match is not None, f"{name} belongs to a {kind} unit by name")
        if match:
            found[(kind, int(match.group(1)))] = box
            wanted = "N" if kind == "capture" else "FS"
            check(orient == wanted, f"{name} orientation {'R0' if kind == 'capture' else 'MX'} (DEF {orient})")
    if len(found) != 8:
        raise CannotRun("the SRAMs cannot be told apart by unit")
    capture = [found[("capture", index)] for index in range(4)]
    metric = [found[("metric", index)] for index in range(4)]
    check(abs(capture[0][0] - core[0]) < 0.48 and abs(capture[0][3] - core[3]) < 3.78, "capture buffer 0 in the north-west corner")
    check(abs(capture[3][2] - core[2]) < 0.48 and abs(capture[3][3] - core[3]) < 3.78, "capture buffer 3 in the north-east corner")
    check(capture[1][1] == capture[2][1] and capture[1][3] < capture[0][1] - 2 * halo, "capture buffers 1 and 2 in a second row below the north row's halos")
    channel = capture[2][0] - capture[1][2]
    check(channel >= lane_channel, f"lane channel between capture buffers 1 and 2 {channel:.1f} um ({lane_channel:.0f} or more)")
    check(all(abs(box[1] - core[1]) < 3.78 for box in metric), "metric banks in the south row")
    check(all(metric[index][2] <= metric[index + 1][0] for index in range(3)), "metric banks in subarray order from west to east")
    gap = metric[2][0] - metric[1][2]
    check(gap >= SOUTH_GAP_MIN, f"south centre gap between metric banks 1 and 2 {gap:.1f} um ({SOUTH_GAP_MIN:.0f} or more)")
    check_keep_outs(design, masters, boxes, halo)
    return found


def check_derivative_pins(design, found):
    die = design["die"]
    sides = check_pin_layers(design)
    spans = []
    for lane in range(4):
        names = [name for name in design["pins"] if name.startswith(f"lane{lane}_")]
        check(len(names) == 14, f"lane {lane} has {len(names)} pins (14)")
        check(all(name in sides["north"] for name in names), f"lane {lane} pins on the north edge")
        xs = [design["pins"][name]["location"][0] for name in names]
        box = found[("capture", lane)]
        reach = max(box[0] - max(xs), min(xs) - box[2], 0.0)
        check(reach <= LANE_REACH, f"lane {lane} pins ({min(xs):.1f} to {max(xs):.1f} um) within {LANE_REACH:.0f} um of capture buffer {lane} ({reach:.1f} um)")
        spans.append((min(xs), max(xs)))
    check(all(spans[lane][1] < spans[lane + 1][0] for lane in range(3)), "lanes in order from west to east")
    check_side_pins(design, sides, found[("metric", 1)][2], found[("metric", 2)][0])


# ---------------------------------------------------------------- release 6.0, the memory derivative

def check_memory_outline(design, settings):
    x0, y0, x1, y1 = design["die"]
    area = (x1 - x0) * (y1 - y0)
    check_outline(design, settings)
    check(MEMORY_AREA[0] <= area <= MEMORY_AREA[1], f"die area {area:.0f} um2 (2,173,000 to 2,173,200)")


def check_memory_macros(design, masters, settings):
    boxes = macro_boxes(design, masters, (MEMORY_CAPTURE_CELL, MEMORY_METRIC_CELL))
    core = [float(value) for value in settings["CORE_AREA"].split()]
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    channel = float(settings["MACRO_CHANNEL"])
    check(len(boxes) == 2, f"{len(boxes)} SRAMs found (2 expected)")
    found = {}
    for name, (master, orient, box) in sorted(boxes.items()):
        kind = "capture" if master == MEMORY_CAPTURE_CELL else "metric"
        prefix = "u_capture." if kind == "capture" else "u_metric_memory."
        check(name.startswith(prefix), f"{name} belongs to the {kind} memory unit by name")
        found[kind] = box
        if kind == "capture":
            check(orient == "N", f"{name} orientation R0 (DEF {orient})")
            check(abs(box[3] - core[3]) < 3.78, f"{name} at the north edge of the core")
        else:
            check(orient == "FS", f"{name} orientation MX (DEF {orient})")
            check(abs(box[1] - core[1]) < 0.01, f"{name} at the south edge of the core")
    if len(found) != 2:
        raise CannotRun("the capture and metric memories cannot be told apart")
    capture, metric = found["capture"], found["metric"]
    apart = capture[0] - metric[2]
    check(apart >= 2 * halo + channel, f"metric memory west of the capture memory by {apart:.2f} um (two halos and the channel, {2 * halo + channel:.0f})")
    wall_centre = (metric[0] + capture[2]) / 2.0
    core_centre = (core[0] + core[2]) / 2.0
    check(abs(wall_centre - core_centre) <= WALL_CENTRE_TOLERANCE, f"wall centred on the strip ({wall_centre:.2f} um against {core_centre:.2f})")
    check_keep_outs(design, masters, boxes, halo)
    return found, halo


def check_memory_pins(design, found, halo, core):
    sides = check_pin_layers(design)
    quarter = (core[2] - core[0]) / 4.0
    capture = found["capture"]
    spans = []
    for lane in range(4):
        names = [name for name in design["pins"] if name.startswith(f"lane{lane}_")]
        check(len(names) == 14, f"lane {lane} has {len(names)} pins (14)")
        check(all(name in sides["north"] for name in names), f"lane {lane} pins on the north edge")
        xs = [design["pins"][name]["location"][0] for name in names]
        spans.append((min(xs), max(xs)))
    lane_places = [
        (core[0] <= spans[0][0] and spans[0][1] <= core[0] + quarter, "in the west quarter of the core"),
        (0.0 <= capture[0] - halo - spans[1][1] <= LANE_REACH, f"within {LANE_REACH:.0f} um west of the capture memory's halo"),
        (0.0 <= spans[2][0] - capture[2] - halo <= LANE_REACH, f"within {LANE_REACH:.0f} um east of the capture memory's halo"),
        (core[2] - quarter <= spans[3][0] and spans[3][1] <= core[2], "in the east quarter of the core"),
    ]
    for lane, (condition, text) in enumerate(lane_places):
        check(condition, f"lane {lane} pins ({spans[lane][0]:.1f} to {spans[lane][1]:.1f} um) {text}")
    check(all(spans[lane][1] < spans[lane + 1][0] for lane in range(3)), "lanes in order from west to east")
    check_side_pins(design, sides, capture[0], capture[2])


# Cells in the rows west of the wall and east of it, each against the
# placement density; a row belongs to the side of its centre, taken from
# the middle of the channel between the two halos
def check_memory_fill(design, masters, settings, found, halo):
    density = float(settings["PLACE_DENSITY"])
    middle = (found["metric"][2] + found["capture"][0]) / 2.0
    rows = defaultdict(list)
    row_area = {"west": 0.0, "east": 0.0}
    for x0, y0, x1 in design["rows"]:
        side = "west" if (x0 + x1) / 2.0 < middle else "east"
        rows[round(y0, 3)].append((x0, x1, side))
        row_area[side] += (x1 - x0) * 3.78
    if not rows:
        raise CannotRun("the DEF has no rows")
    cell_area = {"west": 0.0, "east": 0.0}
    outside = 0
    for name, component in design["components"].items():
        if name.startswith(("u_capture.u_sram.", "u_metric_memory.u_sram.")) or component["location"] is None:
            continue
        size = masters.get(component["master"], {}).get("size")
        if size is None:
            raise CannotRun(f"no LEF size for {component['master']}")
        x, y = component["location"]
        side = next((side for x0, x1, side in rows.get(round(y, 3), []) if x0 - 0.01 <= x < x1), None)
        if side is None:
            outside += 1
            continue
        cell_area[side] += size[0] * size[1]
    check(outside == 0, f"cells off the rows: {outside}")
    for side in ("west", "east"):
        fill = cell_area[side] / row_area[side] if row_area[side] else float("inf")
        check(fill <= density, f"cells {side} of the wall fill {100 * fill:.1f}% of its rows ({cell_area[side]:.0f} of {row_area[side]:.0f} um2, density {density:.2f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--fastroute", required=True)
    parser.add_argument("--synth", required=True, help="cell report of the synthesis")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--plan", choices=("strip", "derivative", "strip-grown", "memory"), default="strip",
                        help="the 4:1 strip of releases 1.0 to 3.0, the 2:1 derivative of release 4.0, "
                             "the strip with release 5.0's added logic, or release 6.0's strip with two SRAMs")
    arguments = parser.parse_args()
    try:
        masters = read_lef_masters(arguments.lef)
        srams = [MEMORY_CAPTURE_CELL, MEMORY_METRIC_CELL] if arguments.plan == "memory" else [CAPTURE_CELL, METRIC_CELL]
        for cell in list(SCAN_TWIN) + list(SCAN_CELLS) + srams:
            if cell not in masters or masters[cell]["size"] is None:
                raise CannotRun(f"no LEF size for {cell}")
        settings = read_make_settings(arguments.config)
        needed = ("DIE_AREA", "CORE_AREA", "MACRO_PLACE_HALO") + (("MACRO_CHANNEL", "PLACE_DENSITY") if arguments.plan == "memory" else ())
        for name in needed:
            if name not in settings:
                raise CannotRun(f"{name} is missing from {arguments.config}")
        design = read_def(arguments.def_file)

        if arguments.plan in ("strip", "strip-grown"):
            print("-- utilization and outline")
            check_utilization(settings, arguments.synth, masters, grown=arguments.plan == "strip-grown")
            check_outline(design, settings)
            print("-- macros and keep-outs")
            found, column, core = check_macros(design, masters, settings)
            print("-- pins")
            check_pins(design, found, column, core)
        elif arguments.plan == "memory":
            core = [float(value) for value in settings["CORE_AREA"].split()]
            print("-- utilization and outline")
            check_utilization(settings, arguments.synth, masters, window=MEMORY_UTILIZATION)
            check_placed_utilization(design, masters, settings)
            check_memory_outline(design, settings)
            print("-- macros and keep-outs")
            found, halo = check_memory_macros(design, masters, settings)
            print("-- pins")
            check_memory_pins(design, found, halo, core)
            print("-- fill west and east of the wall")
            check_memory_fill(design, masters, settings, found, halo)
        else:
            print("-- utilization and outline")
            check_placed_utilization(design, masters, settings)
            check_derivative_outline(design, settings)
            print("-- macros and keep-outs")
            found = check_derivative_macros(design, masters, settings)
            print("-- pins")
            check_derivative_pins(design, found)
        print("-- scan chains")
        check_scan(design, masters)
        print("-- layers")
        check_layers(design, settings, arguments.fastroute)
    except CannotRun as error:
        print(f"ERROR cannot check: {error}")
        return 2
    except (KeyError, ValueError, IndexError, TypeError) as error:
        print(f"ERROR cannot check: {type(error).__name__} {error}")
        return 2

    # A check that cannot run returns 2 above, one that fails 1
    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} of the checks above")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
