#!/usr/bin/env python3
"""Static IR drop of each rail, both levels and every power run, against the limit at 1.25 times the power."""

import argparse
import csv
import json
import re
import sys

LEVELS = ["npf", "npf_slice"]
RAILS = ["VDD", "VSS"]
SCALES = ["1.0", "1.25"]
LIMIT_SCALE = "1.25"
LIMIT_PCT = 3.0
PLAN_SHARE_PCT = {"npf": 1.8, "npf_slice": 0.6}
LINEAR_SHARE = 0.005
REPORT_SHARE = 0.01
FULL_LOAD = "workload"

REPORT_NET = re.compile(r"^Net\s*:\s*(\S+)$")
REPORT_POWER = re.compile(r"^Total power\s*:\s*(\S+) W$")
REPORT_DROP = re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$")
SOLVE = re.compile(r"^ir solve: scale (\S+), (\S+) s$")
FIGURES = re.compile(r"^ir power: (\d+) instances with a figure, (\d+) without \(supply pins alone\)$")
PROCESS = re.compile(r"^ir process: (\S+) s wall, (\d+) kB peak$")


class InputError(Exception):
    pass


def read_log(path, rail):
    solves = {}
    report = {}
    counts = None
    process = None
    with open(path) as log:
        for line in log:
            line = line.strip()
            for pattern, key in ((REPORT_NET, "net"), (REPORT_POWER, "power"), (REPORT_DROP, "drop")):
                match = pattern.match(line)
                if match:
                    report[key] = match.group(1)
            match = SOLVE.match(line)
            if match:
                scale = match.group(1)
                if set(report) != {"net", "power", "drop"} or report["net"] != rail or scale in solves:
                    raise InputError(f"{path}: no whole report of {rail} before the solve at scale {scale}")
                try:
                    solves[scale] = {"power": float(report["power"]), "drop": float(report["drop"]),
                                     "seconds": float(match.group(2))}
                except ValueError:
                    raise InputError(f"{path}: unparsed report at scale {scale}")
                report = {}
            match = FIGURES.match(line)
            if match:
                counts = (int(match.group(1)), int(match.group(2)))
            match = PROCESS.match(line)
            if match:
                process = (float(match.group(1)), int(match.group(2)))
    if sorted(solves) != sorted(SCALES) or counts is None or process is None:
        raise InputError(f"{path}: expected solves at {', '.join(SCALES)}, the instance counts and the process time")
    return solves, counts, process


