#!/usr/bin/env python3
"""SRAM power for the IR analysis, from the access counts of the full-load run."""

import argparse
import sys

from sram_enables import InputError, read_table

# mW at one access a cycle on every port, and the share drawn while disabled
FULL_RATE_MW = {"fakeram7_64x256": 3.0, "fakeregfile_128x64": 1.8}
PORTS = {"fakeram7_64x256": ["rw"], "fakeregfile_128x64": ["read", "write"]}
DISABLED_SHARE = 0.05


def port_rate(instance, rows, window, failures):
    best = None
    for row in rows:
        cycles = row["cycles"]
        if cycles <= 0:
            failures.append(f"{instance}: window of {cycles} cycles")
            return None
        # A window around the cell power window is counted over the latter's cycles, an upper
        # bound of the rate inside it, since accesses outside it cannot be told apart.
        if window and row["start_ps"] <= window[0] and row["end_ps"] >= window[1] and window[2] < cycles:
            cycles = window[2]
            rate = min(1.0, (row["reads"] + row["writes"]) / cycles)
        else:
            rate = (row["reads"] + row["writes"]) / cycles
        if rate > 1.0:
            failures.append(f"{instance} {row['port']}: {rate:.3f} accesses a cycle, more than one")
        if row["enable_unknown_ps"]:
            failures.append(f"{instance} {row['port']}: enable unknown for {row['enable_unknown_ps']} ps")
        if best is None or rate > best[4]:
            best = (row["port"], row["reads"], row["writes"], cycles, rate)
    return best


# each port at its highest access rate over the table's windows
def macro_power(rows, window=None, full_load=True):
    macros = {}
    for row in rows:
        macros.setdefault((row["instance"], row["macro"]), {}).setdefault(row["port"], []).append(row)

    failures = []
    figures = []
    for (instance, macro), ports in sorted(macros.items()):
        if macro not in FULL_RATE_MW:
            failures.append(f"{instance}: no power figure for {macro}")
            continue
        if sorted(ports) != sorted(PORTS[macro]):
            failures.append(f"{instance}: ports {', '.join(sorted(ports))}, expected {', '.join(PORTS[macro])}")
            continue
        share = FULL_RATE_MW[macro] / len(ports)
        rates = [port_rate(instance, ports[port], window, failures) for port in PORTS[macro]]
        if None in rates:
            continue
        for port, _, _, _, rate in rates:
            if full_load and rate == 0.0:
                failures.append(f"{instance} {port}: no access at full load")
        power = sum(share * (rate + DISABLED_SHARE * (1.0 - rate)) for *_, rate in rates)
        figures.append((instance, macro, rates, power))
    return figures, failures

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="activity table of the full-load run")
    parser.add_argument("--instances", required=True, help="per-instance figures, written")
    parser.add_argument("--toml", required=True, help="macro_mw settings of the largest instances, written")
    args = parser.parse_args()

    try:
        rows, _ = read_table(args.table)
    except (InputError, OSError) as error:
        print(f"sram power: {error}", file=sys.stderr)
        return 1

    windows = {row["window"] for row in rows}
    if len(windows) != 1:
        print(f"sram power: {args.table} holds {len(windows)} windows, expected the one full-load window",
              file=sys.stderr)
        return 1

    figures, failures = macro_power(rows)

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"sram power: {len(failures)} findings")
        return 1

    with open(args.instances, "w") as table:
        table.write("instance\tmacro\tport\treads\twrites\tcycles\taccesses_per_cycle\tmacro_mw\n")
        for instance, macro, rates, power in figures:
            for port, reads, writes, cycles, rate in rates:
                table.write(f"{instance}\t{macro}\t{port}\t{reads}\t{writes}\t{cycles}\t{rate:.4f}\t{power:.4f}\n")

    print(f"{'macro':<20} {'count':>5} {'port':<6} {'rate min':>8} {'mean':>6} {'max':>6} {'mW min':>7} {'mean':>6} "
          f"{'max':>6} {'largest instance'}")
    largest = {}
    for macro in sorted({figure[1] for figure in figures}):
        chosen = [figure for figure in figures if figure[1] == macro]
        powers = [figure[3] for figure in chosen]
        top = max(chosen, key=lambda figure: figure[3])
        largest[macro] = top
        for index, port in enumerate(PORTS[macro]):
            port_rates = [figure[2][index][4] for figure in chosen]
            print(f"{macro:<20} {len(chosen):>5} {port:<6} {min(port_rates):8.3f} "
                  f"{sum(port_rates) / len(port_rates):6.3f} {max(port_rates):6.3f} {min(powers):7.3f} "
                  f"{sum(powers) / len(powers):6.3f} {max(powers):6.3f} {top[0] if index == 0 else ''}")
    total = sum(figure[3] for figure in figures)
    print(f"all {len(figures)} SRAMs together: {total:.2f} mW")

    with open(args.toml, "w") as settings:
        settings.write("[power]\n")
        for macro, (instance, _, _, power) in sorted(largest.items()):
            settings.write(f"macro_mw.{macro} = {power:.3f}    # {instance}\n")
    for macro, (_, _, _, power) in sorted(largest.items()):
        print(f"macro_mw.{macro} = {power:.3f}")
    print("sram power: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
