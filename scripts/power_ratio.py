#!/usr/bin/env python3
# Idle to workload power ratio

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import netlist as nl
import simulation

RATIO_LIMIT = 15.0
MIN_ANNOTATED = 99.0
HERE = os.path.dirname(os.path.abspath(__file__))


def window_cycles(lines):
    for line in lines:
        match = re.match(r"power: window closes at \S+ ns after (\d+) clk cycles", line)
        if match:
            return int(match.group(1))
    return None


def run_timer(template, environment, log_path, timeout):
    command = template.format(script=os.path.join(HERE, "power.tcl"))
    print(f"power: {command}", flush=True)
    status, seconds = simulation.run_logged(command, log_path, timeout, ("power:", "POWER"), environment)
    print(f"power: finished in {seconds:.0f} s with exit code {status}", flush=True)
    return status


def read_power(log_path):
    figures = {}
    annotated = {}
    pending = None
    for line in open(log_path):
        match = re.match(r"power: activity of (\w+) from", line)
        if match:
            pending = match.group(1)
        match = re.match(r"(vcd|unannotated)\s+(\d+)$", line.strip())
        if match and pending:
            annotated.setdefault(pending, {})[match.group(1)] = int(match.group(2))
        if line.startswith("POWER "):
            words = line.split()
            values = dict(zip(words[2::2], (float(value) for value in words[3::2])))
            figures[words[1]] = values
    return figures, annotated


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power while idle against the sustained workload.")
    parser.add_argument("--netlist", required=True, help="netlist to simulate")
    parser.add_argument("--design", required=True, help="database or DEF that the power comes from")
    parser.add_argument("--routed", action="store_true", help="the design is routed: extract its parasitics")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--timer", required=True, help="timer command with {script}")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    stage = "routed database, extracted parasitics" if arguments.routed else \
        "placed database, parasitics estimated from placement (the specification asks for the routed one)"
    print(f"power ratio: {arguments.design} ({stage})", flush=True)
    for path in (arguments.netlist, arguments.design, arguments.sdc):
        if not os.path.isfile(path):
            nl.fail(f"missing file {path}")
    os.makedirs(arguments.work, exist_ok=True)
    models = kit.cell_models() + ["tb/fakeram_models.sv"]

    # simulate the workload, then an idle window of the same length, both at the design's clk period
    period = simulation.clock_period_ns()
    print(f"power ratio: clk period {period} ns", flush=True)
    listing = simulation.prepare(arguments.netlist, arguments.work, "power_workload", models,
                                 ["tb/honshu_shd_tb.sv", "tb/power_workload_tb.sv"])
    workload_vcd = os.path.join(arguments.work, "workload_nets.vcd")
    status, verdict, lines = simulation.run(arguments.simulate, listing, "power_workload_tb",
                                            f"+test=workload +vcd={workload_vcd} +period_ns={period}",
                                            os.path.join(arguments.work, "power_workload.log"), arguments.timeout,
                                            echo=("power:", "BENCH", "FIGURE"))
    cycles = window_cycles(lines)
    if status != 0 or verdict != "BENCH PASS" or cycles is None:
        nl.fail("the workload run did not complete its window")

    listing = simulation.prepare(arguments.netlist, arguments.work, "power_idle", models, ["tb/power_idle_tb.sv"])
    idle_vcd = os.path.join(arguments.work, "idle_nets.vcd")
    status, verdict, lines = simulation.run(arguments.simulate, listing, "power_idle_tb",
                                            f"+vcd={idle_vcd} +cycles={cycles} +period_ns={period}",
                                            os.path.join(arguments.work, "power_idle.log"), arguments.timeout,
                                            echo=("power:", "BENCH"))
    if status != 0 or verdict != "BENCH PASS" or window_cycles(lines) != cycles:
        nl.fail("the idle run did not complete its window")

    # give each cell pin its net's activity
    activity = []
    for name, source, scope in (("workload", workload_vcd, "power_workload_tb.bench.dut"),
                                ("idle", idle_vcd, "power_idle_tb.dut")):
        target = os.path.join(arguments.work, f"{name}_pins.vcd")
        command = [sys.executable, os.path.join(HERE, "vcd_pins.py"), arguments.netlist, source, target,
                   "--scope", scope]
        if subprocess.run(command).returncode != 0:
            nl.fail(f"the {name} activity could not be mapped to pins")
        activity += [name, os.path.abspath(target)]

    # standard-cell power of both windows
    environment = {
        "POWER_LIBS": " ".join(kit.liberty("TT")),
        "POWER_LEFS": " ".join(kit.lefs()),
        "POWER_DESIGN": os.path.abspath(arguments.design),
        "POWER_SDC": os.path.abspath(arguments.sdc),
        "POWER_PARASITICS": "extracted" if arguments.routed else "estimated",
        "POWER_ACTIVITY": " ".join(activity),
        "PLATFORM_DIR": kit.PLATFORM,
        "LAYER_PARASITICS_FILE": os.path.abspath("flow/setrc.tcl"),
        "POWER_WORK": os.path.abspath(arguments.work),
    }
    log_path = os.path.join(arguments.work, "power.log")
    status = run_timer(arguments.timer, environment, log_path, arguments.timeout)
    figures, annotated = read_power(log_path)
    if status != 0 or set(figures) != {"workload", "idle"}:
        nl.fail(f"the power run gave no figures for both windows (log {log_path})")

    cells = {}
    for name in ("workload", "idle"):
        counts = annotated.get(name, {})
        total_pins = counts.get("vcd", 0) + counts.get("unannotated", 0)
        share = 100.0 * counts.get("vcd", 0) / total_pins if total_pins else 0.0
        print(f"power: {name} activity on {share:.2f}% of {total_pins} pins")
        if share < MIN_ANNOTATED:
            nl.fail(f"only {share:.2f}% of pins have {name} activity, at least {MIN_ANNOTATED}% needed")
        cells[name] = figures[name]["total_mw"] - figures[name]["macro_mw"]
    if cells["workload"] <= 0:
        nl.fail("the workload gives no standard-cell power")

    ratio = 100.0 * cells["idle"] / cells["workload"]
    print(f"{'window':10s} {'cycles':>7s} {'cells mW':>9s} {'seq mW':>8s} {'comb mW':>8s} {'clock mW':>9s} "
          f"{'SRAM mW':>8s}")
    for name in ("workload", "idle"):
        values = figures[name]
        print(f"{name:10s} {cycles:7d} {cells[name]:9.3f} {values['sequential_mw']:8.3f} "
              f"{values['combinational_mw']:8.3f} {values['clock_mw']:9.3f} {values['macro_mw']:8.3f}")
    summary = (f"idle {cells['idle']:.3f} mW, workload {cells['workload']:.3f} mW, ratio {ratio:.1f}% "
               f"(at most {RATIO_LIMIT:.0f}%), {stage}")
    if ratio > RATIO_LIMIT:
        nl.fail(summary)
    print(f"PASS: {summary}")


if __name__ == "__main__":
    main()
