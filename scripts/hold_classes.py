#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_classes.py  Hold buffer classes, counts, area and power
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("buffers", help="table of hold_classes.tcl")
parser.add_argument("--before-route", help="table of the same run after the clock tree")
parser.add_argument("--power", help="sign-off power report per instance (instances.tsv)")
parser.add_argument("--run", required=True)
arguments = parser.parse_args()


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def sram_pin_class(pin):
    if pin.startswith("A_DIN"):
        return "SRAM data"
    if pin.startswith("A_ADDR"):
        return "SRAM address"
    return "SRAM enable and mask"


def endpoint_class(endpoint):
    if endpoint.startswith("port:"):
        return "output port"
    pin, cell = endpoint.split("|")
    pin = pin.rsplit("/", 1)[1]
    if cell.startswith("RM_"):
        return sram_pin_class(pin)
    if pin == "SCD":
        return "shift"
    if pin == "D":
        return "functional"
    return "other"


rows = read_table(arguments.buffers)
early = {row["buffer"] for row in read_table(arguments.before_route)} if arguments.before_route else set()
power = {}
if arguments.power:
    for row in read_table(arguments.power):
        power[row["instance"]] = float(row["total_w"])

classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
for row in rows:
    if row["launch"].startswith("port:"):
        kind = "input port"
    else:
        kinds = sorted({endpoint_class(endpoint) for endpoint in row["endpoints"].split(",") if endpoint})
        if not kinds:
            sys.exit(f"{row['buffer']}: no endpoint")
        kind = " and ".join(kinds)
    taps = {tap for tap in row["endpoint_taps"].split(",") if tap}
    launch_tap = row["launch_tap"]
    if not launch_tap.startswith("clk_tap"):
        where = "launch not a clk register"
    elif taps == {launch_tap}:
        where = "one tap"
    else:
        where = "across taps"
    entry = classes[(kind, where)]
    entry[0] += 1
    entry[1] += float(row["area_um2"])
    entry[2] += power.get(row["buffer"], 0.0)
    entry[3] += row["buffer"] in early

total = [0, 0.0, 0.0, 0]
print(f"Hold buffers of run {arguments.run} by endpoint and clock tap")
print()
print(f"{'Endpoint':32s} {'Launch and capture':26s} {'Count':>6s} {'Area um2':>9s} {'Power uW':>9s} {'At tree':>8s}")
for key in sorted(classes, key=lambda key: -classes[key][0]):
    entry = classes[key]
    print(f"{key[0]:32s} {key[1]:26s} {entry[0]:6d} {entry[1]:9.0f} {entry[2] * 1e6:9.1f} {entry[3]:8d}")
    for index in range(4):
        total[index] += entry[index]
print(f"{'all':32s} {'':26s} {total[0]:6d} {total[1]:9.0f} {total[2] * 1e6:9.1f} {total[3]:8d}")
