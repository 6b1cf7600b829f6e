#!/usr/bin/env python3
# Threshold voltage mix

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

SLVT_LIMIT = 32.0
RVT_FLOOR = 35.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")


def masters_from_def(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise nl.NetlistError(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        raise nl.NetlistError(f"{path}: read {len(masters)} components, the section gives {match.group(1)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage.")
    parser.add_argument("design", help="netlist (.v) or DEF")
    arguments = parser.parse_args()

    print(f"vt mix: {arguments.design}")
    if not os.path.isfile(arguments.design):
        nl.fail(f"missing file {arguments.design}")
    try:
        if arguments.design.endswith(".def"):
            masters = masters_from_def(arguments.design)
        else:
            masters = [instance.cell for instance in nl.Netlist(arguments.design).instances.values()
                       if instance.cell != nl.ASSIGN]
    except nl.NetlistError as error:
        nl.fail(str(error))
    print(f"vt mix: {len(masters)} instances read")

    counts = collections.Counter()
    skipped = collections.Counter()
    for master in masters:
        if nl.PHYSICAL_ONLY.match(master):
            skipped["fill, tap and decap"] += 1
            continue
        match = CELL_NAME.match(master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        elif master.startswith("fakeram"):
            skipped["SRAM macros"] += 1
        else:
            nl.fail(f"cell {master} has no threshold voltage in its name")
    for kind, count in skipped.items():
        print(f"vt mix: {count} {kind} left out")

    total = sum(counts.values())
    if total == 0:
        nl.fail("no standard cells found")
    shares = {flavour: 100.0 * counts[flavour] / total for flavour in FLAVOURS.values()}
    print(f"{'flavour':8s} {'cells':>8s} {'share':>8s}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8s} {counts[flavour]:8d} {shares[flavour]:7.1f}%")
    print(f"{'total':8s} {total:8d}")

    failures = []
    if shares["SLVT"] > SLVT_LIMIT:
        failures.append(f"SLVT {shares['SLVT']:.1f}% is above {SLVT_LIMIT:.0f}%")
    if shares["RVT"] < RVT_FLOOR:
        failures.append(f"RVT {shares['RVT']:.1f}% is below {RVT_FLOOR:.0f}%")
    if failures:
        nl.fail(", ".join(failures))
    print(f"PASS: SLVT {shares['SLVT']:.1f}% (at most {SLVT_LIMIT:.0f}%), RVT {shares['RVT']:.1f}% "
          f"(at least {RVT_FLOOR:.0f}%) of {total} cells")


if __name__ == "__main__":
    main()
