#!/usr/bin/env python3
"""Instance power of one run for the static IR solve of the top and of its busiest slice."""

import argparse
import json
import sys

from power_activity import InputError, read_netlists, read_windows
from power_sums import read_report
from sram_enables import InputError as TableError, read_table
from sram_power import macro_power

REPORT_SHARE = 0.005


def read_power(json_path):
    with open(json_path) as report:
        try:
            entries = json.load(report)
        except json.JSONDecodeError as error:
            raise InputError(f"{json_path}: {error}")
    if not isinstance(entries, list) or not entries:
        raise InputError(f"{json_path}: no instances")
    power = {}
    for entry in entries:
        try:
            name = entry["name"]
            figures = tuple(float(entry[key]) for key in ("internal", "switching", "leakage", "total"))
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{json_path}: unparsed entry {entry}")
        # internal power may be a little negative, a total may not
        if not isinstance(name, str) or not name or figures[3] < 0:
            raise InputError(f"{json_path}: unparsed entry {entry}")
        if power.setdefault(name, figures) != figures:
            raise InputError(f"{json_path}: {name} is listed twice with different power")
    return {name: figures[3] for name, figures in power.items()}


def write_table(path, power):
    with open(path, "w") as table:
        table.write("instance\twatts\n")
        for name, watts in sorted(power.items()):
            table.write(f"{name}\t{watts:.6e}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--json", required=True, help="instance power of the run")
    parser.add_argument("--report-log", required=True, help="log of the power report, for its total")
    parser.add_argument("--sram", required=True, help="SRAM access table of the run")
    parser.add_argument("--sim-log", required=True, help="simulator log of the run, for its power window")
    parser.add_argument("--netlist", action="append", required=True, help="top first, then partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the power tables and loads.json")
    args = parser.parse_args()

    try:
        partitions, macros = read_netlists(args.netlist, args.top)
        slices = sorted(path[0] for path, _ in partitions if len(path) == 1)
        macro_names = {"/".join(path) for path, _ in macros}
        window, _, active = read_windows(args.sim_log)
        rows, table_active = read_table(args.sram)
        report_total, _, _ = read_report(args.report_log)
        power = read_power(args.json)
    except (InputError, TableError, OSError) as error:
        print(f"ir loads: {error}", file=sys.stderr)
        return 1

    failures = []
    figures, sram_failures = macro_power(rows, window, full_load=args.run == "workload")
    failures += sram_failures
    sram = {instance: power_mw * 1e-3 for instance, _, _, power_mw in figures}
    if set(sram) != macro_names:
        failures.append(f"{args.sram}: SRAMs differ from the netlist's, {len(sram)} against {len(macro_names)}")
    missing = sorted(macro_names - set(power))
    if missing:
        failures.append(f"{args.json}: no entry for SRAM {missing[0]} and {len(missing) - 1} more")
    summed = sum(power.values())
    if abs(summed - report_total) > REPORT_SHARE * report_total:
        failures.append(f"{args.json}: instances sum to {summed:.4e} W, the report to {report_total:.4e} W")

    # cells by owner, the SRAMs' Liberty power set aside
    cells = {name: {} for name in ["top"] + slices}
    liberty_sram = 0.0
    for name, watts in power.items():
        if name in macro_names:
            liberty_sram += watts
            continue
        owner, _, local = name.partition("/") if "/" in name else ("top", "", name)
        if owner not in cells or (owner == "top" and name in slices):
            failures.append(f"{args.json}: {name} lies in no partition of the netlist")
            continue
        cells[owner][local] = watts

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"ir loads: {len(failures)} findings")
        return 1

    slice_sram = {name: {} for name in slices}
    for instance, watts in sram.items():
        owner, _, local = instance.partition("/")
        slice_sram[owner][local] = watts
    slice_total = {name: sum(cells[name].values()) + sum(slice_sram[name].values()) for name in slices}
    busiest = max(slices, key=lambda name: slice_total[name])
    if args.run == "one_slice":
        named = {f"u_slice_{active}" if active is not None else None, table_active}
        if named != {busiest}:
            print(f"ir loads: the busiest slice is {busiest}, the run names {' and '.join(map(str, named))} active",
                  file=sys.stderr)
            return 1

    top = dict(cells["top"])
    top.update(slice_total)
    write_table(f"{args.out}/npf.power.tsv", top)
    write_table(f"{args.out}/npf_slice.power.tsv", {**cells[busiest], **slice_sram[busiest]})

    loads = {
        "run": args.run,
        "window": window,
        "liberty_sram_w": liberty_sram,
        "levels": {
            "npf": {"cells_w": sum(cells[name][local] for name in cells for local in cells[name]),
                    "srams_w": sum(sram.values()), "entries": len(top)},
            "npf_slice": {"instance": busiest, "cells_w": sum(cells[busiest].values()),
                          "srams_w": sum(slice_sram[busiest].values()),
                          "entries": len(cells[busiest]) + len(slice_sram[busiest])},
        },
        "slices_w": slice_total,
    }
    with open(f"{args.out}/loads.json", "w") as output:
        json.dump(loads, output, indent=1)
    top_level = loads["levels"]["npf"]
    print(f"ir loads {args.run}: top {top_level['cells_w'] * 1e3:.3f} mW cells, {top_level['srams_w'] * 1e3:.3f} mW "
          f"SRAMs (Liberty {liberty_sram * 1e3:.3f} mW replaced); {busiest} "
          f"{loads['levels']['npf_slice']['cells_w'] * 1e3:.3f} mW cells, "
          f"{loads['levels']['npf_slice']['srams_w'] * 1e3:.3f} mW SRAMs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
