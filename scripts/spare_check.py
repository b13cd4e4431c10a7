#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_check.py  Spare-cell pool of a routed layout
# ----------------------------------------------------------------------------
"""Counts the spare cells by island and kind and measures their reach."""

import argparse
import re
import sys
from collections import defaultdict

from layout_files import CannotRun, read_def_components, read_def_nets, read_lef_pins, read_lef_sizes

# Island mix of the specification's floorplan section (spare cells)
MIX = {
    "sdff": ("sg13g2_sdfrbpq_1", 2),
    "inv": ("sg13g2_inv_1", 2),
    "buf": ("sg13g2_buf_1", 1),
    "bufx2": ("sg13g2_buf_2", 1),
    "nand2": ("sg13g2_nand2_1", 1),
    "nor2": ("sg13g2_nor2_1", 1),
    "and2": ("sg13g2_and2_1", 1),
    "or2": ("sg13g2_or2_1", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "mux2": ("sg13g2_mux2_1", 2),
    "ao21": ("sg13g2_a21o_1", 1),
    "oai21": ("sg13g2_o21ai_1", 1),
    "delay": ("sg13g2_dlygate4sd3_1", 1),
    "tiehi": ("sg13g2_tiehi", 1),
}
TIE = ("tielo", "sg13g2_tielo")
TIES_MAX = 5
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")

SPARE_NAME = re.compile(r"^spare_(i\d\d)_([a-z0-9]+)_(\d+)$")
FLOP_MASTER = re.compile(r"^sg13g2_sdfrbpq_")


def read_components(path, sizes):
    text, scale, entries = read_def_components(path)
    components = []
    for name, master, rest in entries:
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if master not in sizes:
            raise CannotRun(f"{path}: no LEF size for {master} ({name})")
        if not place:
            raise CannotRun(f"{path}: {name} is not placed")
        width, height = sizes[master]
        orient = place.group(3)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place.group(1)) / scale + width / 2
        y = int(place.group(2)) / scale + height / 2
        components.append((name.replace("\\", ""), master, x, y, width * height))
    return components, text


