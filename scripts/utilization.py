#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization.py  Area and utilization of the routed layout
# ----------------------------------------------------------------------------
"""Holds the routed DEF to the frozen outline and reports its utilization."""

import argparse
import re
import sys

from layout_files import CannotRun, read_def_components, read_lef_sizes, read_text

# The outline is frozen; repairs, the clock tree and antenna cells may grow
# the cell area, but a core fuller than this is taken as a failed layout.
UTILIZATION_MAX = 70.0
FILL_PATTERN = re.compile(r"^sg13g2_(fill|decap)_")


def read_make_areas(path):
    areas = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*export\s+(DIE_AREA|CORE_AREA)\s*[:?]?=\s*(.*)$", line)
        if match:
            areas[match.group(1)] = [float(value) for value in match.group(2).split()]
    if set(areas) != {"DIE_AREA", "CORE_AREA"}:
        raise CannotRun(f"{path} sets no DIE_AREA and CORE_AREA")
    return areas


def read_def(path):
    text, scale, entries = read_def_components(path)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
    if not (die and rows):
        raise CannotRun(f"{path} lacks die area or rows")
    components = []
    for name, master, rest in entries:
        status = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)", rest)
        components.append((name, master, status.group(1) if status else "UNPLACED"))
    die_box = [int(value) / scale for value in die.groups()]
    return scale, die_box, rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="report file")
    arguments = parser.parse_args()

    try:
        areas = read_make_areas(arguments.config)
        sizes, blocks = read_lef_sizes(arguments.lef)
        scale, die_box, rows, components = read_def(arguments.def_file)
    except CannotRun as error:
        print(f"FAIL  {error}")
        return 1

    failures = []
    lines = []

    # Outline
    if any(abs(a - b) > 0.005 for a, b in zip(die_box, areas["DIE_AREA"])):
        failures.append(f"die {die_box} differs from the frozen outline {areas['DIE_AREA']}")
    core_x0, core_y0, core_x1, core_y1 = areas["CORE_AREA"]
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Cells by kind
    cell_area = 0.0
    fill_area = 0.0
    macro_area = 0.0
    cells = 0
    unplaced = []
    unknown = set()
    for name, master, status in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if status == "UNPLACED":
            unplaced.append(name)
        if master in blocks:
            macro_area += width * height
        elif FILL_PATTERN.match(master):
            fill_area += width * height
        else:
            cell_area += width * height
            cells += 1
    if unknown:
        failures.append(f"cells without a LEF size: {sorted(unknown)[:5]}")
    if unplaced:
        failures.append(f"{len(unplaced)} unplaced cells, first {unplaced[0]}")

    utilization = 100.0 * (cell_area + macro_area) / core_area
    filled = 100.0 * (cell_area + macro_area + fill_area) / core_area
    if utilization > UTILIZATION_MAX:
        failures.append(f"utilization {utilization:.1f}% over {UTILIZATION_MAX:.1f}%")

    lines.append(f"die_um          {die_box[2] - die_box[0]:.2f} x {die_box[3] - die_box[1]:.2f}")
    lines.append(f"core_area_um2   {core_area:.0f}")
    lines.append(f"cells           {cells}")
    lines.append(f"cell_area_um2   {cell_area:.0f}")
    lines.append(f"macro_area_um2  {macro_area:.0f}")
    lines.append(f"fill_area_um2   {fill_area:.0f}")
    lines.append(f"utilization_pct {utilization:.1f}  (cells and macros over the core, limit {UTILIZATION_MAX:.1f})")
    lines.append(f"filled_pct      {filled:.1f}  (fill cells included)")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    lines.append("PASS" if not failures else "FAIL")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
