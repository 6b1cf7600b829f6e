#!/usr/bin/env python3
# Floorplan check

import glob
import math
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
TOLERANCE = 0.002
ASPECT_TOLERANCE = 0.02

# The core is sized for the synthesized cells and SRAMs. Taps, scan flip-flops and placement buffers then add
# a few points, which this much growth allows.
UTILIZATION_GROWTH = 10.0


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes():
    """Size of each cell, and the centre height of the first signal pin of each SRAM."""
    sizes = {}
    pins = {}
    for path in glob.glob(os.path.join(LEF_DIR, "*.lef")):
        master = pin = None
        signal = False
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master, pin, signal = words[1], None, False
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin, signal = words[1], False
            elif pin and words[:2] == ["USE", "SIGNAL"]:
                signal = True
            elif pin and signal and words[:1] == ["RECT"] and master not in pins:
                pins[master] = (float(words[2]) + float(words[4])) / 2
    if not sizes:
        sys.exit(f"FAIL: no cell sizes found in {LEF_DIR}")
    return sizes, pins


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.dbu for value in die]
        parts = sections(text)

        tracks = re.search(r"^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER M4 ;", text, re.M)
        self.m4_tracks = (int(tracks.group(1)), int(tracks.group(2))) if tracks else None

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count, _, step, _ = match.groups()
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, int(count), int(step) / self.dbu))

        self.components = {}
        for item in statements(parts.get("COMPONENTS", "")):
            words = item.split()
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", item)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / self.dbu for value in halo.groups()] if halo else None,
            }

        self.pins = {}
        for item in statements(parts.get("PINS", "")):
            name = item.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) N\b", item)
            net = re.search(r"\+ NET (\S+)", item)
            box = None
            if layer and place:
                x, y = int(place.group(2)), int(place.group(3))
                corners = [int(value) for value in layer.groups()[1:]]
                box = [(x + corners[0]) / self.dbu, (y + corners[1]) / self.dbu,
                       (x + corners[2]) / self.dbu, (y + corners[3]) / self.dbu]
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "box": box,
                "net": net.group(1) if net else None,
            }

        self.nets = {}
        self.net_of = {}
        for item in statements(parts.get("NETS", "")):
            name = item.split()[1]
            members = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name


def core_of(design):
    levels = sorted({row[1] for row in design.rows})
    height = min(upper - lower for lower, upper in zip(levels, levels[1:]))
    lx = min(row[0] for row in design.rows)
    ly = min(row[1] for row in design.rows)
    ux = max(row[0] + row[2] * row[3] for row in design.rows)
    uy = max(row[1] for row in design.rows) + height
    return lx, ly, ux, uy, height, design.rows[0][3]


def near(a, b):
    return abs(a - b) <= TOLERANCE


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"FAIL: {message}")
        return condition


def check_utilization(design, settings, sizes, core, check):
    lx, ly, ux, uy, _, _ = core
    area = 0.0
    for component in design.components.values():
        width, height = sizes.get(component["master"], (None, None))
        if width is None:
            check.expect(False, f"no size for {component['master']}")
            continue
        if not component["master"].startswith(("FILLER", "DECAP")):
            area += width * height
    utilization = 100.0 * area / ((ux - lx) * (uy - ly))
    target = float(settings["OUTLINE_UTILIZATION"])
    print(f"utilization {utilization:.1f}% against a target of {target:.0f}%")
    check.expect(target - 1.0 <= utilization <= target + UTILIZATION_GROWTH,
                 f"utilization {utilization:.1f}% lies outside {target:.0f}% to {target + UTILIZATION_GROWTH:.0f}%")
    aspect = (uy - ly) / (ux - lx)
    wanted = float(settings["OUTLINE_ASPECT_RATIO"])
    print(f"core {ux - lx:.2f} x {uy - ly:.2f} um, height over width {aspect:.3f}")
    check.expect(abs(aspect - wanted) <= ASPECT_TOLERANCE * wanted, f"core aspect {aspect:.3f} is not {wanted}")


def on_track(design, pins, master, bottom):
    """Lower a bottom edge to where the SRAM's M4 pins lie on the M4 tracks."""
    origin, step = design.m4_tracks
    bottom = round(bottom * design.dbu)
    centre = round(pins[master] * design.dbu)
    return (bottom - (bottom + centre - origin) % step) / design.dbu


