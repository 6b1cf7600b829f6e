#!/usr/bin/env python3
# Power by unit

import argparse
import collections
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import layout_def
import netlist as nl
import unit_picture

HERE = os.path.dirname(os.path.abspath(__file__))
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
STORE_ENTRIES = re.compile(r"u_front_end\.g_decoder\[\d\]\.u_decoder\."
                           r"(store_values\b|store_nonzero\b|g_store\[\d\]\.g_entry\[\d+\]\.)")
LINE_SLOTS = re.compile(r"u_front_end\.g_decoder\[\d\]\.u_decoder\.(active|staged)_(low|high)_(data|valid)\b")
LANE_WORDS = re.compile(r"u_back_end\.u_lane_array\.words\b")
TOLERANCE = 0.005

# Report units: the unit picture's, with the decoders and their stores split further.
REPORT_UNITS = (
    "record intake and loaders", "residual ring and fetch", "decoder windows and codes", "decoder line slots",
    "residual store entries", "residual read path", "store record words and status", "sequencer",
    "basis evaluator", "lane codebook words", "lanes", "color queue", "registers and bridge", "clock tree and reset", "not traced", "fill, taps and decaps",
)


def run_timer(template, environment, log_path, timeout):
    command = template.format(script=os.path.join(HERE, "unit_power.tcl"))
    print(f"unit power: {command}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                env={**os.environ, **environment})
    print(f"unit power: timer finished with exit code {result.returncode}", flush=True)
    return result.returncode


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        nl.fail(f"{where}: cannot read '{text}' as a power figure")
    return value


def read_design_groups(log_path):
    for count, line in enumerate(open(log_path), start=1):
        if line.startswith("POWER "):
            words = line.split()
            if len(words) % 2 != 1:
                nl.fail(f"{log_path}:{count}: cannot read '{line.strip()}'")
            return {key: number(value, f"{log_path}:{count}") for key, value in zip(words[1::2], words[2::2])}
    return None


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "internal_w", "switching_w", "leakage_w"]:
            nl.fail(f"{path}: unexpected header {header}")
        for count, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                nl.fail(f"{path}:{count}: cannot read '{line.rstrip()}'")
            name, master, *figures = fields
            power[name] = (master, *(number(value, f"{path}:{count}") for value in figures))
    return power


def forward_cone(starts, drivers, sinks, outputs, sequential):
    """Combinational cells reached from the outputs of the start cells, stopping at registers."""
    reached = set()
    queue = collections.deque(starts)
    while queue:
        index = queue.popleft()
        for number in outputs[index]:
            for load in sinks[number]:
                if load not in reached and not sequential[load]:
                    reached.add(load)
                    queue.append(load)
    return reached


def backward_cone(ends, drivers, inputs, sequential):
    """Combinational cells that feed the end cells, stopping at registers."""
    reached = set()
    queue = collections.deque(ends)
    while queue:
        index = queue.popleft()
        for number in inputs[index]:
            driver = drivers[number]
            if driver is not None and driver not in reached and not sequential[driver]:
                reached.add(driver)
                queue.append(driver)
    return reached


