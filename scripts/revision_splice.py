#!/usr/bin/env python3
"""Splice routed nets into a DEF"""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def net_blocks(lines):
    """Map each net of the NETS section to the index range of its statement."""
    blocks = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        if start is None:
            match = NET_START.match(line)
            if not match:
                continue
            start, name = index, match.group(1)
        if line.rstrip().endswith(";"):
            blocks[name] = (start, index + 1)
            start = None
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF whose wiring is kept")
    parser.add_argument("--routed", required=True, help="DEF that holds the rerouted nets")
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("nets", nargs="*", help="nets as the DEF names them")
    args = parser.parse_args()

    with open(args.start) as handle:
        start = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    start_blocks = net_blocks(start)
    routed_blocks = net_blocks(routed)

    # replace the nets from the end, so that earlier ranges stay valid
    replaced = []
    for name in args.nets:
        if name not in start_blocks:
            sys.exit(f"revision_splice: net {name} is not in {args.start}")
        if name not in routed_blocks:
            sys.exit(f"revision_splice: net {name} is not in {args.routed}")
        first, last = routed_blocks[name]
        text = routed[first:last]
        if not any("ROUTED" in line for line in text):
            sys.exit(f"revision_splice: net {name} has no wiring in {args.routed}")
        replaced.append((start_blocks[name], text))
    for (first, last), text in sorted(replaced, key=lambda item: item[0][0], reverse=True):
        start[first:last] = text

    with open(args.out, "w") as handle:
        handle.writelines(start)
    for name in args.nets:
        first, last = routed_blocks[name]
        print(f"revision_splice: {name}: {start_blocks[name][1] - start_blocks[name][0]} lines replaced by {last - first}")


if __name__ == "__main__":
    main()
