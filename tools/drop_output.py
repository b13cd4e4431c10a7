#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_output.py  Netlist copy with one output port made internal
# ----------------------------------------------------------------------------
"""Writes the netlist with the named output port turned into a wire."""

import re
import sys


def main():
    path, port = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+razorbill_acq\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module razorbill_acq in {path}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{path} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {path}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
