#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bist_power.py  Power and static drop during a BIST run
# ----------------------------------------------------------------------------
"""Power of a BIST run at three corners, SRAM access energy included, and the static drop at that current."""

import argparse
import json
import re
import sys
import tomllib

from layout_files import CannotRun, read_text

SRAM_INSTANCE = re.compile(r"^\s*(RM_IHPSG13_\S+)\s+\\?(\S+)\s*\(", re.M)
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
SRAMS_EXPECTED = 8
ENABLE_PINS = ("A_MEN", "A_BIST_MEN")

# The datasheet's corner for each Liberty corner, and the supply there
DATASHEET_CORNER = {"slow_1p08V_125C": "wc", "typ_1p20V_25C": "tc", "fast_1p32V_m40C": "bc"}
SUPPLY_V = {"slow_1p08V_125C": 1.08, "typ_1p20V_25C": 1.20, "fast_1p32V_m40C": 1.32}
SIGNOFF_CORNER = "typ_1p20V_25C"


# ----------------------------------------------------------------------------
# Readers

def read_json(path):
    try:
        return json.loads(read_text(path))
    except ValueError as error:
        raise CannotRun(f"{path}: {error}") from None


def read_datasheet(path):
    """(macro name, {wc, tc, bc: energy in pJ an access}) from the table Total Typical Power in uW/MHz."""
    try:
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}") from None
    name = re.search(r"^Name\s*:\s*(\S+)", text, re.M)
    header = re.search(r"^\|\s*Power\s*\|(.*)\|\s*Units\s*\|", text, re.M)
    row = re.search(r"^\|\s*Total Typical Power\s*\|(.*)\|\s*1 \* uW/MHz\s*\|", text, re.M)
    if not (name and header and row):
        raise CannotRun(f"{path}: no macro name or no Total Typical Power row in uW/MHz")
    corners = [cell.strip().split("_")[0] for cell in header.group(1).split("|")]
    values = [float(cell) for cell in row.group(1).split("|")]
    energy = dict(zip(corners, values))
    if set(energy) != {"wc", "tc", "bc"}:
        raise CannotRun(f"{path}: corners {sorted(energy)}, not wc, tc and bc")
    return name.group(1), energy


def read_activity(path):
    duties = {}
    for line in read_text(path).splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise CannotRun(f"{path}: unreadable activity line {line[:80]}")
        duties[match.group(1).replace("\\", "")] = float(match.group(3))
    if not duties:
        raise CannotRun(f"{path}: no activity")
    return duties


def read_corner_power(path):
    """Total power and the macros' share in mW from the timer's report_power in JSON."""
    report = read_json(path)
    total, macro = report.get("Total", {}), report.get("Macro", {})
    if "total" not in total or "total" not in macro:
        raise CannotRun(f"{path}: no Total or no Macro group")
    return total["total"] * 1e3, macro["total"] * 1e3


def read_signoff(path, run):
    """Window, logic power at the sign-off's corner and each net's drop in mV of the power and drop checks."""
    report = read_json(path)
    checks = report.get("checks", {})
    power, drop = checks.get("power"), checks.get("ir")
    if not power or not drop:
        raise CannotRun(f"{path}: the power and drop checks did not run")
    if power["status"] != "pass" or "power_mw" not in power["figures"]:
        failed = [item["text"] for item in power["items"] if item["status"] != "pass"]
        raise CannotRun(f"{path}: the power check did not pass: {failed[:2]}")
    total = next((item["text"] for item in power["items"] if item["name"] == "total"), "")
    if f"on the run {run}," not in total:
        raise CannotRun(f"{path}: the power check ran on another run than {run}: {total}")
    window = next((note for note in power["notes"] if note.startswith("activity is counted from")), None)
    if window is None:
        raise CannotRun(f"{path}: the activity was not counted over the BIST window")
    drops = {}
    for item in drop["items"]:
        match = re.search(r"([\d.]+) mV", item["text"])
        if item["name"].startswith("drop/") and match:
            drops[item["name"][5:]] = float(match.group(1))
    if not drops:
        raise CannotRun(f"{path}: the drop check gives no drop in mV")
    return power["figures"]["workload_ns"]["value"], power["figures"]["power_mw"]["value"], drops, window


def read_figure(path, name):
    found = re.findall(rf"^FIGURE {name} +(\d+)\s*$", read_text(path), re.M)
    if not found:
        raise CannotRun(f"{path}: the run prints no FIGURE {name}")
    return int(found[-1])


