#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py  Design description of a patched source copy
# ----------------------------------------------------------------------------
"""Writes the copy's design.json with every path prefixed by the copy's folder."""

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="folder of the patched copy, relative to the project")
parser.add_argument("output")
parser.add_argument("--folder", help="folder written into the paths, if the copy is to be moved there")
args = parser.parse_args()

source = pathlib.Path(args.source)
folder = pathlib.Path(args.folder or args.source)
design = json.loads((source / "design.json").read_text())


def prefixed(path):
    if not (source / path).exists():
        sys.exit(f"eco_design: {path} is missing from {source}")
    return str(folder / path)


design["files"] = [prefixed(path) for path in design["files"]]
design["bench"]["files"] = [prefixed(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [prefixed(path) for path in design["bench"]["data"]]

# Every bench run reads the copy's cases, not those of the project's root.
cases = prefixed("tests/cases")
design["bench"]["plusargs"] = [f"{run} +cases={cases}" for run in design["bench"]["plusargs"]]
design["spec"] = prefixed(design["spec"])
design["model"] = prefixed(design["model"])
design["flow"]["sdc"] = [prefixed(path) for path in design["flow"]["sdc"]]

pathlib.Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
