#!/usr/bin/env python3
"""Standard-cell power of the idle and one-slice runs against full load."""

import argparse
import json
import re
import sys

from power_activity import InputError, read_netlists, read_windows

TARGETS = {"idle": 0.15, "one_slice": 0.40}
FULL_LOAD = "workload"
# Brownsea-NPF plan, section Clock structure and hold recovery (release 1.1)
FULL_LOAD_LIMIT_MW = 80.3
ANNOTATED_SHARE = 0.95
TOTAL_LINE = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+100\.0%$")
CLOCK_LINE = re.compile(r"^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%$")
ANNOTATED_LINE = re.compile(r"^Annotated \d+ pin activities\.$")
ANNOTATION_LINE = re.compile(r"^(\S+)\s+(\d+)$")


def read_report(log_path):
    total = None
    clock = None
    annotation = {}
    counting = False
    with open(log_path) as log:
        for line in log:
            line = line.strip()
            match = TOTAL_LINE.match(line)
            if match:
                total = float(match.group(4))
                continue
            match = CLOCK_LINE.match(line)
            if match:
                clock = float(match.group(4))
                continue

            # pin counts by source of activity, below the annotation summary
            if ANNOTATED_LINE.match(line):
                counting = True
                continue
            match = ANNOTATION_LINE.match(line) if counting else None
            if match:
                annotation[match.group(1)] = int(match.group(2))
            else:
                counting = False
    if total is None:
        raise InputError(f"{log_path}: no total power line")
    if clock is None:
        raise InputError(f"{log_path}: no clock network power line")
    if "unannotated" not in annotation:
        raise InputError(f"{log_path}: no activity annotation counts")
    return total, clock, annotation


def read_instances(json_path):
    with open(json_path) as report:
        try:
            entries = json.load(report)
        except json.JSONDecodeError as error:
            raise InputError(f"{json_path}: {error}")
    power = {}
    for entry in entries:
        try:
            power[entry["name"].replace("\\", "")] = float(entry["total"])
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{json_path}: unparsed entry {entry}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="top first, then partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--run", action="append", required=True, nargs=4,
                        metavar=("NAME", "SIM_LOG", "REPORT_LOG", "JSON"))
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    rows = []
    try:
        partitions, macros = read_netlists(args.netlist, args.top)
        top_partitions = [path[0] for path, _ in partitions if len(path) == 1]
        macro_names = {"/".join(path) for path, _ in macros}
        for name, sim_log, report_log, json_path in args.run:
            window, _, _ = read_windows(sim_log)
            total, clock, annotation = read_report(report_log)
            power = read_instances(json_path)
            pins = sum(annotation.values())
            if pins == 0 or annotation["unannotated"] > (1 - ANNOTATED_SHARE) * pins:
                raise InputError(f"{report_log}: {annotation['unannotated']} of {pins} pins without activity")
            cells = {"top": 0.0}
            cells.update({partition: 0.0 for partition in top_partitions})
            sram = 0.0
            for instance, watts in power.items():
                if instance in macro_names:
                    sram += watts
                    continue
                owner = instance.split("/")[0] if "/" in instance else "top"
                if owner not in cells:
                    raise InputError(f"{json_path}: {instance} lies in no partition of the netlist")
                cells[owner] += watts
            summed = sum(cells.values()) + sram
            if abs(summed - total) > 0.005 * total:
                raise InputError(f"{json_path}: instances sum to {summed:.4e} W, the report to {total:.4e} W")
            rows.append((name, window, cells, sram, clock, annotation["unannotated"], pins))
    except (InputError, OSError) as error:
        print(f"power ratios: {error}", file=sys.stderr)
        return 1

    full = [row for row in rows if row[0] == FULL_LOAD]
    if len(full) != 1:
        print(f"power ratios: no single {FULL_LOAD} run", file=sys.stderr)
        return 1
    full_load = sum(full[0][2].values())
    if full_load <= 0:
        print("power ratios: full load has no standard-cell power", file=sys.stderr)
        return 1

    if args.label:
        print(args.label)
    slices = " ".join(f"{partition:>9}" for partition in top_partitions)
    print(f"{'run':<10} {'window ns':>17} {'cycles':>6} {'top mW':>8} {slices} {'cells mW':>9} {'ratio':>6} "
          f"{'target':>6} {'result':<6} {'SRAM mW':>8} {'clock mW':>8} {'clock %':>7}")
    failures = 0
    for name, (start, end, cycles), cells, sram, clock, unannotated, pins in rows:
        total = sum(cells.values())
        ratio = total / full_load
        target = TARGETS.get(name)
        if target is None:
            limit, result = "-", "-"
        else:
            limit = f"{target:.2f}"
            result = "pass" if ratio <= target else "FAIL"
            failures += result == "FAIL"
        each = " ".join(f"{cells[partition] * 1e3:9.3f}" for partition in top_partitions)
        window = f"{start / 1000:.1f}-{end / 1000:.1f}"
        print(f"{name:<10} {window:>17} {cycles:>6} {cells['top'] * 1e3:8.3f} {each} {total * 1e3:9.3f} "
              f"{ratio:6.3f} {limit:>6} {result:<6} {sram * 1e3:8.3f} {clock * 1e3:8.3f} {100 * clock / total:7.1f}")
    missing = sorted(set(TARGETS) - {row[0] for row in rows})
    for name in missing:
        print(f"power ratios: no {name} run")
    print("SRAM mW is the macros' own Liberty power and is not in the sums; clock mW is the clock network's")
    print("buffers and gates, part of the cells' sum.")
    if full_load * 1e3 > FULL_LOAD_LIMIT_MW:
        print(f"power ratios: full load {full_load * 1e3:.3f} mW over {FULL_LOAD_LIMIT_MW} mW")
        failures += 1
    if failures:
        print(f"power ratios: {failures} of {len(TARGETS) + 1} targets missed")
    if failures or missing:
        return 1
    print("power ratios: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
