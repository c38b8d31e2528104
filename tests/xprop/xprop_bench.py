#!/usr/bin/env python3
import argparse
import re
import sys

# An output is a control output when it is one bit wide or when the last word of
# its name is one of these. Such an output must be 0 or 1 in every cycle after
# reset, while the data and address fields that it qualifies may stay unknown.
CONTROL_WORDS = {
    "valid", "ready", "credit", "request", "grant", "done", "dropped",
    "hit", "hold", "block", "error", "interrupt",
}

# inputs whose idle value is 1
IDLE_HIGH = {"hready"}


def fail(message):
    sys.exit(f"xprop_bench: {message}")


def read_ports(path, top):
    ports = []
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\s*\(", line) is not None
                continue
            if line.strip().startswith(")"):
                break
            match = re.match(r"\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+),?\s*$", line)
            if not match:
                fail(f"{path}: cannot read '{line.rstrip()}'")
            direction, high, low, name = match.groups()
            ports.append((direction, abs(int(high) - int(low)) + 1, name))
    if not ports:
        fail(f"no ports of {top} in {path}")
    return ports


def is_control(name, width):
    return width == 1 or name.split("_")[-1] in CONTROL_WORDS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output-dir", required=True)
    args = parser.parse_args()

    ports = read_ports(args.ports, args.top)
    clocks = [name for direction, width, name in ports if direction == "input" and name.endswith("_clk")]
    resets = [name for direction, width, name in ports if direction == "input" and name.endswith("_rst_n")]
    if "core_clk" not in clocks or "core_rst_n" not in resets:
        fail(f"{args.top} has no core_clk or core_rst_n")
    if any(direction == "inout" for direction, width, name in ports):
        fail(f"{args.top} has inout ports")

    declarations = []
    connections = []
    checks = []
    for direction, width, name in ports:
        declarations.append(f"logic [{width - 1}:0] {name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in clocks and name not in resets:
            value = "'1" if name in IDLE_HIGH else "'0"
            declarations.append(f"initial {name} = {value};")
        if direction == "output" and is_control(name, width):
            checks.append(f'check_output("{name}", $isunknown({name}), {name});')
    if not checks:
        fail(f"{args.top} has no control outputs")

    with open(f"{args.output_dir}/xprop_ports.svh", "w") as text:
        text.write("\n".join(declarations) + "\n")
    with open(f"{args.output_dir}/xprop_dut.svh", "w") as text:
        text.write(f"{args.top} dut (\n" + ",\n".join(connections) + "\n);\n")
    with open(f"{args.output_dir}/xprop_checks.svh", "w") as text:
        text.write("\n".join(checks) + "\n")
    with open(f"{args.output_dir}/xprop_clocks.svh", "w") as text:
        for name in clocks:
            period = "2.5" if name == "fabric_clk" else "1.0"
            text.write(f"initial {name} = 1'b0;\nalways #({period} / 2) {name} = ~{name};\n")
        for name in resets:
            text.write(f"assign {name} = reset_n;\n")
    print(f"xprop_bench: {args.top}, {len(checks)} control outputs, clocks {' '.join(clocks)}, resets {' '.join(resets)}")


if __name__ == "__main__":
    main()
