#!/usr/bin/env python3
"""Spare flip-flops of a changed layout, ready for a proof against its synthesized netlist"""

# A change after tapeout takes some spare flip-flops for new registers. Each of those is renamed to the instance that
# synthesis gives its register, so that the proof pairs them by name. The unused spare flip-flops have no partner,
# their D is tied and their output reaches only the next scan input, which scan_en = 0 ignores: each is taken out and
# its output tied low, as for the base.

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.exit(f"map spare flops: {message}")


def used_registers(path):
    """Spare flip-flops of the list and the registers that they stand for."""
    used = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            fail(f"{path}: unreadable line '{line.strip()}'")
        spare, role, kind = fields
        if kind == "register":
            used[spare] = role
    if not used:
        fail(f"{path} lists no spare flip-flop")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the changed layout")
    parser.add_argument("output")
    parser.add_argument("--spares", required=True, help="list of the used spares")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    used = used_registers(args.spares)

    # instance names that synthesis gives the registers of the list
    synthesized = {}
    for match in INSTANCE.finditer(open(args.reference).read()):
        name = match.group(2).lstrip("\\")
        synthesized.setdefault(name.split("$")[0], []).append(name)
    targets = {}
    for spare, register in used.items():
        names = synthesized.get(register, [])
        if len(names) != 1:
            fail(f"{len(names)} instances of register {register} in {args.reference}, 1 expected")
        targets[spare] = names[0]

    text = open(args.netlist).read()
    outputs = []
    dropped = []
    renamed = []

    def edit(match):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if not (name.startswith(args.prefix) and cell.startswith("SDFH")):
            return match.group(0)
        if name in targets:
            renamed.append(name)
            return match.group(0).replace(match.group(2), "\\" + targets[name] + " ", 1)
        pins = dict(PIN.findall(match.group(3)))
        if "QN" in pins:
            outputs.append(pins["QN"])
        dropped.append(name)
        return ""

    text = INSTANCE.sub(edit, text)
    missing = sorted(set(targets) - set(renamed))
    if missing:
        fail(f"used spare flip-flops {', '.join(missing)} are not in {args.netlist}")
    if not dropped:
        fail(f"no unused flip-flop named {args.prefix}* in {args.netlist}")
    for net in outputs:
        text = re.sub(r"\(\s*" + re.escape(net) + r"\s*\)", "(1'b0)", text)
    open(args.output, "w").write(text)
    for spare in sorted(renamed):
        print(f"map spare flops: {spare} kept as {targets[spare]}")
    print(f"map spare flops: {len(renamed)} used spare flip-flops kept, {len(dropped)} unused taken out of {args.netlist}")


if __name__ == "__main__":
    main()
