#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_timing.py  SRAM access, setup and hold from Liberty
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

CELLS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C"]
INPUTS = ["A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN"]

# Table entries: the smallest, and the middle of the seven slews and six loads
SMALL = (0, 0)
MIDDLE = (3, 3)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children
                if child.kind == kind and (name is None or child.name == name)]


def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;\n]*)\s*;?)')
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise SystemExit(f"unparsed Liberty text at line {line}: {text[position:position + 60]!r}")
        position = match.end()
        close, name, arguments, opening, key, value = match.groups()
        if close:
            stack.pop()
            if not stack:
                raise SystemExit("unbalanced braces in Liberty")
        elif name and opening == "{":
            group = Group(name, arguments.strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif name:
            stack[-1].attributes.setdefault(name, []).append(arguments)
        else:
            stack[-1].attributes[key] = value.strip().strip('"')
    return root


def table(group, kind):
    found = group.find(kind)
    if len(found) != 1:
        raise SystemExit(f"{len(found)} tables {kind} where one is expected")
    values = found[0].attributes.get("values")
    if not values:
        raise SystemExit(f"table {kind} has no values")
    rows = [[float(number) for number in row.split(",")]
            for row in re.findall(r'"([^"]*)"', values[0])]
    if not rows:
        raise SystemExit(f"table {kind} has no rows")
    return rows


def entry(rows, index):
    row, column = index
    if len(rows) == 1:
        return rows[0][min(column, len(rows[0]) - 1)]
    return rows[row][column]


def pin_group(cell, name):
    for kind in ("pin", "bus"):
        for group in cell.find(kind):
            if group.name == name or group.name.startswith(name + "["):
                return group
            for child in group.find("pin"):
                if child.name.startswith(name + "[") and child.find("timing"):
                    return child
    raise SystemExit(f"no pin {name}")


def timings(group, kind, related="A_CLK"):
    found = []
    for parent in [group] + group.find("pin"):
        for timing in parent.find("timing"):
            if (timing.attributes.get("timing_type", "").strip('"') == kind
                    and timing.attributes.get("related_pin", "").strip('"') == related):
                found.append(timing)
    if not found:
        raise SystemExit(f"no {kind} timing of {group.name} to {related}")
    return found


def figures(path):
    if not path.is_file():
        raise SystemExit(f"missing Liberty file {path}")
    library = parse(path.read_text())
    cells = library.find("library")[0].find("cell") if library.find("library") else []
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells")
    cell = cells[0]
    result = {}

    access = timings(pin_group(cell, "A_DOUT"), "rising_edge")
    for label, index in (("access_small", SMALL), ("access_middle", MIDDLE)):
        result[label] = max(entry(table(timing, edge), index)
                            for timing in access for edge in ("cell_rise", "cell_fall"))

    for pin in INPUTS:
        group = pin_group(cell, pin)
        for check in ("setup", "hold"):
            result[f"{pin}_{check}"] = max(entry(table(timing, "rise_constraint"), MIDDLE)
                                           for timing in timings(group, f"{check}_rising"))

    clock = pin_group(cell, "A_CLK")
    widths = timings(clock, "min_pulse_width")
    result["pulse_high"] = max(max(max(row) for row in table(timing, "rise_constraint")) for timing in widths)
    falls = [timing for timing in widths if timing.find("fall_constraint")]
    result["pulse_low"] = max(max(max(row) for row in table(timing, "fall_constraint")) for timing in falls) if falls else None
    periods = [timing for timing in clock.find("timing")
               if timing.attributes.get("timing_type", "").strip('"') == "minimum_period"]
    result["min_period"] = "given" if periods or "min_period" in clock.attributes else "none"
    return result


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: sram_timing.py LIBERTY_DIR OUT.rst [MACRO ...]")
    directory = Path(sys.argv[1])
    cells = sys.argv[3:] or CELLS
    header = ["Macro", "Corner", "Access small", "Access mid"] + \
        [f"{pin} {check}" for pin in INPUTS for check in ("su", "hd")] + ["Pulse high", "Pulse low", "Min period"]
    rows = []
    for cell in cells:
        for corner in CORNERS:
            values = figures(directory / f"{cell}_{corner}.lib")
            row = [cell.split("_")[3], corner, f"{values['access_small']:.3f}", f"{values['access_middle']:.3f}"]
            row += [f"{values[f'{pin}_{check}']:.3f}" for pin in INPUTS for check in ("setup", "hold")]
            row += [f"{values['pulse_high']:.3f}",
                    "none" if values["pulse_low"] is None else f"{values['pulse_low']:.3f}", values["min_period"]]
            rows.append(row)

    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [".. Generated by scripts/sram_timing.py (make sram-timing) from the kit's SRAM Liberty files;",
             "   not to be edited. Times in ns.", "",
             rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
