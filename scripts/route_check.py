#!/usr/bin/env python3
"""Holds a routed level to no router violation and no negative slack.

Prints one PASS or FAIL line for each of drc, setup and hold; the category is the word
before the colon, which the CI step matches against signoff/pending.

usage: route_check.py ROUTE_LOG SLOW_TIMING_LOG FAST_TIMING_LOG
"""
import re
import sys

route_log, slow_log, fast_log = sys.argv[1:4]
failed = False


def report(ok, category, text):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {category}: {text}")
    failed = failed or not ok


def figure(path, pattern):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL route check: {error}")
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        sys.exit(f"FAIL route check: no '{pattern}' in {path}")
    return found[-1]


violations = int(figure(route_log, r"Number of violations = (\d+)"))
report(violations == 0, "drc", f"{violations} router violations after detailed routing")

setup = float(figure(slow_log, r"^worst slack max (-?[\d.]+)"))
report(setup >= 0, "setup", f"worst setup slack {setup} ps at the slow corner")

for corner, path in (("slow", slow_log), ("fast", fast_log)):
    hold = float(figure(path, r"^worst slack min (-?[\d.]+)"))
    report(hold >= 0, "hold", f"worst hold slack {hold} ps at the {corner} corner")

sys.exit(1 if failed else 0)