def connectivity(design, masters, cells):
    """Nets as driver and loads over the logic cells, with every load kept, and the clock nets."""
    index_of = {component.name: index for index, component in enumerate(cells)}
    drivers, sinks = [], []
    outputs = [[] for _ in cells]
    inputs = [[] for _ in cells]
    clock_nets = set()
    for net, pins in design.connections.items():
        driver = None
        loads = []
        clock = net.startswith("clknet_") or net in ("clk", "hclk")
        for instance, pin in pins:
            index = index_of.get(instance)
            if index is None:
                continue
            direction = masters[cells[index].master].directions.get(pin)
            if direction == "OUTPUT":
                driver = index
                if pin == "GCLK":
                    clock = True
            else:
                loads.append((index, pin))
                if pin in ("CLK", "clk"):
                    clock = True
        number = len(drivers)
        drivers.append(driver)
        sinks.append([index for index, pin in loads if pin not in ("CLK", "clk")])
        if driver is not None:
            outputs[driver].append(number)
        for index, pin in loads:
            if pin not in ("CLK", "clk"):
                inputs[index].append(number)
        if clock:
            clock_nets.add(number)
    return drivers, sinks, outputs, inputs, clock_nets, index_of


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of one activity window by unit and group.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the cells' connections")
    parser.add_argument("--design", required=True, help="routed database that the power comes from")
    parser.add_argument("--spef", required=True, help="extracted parasitics of that database")
    parser.add_argument("--vcd", required=True, help="pin activity of the window")
    parser.add_argument("--timer", required=True, help="timer command with {script}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--title", default="workload window")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.design, arguments.spef, arguments.vcd, arguments.sdc):
        if not os.path.isfile(path):
            nl.fail(f"missing file {path}")
    os.makedirs(arguments.work, exist_ok=True)

    # power of every instance in the window
    table = os.path.join(arguments.work, "instances.tsv")
    environment = {
        "POWER_LIBS": " ".join(kit.liberty("TT")),
        "POWER_DESIGN": os.path.abspath(arguments.design),
        "POWER_SDC": os.path.abspath(arguments.sdc),
        "POWER_SPEF": os.path.abspath(arguments.spef),
        "POWER_VCD": os.path.abspath(arguments.vcd),
        "POWER_INSTANCES": os.path.abspath(table),
    }
    log_path = os.path.join(arguments.work, "unit_power.log")
    status = run_timer(arguments.timer, environment, log_path, arguments.timeout)
    groups = read_design_groups(log_path)
    if status != 0 or groups is None or not os.path.isfile(table):
        nl.fail(f"the power run gave no instance table (log {log_path})")
    power = read_instances(table)

    # units of the logic cells, as in the unit picture
    print(f"unit power: reading {arguments.def_file}", flush=True)
    masters = layout_def.read_lefs(kit.lefs())
    design = layout_def.read_def(arguments.def_file)
    cells = [component for component in design.components
             if component.master not in kit.SRAMS and not nl.PHYSICAL_ONLY.match(component.master)]
    picture_units = unit_picture.trace_units(design, masters, cells)
    names = [name for name, _, _ in unit_picture.GROUPS]
    units = [names[value] for value in picture_units]

    # split the decoders: line slots, store entries, their read path, record words
    drivers, sinks, outputs, inputs, clock_nets, index_of = connectivity(design, masters, cells)
    sequential = [bool(SEQUENTIAL.match(component.master)) for component in cells]
    entries = [index for index, component in enumerate(cells) if STORE_ENTRIES.match(component.name)]
    words = [index for index, component in enumerate(cells) if LANE_WORDS.match(component.name)]
    if not entries or not words:
        nl.fail(f"found {len(entries)} store entry and {len(words)} lane word registers by name")
    # The read path leaves the entries and meets no codebook word, and feeds no entry back.
    read_path = forward_cone(entries, drivers, sinks, outputs, sequential) \
        - forward_cone(words, drivers, sinks, outputs, sequential) \
        - backward_cone(entries, drivers, inputs, sequential)
    for index, component in enumerate(cells):
        if units[index] == "decoder residual stores":
            units[index] = "residual store entries" if not sequential[index] or STORE_ENTRIES.match(component.name) \
                else "store record words and status"
        elif units[index] == "decoder windows and codes" and LINE_SLOTS.match(component.name):
            units[index] = "decoder line slots"
        elif units[index] == "lanes" and LANE_WORDS.match(component.name):
            units[index] = "lane codebook words"
    for index in read_path:
        units[index] = "residual read path"
    print(f"unit power: {len(entries)} store entry registers, {len(read_path)} cells on their read path",
          flush=True)

    # Charge each clock-network cell to the units of the registers below it.
    clock_cells = {drivers[number] for number in clock_nets if drivers[number] is not None}
    clock_cells = {index for index in clock_cells if not SEQUENTIAL.match(cells[index].master)
                   or cells[index].master.startswith("ICG")}
    leaf_units = {}

    clock_loads = collections.defaultdict(list)
    for net, pins in design.connections.items():
        driver = None
        loads = []
        for instance, pin in pins:
            index = index_of.get(instance)
            if index is None:
                continue
            if masters[cells[index].master].directions.get(pin) == "OUTPUT":
                driver = index
            elif pin in ("CLK", "clk", "A") or cells[index].master.startswith("ICG"):
                loads.append((index, pin))
        if driver in clock_cells:
            clock_loads[driver] = loads

    def share(index, seen):
        if index in leaf_units and leaf_units[index]:
            return leaf_units[index]
        counts = collections.Counter()
        for load, pin in clock_loads.get(index, []):
            if load in clock_cells and load not in seen and pin in ("A", "CLK"):
                counts.update(share(load, seen | {load}))
            elif pin in ("CLK", "clk") and load not in clock_cells:
                counts[units[load]] += 1
        leaf_units[index] = counts
        return counts

    # sum by unit and group
    table_rows = collections.defaultdict(lambda: collections.defaultdict(float))
    missing = 0
    for index, component in enumerate(cells):
        record = power.get(component.name)
        if record is None:
            missing += 1
            continue
        _, internal, switching, leakage = record
        dynamic = 1e3 * (internal + switching)
        if index in clock_cells:
            counts = share(index, {index})
            total = sum(counts.values())
            for unit, count in (counts.items() if total else [(units[index], 1)]):
                table_rows[unit]["clock"] += dynamic * count / (total or 1)
        elif sequential[index]:
            table_rows[units[index]]["sequential"] += dynamic
        else:
            table_rows[units[index]]["combinational"] += dynamic
        table_rows[units[index]]["leakage"] += 1e3 * leakage
        table_rows[units[index]]["cells"] += 1
        if sequential[index] and index not in clock_cells:
            table_rows[units[index]]["registers"] += 1
    if missing:
        nl.fail(f"{missing} logic cells of the DEF have no power figure")
    logic = {component.name for component in cells}
    for name, (master, internal, switching, leakage) in power.items():
        if name not in logic and master not in kit.SRAMS:
            row = table_rows["fill, taps and decaps"]
            row["combinational"] += 1e3 * (internal + switching)
            row["leakage"] += 1e3 * leakage

    # Check the sums against the timer's own groups.
    sums = {group: sum(row[group] for row in table_rows.values())
            for group in ("clock", "sequential", "combinational", "leakage")}
    cells_total = sum(sums.values())
    expected = groups["total_mw"] - groups["macro_mw"]
    print(f"unit power: instance sum {cells_total:.3f} mW, timer's standard-cell total {expected:.3f} mW")
    if abs(cells_total - expected) > TOLERANCE * expected:
        nl.fail(f"the instances add up to {cells_total:.3f} mW, not the timer's {expected:.3f} mW")

    # table
    header = f"{'unit':32s} {'cells':>6s} {'regs':>6s} {'clock':>7s} {'seq':>7s} {'comb':>7s} {'leak':>6s} {'total':>7s}"
    print(f"unit power: {arguments.title}, mW at TT, extracted parasitics; clock is the tree and gates charged "
          f"to the registers below them, leakage of every cell is in its own column")
    print(header)
    for unit in REPORT_UNITS:
        row = table_rows.get(unit, {})
        total = sum(row.get(group, 0.0) for group in ("clock", "sequential", "combinational", "leakage"))
        print(f"{unit:32s} {int(row.get('cells', 0)):6d} {int(row.get('registers', 0)):6d} "
              f"{row.get('clock', 0.0):7.3f} {row.get('sequential', 0.0):7.3f} {row.get('combinational', 0.0):7.3f} "
              f"{row.get('leakage', 0.0):6.3f} {total:7.3f}")
    print(f"{'all standard cells':32s} {sum(int(row['cells']) for row in table_rows.values()):6d} "
          f"{sum(int(row['registers']) for row in table_rows.values()):6d} {sums['clock']:7.3f} "
          f"{sums['sequential']:7.3f} {sums['combinational']:7.3f} {sums['leakage']:6.3f} {cells_total:7.3f}")
    print(f"timer's groups (leakage inside each): sequential {groups['sequential_mw']:.3f}, combinational "
          f"{groups['combinational_mw']:.3f}, clock {groups['clock_mw']:.3f}, leakage {groups['leakage_mw']:.3f}, "
          f"SRAMs {groups['macro_mw']:.3f} mW")


if __name__ == "__main__":
    main()
