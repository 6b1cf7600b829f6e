#!/usr/bin/env python3
"""Frozen exceptions and crossings of a changed block against its change"""

# The sign-off configuration of a changed block names the nets that the change touches, and the spare flip-flop that
# launches each new crossing. Both must be those that the change script wrote, so that the frozen check holds every
# other net and the crossing check finds the new synchronizer.

import argparse
import sys
import tomllib


def fail(message):
    print(f"eco config check: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration of the changed block")
    parser.add_argument("--nets", required=True, help="nets that the change touched, one a line")
    parser.add_argument("--spares", required=True, help="list of the used spares")
    parser.add_argument("--crossing", action="append", default=[], help="register whose spare launches a crossing")
    args = parser.parse_args()

    try:
        config = tomllib.load(open(args.config, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.config}: {error}")
    touched = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
    if not touched:
        fail(f"{args.nets} names no net")

    # frozen exceptions
    frozen = config.get("frozen")
    if not frozen or "except" not in frozen or "layers" not in frozen:
        fail(f"{args.config} has no [frozen] table with layers and except")
    listed = frozen["except"]
    missing = sorted(set(touched) - set(listed))
    extra = sorted(set(listed) - set(touched))
    for name in missing:
        print(f"eco config check: net {name} is touched but not excepted")
    for name in extra:
        print(f"eco config check: net {name} is excepted but not touched")
    for name in touched:
        if name not in frozen.get("reason", ""):
            print(f"eco config check: net {name} has no purpose in the reason")
            missing.append(name)
    if missing or extra:
        fail(f"the frozen exceptions of {args.config} differ from the nets in {args.nets}")
    print(f"eco config check: {len(touched)} touched nets excepted, each with its purpose")

    # crossings launched by used spares
    spares = {}
    for line in open(args.spares):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) != 3:
            continue
        spares[fields[1]] = fields[0]
    sources = [name for crossing in config.get("crossing", []) for name in crossing.get("from", [])]
    for register in args.crossing:
        if register not in spares:
            fail(f"register {register} has no spare in {args.spares}")
        if spares[register] not in sources:
            fail(f"no crossing of {args.config} starts at {spares[register]}, the spare of {register}")
        print(f"eco config check: crossing from {spares[register]} ({register}) listed")
    print("eco config check: PASS")


if __name__ == "__main__":
    main()
