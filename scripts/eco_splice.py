#!/usr/bin/env python3
"""Splice changed and new nets into a DEF"""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def net_blocks(lines):
    """Map each net of the NETS section to the index range of its statement, and give the section's range."""
    blocks = {}
    header = end = None
    start = None
    name = None
    for index, line in enumerate(lines):
        if header is None:
            if line.startswith("NETS "):
                header = index
            continue
        if line.startswith("END NETS"):
            end = index
            break
        if start is None:
            match = NET_START.match(line)
            if not match:
                continue
            start, name = index, match.group(1)
        if line.rstrip().endswith(";"):
            blocks[name] = (start, index + 1)
            start = None
    if header is None or end is None:
        sys.exit("eco_splice: no NETS section")
    return blocks, header, end


def reorder_pins(lines, order_path):
    """Put the statements of the PINS section in the order that a file lists."""
    order = [line.strip() for line in open(order_path) if line.strip()]
    header = next((index for index, line in enumerate(lines) if line.startswith("PINS ")), None)
    if header is None:
        sys.exit("eco_splice: no PINS section")
    end = next(index for index in range(header, len(lines)) if lines[index].startswith("END PINS"))
    statements = {}
    name = None
    for line in lines[header + 1:end]:
        match = NET_START.match(line)
        if match:
            name = match.group(1)
            statements[name] = []
        if name is None:
            sys.exit(f"eco_splice: unreadable line '{line.strip()}' in PINS")
        statements[name].append(line)
    if sorted(statements) != sorted(order):
        sys.exit(f"eco_splice: the pins of {order_path} are not those of the DEF")
    lines[header + 1:end] = [line for name in order for line in statements[name]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF whose other nets are kept")
    parser.add_argument("--routed", required=True, help="DEF that holds the changed nets, routed")
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--pin-order", help="file that lists the pins in the order to write them")
    parser.add_argument("nets", nargs="+", help="nets as the DEF names them")
    args = parser.parse_args()

    start = open(args.start).readlines()
    routed = open(args.routed).readlines()
    start_blocks, header, end = net_blocks(start)
    routed_blocks, _, _ = net_blocks(routed)

    # take each net's statement from the routed DEF
    replaced = []
    added = []
    for name in args.nets:
        if name not in routed_blocks:
            sys.exit(f"eco_splice: net {name} is not in {args.routed}")
        first, last = routed_blocks[name]
        text = routed[first:last]
        if not any("ROUTED" in line for line in text):
            sys.exit(f"eco_splice: net {name} has no wiring in {args.routed}")
        if name in start_blocks:
            replaced.append((start_blocks[name], text))
        else:
            added.append(text)

    # add the new nets at the end of the section, then replace the others from the end
    start[end:end] = [line for text in added for line in text]
    for (first, last), text in sorted(replaced, key=lambda item: item[0][0], reverse=True):
        start[first:last] = text
    count = re.match(r"NETS (\d+) ;", start[header])
    if not count:
        sys.exit(f"eco_splice: unreadable line '{start[header].strip()}'")
    start[header] = f"NETS {int(count.group(1)) + len(added)} ;\n"

    if args.pin_order:
        reorder_pins(start, args.pin_order)

    with open(args.out, "w") as handle:
        handle.writelines(start)
    print(f"eco_splice: {len(replaced)} nets replaced and {len(added)} added in {args.out}")


if __name__ == "__main__":
    main()
