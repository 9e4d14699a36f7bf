#!/usr/bin/env python3
"""Cells of a final layout by origin: synthesis, the router's repairs, the clock tree, taps and fill."""

import argparse
import re
import sys

# instance names that the layout flow gives to the cells it adds, in the order they are tried
ADDED = [
    ("hold buffers", re.compile(r"(hold|reset_shift_delay)\d+$")),
    ("timing repair buffers", re.compile(r"(rebuffer|split|load_slew|max_length|wire)\d+$")),
    ("logic remapped by timing repair", re.compile(r"remap\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("clock tree", re.compile(r"clkbuf_|clkload\d+$")),
]
GROUPS = ["synthesized logic"] + [name for name, _ in ADDED] + ["tie cells", "renamed registers", "taps", "macros"]
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


class InputError(Exception):
    pass


def netlist_instances(path):
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                names.add(match.group(2).lstrip("\\"))
    if not names:
        raise InputError(f"{path}: no instances")
    return names


def def_components(path):
    components = []
    inside = False
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    raise InputError(f"{path}:{number}: unparsed component: {line.strip()}")
                components.append((fields[1].replace("\\", ""), fields[2]))
    raise InputError(f"{path}: no complete COMPONENTS section")


def group_of(name, master, synthesized, macros):
    if master.startswith(("FILLER", "DECAP")):
        return None
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if master in macros:
        return "macros"
    if name in synthesized:
        return "synthesized logic"
    base = name.rsplit("/", 1)[-1]
    for group, pattern in ADDED:
        if pattern.match(base):
            return group
    if "$_" in name:
        return "renamed registers"
    raise InputError(f"instance {name} ({master}) is neither synthesized nor of a known added kind")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the level")
    parser.add_argument("--macro", action="append", default=[], help="macro master, not counted as a cell")
    args = parser.parse_args()

    try:
        synthesized = netlist_instances(args.synth)
        counts = dict.fromkeys(GROUPS, 0)
        fill = 0
        for name, master in def_components(args.def_file):
            group = group_of(name, master, synthesized, set(args.macro))
            if group is None:
                fill += 1
            else:
                counts[group] += 1
    except (InputError, OSError) as error:
        print(f"cell counts: {error}", file=sys.stderr)
        return 1

    cells = sum(count for group, count in counts.items() if group != "macros")
    for group in GROUPS:
        print(f"{group:34s} {counts[group]:8d}")
    print(f"{'cells, fill and macros left out':34s} {cells:8d}")
    print(f"{'fill and decap':34s} {fill:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