def read_leaves(text, masters):
    """Clock leaf nets that clock flip-flops alone: name -> sink instances."""
    section = re.search(r"\nNETS (\d+) ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise CannotRun("the DEF has no NETS section")
    leaves = {}
    for entry in section.group(2).split(";\n"):
        match = re.match(r"\s*-\s+(clknet_leaf_\S+)(.*)", entry, re.S)
        if not match:
            continue
        head = match.group(2).split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        sinks = [instance.replace("\\", "") for instance, pin in pins if pin == "CLK"]
        drivers = [instance for instance, pin in pins if pin != "CLK"]
        if sinks and len(drivers) == 1 and all(FLOP_MASTER.match(masters.get(sink, "")) for sink in sinks):
            leaves[match.group(1)] = sinks
    if not leaves:
        raise CannotRun("no clock leaf net that clocks flip-flops alone")
    return leaves


def used_pins(name, kind, master, pins, masters, nets, connections, tie_nets):
    """The pins that take a spare cell out of the pool; none while it is in it.

    A cell stays in the pool while every input is on a net driven by a tie
    cell and no output drives anything. The pool's own tie cells (tielo)
    may drive inputs of spare cells.
    """
    if master not in pins:
        raise CannotRun(f"no LEF pins for {master} ({name})")
    reasons = []
    for pin, direction in sorted(pins[master].items()):
        net = connections.get(name, {}).get(pin)
        if direction == "INPUT":
            if net not in tie_nets:
                reasons.append(f"{pin} on {net}" if net else f"{pin} open")
            continue
        others = [(instance, other) for instance, other in nets.get(net, []) if (instance, other) != (name, pin)]
        if kind == TIE[0]:
            others = [(instance, other) for instance, other in others
                      if not (SPARE_NAME.match(instance) and pins.get(masters.get(instance), {}).get(other) == "INPUT")]
        if others:
            reasons.append(f"{pin} drives {net}")
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--islands", type=int, required=True, help="number of islands")
    parser.add_argument("--bound", type=float, required=True, help="largest distance in um")
    parser.add_argument("--fanout", type=int, default=8, help="largest number of sinks of a clock leaf")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--leaf-bound", type=float,
                        help="largest distance in um from an island to a clk leaf with room (release 6.0)")
    parser.add_argument("--ring-reach", type=float,
                        help="reach in um of a ring-domain change (release 6.0): every island within it of a "
                             "ring_clk flip-flop must have a ring_clk leaf with room within it")
    parser.add_argument("--ring-islands", type=int, default=2, help="fewest islands within the ring's reach")
    parser.add_argument("--rst", help="island table for the integration notes")
    parser.add_argument("--run", default="", help="run name for the table's heading")
    arguments = parser.parse_args()

    try:
        sizes, _ = read_lef_sizes(arguments.lef)
        pins = read_lef_pins(arguments.lef)
        components, text = read_components(arguments.def_file, sizes)
        masters = {name: master for name, master, *_ in components}
        leaves = read_leaves(text, masters)
        nets = read_def_nets(arguments.def_file, text)
        connections = defaultdict(dict)
        tie_nets = set()
        for net, members in nets.items():
            for instance, pin in members:
                connections[instance][pin] = net
                if masters.get(instance) in TIE_MASTERS and pins.get(masters[instance], {}).get(pin) == "OUTPUT":
                    tie_nets.add(net)
        used = {}
        for name, master, *_ in components:
            match = SPARE_NAME.match(name)
            if match:
                reasons = used_pins(name, match.group(2), master, pins, masters, nets, connections, tie_nets)
                if reasons:
                    used[name] = reasons
    except CannotRun as error:
        print(f"SPARES FAIL: {error}")
        return 1

    failures = []
    islands = defaultdict(lambda: defaultdict(list))
    flops = []
    for name, master, x, y, area in components:
        match = SPARE_NAME.match(name)
        if match:
            island, kind, _ = match.groups()
            expected = TIE[1] if kind == TIE[0] else MIX.get(kind, (None, 0))[0]
            if expected != master:
                failures.append(f"{name} is a {master}, not a cell of the mix")
                continue
            islands[island][kind].append((x, y, area, name))
            if name in used and FLOP_MASTER.match(master):
                flops.append((name, x, y))
        elif name.startswith("spare_"):
            failures.append(f"{name} does not follow spare_<island>_<kind>_<index>")
        elif FLOP_MASTER.match(master):
            flops.append((name, x, y))

    # Islands and mix
    if len(islands) != arguments.islands:
        failures.append(f"{len(islands)} islands, {arguments.islands} expected")
    if not flops:
        failures.append("no flip-flops of the block in the layout")
    lines = [f"Spare cells of {arguments.def_file}", ""]
    places = {name: (x, y) for name, _, x, y, _ in components}
    domains = {"clk": re.compile(r"^clknet_leaf_\d+_clk_tap_\d+_out$"), "ring_clk": re.compile(r"^clknet_leaf_\d+_ring_clk$")}
    open_leaves = {domain: [(name, [places[sink] for sink in sinks]) for name, sinks in leaves.items()
                            if pattern.match(name) and len(sinks) < arguments.fanout]
                   for domain, pattern in domains.items()}
    for domain, found in open_leaves.items():
        if not found:
            failures.append(f"no {domain} leaf with fewer than {arguments.fanout} sinks")
    ring_flops = [places[sink] for name, sinks in leaves.items() if domains["ring_clk"].match(name) for sink in sinks]
    if arguments.ring_reach is not None and not ring_flops:
        failures.append("no ring_clk flip-flop on a leaf to measure the ring's reach from")
    ring_islands = 0
    rows = []
    ring_head = f" {'ring flop um':>12}" if arguments.ring_reach is not None else ""
    lines.append(f"{'island':<7} {'x um':>9} {'y um':>7} {'spares':>6} {'ties':>4} {'spread um':>9} "
                 f"{'clk leaf um':>11} {'ring leaf um':>12}{ring_head}  missing or extra")
    for island in sorted(islands):
        kinds = islands[island]
        problems = []
        for kind, (_, count) in MIX.items():
            if len(kinds.get(kind, [])) != count:
                problems.append(f"{kind} {len(kinds.get(kind, []))} of {count}")
        ties = len(kinds.get(TIE[0], []))
        if not 1 <= ties <= TIES_MAX:
            problems.append(f"{ties} tie cells")
        cells = [cell for kind in kinds for cell in kinds[kind]]
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        spares = len(cells) - ties
        spread = max(abs(cell[0] - x) + abs(cell[1] - y) for cell in cells)
        reach = [min((abs(sx - x) + abs(sy - y) for _, sinks in found for sx, sy in sinks), default=float("nan"))
                 for found in open_leaves.values()]
        if arguments.leaf_bound is not None and reach[0] != reach[0]:
            problems.append("no clk leaf with room")
        elif arguments.leaf_bound is not None and reach[0] > arguments.leaf_bound:
            problems.append(f"clk leaf with room {reach[0]:.1f} um away")
        ring_column = ""
        if arguments.ring_reach is not None:
            ring_flop = min((abs(fx - x) + abs(fy - y) for fx, fy in ring_flops), default=float("nan"))
            ring_column = f" {ring_flop:>12.1f}"
            if ring_flop <= arguments.ring_reach:
                ring_islands += 1
                if reach[1] != reach[1]:
                    problems.append("ring island with no ring_clk leaf with room")
                elif reach[1] > arguments.ring_reach:
                    problems.append(f"ring island with its ring_clk leaf with room {reach[1]:.1f} um away")
        lines.append(f"{island:<7} {x:>9.2f} {y:>7.2f} {spares:>6} {ties:>4} {spread:>9.1f} "
                     f"{reach[0]:>11.1f} {reach[1]:>12.1f}{ring_column}  {', '.join(problems) or '-'}")
        rows.append((island, f"{x:,.1f}", f"{y:,.1f}", f"{spread:.1f}", f"{reach[0]:,.0f}", f"{reach[1]:,.0f}"))
        if problems:
            failures.append(f"island {island}: {', '.join(problems)}")

    if arguments.ring_reach is not None and ring_islands < arguments.ring_islands:
        failures.append(f"{ring_islands} islands within {arguments.ring_reach:g} um of a ring_clk flip-flop, "
                        f"{arguments.ring_islands} or more expected")

    # Used cells, which leave the pool
    if used:
        lines += ["", "Used spare cells, out of the pool", f"{'island':<7} {'kind':<7} {'cell':<24} pins"]
        order = {kind: index for index, kind in enumerate(list(MIX) + [TIE[0]])}
        by_kind = defaultdict(int)
        for name in sorted(used, key=lambda name: (SPARE_NAME.match(name).group(1),
                                                   order.get(SPARE_NAME.match(name).group(2), len(order)), name)):
            island, kind, _ = SPARE_NAME.match(name).groups()
            by_kind[kind] += 1
            lines.append(f"{island:<7} {kind:<7} {name:<24} {', '.join(used[name])}")
        lines.append(f"used by kind: {', '.join(f'{kind} {count}' for kind, count in sorted(by_kind.items(), key=lambda item: order.get(item[0], len(order))))}")

    # Reach: for each kind, the flip-flop farthest from its nearest spare
    lines += ["", f"{'kind':<7} {'cell':<22} {'count':>5} {'area um2':>9} {'largest distance um':>20}  flip-flop"]
    total_count = 0
    total_area = 0.0
    for kind, (master, _) in list(MIX.items()) + [(TIE[0], (TIE[1], 0))]:
        places = [cell for island in islands.values() for cell in island.get(kind, []) if cell[3] not in used]
        area = sum(cell[2] for cell in places)
        total_count += len(places)
        total_area += area
        if kind == TIE[0]:
            lines.append(f"{kind:<7} {master:<22} {len(places):>5} {area:>9.1f} {'-':>20}")
            continue
        if not places or not flops:
            lines.append(f"{kind:<7} {master:<22} {len(places):>5} {area:>9.1f} {'-':>20}")
            failures.append(f"no spare {kind} to measure")
            continue
        worst = (-1.0, "")
        for name, fx, fy in flops:
            nearest = min(abs(fx - x) + abs(fy - y) for x, y, *_ in places)
            if nearest > worst[0]:
                worst = (nearest, name)
        lines.append(f"{kind:<7} {master:<22} {len(places):>5} {area:>9.1f} {worst[0]:>20.1f}  {worst[1]}")
        if worst[0] > arguments.bound:
            failures.append(f"{kind}: {worst[1]} is {worst[0]:.1f} um from its nearest spare, over {arguments.bound:g}")
    lines.append(f"{'all':<7} {'':<22} {total_count:>5} {total_area:>9.1f}")
    lines.append("")
    lines.append(f"{len(flops)} flip-flops of the block measured against a bound of {arguments.bound:g} um (Manhattan, cell centres)")
    lines.append(f"Leaf columns: distance from the island's centre to the nearest sink of a leaf net that clocks "
                 f"flip-flops alone and has fewer than {arguments.fanout} sinks")
    if arguments.leaf_bound is not None:
        lines.append(f"Bound from every island to a clk leaf with room: {arguments.leaf_bound:g} um")
    if arguments.ring_reach is not None:
        lines.append(f"Ring flop column: distance to the nearest ring_clk flip-flop; {ring_islands} ring islands lie within "
                     f"{arguments.ring_reach:g} um of one and need a ring_clk leaf with room within {arguments.ring_reach:g} um")
    lines += [f"error: {failure}" for failure in failures]
    pool = f"{total_count} cells in the pool, {len(used)} used" if used else f"{total_count} cells"
    lines.append(f"SPARES {'FAIL' if failures else 'PASS'}: {len(islands)} islands, {pool}")
    print("\n".join(lines))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.rst and not failures:
        write_rst(arguments.rst, arguments.run, rows)
    return 1 if failures else 0


def write_rst(path, run, rows):
    heads = ("Island", "x (um)", "y (um)", "Spread (um)", "clk leaf (um)", "ring_clk leaf (um)")
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    text = [f".. Generated by scripts/spare_check.py from run {run}; do not edit.", "",
            f"The islands of run {run} are listed below with the centre of their cells, the largest",
            "distance from that centre to one of its cells, and the distance to the nearest sink of a",
            "clock leaf that clocks flip-flops alone and has fewer than 8 sinks, for each clock.", "",
            rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    text += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    text += [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


if __name__ == "__main__":
    sys.exit(main())
