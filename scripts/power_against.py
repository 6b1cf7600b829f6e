#!/usr/bin/env python3
"""Standard-cell power of a changed block against its base's, from the power ratio's log"""

# A change in metal from the spares must leave the power of both windows of the power ratio check close to the
# base's. This reads the log that the power ratio check wrote for the changed block, takes each window's
# standard-cell power (the total less the SRAMs) as that check does, and compares it with the base's figures.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
from power_ratio import read_power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="power.log of the power ratio check")
    parser.add_argument("--workload", type=float, required=True, help="the base's workload standard-cell power, mW")
    parser.add_argument("--idle", type=float, required=True, help="the base's idle standard-cell power, mW")
    parser.add_argument("--within", type=float, required=True, help="largest difference allowed, percent")
    arguments = parser.parse_args()

    print(f"power against base: {arguments.log}")
    if not os.path.isfile(arguments.log):
        nl.fail(f"missing file {arguments.log}")
    figures, _ = read_power(arguments.log)
    if set(figures) != {"workload", "idle"}:
        nl.fail(f"{arguments.log} gives no figures for both windows")
    failed = []
    for name, base in (("workload", arguments.workload), ("idle", arguments.idle)):
        values = figures[name]
        if "total_mw" not in values or "macro_mw" not in values:
            nl.fail(f"{arguments.log} gives no total or SRAM power for the {name} window")
        cells = values["total_mw"] - values["macro_mw"]
        change = 100.0 * (cells - base) / base
        print(f"power against base: {name} {cells:.3f} mW against {base:.3f} mW, {change:+.2f}%")
        if abs(change) > arguments.within:
            failed.append(f"{name} {cells:.3f} mW differs from the base's {base:.3f} mW by {change:+.2f}%, "
                          f"more than {arguments.within:g}%")
    if failed:
        nl.fail("; ".join(failed))
    print(f"PASS: workload and idle standard-cell power within {arguments.within:g}% of the base's")


if __name__ == "__main__":
    main()
