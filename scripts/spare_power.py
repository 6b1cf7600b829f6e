#!/usr/bin/env python3
# Power of the spare cells

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import netlist as nl
import simulation
from power_ratio import RATIO_LIMIT
from unit_power import number, read_design_groups, read_instances

HERE = os.path.dirname(os.path.abspath(__file__))
PREFIX = "spare_"
DOMAINS = ("clk", "hclk")
GROUPS = DOMAINS + ("revision",)
WINDOWS = ("workload", "idle")
MODULE_CELL = re.compile(r"^spare_(\d+)_\w+$")
MODULE_FLOP = re.compile(r"^spare_(\d+)_flop_(clk|hclk)_\d+$")
REVISION_TIE = re.compile(r"^spare_revision_\d+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL)")
TIE = re.compile(r"^TIE(HI|LO)x")
TOLERANCE = 0.005
# Release 1.2's standard-cell power over the same workload window, and the band asked of this release.
RELEASE_WORKLOAD_MW = 27.794
RELEASE_BAND = 2.0
CLOCK_HEADER = ["net", "net_f", "wire_f", "driver", "driver_density", "driver_origin",
                "load", "load_f", "load_density", "load_origin"]
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def plain(name):
    return name.replace("\\", "")


def cell_of(pin):
    return pin.rsplit("/", 1)[0]


def driven_net(nets, cell):
    return next(net for net, entry in nets.items() if cell_of(entry["driver"]) == cell)


def run_timer(template, environment, log_path, timeout):
    command = template.format(script=os.path.join(HERE, "unit_power.tcl"))
    print(f"spare power: {command}", flush=True)
    status, seconds = simulation.run_logged(command, log_path, timeout, ("power:", "POWER"), environment)
    print(f"spare power: timer finished in {seconds:.0f} s with exit code {status}", flush=True)
    return status


def read_clock_nets(path):
    """Clock nets by name: capacitance and wire capacitance in F, driver pin, its activity and the load pins."""
    nets = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != CLOCK_HEADER:
            nl.fail(f"{path}: unexpected header {header}")
        for count, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(CLOCK_HEADER):
                nl.fail(f"{path}:{count}: cannot read '{line.rstrip()}'")
            where = f"{path}:{count}"
            net, net_f, wire_f, driver, driver_density, driver_origin, load, load_f, load_density, load_origin = fields
            entry = nets.setdefault(net, {
                "capacitance": number(net_f, where), "wire": number(wire_f, where), "driver": plain(driver),
                "density": None if driver_density == "-" else number(driver_density, where),
                "origin": driver_origin, "loads": []})
            entry["loads"].append((plain(load), None if load_f == "-" else number(load_f, where),
                                   number(load_density, where), load_origin))
    return nets


def read_toggles(path, pins):
    """Changes between 0 and 1 of the given cell pins, and the window's length in s."""
    codes = collections.defaultdict(list)
    scopes = []
    scale = None
    source = open(path)
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(word for word in words[1:] if word != "$end")
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", text)
            if not match:
                nl.fail(f"{path}: cannot read the time scale '{text}'")
            scale = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(plain(words[2]))
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and len(scopes) == 2 and f"{scopes[1]}/{words[4]}" in pins:
            codes[words[3]].append(f"{scopes[1]}/{words[4]}")
        elif words[0] == "$enddefinitions":
            break
    if scale is None:
        nl.fail(f"{path}: no time scale in the header")
    missing = sorted(set(pins) - {pin for names in codes.values() for pin in names})
    if missing:
        nl.fail(f"{path}: {len(missing)} clock pins are not in the file, first {missing[0]}")

    values = dict.fromkeys(codes)
    toggles = collections.Counter()
    first = last = None
    for line in source:
        if line[0] == "#":
            last = int(line[1:])
            first = last if first is None else first
        elif line[0] in "01xzXZ" and line[1:-1] in codes:
            code = line[1:-1]
            if line[0] in "01" and values[code] in ("0", "1") and line[0] != values[code]:
                toggles[code] += 1
            values[code] = line[0]
    if first is None or last <= first:
        nl.fail(f"{path}: no time steps after the header")
    return {pin: toggles[code] for code, names in codes.items() for pin in names}, (last - first) * scale


