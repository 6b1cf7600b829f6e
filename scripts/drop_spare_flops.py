#!/usr/bin/env python3
"""Spare flip-flops out of a placed netlist"""

# The spare flip-flops of the layout have no partner in the synthesized netlist. Their D is tied, and their output
# reaches only the scan input of the next flip-flop on the chain, which scan_en = 0 ignores, so each is taken out and
# its output tied low. Every other register must still find its partner in the proof.

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    text = open(args.netlist).read()
    outputs = []
    names = []

    def drop(match):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if not (name.startswith(args.prefix) and cell.startswith("SDFH")):
            return match.group(0)
        pins = dict(PIN.findall(match.group(3)))
        if "QN" in pins:
            outputs.append(pins["QN"])
        names.append(name)
        return ""

    text = INSTANCE.sub(drop, text)
    if not names:
        sys.exit(f"drop spare flops: no flip-flop named {args.prefix}* in {args.netlist}")
    for net in outputs:
        text = re.sub(r"\(\s*" + re.escape(net) + r"\s*\)", "(1'b0)", text)
    open(args.output, "w").write(text)
    print(f"drop spare flops: {len(names)} spare flip-flops taken out of {args.netlist}")


if __name__ == "__main__":
    main()