def planned_macros(design, settings, sizes, pins, core):
    lx, ly, ux, uy, row_height, site_width = core
    residual = sorted((name for name, c in design.components.items() if c["master"] == "fakeram_256x64"), key=natural)
    codebook = sorted((name for name, c in design.components.items() if c["master"] == "fakeram_256x128"), key=natural)
    sram_width, codebook_height = sizes["fakeram_256x128"]
    residual_height = sizes["fakeram_256x64"][1]
    spare = ux - lx - 7 * sram_width
    channel = math.floor(spare * float(settings["MACRO_CHANNEL_SHARE"]) / 3 / site_width + 1e-9) * site_width
    halo = math.ceil((uy - ly) * float(settings["MACRO_HALO_SHARE"]) / row_height - 1e-9) * row_height
    plan = {}
    top = uy
    gap = int(settings.get("MACRO_STACK_GAP_ROWS", "0")) * row_height
    for name in residual:
        top = on_track(design, pins, "fakeram_256x64", top - residual_height)
        plan[name] = (lx, top, "FN")
        top -= gap
    pattern = re.escape(settings["SRAM_BANK_LEVEL"]) + r"\\?\[(\d+)\\?\]"
    pairs = {}
    for name in codebook:
        match = re.search(pattern, name)
        if match:
            pairs.setdefault(re.sub(pattern, "*", name), {})[match.group(1)] = name
    x = ux - 3 * (2 * sram_width + channel)
    y = on_track(design, pins, "fakeram_256x128", uy - codebook_height)
    for key in sorted(pairs, key=natural):
        if "0" in pairs[key]:
            plan[pairs[key]["0"]] = (x, y, "FN")
        x += sram_width + channel
        if "1" in pairs[key]:
            plan[pairs[key]["1"]] = (x, y, "N")
        x += sram_width
    return plan, halo, len(residual), len(codebook)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_macros(design, settings, sizes, pins, core, check):
    if not check.expect(design.m4_tracks is not None, "the DEF has no M4 tracks"):
        return
    plan, halo, residual, codebook = planned_macros(design, settings, sizes, pins, core)
    check.expect(residual == 2 and codebook == 6 and len(plan) == 8,
                 f"found {residual} residual and {codebook} codebook SRAMs, {len(plan)} of them with a planned place")
    keepouts = []
    for name, (x, y, orient) in sorted(plan.items()):
        component = design.components[name]
        where = f"{name} at ({component['x']}, {component['y']}) {component['orient']}"
        check.expect(component["status"] in ("FIXED", "FIRM"), f"{name} is not fixed")
        check.expect(near(component["x"], x) and near(component["y"], y),
                     f"{where} is not at its planned place ({x:.3f}, {y:.3f})")
        check.expect(component["orient"] == orient, f"{where} is not in its planned orientation {orient}")
        check.expect(component["halo"] is not None and all(near(value, halo) for value in component["halo"]),
                     f"{name} has halo {component['halo']}, planned {halo:.3f} on each side")
        width, height = sizes[component["master"]]
        keepouts.append((name, x - halo, y - halo, x + width + halo, y + height + halo))
    print(f"{len(plan)} SRAMs checked against the plan, halo {halo:.3f} um")

    intruders = []
    for name, component in design.components.items():
        if name in plan or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        for macro, kx, ky, kux, kuy in keepouts:
            if component["x"] < kux - TOLERANCE and component["x"] + width > kx + TOLERANCE and \
               component["y"] < kuy - TOLERANCE and component["y"] + height > ky + TOLERANCE:
                intruders.append(f"{name} in the keep-out of {macro}")
    check.expect(not intruders, f"{len(intruders)} cells inside SRAM keep-outs, such as {intruders[:3]}")


