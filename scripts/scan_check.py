#!/usr/bin/env python3
# Scan chain check

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import netlist as nl
import simulation

CHAINS = 16
CHAIN_DOMAINS = ["clk"] * 15 + ["hclk"]

# The two rst_n synchronizer stages are the only flip-flops outside scan, because test_mode bypasses them.
UNSCANNED = "u_reset_sync.*"


def reachable(netlist, net, parity, seen):
    """Scan inputs and scan output ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, parity)]
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith("scan_out["):
            found.append(("port", net, parity))
        for name, pin in netlist.loads.get(net, []):
            instance = netlist.instances[name]
            if pin == "SI" and nl.SCAN_FLOP.match(instance.cell):
                found.append(("flop", name, parity))
            elif pin == "A" and nl.is_buffer(instance.cell):
                output = instance.pins.get("Y")
                if output:
                    pending.append((output, parity ^ bool(nl.INVERTERS.match(instance.cell))))
    return found


def trace(netlist):
    flops = [name for name, instance in netlist.instances.items() if nl.SCAN_FLOP.match(instance.cell)]
    plain = [name for name, instance in netlist.instances.items() if nl.PLAIN_FLOP.match(instance.cell)]
    problems = []
    print(f"netlist: {len(flops)} scan flip-flops, {len(plain)} other flip-flops")
    for name in plain:
        if not fnmatch.fnmatch(name, UNSCANNED):
            problems.append(f"flip-flop {name} is not a scan flip-flop")

    memo = {}
    owner = {}
    chains = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in netlist.inputs:
            problems.append(f"no port {port}")
            chains.append(None)
            continue
        members = []
        parity = False
        net = port
        seen = set()
        end = None
        while True:
            targets = reachable(netlist, net, parity, seen)
            if not targets:
                problems.append(f"chain {index} is broken after {nl.plural(len(members), 'flip-flop')}: "
                                f"net {net} reaches no scan input or scan output")
                break
            if len(targets) > 1:
                names = ", ".join(item[1] for item in targets[:4])
                problems.append(f"chain {index} forks after {nl.plural(len(members), 'flip-flop')} into {names}")
                break
            kind, target, path_parity = targets[0]
            if kind == "port":
                end = target
                parity = path_parity
                break
            if target in owner:
                problems.append(f"chain {index} runs into {target}, already on chain {owner[target]}")
                break
            owner[target] = index
            members.append(target)
            instance = netlist.instances[target]
            net = instance.pins.get("QN")
            parity = not path_parity
            if net is None:
                problems.append(f"chain {index}: {target} has no QN connection")
                break
        if end is None:
            chains.append(None)
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} starts at {port} but ends at {end}")

        domains = {}
        for name in members:
            clock = netlist.instances[name].pins.get("CLK")
            root = nl.clock_root(netlist, clock, memo) if clock else None
            domains.setdefault(root or "no clock port", []).append(name)
        if len(domains) != 1:
            detail = ", ".join(f"{len(items)} on {root}" for root, items in domains.items())
            problems.append(f"chain {index} mixes clock domains: {detail}")
        domain = next(iter(domains)) if len(domains) == 1 else "mixed"
        if domain != CHAIN_DOMAINS[index]:
            problems.append(f"chain {index} is on {domain}, planned on {CHAIN_DOMAINS[index]}")
        chains.append({"length": len(members), "parity": int(parity), "domain": domain,
                       "last": members[-1] if members else "-"})
        print(f"trace: chain {index:2d} on {domain:4s} {len(members):5d} flip-flops, "
              f"{'inverting' if parity else 'non-inverting'}, last {chains[-1]['last']}")

    stray = [name for name in flops if name not in owner]
    if stray:
        problems.append(f"{len(stray)} scan flip-flops are on no chain, first {stray[0]}")
    return chains, problems


def write_chain_table(chains, path):
    with open(path, "w") as table:
        table.write("// length, inverting, hclk domain\n")
        for chain in chains:
            word = chain["length"] | chain["parity"] << 16 | (chain["domain"] == "hclk") << 20
            table.write(f"{word:08x}\n")


def simulate(arguments, chains):
    table = os.path.join(arguments.work, "scan_chains.hex")
    write_chain_table(chains, table)
    models = kit.cell_models() + kit.sram_models()
    listing = simulation.prepare(arguments.netlist, arguments.work, "scan_netlist", models, [arguments.bench])
    log_path = os.path.join(arguments.work, "scan_shift.log")
    status, verdict, lines = simulation.run(arguments.simulate, listing, "scan_shift_tb", f"+chains={table}",
                                            log_path, arguments.timeout, echo=("shift:", "BENCH"))
    measured = {}
    for line in lines:
        match = re.match(r"shift: chain (\d+) .*measured length (-?\d+)", line)
        if match:
            measured[int(match.group(1))] = int(match.group(2))
    return status, verdict, measured, lines, log_path


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="folder for the simulation's files")
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--simulate", help="simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    print(f"scan check: {arguments.netlist}")
    os.makedirs(arguments.work, exist_ok=True)
    try:
        netlist = nl.Netlist(arguments.netlist)
        chains, problems = trace(netlist)
    except nl.NetlistError as error:
        nl.fail(str(error))
    for problem in problems:
        print(f"trace: {problem}")
    if problems or None in chains:
        nl.fail(f"{len(problems)} problems in the netlist's scan chains")
    print(f"trace: {sum(chain['length'] for chain in chains)} flip-flops on {CHAINS} chains")

    status, verdict, measured, lines, log_path = simulate(arguments, chains)

    failures = []
    for index, chain in enumerate(chains):
        if index not in measured:
            failures.append(f"chain {index}: no measurement in the simulation log")
        elif measured[index] < 0:
            failures.append(f"chain {index}: no known bit reached scan_out[{index}]")
        elif measured[index] != chain["length"]:
            failures.append(f"chain {index}: {measured[index]} flip-flops long in simulation, {chain['length']} in the netlist")
    if verdict is None:
        failures.append(f"the testbench gave no verdict (log {log_path})")
        for line in lines[-10:]:
            print(f"  {line}")
    elif not verdict.startswith("BENCH PASS"):
        failures.append(verdict)
    if status != 0:
        failures.append(f"the simulator exited with code {status}")
    for failure in failures:
        print(f"result: {failure}")
    if failures:
        nl.fail(f"scan shift on {arguments.netlist}")
    longest = max(chain["length"] for chain in chains)
    print(f"PASS: {CHAINS} chains shift end to end on {arguments.netlist} (longest {longest} flip-flops)")


if __name__ == "__main__":
    main()
