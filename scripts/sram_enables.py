#!/usr/bin/env python3
"""SRAM clocks and chip enables of the idle and one-slice runs, from their activity tables."""

import argparse
import sys

COLUMNS = ["window", "start_ps", "end_ps", "cycles", "partition", "instance", "macro", "port", "clock_toggles",
           "clock_edges", "enable_toggles", "enable_rises", "enable_high_ps", "enable_unknown_ps", "reads", "writes"]
NUMBERS = {"window", "start_ps", "end_ps", "cycles", "clock_toggles", "clock_edges", "enable_toggles", "enable_rises",
           "enable_high_ps", "enable_unknown_ps", "reads", "writes"}


class InputError(Exception):
    pass


def read_table(path):
    rows = []
    active = None
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}: unexpected header")
        for number, line in enumerate(table, 2):
            line = line.rstrip("\n")
            if line.startswith("# active partition "):
                active = line.split()[-1]
                continue
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: unparsed line: {line}")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in NUMBERS:
                    row[key] = int(row[key])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line}")
            rows.append(row)
    if not rows:
        raise InputError(f"{path}: no SRAM ports")
    return rows, active


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", action="append", default=[], help="activity table of an idle run")
    parser.add_argument("--one-slice", action="append", default=[], help="activity table of a one-slice run")
    args = parser.parse_args()
    if not args.idle and not args.one_slice:
        print("sram enables: no run given", file=sys.stderr)
        return 1

    runs = []
    try:
        for path in args.idle:
            rows, _ = read_table(path)
            runs.append(("idle", path, rows, set()))
        for path in args.one_slice:
            rows, active = read_table(path)
            if active is None:
                raise InputError(f"{path}: the run names no active slice")
            if active not in {row["partition"] for row in rows}:
                raise InputError(f"{path}: active slice {active} has no SRAMs in the table")
            runs.append(("one_slice", path, rows, {active}))
    except (InputError, OSError) as error:
        print(f"sram enables: {error}", file=sys.stderr)
        return 1

    print(f"{'run':<10} {'window ns':>17} {'cycles':>6} {'partition':<10} {'ports':>5} {'clock':>6} {'enable':>6} "
          f"{'on ns':>8} {'x ns':>6} {'allowed':<7} {'result':<6}")
    failures = []
    for name, path, rows, allowed in runs:
        groups = {}
        for row in rows:
            groups.setdefault((row["window"], row["partition"]), []).append(row)
        for (window, partition), ports in sorted(groups.items()):
            first = ports[0]
            clock = sum(row["clock_toggles"] for row in ports)
            enable = sum(row["enable_toggles"] for row in ports)
            on_ps = sum(row["enable_high_ps"] for row in ports)
            unknown_ps = sum(row["enable_unknown_ps"] for row in ports)
            if partition in allowed:
                result = "pass" if clock > 0 else "FAIL"
                if clock == 0:
                    failures.append(f"{name} window {window}: no SRAM clock edge in the active {partition}")
            else:
                quiet = clock == 0 and enable == 0 and on_ps == 0 and unknown_ps == 0
                result = "pass" if quiet else "FAIL"
                for row in ports:
                    counts = [row[key] for key in ("clock_toggles", "enable_toggles", "enable_high_ps",
                                                   "enable_unknown_ps")]
                    if any(counts):
                        failures.append(f"{name} window {window}: {row['instance']} {row['port']} port, "
                                        f"{row['clock_toggles']} clock toggles, {row['enable_toggles']} enable "
                                        f"toggles, enabled {row['enable_high_ps'] / 1000:.1f} ns, unknown "
                                        f"{row['enable_unknown_ps'] / 1000:.1f} ns")
            window_text = f"{first['start_ps'] / 1000:.1f}-{first['end_ps'] / 1000:.1f}"
            permitted = "yes" if partition in allowed else "no"
            print(f"{name:<10} {window_text:>17} {first['cycles']:>6} {partition:<10} {len(ports):>5} {clock:>6} "
                  f"{enable:>6} {on_ps / 1000:8.1f} {unknown_ps / 1000:6.1f} {permitted:<7} {result:<6}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"sram enables: {len(failures)} findings")
        return 1
    print("sram enables: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
