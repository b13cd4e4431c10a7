# ----------------------------------------------------------------------------
# layout_files.py  LEF and DEF readers of the layout checks
# ----------------------------------------------------------------------------

import re


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def read_lef_sizes(paths):
    """Cell sizes in um by macro, and the macros of class BLOCK."""
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "CLASS" and name and words[1] == "BLOCK":
                blocks.add(name)
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not sizes:
        raise CannotRun("no cell sizes in the LEF files")
    return sizes, blocks


def read_def_components(path):
    """The DEF's text, its units per um and its components as (name, master, rest)."""
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not (units and section):
        raise CannotRun(f"{path} lacks units or components")
    components = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise CannotRun(f"{path}: unreadable component '{entry.strip()[:60]}'")
        components.append(match.groups())
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return text, float(units.group(1)), components


def read_lef_pins(paths):
    """Signal pin directions by macro: macro -> {pin: direction}."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = None
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                del pins[macro][pin]
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                if words[1] == macro:
                    macro = None
                pin = None
    return pins


def read_def_nets(path, text):
    """Nets of the NETS section: name -> [(instance, pin)], instance names unescaped."""
    section = re.search(r"\nNETS (\d+) ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise CannotRun(f"{path} has no NETS section")
    nets = {}
    for entry in section.group(2).split(";\n"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise CannotRun(f"{path}: unreadable net '{entry.strip()[:60]}'")
        head = match.group(2).split("+")[0]
        nets[match.group(1)] = [(instance.replace("\\", ""), pin)
                                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if len(nets) != int(section.group(1)):
        raise CannotRun(f"{path}: {len(nets)} nets read, {section.group(1)} declared")
    return nets
