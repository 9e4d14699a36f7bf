#!/usr/bin/env python3
"""SLVT share and clock-gated flip-flop share of flat ASAP7 gate netlists."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
ICG = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB\d)")
STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        name = body.split("(")[0].split()[0]
        cells = []
        for statement in body.split(";"):
            match = INSTANCE.match(statement + ";")
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            cells.append((match.group(1), match.group(2), pins))
        modules[name] = cells
    return modules


def shares(cells):
    counted = [cell for cell in cells if STD_CELL.search(cell[0]) and not PHYSICAL.match(cell[0])]
    if not counted:
        raise SystemExit("error: no standard cells found")
    slvt = sum(1 for cell in counted if cell[0].endswith("_SL"))

    driver = {}
    for master, name, pins in counted:
        for pin, net in pins.items():
            if pin in ("Y", "GCLK"):
                driver[net] = (master, pins)

    def gated(net, depth=0):
        while depth < 64 and net in driver:
            master, pins = driver[net]
            if ICG.match(master):
                return True
            if not REPEATER.match(master):
                return False
            net = pins.get("A")
            depth += 1
        return False

    flops = [cell for cell in counted if FLOP.match(cell[0])]
    if not flops:
        raise SystemExit("error: no flip-flops found")
    behind = sum(1 for master, name, pins in flops if gated(pins.get("CLK", "")))
    return len(counted), slvt, len(flops), behind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slvt-max", type=float, default=32.0)
    parser.add_argument("--gated-min", type=float, default=92.0)
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"error: module {args.top} not in {args.netlist}")
    cells, slvt, flops, behind = shares(modules[args.top])
    slvt_pct = 100.0 * slvt / cells
    gated_pct = 100.0 * behind / flops
    print(f"FIGURE {args.top}_cells {cells}")
    print(f"FIGURE {args.top}_slvt_pct {slvt_pct:.1f}")
    print(f"FIGURE {args.top}_flops {flops}")
    print(f"FIGURE {args.top}_gated_flops_pct {gated_pct:.1f}")

    failed = 0
    if slvt_pct > args.slvt_max:
        print(f"FAIL slvt share {slvt_pct:.1f}% over {args.slvt_max}%")
        failed = 1
    if gated_pct < args.gated_min:
        print(f"FAIL gated flip-flops {gated_pct:.1f}% under {args.gated_min}%")
        failed = 1
    print("PASS" if not failed else "FAIL")
    sys.exit(failed)


if __name__ == "__main__":
    main()
