#!/usr/bin/env python3
# Net activity to pin activity

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl


def read_header(source, scope_path):
    """Return the header's lines, the nets of the chosen scope by name and the vectors among them."""
    depth = []
    nets = {}
    vectors = {}
    codes = set()
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            depth.append(words[2])
        elif words[0] == "$upscope":
            depth.pop()
        elif words[0] == "$var":
            codes.add(words[3])
            if ".".join(depth) == scope_path:
                name = words[4]
                width = int(words[2])
                if width == 1:
                    nets[name] = words[3]
                else:
                    match = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if not match:
                        raise nl.NetlistError(f"cannot read the range of vector {name}: {line.strip()}")
                    vectors[words[3]] = (name, int(match.group(1)), int(match.group(2)))
        elif words[0] == "$timescale":
            timescale = " ".join(words[1:-1]) if words[-1] == "$end" else " ".join(words[1:])
        elif words[0] == "$enddefinitions":
            return nets, vectors, codes, timescale
    raise nl.NetlistError("the activity file ends inside its header")


def main():
    parser = argparse.ArgumentParser(description="Give every cell pin the activity of its net, in a window.")
    parser.add_argument("netlist")
    parser.add_argument("vcd")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="scope of the design's nets, such as tb.dut")
    arguments = parser.parse_args()

    print(f"activity: {arguments.vcd} on {arguments.netlist}", flush=True)
    try:
        design = nl.Netlist(arguments.netlist)
        source = open(arguments.vcd)
        nets, vectors, codes, timescale = read_header(source, arguments.scope)
    except (nl.NetlistError, OSError) as error:
        nl.fail(str(error))
    if not nets:
        nl.fail(f"no nets in scope {arguments.scope} of {arguments.vcd}")

    # Split port vectors into bits, each with a code of its own.
    serial = 0
    bit_codes = {}
    for code, (name, high, low) in vectors.items():
        step = -1 if high >= low else 1
        bits = []
        for bit in range(high, low + step, step):
            while True:
                serial += 1
                new = f"%{serial}"
                if new not in codes:
                    break
            nets[f"{name}[{bit}]"] = new
            bits.append(new)
        bit_codes[code] = bits

    pins = 0
    missing = set()
    with open(arguments.output, "w") as output:
        output.write(f"$timescale {timescale} $end\n$scope module dut $end\n")
        for name, code in nets.items():
            output.write(f"$var wire 1 {code} {name} $end\n")
        for instance in design.instances.values():
            if instance.cell == nl.ASSIGN:
                continue
            connected = [(pin, net) for pin, net in instance.pins.items() if not net.startswith(("1'b", "0'b"))]
            if not connected:
                continue
            output.write(f"$scope module {instance.name} $end\n")
            for pin, net in connected:
                code = nets.get(net)
                if code is None:
                    missing.add(net)
                    continue
                output.write(f"$var wire 1 {code} {pin} $end\n")
                pins += 1
            output.write("$upscope $end\n")
        output.write("$upscope $end\n$enddefinitions $end\n")

        # Copy the changes, with times counted from the start of the window.
        start = None
        last_time = 0
        changes = 0
        previous = {}
        for line in source:
            if line[0] == "#":
                time = int(line[1:])
                if start is None:
                    start = time
                last_time = time - start
                output.write(f"#{last_time}\n")
            elif line[0] in "01xzXZ":
                output.write(line)
                changes += 1
            elif line[0] in "bB":
                value, code = line[1:].split()
                bits = bit_codes.get(code)
                if bits is None:
                    continue
                value = value.rjust(len(bits), "0" if value[0] in "01" else value[0])
                for bit_code, bit_value in zip(bits, value[-len(bits):]):
                    if previous.get(bit_code) != bit_value:
                        previous[bit_code] = bit_value
                        output.write(f"{bit_value}{bit_code}\n")
                        changes += 1
            elif line.startswith("$"):
                output.write(line)
            elif line.strip():
                nl.fail(f"cannot read activity line '{line.strip()[:60]}'")
        if start is None:
            nl.fail(f"{arguments.vcd} holds no time steps")

    if missing:
        print(f"activity: {len(missing)} nets of the netlist have no activity, first {sorted(missing)[0]}")
    print(f"activity: {pins} pins on {len(nets)} nets, {changes} changes over {last_time} ({timescale})")


if __name__ == "__main__":
    main()
