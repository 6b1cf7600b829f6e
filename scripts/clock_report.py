#!/usr/bin/env python3
# Clock tree report

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import netlist as nl
import simulation

HERE = os.path.dirname(os.path.abspath(__file__))
CLOCKS = ("clk", "hclk")
CORNERS = ("SS", "FF")


def read_lines(log_path, tag):
    found = []
    for line in open(log_path):
        if line.startswith(tag + " "):
            words = line.split()
            values = {}
            for key, value in zip(words[2::2], words[3::2]):
                values[key] = value
            found.append((words[1], values))
    return found


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at the flip-flops per clock and corner.")
    parser.add_argument("--design", required=True, help="database with a built clock tree")
    parser.add_argument("--placed", required=True, help="placed database for the utilization")
    parser.add_argument("--routed", action="store_true", help="the design is routed: extract its parasitics")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="timer command with {script}")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    print(f"clock report: {arguments.design}", flush=True)
    for path in (arguments.design, arguments.placed, arguments.sdc):
        if not os.path.isfile(path):
            nl.fail(f"missing file {path}")
    os.makedirs(arguments.work, exist_ok=True)

    failures = []
    rows = []
    for corner in CORNERS:
        environment = {
            "CLOCK_LIBS": " ".join(kit.liberty(corner)),
            "CLOCK_LEFS": " ".join(kit.lefs()),
            "CLOCK_DESIGN": os.path.abspath(arguments.design),
            "CLOCK_SDC": os.path.abspath(arguments.sdc),
            "CLOCK_CORNER": corner,
            "CLOCK_PARASITICS": "extracted" if arguments.routed else "estimated",
            "PLATFORM_DIR": kit.PLATFORM,
            "LAYER_PARASITICS_FILE": os.path.abspath("flow/setrc.tcl"),
            "CLOCK_WORK": os.path.abspath(arguments.work),
        }
        log_path = os.path.join(arguments.work, f"clock_{corner}.log")
        command = arguments.timer.format(script=os.path.join(HERE, "clock_report.tcl"))
        print(f"clock: {corner}: {command}", flush=True)
        status, seconds = simulation.run_logged(command, log_path, arguments.timeout, ("clock:",), environment)
        print(f"clock: {corner} finished in {seconds:.0f} s with exit code {status}", flush=True)
        found = dict(read_lines(log_path, "CLOCK"))
        flops = None
        for line in open(log_path):
            if line.startswith("clock: ") and "flip-flops in the design" in line:
                flops = int(line.split()[1])
        if status != 0 or flops is None:
            failures.append(f"{corner}: the timing run failed (log {log_path})")
            for line in open(log_path):
                if line.startswith(("Error", "[ERROR")):
                    failures.append(f"{corner}: {line.strip()}")
            continue
        unbuffered = {}
        for clock, values in read_lines(log_path, "UNBUFFERED"):
            unbuffered.setdefault(clock, []).append(values["instance"])
        sinks = 0
        for clock in CLOCKS:
            values = found.get(clock)
            if values is None or int(values["sinks"]) == 0:
                failures.append(f"{corner}: no flip-flop on {clock}")
                continue
            sinks += int(values["sinks"])
            if int(values["missing"]):
                failures.append(f"{corner}: {nl.plural(int(values['missing']), 'flip-flop')} on {clock} without a clock arrival")
            if int(values["buffers"]) == 0:
                failures.append(f"{corner}: {clock} has no clock tree")
            elif int(values["unbuffered"]):
                names = ", ".join(unbuffered.get(clock, []))
                count = nl.plural(int(values["unbuffered"]), "flip-flop")
                failures.append(f"{corner}: {count} on {clock} straight on the port, with no buffer above "
                                f"({names or 'not named'})")
            rows.append((clock, corner, values))
        if sinks != flops:
            failures.append(f"{corner}: {sinks} flip-flops on clk and hclk, {flops} in the design")

    # utilization of the placed design
    log_path = os.path.join(arguments.work, "utilization.log")
    command = arguments.timer.format(script=os.path.join(HERE, "utilization.tcl"))
    status, _ = simulation.run_logged(command, log_path, arguments.timeout, ("UTILIZATION",),
                                      {"UTILIZATION_DESIGN": os.path.abspath(arguments.placed)})
    utilization = read_lines(log_path, "UTILIZATION")
    if status != 0 or not utilization:
        failures.append(f"the utilization run failed (log {log_path})")

    print(f"{'clock':6s} {'corner':6s} {'sinks':>6s} {'min ps':>8s} {'mean ps':>8s} {'max ps':>8s} {'skew ps':>8s} "
          f"{'buffers':>8s} {'levels':>7s}")
    for clock, corner, values in sorted(rows):
        print(f"{clock:6s} {corner:6s} {values['sinks']:>6s} {float(values['min_ps']):8.1f} "
              f"{float(values['mean_ps']):8.1f} {float(values['max_ps']):8.1f} {float(values['skew_ps']):8.1f} "
              f"{values['buffers']:>8s} {values['levels']:>7s}")
    if utilization:
        values = utilization[0][1]
        print(f"utilization of {arguments.placed}: {float(values['percent']):.1f}% "
              f"({values['cells']} cells {float(values['cells_um2']):.0f} um2, {values['taps']} taps "
              f"{float(values['taps_um2']):.0f} um2, {values['macros']} macros {float(values['macros_um2']):.0f} um2, "
              f"core {float(values['core_um2']):.0f} um2)")

    for failure in failures:
        print(f"result: {failure}")
    if failures:
        nl.fail(f"clock report on {arguments.design}")
    print(f"PASS: clock trees of {', '.join(CLOCKS)} reach every flip-flop at {' and '.join(CORNERS)} on {arguments.design}")


if __name__ == "__main__":
    main()