def check_pins(design, settings, check):
    lx, ly, ux, uy = design.die
    edges = {"west": settings["PINS_WEST"].split(), "east": settings["PINS_EAST"].split(),
             "south": settings["PINS_SOUTH"].split()}
    layers = routing_layers(settings)
    for name, pin in sorted(design.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        planned = [edge for edge, patterns in edges.items() if any(glob_match(name, p) for p in patterns)]
        if not check.expect(len(planned) == 1, f"pin {name} is planned on {planned}"):
            continue
        if not check.expect(pin["box"] is not None, f"pin {name} is not placed"):
            continue
        px, py, pux, puy = pin["box"]
        actual = {"west": near(px, lx), "east": near(pux, ux), "south": near(py, ly)}
        check.expect(actual[planned[0]], f"pin {name} at ({px}, {py}) is not on the {planned[0]} edge")
        check.expect(pin["layer"] in layers, f"pin {name} is on {pin['layer']}, outside the signal layers")
    clock = design.pins.get(settings["PIN_CLOCK"])
    middle = (lx + ux) / 2
    check.expect(clock is not None and clock["box"] is not None
                 and abs((clock["box"][0] + clock["box"][2]) / 2 - middle) <= 0.01 * (ux - lx),
                 f"the clock pin is not at the middle of the south edge ({middle:.2f})")
    print(f"{len(design.pins)} pins checked against their edges")


def glob_match(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def routing_layers(settings):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    return [f"M{level}" for level in range(int(low[1:]), int(high[1:]) + 1)]


def check_layers(settings, check):
    low, high = int(settings["MIN_ROUTING_LAYER"][1:]), int(settings["MAX_ROUTING_LAYER"][1:])
    check.expect(1 <= low <= high and high == 7,
                 f"signal layers are {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, not within M1 to M7 up to M7")
    print(f"signal layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")


# Pins through which a chain or a clock passes: input and output of each cell kind.
THROUGH = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y"), "ICG": ("CLK", "GCLK")}


def passes(master):
    for prefix, pins in THROUGH.items():
        if master.startswith(prefix):
            return pins
    return None


def clock_port(design, flop):
    net = design.net_of.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = None
        for comp, pin in design.nets[net]:
            if comp == "PIN":
                return pin
            through = passes(design.components[comp]["master"])
            if through and pin == through[1]:
                driver = design.net_of.get((comp, through[0]))
        net = driver
    return None


def follow(design, net):
    """Cells reached on a net through buffers and inverters, as (cell, pin), or ('PIN', name)."""
    reached = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for comp, pin in design.nets[current]:
            through = passes(design.components[comp]["master"]) if comp != "PIN" else None
            if through and pin == through[0]:
                pending.append(design.net_of.get((comp, through[1])))
            else:
                reached.append((comp, pin))
    return reached


def check_scan(design, settings, check):
    chains = int(settings["SCAN_CHAINS"])
    hclk_chains = int(settings["SCAN_HCLK_CHAINS"])
    flops = {name for name, c in design.components.items() if c["master"].startswith("SDFH")}
    stitched = set()
    for index in range(chains):
        start = design.pins.get(f"scan_in[{index}]")
        if not check.expect(start and start["net"], f"scan_in[{index}] is missing or open"):
            continue
        members = []
        net = start["net"]
        ended = False
        while net is not None and len(members) <= len(flops):
            reached = follow(design, net)
            following = [comp for comp, pin in reached if pin == "SI"]
            if ("PIN", f"scan_out[{index}]") in reached and not following:
                ended = True
                break
            if len(following) != 1:
                break
            members.append(following[0])
            net = design.net_of.get((following[0], "QN"))
        if not check.expect(ended and members, f"chain {index} does not run from scan_in to scan_out"):
            continue
        domains = {clock_port(design, flop) for flop in members}
        wanted = "hclk" if index >= chains - hclk_chains else "clk"
        check.expect(domains == {wanted}, f"chain {index} is clocked by {sorted(map(str, domains))}, not {wanted} alone")
        check.expect(not stitched & set(members), f"chain {index} shares flip-flops with another chain")
        stitched |= set(members)
        print(f"chain {index}: {len(members)} flip-flops on {','.join(sorted(map(str, domains)))}")
    check.expect(stitched == flops, f"{len(flops - stitched)} scan flip-flops are on no chain")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py PLACED.def CONFIG.mk")
    design = Design(sys.argv[1])
    settings = read_config(sys.argv[2])
    sizes, pins = read_sizes()
    core = core_of(design)
    check = Checker()
    print(f"checking {sys.argv[1]}")
    check_utilization(design, settings, sizes, core, check)
    check_macros(design, settings, sizes, pins, core, check)
    check_pins(design, settings, check)
    check_layers(settings, check)
    check_scan(design, settings, check)
    if check.failures:
        print(f"floorplan check: {check.failures} failed")
        sys.exit(1)
    print("floorplan check: all passed")


if __name__ == "__main__":
    main()
