#!/usr/bin/env python3
# Routes of the wide buses

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import layout_def
import netlist as nl

CHANNELS = ("red", "green", "blue")
CODEBOOK_SRAM = re.compile(r"u_back_end\.u_codebook\.g_bank\[(\d)\]\.g_channel\[(\d)\]\.u_sram\.u_macro$")
CAPTURE = re.compile(r"u_back_end\.u_lane_array\.words\[(\d+)\]")
BASIS = re.compile(r"u_back_end\.u_basis\.value\[(\d+)\]")
# scan and clock pins, which are no part of a bus
SIDE_PINS = {"SI", "SE", "CLK", "clk"}
# A bus is followed through this many logic cells at most, so that a stray path cannot take in the whole block.
DEPTH = 4


class Netlist:
    def __init__(self, design, masters):
        self.masters = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for component in design.components:
            self.masters[component.name] = component.master
        for net, pins in design.connections.items():
            for instance, pin in pins:
                master = masters.get(self.masters.get(instance, ""))
                if master is None:
                    continue
                if master.directions.get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                elif pin not in SIDE_PINS:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(net)

    def is_flop(self, instance):
        return bool(nl.SCAN_FLOP.match(self.masters[instance]) or nl.PLAIN_FLOP.match(self.masters[instance]))

    def is_repeater(self, instance):
        master = self.masters[instance]
        return bool(nl.BUFFERS.match(master) or nl.INVERTERS.match(master))

    def follow(self, nets, through_logic):
        """Nets reached from the given ones through repeaters, and through other logic too when asked, up to the
        next flip-flops or SRAMs."""
        found = set(nets)
        frontier = list(nets)
        for _ in range(DEPTH):
            following = []
            for net in frontier:
                for instance, pin in self.loads[net]:
                    master = self.masters[instance]
                    if master in kit.SRAMS or self.is_flop(instance):
                        continue
                    if not (through_logic or self.is_repeater(instance)):
                        continue
                    for output in self.outputs[instance]:
                        if output not in found:
                            found.add(output)
                            following.append(output)
            frontier = following
        return found


def bus_nets(design, netlist):
    """Named groups of nets: the SRAM reads up to the capture registers, the captured words to the lanes, and
    the basis values to the lanes."""
    groups = {}
    for component in design.components:
        match = CODEBOOK_SRAM.match(component.name)
        if match:
            channel = CHANNELS[int(match.group(2))]
            for net, (instance, pin) in netlist.driver.items():
                if instance == component.name and pin.startswith("rd_out"):
                    groups.setdefault(f"codebook {channel}, SRAM reads", set()).add(net)
    for net, (instance, pin) in netlist.driver.items():
        match = CAPTURE.match(instance)
        if match:
            channel = CHANNELS[int(match.group(1)) // 128]
            groups.setdefault(f"codebook {channel}, captured words", set()).add(net)
        elif BASIS.match(instance):
            groups.setdefault("basis values", set()).add(net)
    if len(groups) != 7:
        nl.fail(f"found {len(groups)} of the 7 bus groups: {', '.join(sorted(groups))}")
    return {name: netlist.follow(nets, name.endswith("SRAM reads")) for name, nets in sorted(groups.items())}


def main():
    parser = argparse.ArgumentParser(description="Bounding boxes and layers of the routed wide buses.")
    parser.add_argument("def_file", help="routed DEF")
    arguments = parser.parse_args()

    print(f"bus routes: {arguments.def_file}", flush=True)
    if not os.path.isfile(arguments.def_file):
        nl.fail(f"missing file {arguments.def_file}")
    masters = layout_def.read_lefs(kit.lefs())
    design = layout_def.read_def(arguments.def_file)
    netlist = Netlist(design, masters)
    positions = {component.name: (component.x / design.dbu, component.y / design.dbu)
                 for component in design.components}
    groups = bus_nets(design, netlist)
    wanted = set().union(*groups.values())
    print(f"bus routes: {len(wanted)} nets in {len(groups)} groups, reading their wires", flush=True)
    design = layout_def.read_def(arguments.def_file, wire_nets=wanted)

    layers = sorted({segment[0] for net in wanted for segment in design.wires.get(net, {"segments": []})["segments"]})
    print(f"{'bus':34s} {'nets':>5s} {'bounding box of the wires, um':>34s} "
          + " ".join(f"{layer:>7s}" for layer in layers) + "   (um of wire per layer)")
    unrouted = []
    for name, nets in groups.items():
        lengths = collections.Counter()
        xs, ys = [], []
        for net in nets:
            wire = design.wires.get(net)
            if not wire or not wire["segments"]:
                unrouted.append(net)
                continue
            for layer, x0, y0, x1, y1 in wire["segments"]:
                lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / design.dbu
                xs += [x0, x1]
                ys += [y0, y1]
        if not xs:
            nl.fail(f"{name}: no routed wire")
        box = (f"({min(xs) / design.dbu:.1f}, {min(ys) / design.dbu:.1f}) to "
               f"({max(xs) / design.dbu:.1f}, {max(ys) / design.dbu:.1f})")
        print(f"{name:34s} {len(nets):5d} {box:>34s} " + " ".join(f"{lengths[layer]:7.0f}" for layer in layers))

        # where the bus starts and ends: its drivers, and the loads that are not repeaters on it
        sources = {netlist.driver[net][0] for net in nets if net in netlist.driver}
        sources = {instance for instance in sources if not any(net in nets for net in netlist.inputs[instance])}
        ends = {instance for net in nets for instance, _ in netlist.loads[net]
                if not any(output in nets for output in netlist.outputs[instance])}
        for label, instances in (("from", sources), ("to", ends)):
            places = [positions[instance] for instance in instances if instance in positions]
            if places:
                print(f"    {label} {nl.plural(len(places), 'cell')} in ({min(x for x, _ in places):.1f}, "
                      f"{min(y for _, y in places):.1f}) to ({max(x for x, _ in places):.1f}, "
                      f"{max(y for _, y in places):.1f})")

        # where each layer's wire of the bus lies
        for layer in layers:
            points = [(x0, y0, x1, y1) for net in nets for segment_layer, x0, y0, x1, y1
                      in design.wires.get(net, {"segments": []})["segments"] if segment_layer == layer]
            if not points or lengths[layer] < 0.05 * sum(lengths.values()):
                continue
            print(f"    {layer}: {lengths[layer] / sum(lengths.values()):4.0%} of the wire, in "
                  f"({min(min(p[0], p[2]) for p in points) / design.dbu:.1f}, "
                  f"{min(min(p[1], p[3]) for p in points) / design.dbu:.1f}) to "
                  f"({max(max(p[0], p[2]) for p in points) / design.dbu:.1f}, "
                  f"{max(max(p[1], p[3]) for p in points) / design.dbu:.1f})")
    if unrouted:
        nl.fail(f"{nl.plural(len(unrouted), 'bus net')} without wires, first {unrouted[0]}")


if __name__ == "__main__":
    main()
