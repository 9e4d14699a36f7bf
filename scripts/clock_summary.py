#!/usr/bin/env python3
"""Clock arrival figures of the final layouts against the clock targets; fails on a missing figure."""
import re
import sys

# Brownsea-NPF plan, section Clock structure and hold recovery (release 1.1), in ps
# A miss is open, not failed, while signoff/pending lists its key (clock_arrival_KEY).
TARGETS = [
    ("flat_insertion", "flat", "slow", "all", "mean", 600.0, "clk insertion at SS, mean over the block's registers"),
    ("flat_spread", "flat", "slow", "all", "spread", 100.0, "clk arrival spread at SS over the block's registers"),
    ("offset_slow", "flat", "slow", "offset", None, 20.0, "offset between the top's and the slices' mean arrival at SS"),
    ("offset_fast", "flat", "fast", "offset", None, 20.0, "offset between the top's and the slices' mean arrival at FF"),
    ("slice_insertion", "npf_slice", "slow", "npf_slice", "mean", 350.0,
     "a slice's insertion at SS from its own pin, mean"),
]
PENDING = "signoff/pending"


def pending_keys():
    try:
        with open(PENDING) as rows:
            return {line.split()[0] for line in rows if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        return set()

LINE = re.compile(r"^clock_arrival (\w+) (\S+) registers (\d+) mean (-?[\d.]+) min (-?[\d.]+) "
                  r"max (-?[\d.]+) spread (-?[\d.]+)$")
OFFSET = re.compile(r"^clock_offset (\w+) top_minus_slices (-?[\d.]+)$")
MISSING = re.compile(r"^clock_arrival_missing (\w+) (\d+)$")

failed = False
figures = {}
for path in sys.argv[1:]:
    match = re.search(r"clock_(\w+)_(slow|typical|fast)\.log$", path)
    if not match:
        print(f"FAIL {path}: not a clock arrival log")
        failed = True
        continue
    level, corner = match.groups()
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL {path}: {error}")
        failed = True
        continue
    missing = re.search(MISSING.pattern, text, re.MULTILINE)
    if not missing:
        print(f"FAIL {path}: no count of registers without a clock arrival")
        failed = True
    elif int(missing.group(2)) > 0:
        print(f"FAIL {path}: {missing.group(2)} registers without a clock arrival")
        failed = True
    for line in text.splitlines():
        found = LINE.match(line)
        if found:
            group = found.group(2)
            figures[(level, corner, group)] = {
                "registers": int(found.group(3)),
                "mean": float(found.group(4)),
                "min": float(found.group(5)),
                "max": float(found.group(6)),
                "spread": float(found.group(7)),
            }
            print(f"{level:10} {corner:5} {group:18} {found.group(3):>7} registers  mean {found.group(4):>7}  "
                  f"min {found.group(5):>7}  max {found.group(6):>7}  spread {found.group(7):>6} ps")
        found = OFFSET.match(line)
        if found:
            figures[(level, corner, "offset")] = float(found.group(2))
            print(f"{level:10} {corner:5} offset of the top's mean from the slices' mean {found.group(2)} ps")

listed = pending_keys()
for key, level, corner, group, field, limit, label in TARGETS:
    if (level, corner, group) not in figures:
        print(f"FAIL {label}: no figure in the {level} {corner} log")
        failed = True
        continue
    entry = figures[(level, corner, group)]
    value = abs(entry) if field is None else entry[field]
    if value <= limit:
        verdict = "pass"
    elif f"clock_arrival_{key}" in listed:
        verdict = f"open, listed in {PENDING} as clock_arrival_{key}:"
    else:
        verdict = "FAIL"
        failed = True
    print(f"{verdict} {label}: {value:.1f} ps, at most {limit:.0f} ps")

sys.exit(1 if failed else 0)