def classify(power, design):
    """Group of every spare (clk, hclk or revision) and the set of spare flip-flops."""
    spares = sorted(name for name in power if name.startswith(PREFIX))
    if not spares:
        nl.fail(f"no instance named {PREFIX}* in {design}")
    domain_of = collections.defaultdict(set)
    for name in spares:
        match = MODULE_FLOP.match(name)
        if match:
            domain_of[match.group(1)].add(match.group(2))
        elif SEQUENTIAL.match(power[name][0]):
            nl.fail(f"spare flip-flop {name} is not named spare_NN_flop_DOMAIN_N")
    group_of = {}
    for name in spares:
        match = MODULE_CELL.match(name)
        if REVISION_TIE.match(name):
            if not TIE.match(power[name][0]):
                nl.fail(f"{name} is a {power[name][0]}, not a tie cell")
            group_of[name] = "revision"
        elif not match:
            nl.fail(f"cannot tell the module of spare {name}")
        elif len(domain_of.get(match.group(1), ())) != 1:
            nl.fail(f"spare module {match.group(1)} has flip-flops of {len(domain_of.get(match.group(1), ()))} "
                    f"clocks, so {name} has no clock domain")
        else:
            group_of[name] = next(iter(domain_of[match.group(1)]))
    flops = {name for name in spares if SEQUENTIAL.match(power[name][0])}
    for domain in DOMAINS:
        if not any(group_of[name] == domain for name in flops):
            nl.fail(f"no spare flip-flop on {domain}")
    return group_of, flops


def whole_clock_cells(nets, clock_pins, group_of, power):
    """Clock cells whose net reaches spare clock pins only, directly or through other such cells, by domain."""
    driven = {cell_of(entry["driver"]): net for net, entry in nets.items()}
    served = {}
    changed = True
    while changed:
        changed = False
        for cell, net in driven.items():
            if cell in served or cell not in power:
                continue
            below = set()
            for load, _, _, _ in nets[net]["loads"]:
                if load in clock_pins:
                    below.add(group_of[cell_of(load)])
                elif cell_of(load) in served:
                    below.add(served[cell_of(load)])
                else:
                    break
            else:
                if len(below) != 1:
                    nl.fail(f"clock cell {cell} drives spare flip-flops of both clocks")
                served[cell] = below.pop()
                changed = True
    return served


