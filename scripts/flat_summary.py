#!/usr/bin/env python3
"""Summary of the flat timing runs; fails on a missing figure or a negative slack."""
import re
import sys

FIGURES = {
    "setup_slack": r"^worst slack max (-?[\d.]+)",
    "setup_tns": r"^tns max (-?[\d.]+)",
    "hold_slack": r"^worst slack min (-?[\d.]+)",
    "hold_tns": r"^tns min (-?[\d.]+)",
}

failed = False
print(f"{'corner':8} {'setup ps':>10} {'setup tns':>10} {'hold ps':>10} {'hold tns':>10}")
for path in sys.argv[1:]:
    corner = re.search(r"flat_(\w+)\.log$", path).group(1)
    text = open(path).read()
    values = {}
    for name, pattern in FIGURES.items():
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            print(f"FAIL {path}: no {name} figure")
            failed = True
            continue
        values[name] = float(match.group(1))
    if len(values) != len(FIGURES):
        continue
    print(f"{corner:8} {values['setup_slack']:10.1f} {values['setup_tns']:10.1f} "
          f"{values['hold_slack']:10.1f} {values['hold_tns']:10.1f}")
    if corner == "slow" and values["setup_slack"] < 0:
        print(f"FAIL flat timing: setup slack {values['setup_slack']} ps at the slow corner")
        failed = True
    if values["hold_slack"] < 0:
        print(f"FAIL flat timing: hold slack {values['hold_slack']} ps at the {corner} corner")
        failed = True

sys.exit(1 if failed else 0)
