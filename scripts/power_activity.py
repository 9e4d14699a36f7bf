#!/usr/bin/env python3
"""Windowed SAIF and SRAM access table of one testbench run, from its value change dump."""

import argparse
import re
import sys

MACRO_PORTS = {
    "fakeram7_64x256": [("rw", "clk", "ce_in", "we_in")],
    "fakeregfile_128x64": [("read", "rclk", "ren_in", None), ("write", "wclk", "wen_in", None)],
}

PIN_NAME = re.compile(rb"^[A-Z][A-Z0-9]*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
SAIF_PLAIN = re.compile(r"[A-Za-z0-9_]")


class InputError(Exception):
    pass


def read_netlists(paths, top):
    modules = {}
    current = None
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = MODULE.match(line)
                if match:
                    current = modules.setdefault(match.group(1), [])
                    continue
                if line.lstrip().startswith("endmodule"):
                    current = None
                    continue
                match = INSTANCE.match(line)
                if match and current is not None and match.group(1) not in ("module", "wire", "input", "output",
                                                                                "inout", "assign"):
                    current.append((match.group(1), match.group(2).lstrip("\\")))
    if top not in modules:
        raise InputError(f"module {top} is in none of {', '.join(paths)}")

    # partitions are instances of modules that the netlists define; macros are found below them
    partitions = []
    macros = []

    def walk(module, path):
        for cell, name in modules[module]:
            if cell in modules:
                partitions.append((path + (name,), cell))
                walk(cell, path + (name,))
            elif cell in MACRO_PORTS:
                macros.append((path + (name,), cell))

    walk(top, ())
    return partitions, macros


def read_windows(log_path):
    power = []
    sram = []
    active = None
    passed = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if line.startswith("power window "):
                if len(words) != 6 or words[2] not in ("power", "sram") or not all(w.isdigit() for w in words[3:]):
                    raise InputError(f"{log_path}: unparsed line: {line.strip()}")
                window = (int(words[3]), int(words[4]), int(words[5]))
                (power if words[2] == "power" else sram).append(window)
            elif line.startswith("npf_tb: active slice "):
                if len(words) != 4 or not words[3].isdigit():
                    raise InputError(f"{log_path}: unparsed line: {line.strip()}")
                active = int(words[3])
            elif line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        raise InputError(f"{log_path}: the testbench did not pass on this netlist")
    if len(power) != 1 or not sram:
        raise InputError(f"{log_path}: expected one power window and at least one SRAM window")
    return power[0], sram, active


def saif_name(name):
    return "".join(c if SAIF_PLAIN.match(c) else "\\" + c for c in name)


def parse_var(words):
    kind = words[1].decode()
    width = int(words[2])
    code = words[3]
    name = words[4].decode()
    bits = None
    if width > 1:
        if len(words) > 6 and words[5].startswith(b"["):
            range_text = words[5].decode()[1:-1]
            msb, _, lsb = range_text.partition(":")
            msb, lsb = int(msb), int(lsb or msb)
        else:
            msb, lsb = width - 1, 0
        step = -1 if msb >= lsb else 1
        bits = list(range(msb, lsb + step, step))
    return kind, width, code, name, bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("log")
    parser.add_argument("--netlist", action="append", required=True, help="top first, then partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="dump scope of the design, such as power_tb.tb.dut")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--sram", required=True)
    args = parser.parse_args()

    try:
        partitions, macros = read_netlists(args.netlist, args.top)
        power_window, sram_windows, active = read_windows(args.log)
    except (InputError, OSError) as error:
        print(f"power activity: {error}", file=sys.stderr)
        return 1

    root = tuple(args.scope.split("."))
    module_scopes = {root} | {root + path for path, _ in partitions}
    macro_scopes = {root + path: (path, cell) for path, cell in macros}

    # header: which codes to follow, and the scope tree of the SAIF
    scope = []
    tree = {}
    codes = {}
    vectors = {}
    sram_codes = {}
    macro_found = set()
    with open(args.vcd, "rb") as dump:
        for line in dump:
            if line.startswith(b"$scope"):
                scope.append(line.split()[2].decode())
                continue
            if line.startswith(b"$upscope"):
                scope.pop()
                continue
            if line.startswith(b"$enddefinitions"):
                break
            if not line.startswith(b"$var"):
                continue
            path = tuple(scope)
            if len(path) < len(root) or path[:len(root)] != root:
                continue
            kind, width, code, name, bits = parse_var(line.split())
            if kind in ("integer", "real", "realtime", "parameter", "event"):
                continue
            if path in macro_scopes:
                macro_path, cell = macro_scopes[path]
                for port, clock, enable, write in MACRO_PORTS[cell]:
                    for role, pin in (("clock", clock), ("enable", enable), ("write", write)):
                        if pin == name:
                            sram_codes.setdefault(code, []).append((macro_path, port, role))
                            macro_found.add((macro_path, port, role))
            if path in module_scopes:
                entry = (name, bits)
            elif path[:-1] in module_scopes:
                # a cell: its pins, by the kit's naming (upper case), or a macro's own
                if not (path in macro_scopes or PIN_NAME.match(name.encode())):
                    continue
                entry = (name, bits)
            else:
                continue
            tree.setdefault(path, []).append((code, entry))
            if bits is None:
                codes.setdefault(code, len(codes))
            else:
                vectors.setdefault(code, len(bits))
        else:
            print(f"power activity: {args.vcd}: no end of definitions", file=sys.stderr)
            return 1

        missing = [f"{'.'.join(path)} {pin}" for path, cell in macros
                   for port, clock, enable, write in MACRO_PORTS[cell]
                   for role, pin in (("clock", clock), ("enable", enable), ("write", write))
                   if pin is not None and (path, port, role) not in macro_found]
        if missing or not macros:
            print(f"power activity: SRAM pins not in the dump: {', '.join(missing) or 'no macros'}", file=sys.stderr)
            return 1
        if root not in tree:
            print(f"power activity: scope {args.scope} is not in the dump", file=sys.stderr)
            return 1

        # follow the values
        start, end, _ = power_window
        count = len(codes)
        value = [2] * count
        last = [start] * count
        high = [0] * count
        unknown = [0] * count
        toggles = [0] * count
        vector_state = {code: ["x"] * width for code, width in vectors.items()}
        vector_high = {code: [0] * width for code, width in vectors.items()}
        vector_unknown = {code: [0] * width for code, width in vectors.items()}
        vector_toggles = {code: [0] * width for code, width in vectors.items()}
        vector_last = {code: start for code in vectors}

        # SRAM pins: value, value before the current time step, time of the last change, and
        # for each window the toggles, rising edges, time high and time unknown
        windows = len(sram_windows)
        sram_state = {code: [2, 2, 0] for code in sram_codes}
        pin_stats = {code: [[0, 0, 0, 0] for _ in range(windows)] for code in sram_codes}
        access = {}
        enable_code = {}
        write_code = {}
        clock_code = {}
        for code, uses in sram_codes.items():
            for path, port, role in uses:
                {"clock": clock_code, "enable": enable_code, "write": write_code}[role][(path, port)] = code
                access[(path, port)] = [[0, 0] for _ in range(windows)]
        clock_ports = {}
        for (path, port), code in clock_code.items():
            clock_ports.setdefault(code, []).append((path, port))
        last_time = max(window[1] for window in sram_windows + [power_window])

        def before(code, at):
            state = sram_state[code]
            return state[1] if state[2] == at else state[0]

        def hold(code, old, since, until):
            if old == 0:
                return
            for index, (w_start, w_end, _) in enumerate(sram_windows):
                low = max(since, w_start)
                upper = min(until, w_end)
                if upper > low:
                    pin_stats[code][index][2 if old == 1 else 3] += upper - low

        def close():
            for slot in range(count):
                elapsed = end - last[slot]
                if value[slot] == 1:
                    high[slot] += elapsed
                elif value[slot] == 2:
                    unknown[slot] += elapsed
            for code, state in vector_state.items():
                elapsed = end - vector_last[code]
                for bit, bit_value in enumerate(state):
                    if bit_value == "1":
                        vector_high[code][bit] += elapsed
                    elif bit_value != "0":
                        vector_unknown[code][bit] += elapsed

        time = 0
        inside = False
        closed = False
        parse_value = {48: 0, 49: 1}
        for line in dump:
            first = line[0]
            if first == 35:  # '#'
                time = int(line[1:])
                if not closed and time > end:
                    close()
                    closed = True
                if time > last_time:
                    break
                inside = start < time <= end
                continue
            if first == 98:  # 'b', a vector
                text, _, code = line[1:].rstrip().partition(b" ")
                if code not in vector_state:
                    continue
                state = vector_state[code]
                width = len(state)
                text = text.decode().lower()
                fill = "0" if text[0] == "1" else text[0]
                text = text.rjust(width, fill)[-width:]
                if inside:
                    elapsed = time - vector_last[code]
                    for bit in range(width):
                        old = state[bit]
                        new = text[bit]
                        if old == "1":
                            vector_high[code][bit] += elapsed
                        elif old != "0":
                            vector_unknown[code][bit] += elapsed
                        if old != new and old in "01" and new in "01":
                            vector_toggles[code][bit] += 1
                    vector_last[code] = time
                vector_state[code] = list(text)
                continue
            if first not in (48, 49, 120, 122, 88, 90):  # 0 1 x z
                continue
            code = line[1:].rstrip()
            new = parse_value.get(first, 2)
            slot = codes.get(code)
            if slot is not None and value[slot] != new:
                old = value[slot]
                if inside:
                    elapsed = time - last[slot]
                    if old == 1:
                        high[slot] += elapsed
                    elif old == 2:
                        unknown[slot] += elapsed
                    if old != 2 and new != 2:
                        toggles[slot] += 1
                    last[slot] = time
                value[slot] = new
            state = sram_state.get(code)
            if state is None or state[0] == new:
                continue
            old = state[0]
            hold(code, old, state[2], time)
            for index, (w_start, w_end, _) in enumerate(sram_windows):
                if w_start < time <= w_end:
                    stats = pin_stats[code][index]
                    if old != 2 and new != 2:
                        stats[0] += 1
                    if new == 1:
                        stats[1] += 1
                        for path, port in clock_ports.get(code, ()):
                            if before(enable_code[(path, port)], time) == 0:
                                continue
                            written = write_code.get((path, port))
                            if written is None:
                                is_write = port == "write"
                            else:
                                is_write = before(written, time) == 1
                            access[(path, port)][index][1 if is_write else 0] += 1
            if state[2] != time:
                state[1] = old
            state[0] = new
            state[2] = time

        if not closed:
            if time < last_time:
                print(f"power activity: {args.vcd} ends at {time} ps, before its last window", file=sys.stderr)
                return 1
            close()

    # enables that stay put until the end of a window
    for code, state in sram_state.items():
        hold(code, state[0], state[2], last_time)

    # SAIF
    duration = end - start
    with open(args.saif, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        saif.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")

        def net_line(name, slot_high, slot_unknown, slot_toggles):
            low = duration - slot_high - slot_unknown
            return (f"({saif_name(name)} (T0 {low}) (T1 {slot_high}) (TX {slot_unknown}) (TC {slot_toggles}) "
                    f"(IG 0))\n")

        children = {}
        for path in tree:
            for depth in range(len(root), len(path)):
                children.setdefault(path[:depth], set()).add(path[:depth + 1])

        def write_scope(path):
            saif.write(f"(INSTANCE {saif_name(path[-1])}\n")
            entries = tree.get(path, [])
            if entries:
                saif.write("(NET\n")
                for code, (name, bits) in entries:
                    if bits is None:
                        slot = codes[code]
                        saif.write(net_line(name, high[slot], unknown[slot], toggles[slot]))
                    else:
                        for index, bit in enumerate(bits):
                            saif.write(net_line(f"{name}[{bit}]", vector_high[code][index],
                                                vector_unknown[code][index], vector_toggles[code][index]))
                saif.write(")\n")
            for child in sorted(children.get(path, ())):
                write_scope(child)
            saif.write(")\n")

        for depth in range(len(root) - 1):
            saif.write(f"(INSTANCE {saif_name(root[depth])}\n")
        write_scope(root)
        saif.write(")\n" * (len(root) - 1))
        saif.write(")\n")

    # SRAM table
    with open(args.sram, "w") as table:
        table.write("window\tstart_ps\tend_ps\tcycles\tpartition\tinstance\tmacro\tport\tclock_toggles\tclock_edges\t"
                    "enable_toggles\tenable_rises\tenable_high_ps\tenable_unknown_ps\treads\twrites\n")
        for index, (w_start, w_end, cycles) in enumerate(sram_windows):
            for path, cell in macros:
                partition = path[0] if len(path) > 1 else "top"
                for port, _, _, _ in MACRO_PORTS[cell]:
                    clock = pin_stats[clock_code[(path, port)]][index]
                    enable = pin_stats[enable_code[(path, port)]][index]
                    reads, writes = access[(path, port)][index]
                    table.write(f"{index}\t{w_start}\t{w_end}\t{cycles}\t{partition}\t{'/'.join(path)}\t{cell}\t"
                                f"{port}\t{clock[0]}\t{clock[1]}\t{enable[0]}\t{enable[1]}\t{enable[2]}\t{enable[3]}\t"
                                f"{reads}\t{writes}\n")
        if active is not None:
            table.write(f"# active partition u_slice_{active}\n")
    partly_unknown = sum(1 for time_unknown in unknown if time_unknown) + sum(
        1 for bits in vector_unknown.values() for time_unknown in bits if time_unknown)
    print(f"power activity: {len(codes)} signals and {len(vectors)} vectors over {start} to {end} ps, "
          f"{partly_unknown} bits unknown for part of it, {len(macros)} SRAMs in {len(sram_windows)} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