def measure(arguments, window, vcd):
    """Run the timer on one window, print the spares' table and return the block's and the spares' power in mW."""
    print(f"spare power: {window} window from {vcd}", flush=True)
    instances = os.path.join(arguments.work, f"{window}_instances.tsv")
    clock_table = os.path.join(arguments.work, f"{window}_clock_nets.tsv")
    for path in (instances, clock_table):
        if os.path.exists(path):
            os.remove(path)
    environment = {
        "POWER_LIBS": " ".join(kit.liberty("TT")),
        "POWER_LEFS": " ".join(kit.lefs()),
        "POWER_DESIGN": os.path.abspath(arguments.design),
        "POWER_SDC": os.path.abspath(arguments.sdc),
        "POWER_SPEF": os.path.abspath(arguments.spef),
        "POWER_VCD": os.path.abspath(vcd),
        "POWER_INSTANCES": os.path.abspath(instances),
        "POWER_CLOCK_PINS": f"{PREFIX}*/CLK",
        "POWER_CLOCK_NETS": os.path.abspath(clock_table),
    }
    log_path = os.path.join(arguments.work, f"{window}.log")
    status = run_timer(arguments.timer, environment, log_path, arguments.timeout)
    groups = read_design_groups(log_path)
    if status != 0 or groups is None or not os.path.isfile(instances) or not os.path.isfile(clock_table):
        nl.fail(f"the {window} power run gave no instance or clock net table (log {log_path})")
    for key in ("total_mw", "macro_mw"):
        if key not in groups:
            nl.fail(f"{log_path}: the POWER line has no {key}")
    power = {plain(name): figures for name, figures in read_instances(instances).items()}
    block = groups["total_mw"] - groups["macro_mw"]
    if block <= 0:
        nl.fail(f"the {window} window gives no standard-cell power")

    # Check the table against the timer's own total.
    cells_total = sum(1e3 * (internal + switching + leakage)
                      for master, internal, switching, leakage in power.values() if master not in kit.SRAMS)
    if abs(cells_total - block) > TOLERANCE * block:
        nl.fail(f"the {window} instances add up to {cells_total:.3f} mW, not the timer's {block:.3f} mW")

    # spares and the clock cells that serve them alone
    group_of, flops = classify(power, arguments.design)
    nets = read_clock_nets(clock_table)
    clock_pins = {f"{name}/CLK" for name in flops}
    loads = {load for entry in nets.values() for load, _, _, _ in entry["loads"]}
    if not clock_pins <= loads:
        nl.fail(f"{len(clock_pins - loads)} spare clock pins are on no clock net, first "
                f"{sorted(clock_pins - loads)[0]}")
    served = whole_clock_cells(nets, clock_pins, group_of, power)

    # On a shared net, charge the spares their pins' part of the driver's switching power.
    shared = collections.defaultdict(float)
    rates = []
    checked = {}
    for net, entry in nets.items():
        cell = cell_of(entry["driver"])
        if cell in served:
            checked[entry["driver"]] = (entry["density"], entry["origin"])
            continue
        parts = collections.defaultdict(float)
        for load, capacitance, density, origin in entry["loads"]:
            group = group_of[cell_of(load)] if load in clock_pins else served.get(cell_of(load))
            if group is None:
                continue
            if capacitance is None:
                nl.fail(f"the timer gives no capacitance for {load}")
            parts[group] += capacitance
            checked[load] = (density, origin)
        if not parts:
            continue
        if cell not in power or entry["density"] is None:
            nl.fail(f"clock net {net} has spare loads, but its driver {entry['driver']} has no power figure")
        if entry["capacitance"] <= 0:
            nl.fail(f"clock net {net} has no capacitance")
        checked[entry["driver"]] = (entry["density"], entry["origin"])
        switching = power[cell][2]
        if entry["density"] > 0:
            rates.append((switching / (entry["capacitance"] * entry["density"]), net))
        for group, capacitance in parts.items():
            shared[group] += switching * capacitance / entry["capacitance"]

    # The split by capacitance holds only where the timer's switching power goes as capacitance times toggle rate.
    if not rates:
        nl.fail(f"no shared clock net with spare loads toggles in the {window} window")
    rates.sort()
    middle = rates[len(rates) // 2][0]
    for rate, net in rates:
        if abs(rate - middle) > 0.01 * middle:
            nl.fail(f"switching power over capacitance and toggle rate is {rate:.4g} V2 on clock net {net} and "
                    f"{middle:.4g} V2 on the others, so its power cannot be split by capacitance")

    # Check the timer's activity of these pins against the window's own toggles.
    toggles, length = read_toggles(vcd, set(checked))
    for pin, (density, origin) in sorted(checked.items()):
        if origin not in ("clock", "vcd") or density is None:
            nl.fail(f"the activity of {pin} comes from '{origin}', neither from the window nor from its clock")
        expected = density * length
        if abs(toggles[pin] - expected) > max(2.0, 0.01 * expected):
            nl.fail(f"{pin} toggles {toggles[pin]} times in the {window} window, the timer counts {expected:.0f}")
    print(f"spare power: {len(checked)} clock pins toggle as the timer counts over {1e9 * length:.1f} ns; on "
          f"{len(rates)} shared clock nets switching power over capacitance and toggle rate is {middle:.4f} V2",
          flush=True)

    # sums by group in uW
    rows = {group: collections.defaultdict(float) for group in GROUPS}
    modules = collections.defaultdict(set)
    for name, group in group_of.items():
        master, internal, switching, leakage = power[name]
        row = rows[group]
        row["cells"] += 1
        match = MODULE_CELL.match(name)
        if match:
            modules[group].add(match.group(1))
        if name in flops:
            row["flops"] += 1
            row["flop internal"] += 1e6 * internal
            row["other"] += 1e6 * switching
            row["flop leakage"] += 1e6 * leakage
        elif TIE.match(master):
            row["tie leakage"] += 1e6 * leakage
            row["other"] += 1e6 * (internal + switching)
        else:
            row["gate leakage"] += 1e6 * leakage
            row["other"] += 1e6 * (internal + switching)
    for group, value in shared.items():
        rows[group]["pins"] += 1e6 * value
    for cell, group in served.items():
        rows[group]["tree cells"] += 1
        rows[group]["tree"] += 1e6 * sum(power[cell][1:])

    # table
    print(f"spare power: {window} window, uW at TT on extracted parasitics, to four significant digits")
    print("  clock: the spare flip-flops' internal power (flop int); the part by capacitance of the switching power "
          "of shared clock nets that the spare CLK pins and the own tree's inputs take (pins); all power of the clock "
          "cells that drive spares only, with the wire of their nets (own tree)")
    print("  not counted: the wire of shared clock nets and the internal power of their drivers and of the tree "
          "above them")
    print("  leakage (lk) of the spare gates, ties and flip-flops; other is the dynamic power of the gates and ties "
          "and the switching power of the flip-flops' outputs")
    columns = (("flop int", "flop internal", True), ("pins", "pins", True), ("own tree", "tree", True),
               ("clock", "clock", True), ("gates lk", "gate leakage", True), ("ties lk", "tie leakage", False),
               ("flops lk", "flop leakage", True), ("other", "other", False), ("total", "total", False))
    print(f"{'group':9s} {'modules':>7s} {'cells':>5s} {'flops':>5s} "
          + " ".join(f"{title:>9s}" for title, _, _ in columns) + f" {'share':>7s}")
    for row in rows.values():
        row["clock"] = row["flop internal"] + row["pins"] + row["tree"]
        row["total"] = sum(row[key] for key in ("clock", "gate leakage", "tie leakage", "flop leakage", "other"))
    rows["all"] = {key: sum(row[key] for row in rows.values()) for _, key, _ in columns}
    modules["all"] = set().union(*modules.values())
    rows["all"].update(cells=len(group_of), flops=len(flops))
    for group, row in rows.items():
        clocked = group != "revision"
        figures = " ".join(f"{row[key]:9.4g}" if clocked or not only_clocked else f"{'-':>9s}"
                           for _, key, only_clocked in columns)
        print(f"{group:9s} {len(modules[group]) if clocked else '-':>7} {int(row['cells']):5d} "
              f"{int(row['flops']) if clocked else '-':>5} {figures} {100 * row['total'] / (1e3 * block):6.3g}%")
    for cell, group in sorted(served.items()):
        net = nets[driven_net(nets, cell)]
        count = sum(1 for load, _, _, _ in net["loads"] if load in clock_pins)
        print(f"spare power: own tree {cell} ({power[cell][0]}, {group}) drives {count} spare flip-flops and nothing "
              f"else, {1e6 * sum(power[cell][1:]):.4g} uW, on {1e15 * net['capacitance']:.2f} fF of which "
              f"{1e15 * net['wire']:.2f} fF wire")
    print(f"spare power: block standard cells {block:.3f} mW in the {window} window, the instances add up to "
          f"{cells_total:.3f} mW", flush=True)
    totals = {group: rows[group]["total"] / 1e3 for group in GROUPS}
    spares = rows["all"]["total"] / 1e3
    return {"block": block, "spares": spares, "groups": totals}


def main():
    parser = argparse.ArgumentParser(description="Clock power, leakage and share of the spare cells, busy and idle.")
    parser.add_argument("--design", required=True, help="routed database, or a DEF of it")
    parser.add_argument("--spef", required=True, help="extracted parasitics of that design")
    parser.add_argument("--workload-vcd", required=True, help="pin activity of the sustained workload window")
    parser.add_argument("--idle-vcd", required=True, help="pin activity of the idle window")
    parser.add_argument("--timer", required=True, help="timer command with {script}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    activity = {"workload": arguments.workload_vcd, "idle": arguments.idle_vcd}
    for path in (arguments.design, arguments.spef, arguments.sdc, *activity.values()):
        if not os.path.isfile(path):
            nl.fail(f"missing file {path}")
    os.makedirs(arguments.work, exist_ok=True)
    print(f"spare power: {arguments.design}, parasitics {arguments.spef}", flush=True)
    results = {window: measure(arguments, window, activity[window]) for window in WINDOWS}

    # shares of both windows
    print("spare power: shares of the block's standard-cell power")
    print(f"{'window':9s} {'block mW':>8s} {'spares uW':>9s} {'share':>7s} "
          + " ".join(f"{group + ' uW':>12s} {'share':>7s}" for group in GROUPS))
    for window, result in results.items():
        block = result["block"]
        print(f"{window:9s} {block:8.3f} {1e3 * result['spares']:9.4g} {100 * result['spares'] / block:6.3f}% "
              + " ".join(f"{1e3 * result['groups'][group]:12.4g} {100 * result['groups'][group] / block:6.3g}%"
                         for group in GROUPS))
    workload, idle = results["workload"], results["idle"]
    ratio = 100 * idle["block"] / workload["block"]
    points = 100 * idle["spares"] / workload["block"]
    print(f"spare power: idle ratio {ratio:.2f}% (at most {RATIO_LIMIT:.0f}%), of which the spares' idle power "
          f"gives {points:.2f} points")
    change = 100 * (workload["block"] - RELEASE_WORKLOAD_MW) / RELEASE_WORKLOAD_MW
    band = "within" if abs(change) <= RELEASE_BAND else "outside"
    print(f"spare power: workload {workload['block']:.3f} mW, {change:+.2f}% against release 1.2's "
          f"{RELEASE_WORKLOAD_MW:.3f} mW, {band} the {RELEASE_BAND:.0f}% band")
    print(f"spare power: the spares take {100 * workload['spares'] / workload['block']:.3f}% of the workload's and "
          f"{100 * idle['spares'] / idle['block']:.3f}% of the idle window's standard-cell power")


if __name__ == "__main__":
    main()