# ----------------------------------------------------------------------------
# Analysis

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the power and drop checks on the BIST run")
    parser.add_argument("--activity", required=True, help="that run's activity file")
    parser.add_argument("--run-log", required=True, help="that run's log, for FIGURE mbist_cycles")
    parser.add_argument("--run", required=True, help="the BIST run's name in the sign-off")
    parser.add_argument("--netlist", required=True, help="routed netlist, for the SRAMs' macros")
    parser.add_argument("--limits", required=True, help="sign-off limits, for ir_drop_pct")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--datasheet", nargs="+", required=True, help="the kit's SRAM datasheets")
    parser.add_argument("--srams", type=int, default=SRAMS_EXPECTED, help="SRAM macros in the netlist")
    parser.add_argument("--power", nargs="+", required=True, help="CORNER=FILE, the timer's power at each corner")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        window_ns, signoff_mw, drops, window_note = read_signoff(arguments.report, arguments.run)
        cycles = read_figure(arguments.run_log, "mbist_cycles")
        duties = read_activity(arguments.activity)
        energy = dict(read_datasheet(path) for path in arguments.datasheet)
        srams = {name: master for master, name in SRAM_INSTANCE.findall(read_text(arguments.netlist))}
        if len(srams) != arguments.srams:
            raise CannotRun(f"{arguments.netlist}: {len(srams)} SRAMs, not {arguments.srams}")
        if missing := sorted({master for master in srams.values()} - energy.keys()):
            raise CannotRun(f"no datasheet for {missing}")
        logic = {}
        for entry in arguments.power:
            corner, _, path = entry.partition("=")
            if corner not in DATASHEET_CORNER:
                raise CannotRun(f"--power {entry}: unknown corner")
            logic[corner] = read_corner_power(path)
        if set(logic) != set(DATASHEET_CORNER):
            raise CannotRun(f"power at {sorted(logic)}, not at {sorted(DATASHEET_CORNER)}")
        with open(arguments.limits, "rb") as handle:
            limit_pct = tomllib.load(handle)["limits"]["ir_drop_pct"]
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"BIST POWER FAIL: cannot run: {error}")
        return 1

    # Accesses of each macro: cycles with either enable high over the window.
    # Both are counted, so an access with both high counts twice.
    accesses = {}
    for name in sorted(srams):
        pins = [f"{name}.{pin}" for pin in ENABLE_PINS]
        if any(pin not in duties for pin in pins):
            print(f"BIST POWER FAIL: cannot run: no activity on {[pin for pin in pins if pin not in duties]}")
            return 1
        accesses[name] = sum(duties[pin] for pin in pins) * window_ns / arguments.period

    lines = [f"BIST run {arguments.run}: {window_note}", f"mbist_cycles {cycles} ({cycles * arguments.period / 1e3:.2f} us at {arguments.period} ns)", ""]
    lines.append(f"{'SRAM':32s} {'macro':34s} {'accesses':>9s}")
    for name, count in accesses.items():
        lines.append(f"{name:32s} {srams[name]:34s} {count:9.0f}")

    # Power by corner on the run's activity: the timer's total, whose macro
    # group holds the Liberty's read and write energies, and a bound with
    # the datasheet's write-through energy for every access in place of
    # that group.
    lines.append("")
    lines.append(f"{'corner':18s} {'logic_mw':>9s} {'sram_lib':>9s} {'total_mw':>9s} {'current_ma':>10s} "
                 f"{'sram_bound':>10s} {'bound_mw':>9s} {'bound_ma':>9s}")
    totals, bounds = {}, {}
    for corner in DATASHEET_CORNER:
        total_mw, macro_mw = logic[corner]
        sram_bound = sum(count * energy[srams[name]][DATASHEET_CORNER[corner]] for name, count in accesses.items()) / window_ns
        totals[corner] = total_mw
        bounds[corner] = total_mw - macro_mw + sram_bound
        lines.append(f"{corner:18s} {total_mw - macro_mw:9.2f} {macro_mw:9.2f} {total_mw:9.2f} {total_mw / SUPPLY_V[corner]:10.1f} "
                     f"{sram_bound:10.2f} {bounds[corner]:9.2f} {bounds[corner] / SUPPLY_V[corner]:9.1f}")

    # The sign-off's drop at its corner's logic current, scaled to each
    # corner's total current. The SRAMs' current enters at their own pins,
    # so the scaled figure is an estimate.
    signoff_ma = signoff_mw / SUPPLY_V[SIGNOFF_CORNER]
    failures = []
    lines.append("")
    lines.append(f"static drop: sign-off {', '.join(f'{net} {mv:.2f} mV' for net, mv in drops.items())} at {signoff_ma:.1f} mA "
                 f"({signoff_mw:.2f} mW, {SIGNOFF_CORNER}), scaled to each corner's current (estimate)")
    lines.append(f"{'corner':18s} {'net':4s} {'drop_mv':>8s} {'drop_pct':>8s} {'bound_mv':>8s} {'bound_pct':>9s} {'limit':>6s}")
    for corner in DATASHEET_CORNER:
        for net, millivolts in drops.items():
            scaled = millivolts * totals[corner] / SUPPLY_V[corner] / signoff_ma
            bound = millivolts * bounds[corner] / SUPPLY_V[corner] / signoff_ma
            percent = scaled / (SUPPLY_V[corner] * 10.0)
            bound_percent = bound / (SUPPLY_V[corner] * 10.0)
            ok = bound_percent <= limit_pct
            lines.append(f"{corner:18s} {net:4s} {scaled:8.2f} {percent:8.3f} {bound:8.2f} {bound_percent:9.3f} {limit_pct:6.1f}  "
                         f"{'PASS' if ok else 'FAIL'}")
            if not ok:
                failures.append(f"{net} at {corner}: {bound_percent:.3f}% over {limit_pct}%")

    lines.append(f"BIST POWER {'PASS' if not failures else 'FAIL: ' + '; '.join(failures)}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