def read_voltages(path, rail, supply):
    worst = None
    with open(path, newline="") as table:
        reader = csv.reader(table)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise InputError(f"{path}: unexpected header")
        for row in reader:
            try:
                volts = float(row[5])
            except (IndexError, ValueError):
                raise InputError(f"{path}: unparsed row {row}")
            drop = supply - volts if rail == "VDD" else volts
            if drop < -1e-6:
                raise InputError(f"{path}: {row[0]} at {volts} V lies beyond the supply")
            if worst is None or drop > worst[0]:
                worst = (drop, f"{row[0]} ({row[3]}, {row[4]})")
    if worst is None:
        raise InputError(f"{path}: no voltages")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of RUN/loads.json and RUN/LEVEL.RAIL logs and voltages")
    parser.add_argument("--run", action="append", required=True)
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    results = {}
    loads = {}
    signoff = {}
    try:
        for run in args.run:
            with open(f"{args.dir}/{run}/loads.json") as file:
                loads[run] = json.load(file)
            for level in LEVELS:
                applied = loads[run]["levels"][level]
                total = applied["cells_w"] + applied["srams_w"]
                for rail in RAILS:
                    prefix = f"{args.dir}/{run}/{level}.{rail}"
                    solves, counts, process = read_log(f"{prefix}.log", rail)
                    if counts[0] != applied["entries"]:
                        raise InputError(f"{prefix}.log: {counts[0]} instances with a figure, the table has "
                                         f"{applied['entries']}")
                    for scale in SCALES:
                        solve = solves[scale]
                        expected = total * float(scale)
                        if abs(solve["power"] - expected) > REPORT_SHARE * expected:
                            raise InputError(f"{prefix}.log: {solve['power']:.3e} W solved at scale {scale}, "
                                             f"{expected:.3e} W applied")
                        # the pins' voltages carry more digits than the solver's report, and must agree with it
                        drop, place = read_voltages(f"{prefix}.{scale}.voltage.csv", rail, args.supply)
                        if abs(drop - solve["drop"]) > REPORT_SHARE * solve["drop"] + 1e-6:
                            raise InputError(f"{prefix}.{scale}.voltage.csv: worst {drop * 1e3:.3f} mV, the "
                                             f"solver's {solve['drop'] * 1e3:.3f} mV")
                        solve["file_drop"] = drop
                        solve["place"] = place
                    results[run, level, rail] = (solves, counts, process)
        for pair in args.signoff:
            level, _, path = pair.partition("=")
            with open(path) as file:
                signoff[level] = float(json.load(file)["checks"]["ir"]["figures"]["ir_drop_pct"]["value"])
    except (InputError, OSError, KeyError, TypeError, ValueError) as error:
        print(f"power ir: {error}", file=sys.stderr)
        return 1

    lines = [
        "Static IR drop on the routed layouts at TT, estimates: the SRAMs have typical views only, and their power",
        "is the plan's figure (3.0 mW a 64x256 and 1.8 mW a 128x64 at one access a cycle on each port, 5% while",
        f"disabled) in place of their Liberty power. Supply {args.supply} V, currents are power over it.",
        "The slice level is the run's busiest slice, fed at its own pins; the top is fed at its bumps.",
        "",
        f"{'level':<19} {'run':<10} {'rail':<4} {'cells mW':>9} {'SRAMs mW':>9} {'1.0 mV':>7} {'%':>6} "
        f"{'1.25 mV':>7} {'%':>6} {'ratio':>6} {'solve s':>7} {'peak MB':>7}  worst at 1.0",
    ]
    failures = []

    def percent(volts):
        return 100.0 * volts / args.supply

    for run in args.run:
        for level in LEVELS:
            applied = loads[run]["levels"][level]
            for rail in RAILS:
                solves, counts, process = results[run, level, rail]
                base, limit = solves[SCALES[0]], solves[LIMIT_SCALE]
                ratio = limit["file_drop"] / base["file_drop"] if base["file_drop"] > 0 else 0.0
                if abs(ratio - float(LIMIT_SCALE)) > LINEAR_SHARE * float(LIMIT_SCALE):
                    failures.append(f"{level} {run} {rail}: the drop at {LIMIT_SCALE} is {ratio:.4f} times that "
                                    f"at 1.0, not {LIMIT_SCALE} within {LINEAR_SHARE:.1%}")
                name = level if level == "npf" else f"{level} {applied['instance']}"
                seconds = sum(solve["seconds"] for solve in solves.values())
                lines.append(f"{name:<19} {run:<10} {rail:<4} {applied['cells_w'] * 1e3:9.3f} "
                             f"{applied['srams_w'] * 1e3:9.3f} {base['file_drop'] * 1e3:7.3f} "
                             f"{percent(base['file_drop']):6.3f} {limit['file_drop'] * 1e3:7.3f} "
                             f"{percent(limit['file_drop']):6.3f} {ratio:6.4f} {seconds:7.2f} "
                             f"{process[1] / 1024:7.0f}  {base['place']}")
    processes = [result[2] for result in results.values()]
    lines.append(f"Ratio is the drop at {LIMIT_SCALE} over that at 1.0, each a solve of its own. {len(processes)} "
                 f"processes of {min(p[0] for p in processes):.1f} to {max(p[0] for p in processes):.1f} s, "
                 f"{sum(p[0] for p in processes):.1f} s in all.")

    for level in LEVELS:
        without = sorted({counts[1] for (_, name, _), (_, counts, _) in results.items() if name == level})
        lines.append(f"{level}: {', '.join(map(str, without))} instances without a figure, fill, tap and decap "
                     "cells with supply pins alone")

    lines += ["", f"{'run':<10} {'rail':<4} {'top %':>6} {'slice %':>7} {'sum %':>6} {'limit':>5}  "
              f"at {LIMIT_SCALE} times the run's power"]
    for run in args.run:
        for rail in RAILS:
            top = percent(results[run, "npf", rail][0][LIMIT_SCALE]["file_drop"])
            inner = percent(results[run, "npf_slice", rail][0][LIMIT_SCALE]["file_drop"])
            result = "pass" if top + inner <= LIMIT_PCT else "FAIL"
            if result == "FAIL":
                failures.append(f"{run} {rail}: {top + inner:.3f} % at {LIMIT_SCALE}, limit {LIMIT_PCT} %")
            lines.append(f"{run:<10} {rail:<4} {top:6.3f} {inner:7.3f} {top + inner:6.3f} {LIMIT_PCT:5.1f}  {result}")

    if FULL_LOAD in args.run:
        lines += ["", "full load at 1.0 against sign-off's figure and the plan's share of each level"]
        for level in LEVELS:
            ours = max(percent(results[FULL_LOAD, level, rail][0]["1.0"]["file_drop"]) for rail in RAILS)
            text = f"{level:<10} this check {ours:.3f} %, plan share {PLAN_SHARE_PCT[level]} %"
            if level in signoff:
                difference = ours - signoff[level]
                text += (f", sign-off {signoff[level]:.3f} %, difference {difference:+.3f} points "
                         f"({100 * difference / signoff[level]:+.0f} %)")
            lines.append(text)

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("workload ir: fail" if failures else "workload ir: pass")
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
