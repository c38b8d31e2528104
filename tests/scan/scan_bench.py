#!/usr/bin/env python3
import argparse
import re
import sys

MAX_LENGTH = 500


def fail(message):
    sys.exit(f"scan_bench: {message}")


def read_ports(netlist, top):
    ports = {}
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                match = re.match(r"\s*module\s+(\S+)\s*\(", line)
                inside = bool(match) and match.group(1) == top
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports[name] = (direction, width, high is not None)
    if not ports:
        fail(f"module {top} has no ports in {netlist}")
    return ports


# chain report rows: chain, length, domain, polarity, wire, first and last flop
def read_chains(spec, chains):
    path, _, offset = spec.partition("@")
    offset = int(offset) if offset else 0
    with open(path) as text:
        header = text.readline().split()
        if header[:4] != ["chain", "length", "domain", "polarity"]:
            fail(f"{path} is not a chain report")
        for number, line in enumerate(text, start=2):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) < 5 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            port = int(fields[0]) + offset
            length = int(fields[1])
            polarity = fields[3]
            if polarity not in ("true", "inverting"):
                fail(f"{path}:{number}: unknown polarity {polarity}")
            if (polarity == "inverting") != (length % 2 == 1):
                fail(f"{path}:{number}: {length} inverting flops cannot give a {polarity} chain")
            if length == 0 or length > MAX_LENGTH:
                fail(f"{path}:{number}: chain of {length} flops, the limit is {MAX_LENGTH}")
            if port in chains:
                fail(f"{path}:{number}: chain {port} is listed twice")
            chains[port] = (length, polarity == "inverting")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, action="append", help="REPORT[@OFFSET]")
    parser.add_argument("--output-dir", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        fail("scan_in and scan_out differ in width")

    chains = {}
    for spec in args.chains:
        read_chains(spec, chains)
    missing = [port for port in range(width) if port not in chains]
    extra = [port for port in chains if port >= width]
    if missing or extra:
        fail(f"chain reports do not match scan_in[{width - 1}:0]: missing {missing}, extra {extra}")

    clocks = [name for name in ports if ports[name][0] == "input" and name.endswith("_clk")]
    if not clocks:
        fail(f"{args.top} has no clock input")

    with open(f"{args.output_dir}/scan_chains.svh", "w") as header:
        lengths = ", ".join(str(chains[port][0]) for port in range(width))
        inverting = ", ".join(str(int(chains[port][1])) for port in range(width))
        header.write(f"localparam int CHAINS = {width};\n")
        header.write(f"localparam int MAX_LENGTH = {max(length for length, _ in chains.values())};\n")
        header.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit INVERTING [CHAINS] = '{{{inverting}}};\n")

    # every other input is held low, and resets stay released during shift
    connections = []
    for name, (direction, port_width, vector) in ports.items():
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif name == "scan_en":
            value = "scan_en"
        elif name in clocks:
            value = "shift_clock"
        elif direction == "input" and name.endswith("rst_n"):
            value = f"{port_width}'b1" if vector else "1'b1"
        elif direction == "input":
            value = f"{port_width}'b0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    with open(f"{args.output_dir}/scan_dut.svh", "w") as instance:
        instance.write(f"{args.top} dut (\n")
        instance.write(",\n".join(connections))
        instance.write("\n);\n")
    print(f"scan_bench: {args.top}, {width} chains, clocks {' '.join(clocks)}")


if __name__ == "__main__":
    main()
