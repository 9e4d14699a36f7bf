#!/usr/bin/env python3
import argparse
import os
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
HEADER = re.compile(r"^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)\s*$")
SCAN_FLOP = re.compile(r"^SDF")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}


def read_netlist(path):
    modules = {}
    module = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                module = Module(line.split()[1].split("(")[0])
                modules[module.name] = module
                continue
            if module is None:
                continue
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                module.ports[name] = (direction, width)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                module.instances[match.group(2).lstrip("\\")] = match.group(1)
    return modules


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = HEADER.match(line)
        if match:
            index, port_in, port_out, clock, length = match.groups()
            if not index == port_in == port_out:
                sys.exit(f"{path}:{number}: chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
        elif chains:
            chains[-1]["flops"].append(line.replace("\\", ""))
        else:
            sys.exit(f"{path}:{number}: flop before the first chain line")
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


def check_list(path, module, chains):
    errors = []
    seen = {}
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            errors.append(f"chain {chain['index']}: {chain['length']} flops stated, {len(chain['flops'])} listed")
        for flop in chain["flops"]:
            cell = module.instances.get(flop)
            if cell is None:
                errors.append(f"chain {chain['index']}: {flop} is not in the netlist")
            elif not SCAN_FLOP.match(cell):
                errors.append(f"chain {chain['index']}: {flop} is a {cell}, not a scan flop")
            if flop in seen:
                errors.append(f"{flop} is in chains {seen[flop]} and {chain['index']}")
            seen[flop] = chain["index"]
    unlisted = [name for name, cell in module.instances.items() if SCAN_FLOP.match(cell) and name not in seen]
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops of {module.name} are in no chain, {unlisted[0]} among them")
    for error in errors[:20]:
        print(f"FAIL chain list {path}: {error}")
    return not errors


def sv_list(values):
    return "'{" + ", ".join(values) + "}"


def main():
    parser = argparse.ArgumentParser(description="testbench tables of a scan shift run")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--chains", required=True, help="chain list that the stitching wrote")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=CHAINS",
                        help="a hardened block's chain list; its instances take the level's chains in name order")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE",
                        help="value, 0 or 1, of an input where it exists; other inputs are held at 0")
    parser.add_argument("--out", required=True, help="folder of the generated include files")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if len(modules) != 1:
        sys.exit(f"{args.netlist}: expected one module, found {len(modules)}")
    top = next(iter(modules.values()))
    chains = read_chains(args.chains)
    good = check_list(args.chains, top, chains)

    # chains through the partitions, in instance name order
    for entry in args.partition:
        name, path = entry.split("=", 1)
        inner = read_chains(path)
        for chain in inner:
            if len(chain["flops"]) != chain["length"]:
                print(f"FAIL chain list {path}: chain {chain['index']}: {chain['length']} flops stated, "
                      f"{len(chain['flops'])} listed")
                good = False
        width = max(chain["index"] for chain in inner) + 1
        instances = sorted((instance for instance, cell in top.instances.items() if cell == name),
                           key=lambda instance: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", instance)])
        if not instances:
            sys.exit(f"{args.netlist}: no instance of {name}")
        for position in range(len(instances)):
            for chain in inner:
                chains.append({"index": position * width + chain["index"], "clock": chain["clock"],
                               "length": chain["length"], "flops": []})

    chains.sort(key=lambda chain: chain["index"])
    indices = [chain["index"] for chain in chains]
    if len(set(indices)) != len(indices):
        sys.exit("a scan port carries two chains")

    ports = top.ports
    if "scan_in" not in ports or "scan_out" not in ports:
        sys.exit(f"{top.name} has no scan_in or scan_out")
    scan_ports = max(ports["scan_in"][1], 1)
    missing = sorted(set(range(scan_ports)) - set(indices))
    if missing:
        print(f"FAIL scan ports without a chain: {', '.join(str(index) for index in missing)}")
        good = False
    if max(indices) >= scan_ports:
        sys.exit(f"chain {max(indices)} is beyond scan_in of {top.name}")

    clocks = []
    for chain in chains:
        if chain["clock"] not in clocks:
            clocks.append(chain["clock"])
    for clock in clocks:
        if ports.get(clock, ("", 0))[0] != "input":
            sys.exit(f"clock {clock} is not an input of {top.name}")

    values = {}
    for entry in args.set:
        port, value = entry.split("=", 1)
        if value not in ("0", "1"):
            sys.exit(f"--set {entry}: the value must be 0 or 1")
        values[port] = value

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_shift_chains.svh"), "w") as out:
        out.write(f"localparam int SCAN_PORTS = {scan_ports};\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int CLOCKS = {len(clocks)};\n")
        out.write(f"localparam string CLOCK_NAME [CLOCKS] = {sv_list(chr(34) + clock + chr(34) for clock in clocks)};\n")
        out.write(f"localparam int CHAIN_PORT [CHAINS] = {sv_list(str(chain['index']) for chain in chains)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = {sv_list(str(chain['length']) for chain in chains)};\n")
        out.write(f"localparam int CHAIN_CLOCK [CHAINS] = "
                  f"{sv_list(str(clocks.index(chain['clock'])) for chain in chains)};\n")
        out.write(f"localparam int LONGEST = {max(chain['length'] for chain in chains)};\n")
        out.write(f"localparam string LEVEL = \"{top.name}\";\n")
        out.write(f"localparam bit LIST_AGREES = {int(good)};\n")

    connections = []
    for port, (direction, width) in ports.items():
        if port in clocks:
            connections.append(f".{port}(shift_clock[{clocks.index(port)}])")
        elif port == "scan_in":
            connections.append(f".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(f".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{port}('{values.get(port, '0')})")
        else:
            connections.append(f".{port}()")
    with open(os.path.join(args.out, "scan_shift_dut.svh"), "w") as out:
        out.write(f"{top.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

    for clock in clocks:
        listed = [chain for chain in chains if chain["clock"] == clock]
        lengths = sorted({chain["length"] for chain in listed})
        print(f"{top.name}: {len(listed)} chains on {clock}, lengths {', '.join(str(length) for length in lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
