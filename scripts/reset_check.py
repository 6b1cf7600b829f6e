#!/usr/bin/env python3
# Reset check on netlists

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import netlist as nl
import simulation


def main():
    parser = argparse.ArgumentParser(description="Reset netlists from all-X and look for unknown outputs.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--work", required=True, help="folder for the simulation's files")
    parser.add_argument("--bench", default="tb/reset_xcheck_tb.sv")
    parser.add_argument("--simulate", help="simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    models = kit.cell_models() + kit.sram_models()
    period = simulation.clock_period_ns()
    print(f"reset check: clk period {period} ns", flush=True)
    results = []
    for path in arguments.netlists:
        name = os.path.splitext(os.path.basename(path))[0]
        print(f"reset check: {path}", flush=True)
        if not os.path.isfile(path):
            print(f"reset: missing netlist {path}")
            results.append((path, False, "missing netlist"))
            continue
        listing = simulation.prepare(path, arguments.work, f"reset_{name}", models, [arguments.bench])
        log_path = os.path.join(arguments.work, f"reset_{name}.log")
        status, verdict, lines = simulation.run(arguments.simulate, listing, "reset_xcheck_tb", f"+period_ns={period}", log_path,
                                                arguments.timeout, echo=("reset:", "BENCH"))
        passed = status == 0 and verdict == "BENCH PASS"
        if verdict is None:
            for line in lines[-10:]:
                print(f"  {line}")
        results.append((path, passed, verdict or f"no verdict, exit code {status}"))

    print("result:")
    for path, passed, verdict in results:
        print(f"  {'pass' if passed else 'fail'}  {path}: {verdict}")
    failed = [path for path, passed, _ in results if not passed]
    if failed:
        nl.fail(f"outputs unknown or run broken after reset on {', '.join(failed)}")
    print(f"PASS: every control and data output known after reset on {nl.plural(len(results), 'netlist')}")


if __name__ == "__main__":
    main()
