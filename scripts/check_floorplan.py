#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py: placed layout against floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import fnmatch
import glob
import math
import os
import re
import sys


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    needed = ["FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT", "RAM_KEEPOUT", "SCAN_CHAINS",
              "SCAN_EXCLUDE", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SPARE_PREFIX",
              "SPARE_REACH", "SPARE_CELLS", "SPARE_CONTROLLER_CELLS"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise ParseError(f"{path}: no setting for {', '.join(missing)}")
    return settings


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lefs(directory):
    macros = {}
    sites = {}
    files = sorted(glob.glob(os.path.join(directory, "*.lef")))
    if not files:
        raise ParseError(f"no LEF files in {directory}")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not size or not kind:
                raise ParseError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [tuple(float(value) for value in rect)
                         for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                                pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
            }
    return macros, sites


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def section(text, name, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        if required:
            raise ParseError(f"DEF has no {name} section")
        return []
    statements = [statement.strip() for statement in match.group(1).split(";")]
    return [statement for statement in statements if statement]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {}

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ParseError("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M):
        rows.append((match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                     int(match.group(6)), int(match.group(8)) / scale))
    if not rows:
        raise ParseError("DEF has no ROW")
    layout["rows"] = rows

    components = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise ParseError(f"unparsed component: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else "N",
        }
    layout["components"] = components

    pins = {}
    for statement in section(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise ParseError(f"unparsed pin: {statement[:80]}")
        rest = match.group(3)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "places": [(int(x) / scale, int(y) / scale) for x, y in places],
        }
    layout["pins"] = pins

    blockages = []
    for statement in section(text, "BLOCKAGES", required=False):
        if not statement.startswith("- PLACEMENT"):
            continue
        rects = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not rects:
            raise ParseError(f"unparsed blockage: {statement[:80]}")
        for rect in rects:
            blockages.append(tuple(int(value) / scale for value in rect))
    layout["blockages"] = blockages

    nets = {}
    routed_layers = {}
    for statement in section(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise ParseError(f"unparsed net: {statement[:80]}")
        name = unescape(match.group(1))
        body = match.group(2)
        head = re.split(r"\+", body, maxsplit=1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in connections]
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        if use is None or use.group(1) in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF"):
            for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)", body):
                routed_layers.setdefault(layer, 0)
                routed_layers[layer] += 1
    layout["nets"] = nets
    layout["routed_layers"] = routed_layers
    return layout


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def core_box(layout, sites):
    boxes = []
    for site, x, y, count, step in layout["rows"]:
        if site not in sites:
            raise ParseError(f"site {site} is in no LEF")
        boxes.append((x, y, x + count * step, y + sites[site][1]))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def placed_box(component, macro):
    swapped = component["orient"] in ("W", "E", "FW", "FE")
    width = macro["height"] if swapped else macro["width"]
    height = macro["width"] if swapped else macro["height"]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(point, orient):
    x, y = point
    return {
        "N": (x, y), "S": (1 - x, 1 - y), "W": (1 - y, x), "E": (y, 1 - x),
        "FN": (1 - x, y), "FS": (x, 1 - y), "FW": (1 - y, 1 - x), "FE": (y, x),
    }[orient]


def pin_edge(macro, orient):
    centres = []
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            point = ((x1 + x2) / 2 / macro["width"], (y1 + y2) / 2 / macro["height"])
            centres.append(transform(point, orient))
    if not centres:
        return None
    for edge, test in (("west", lambda p: p[0] < 0.05), ("east", lambda p: p[0] > 0.95),
                       ("south", lambda p: p[1] < 0.05), ("north", lambda p: p[1] > 0.95)):
        if all(test(point) for point in centres):
            return edge
    return None


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


def covered(box, rects):
    # Area of box covered by the union of rects, on a grid of their edges
    xs = sorted({box[0], box[2]} | {r[i] for r in rects for i in (0, 2) if box[0] < r[i] < box[2]})
    ys = sorted({box[1], box[3]} | {r[i] for r in rects for i in (1, 3) if box[1] < r[i] < box[3]})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                area += (x2 - x1) * (y2 - y1)
    return area / max(1e-12, (box[2] - box[0]) * (box[3] - box[1]))


def layer_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise ParseError(f"unknown layer {layer}")
    return int(match.group(1))


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failures += 1


SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
RAM_MASTER = "fakeregfile_32x46"
LANES = 4


def check_outline(report, layout, macros, core, settings):
    die = layout["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    target = float(settings["FLOORPLAN_ASPECT"])
    report.item("outline aspect", abs(aspect - target) <= 0.01,
                f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {aspect:.3f}:1 against {target}:1")

    # The target is the logic's: taps count, spares, decap and fill don't
    cell_area = 0.0
    spare_area = 0.0
    macro_area = 0.0
    for name, component in layout["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            raise ParseError(f"master {component['master']} of {name} is in no LEF")
        area = macro["width"] * macro["height"]
        if macro["class"].startswith("BLOCK"):
            macro_area += area
        elif macro["class"] == "CORE SPACER" or component["master"].startswith(("FILLER", "DECAP")):
            continue
        elif is_spare(name, settings):
            spare_area += area
        else:
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["FLOORPLAN_UTILIZATION"])
    report.item("utilization", abs(utilization - target) <= 2.0,
                f"{utilization:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f}, RAMs {macro_area:.0f}),"
                f" target {target:.0f}% within 2 points; spares {spare_area:.0f} um2 more,"
                f" {100.0 * (cell_area + spare_area + macro_area) / core_area:.1f}% with them")


def is_spare(name, settings):
    return name.startswith(settings["SPARE_PREFIX"] + "_")


def pin_side(place, die):
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 0.5 else None


def expected_side(name):
    rules = [("north", ["ig*", "clk_noc", "rst_noc_n"]),
             ("south", ["eg*", "clk_dfi", "rst_dfi_n"]),
             ("west", ["apb_*", "irq", "pclk", "presetn", "test_mode", "test_trigger", "scan_en",
                       "scan_in*", "scan_out*", "scan_clk"])]
    for side, patterns in rules:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def check_pins(report, layout, settings):
    die = layout["die"]
    wrong = []
    order = {"north": [], "south": []}
    supply_layers = set()
    signal_layers = set()
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.update(pin["layers"])
            continue
        signal_layers.update(pin["layers"])
        if not pin["places"]:
            wrong.append(f"{name} unplaced")
            continue
        side = pin_side(pin["places"][0], die)
        want = expected_side(name)
        if want is None or side != want:
            wrong.append(f"{name} on {side}, wants {want}")
            continue
        index = re.match(r"(?:ig|eg)(\d+)_", name)
        if side in order and index:
            order[side].append((pin["places"][0][0], int(index.group(1)), name))
    report.item("pin sides", not wrong, f"{len(layout['pins'])} pins" + (f"; {wrong[:5]}" if wrong else ""))

    misordered = []
    for side, entries in order.items():
        entries.sort()
        for before, after in zip(entries, entries[1:]):
            if after[1] < before[1]:
                misordered.append(f"{after[2]} west of {before[2]}")
    report.item("pin order", not misordered,
                "lanes and PCs west to east" + (f"; {misordered[:5]}" if misordered else ""))

    top = layer_index(settings["MAX_ROUTING_LAYER"])
    bottom = layer_index(settings["MIN_ROUTING_LAYER"])
    high = sorted(layer for layer in signal_layers | set(layout["routed_layers"]) if layer_index(layer) > 7)
    report.item("routing layers", top <= 7 and bottom >= 1 and not high,
                f"signals on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']},"
                f" pins on {sorted(signal_layers)}, wires on {sorted(layout['routed_layers'])}")
    report.item("supply pins", supply_layers == {"M9"}, f"supply pins on {sorted(supply_layers)}")


def check_macros(report, layout, macros, core, settings):
    slice_width = (core[2] - core[0]) / LANES
    keepout = float(settings["RAM_KEEPOUT"])
    rams = {name: component for name, component in layout["components"].items()
            if component["master"] == RAM_MASTER}
    boxes = {name: placed_box(component, macros[RAM_MASTER]) for name, component in rams.items()}

    problems = []
    lanes = set()
    channels = set()
    for name, component in sorted(rams.items()):
        box = boxes[name]
        lane = re.match(r"g_lane\[(\d+)\]\.", name)
        channel = re.match(r"g_pc\[(\d+)\]\.", name)
        if lane:
            slice_index = int(lane.group(1))
            lanes.add(slice_index)
            if abs(box[3] - core[3]) > 0.3:
                problems.append(f"{name} not against the north edge")
        elif channel:
            slice_index = int(channel.group(1)) // 2
            channels.add(int(channel.group(1)))
            if abs(box[1] - core[1]) > 0.3:
                problems.append(f"{name} not against the south edge")
        else:
            problems.append(f"{name} belongs to no lane or PC")
            continue
        left = core[0] + slice_index * slice_width
        if box[0] < left - 1e-3 or box[2] > left + slice_width + 1e-3:
            problems.append(f"{name} outside slice {slice_index}")
        if component["status"] != "FIXED":
            problems.append(f"{name} is {component['status']}")
        if box[0] < core[0] - 1e-3 or box[2] > core[2] + 1e-3 or box[1] < core[1] - 1e-3 or box[3] > core[3] + 1e-3:
            problems.append(f"{name} outside the core")
        for other, other_box in boxes.items():
            if other < name and overlap(box, other_box):
                problems.append(f"{name} overlaps {other}")

        edge = pin_edge(macros[RAM_MASTER], component["orient"])
        centre = left + slice_width / 2
        if edge not in ("west", "east"):
            problems.append(f"{name} has its pins on the {edge} edge")
            continue
        pin_x, back_x = (box[0], box[2]) if edge == "west" else (box[2], box[0])
        if abs(pin_x - centre) > abs(back_x - centre) + 1e-3:
            problems.append(f"{name} faces away from its slice")
        component["keepout"] = (pin_x - keepout, box[1], pin_x, box[3]) if edge == "west" \
            else (pin_x, box[1], pin_x + keepout, box[3])

    if lanes != set(range(LANES)) or channels != set(range(2 * LANES)):
        problems.append(f"RAMs found for lanes {sorted(lanes)} and PCs {sorted(channels)}")
    report.item("macro placement", not problems,
                f"{len(rams)} RAMs in {LANES} slices" + (f"; {problems[:5]}" if problems else ""))

    blocked = []
    for name, component in sorted(rams.items()):
        strip = component.get("keepout")
        if strip is None:
            continue
        if strip[0] < core[0] - 1e-3 or strip[2] > core[2] + 1e-3:
            blocked.append(f"{name} keep-out leaves the core")
        for other, other_box in boxes.items():
            if other != name and overlap(strip, other_box):
                blocked.append(f"{name} keep-out holds {other}")
        if covered(strip, layout["blockages"]) < 0.99:
            blocked.append(f"{name} keep-out has no blockage")
    report.item("RAM keep-outs", not blocked,
                f"{keepout} um at each pin edge" + (f"; {blocked[:5]}" if blocked else ""))


def check_chains(report, layout, macros, settings, chain_path):
    components = layout["components"]
    pin_net = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            pin_net[connection] = net

    def master(inst):
        return components[inst]["master"]

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if layout["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return macros[master(inst)]["pins"].get(pin, {}).get("direction", "INOUT")

    def driver(net):
        for inst, pin in layout["nets"].get(net, []):
            if direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            if not PASS_THROUGH.match(master(source[0])):
                return source[0]
            net = pin_net.get((source[0], "A"))
        return None

    def scan_sinks(net, seen):
        # Scan inputs reached from a net through buffers only. After routing
        # the repair may also have split a net with an inverter pair.
        found = []
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            cell = master(inst)
            if pin == "SI" or (pin == "D" and cell.startswith("DLL") and inst.startswith("scan_lockup")):
                found.append((inst, pin))
            elif pin == "A" and inst not in seen and (
                    cell.startswith(("BUF", "HB", "INV"))
                    or (cell.startswith("AND2") and inst.startswith("scan_out_gate"))):
                seen.add(inst)
                output = pin_net.get((inst, "Y"))
                if output:
                    found.extend(scan_sinks(output, seen))
        return found

    chain_count = int(settings["SCAN_CHAINS"])
    excluded = settings["SCAN_EXCLUDE"].split()
    chains = []
    broken = []
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        if port not in layout["pins"]:
            broken.append(f"no port {port}")
            chains.append([])
            continue
        net = layout["pins"][port]["net"]
        members = []
        while True:
            sinks = scan_sinks(net, set())
            if len(sinks) != 1:
                broken.append(f"chain {index} after {members[-1] if members else port}: {len(sinks)} scan sinks")
                break
            inst, pin = sinks[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends on {pin}")
                break
            if inst in members or len(members) > len(components):
                broken.append(f"chain {index} loops at {inst}")
                break
            members.append(inst)
            net = pin_net.get((inst, "Q" if pin == "D" else "QN"))
        chains.append(members)
    report.item("scan chains", not broken,
                f"{chain_count} chains traced from scan_in to scan_out" + (f"; {broken[:4]}" if broken else ""))

    on_chain = {inst for chain in chains for inst in chain}
    off_chain = sorted(name for name, component in components.items()
                       if SEQUENTIAL.match(component["master"]) and name not in on_chain)
    allowed = [name for name in off_chain if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
    spares = [name for name in off_chain if is_spare(name, settings)]
    stray = [name for name in off_chain if name not in allowed and name not in spares]
    report.item("sequential cells on chains", not stray,
                f"{len(on_chain)} on chains, off by rule: {', '.join(allowed) or 'none'}, and {len(spares)} spare flops"
                + (f"; off chains: {stray[:5]} ({len(stray)})" if stray else ""))

    flops = [sum(1 for inst in chain if not master(inst).startswith("DLL")) for chain in chains]
    spread = max(flops) - min(flops)
    limit = max(2, math.ceil(0.01 * sum(flops) / len(flops)))
    report.item("chain balance", spread <= limit, f"flops per chain {min(flops)} to {max(flops)}, limit {limit}")

    mixed = []
    bad_ends = []
    for index, chain in enumerate(chains):
        previous = None
        for position, inst in enumerate(chain):
            lockup = master(inst).startswith("DLL")
            following = chain[position + 1] if position + 1 < len(chain) else None
            if "sync_stage1" in inst and (following is None or master(following).startswith("DLL")):
                bad_ends.append(inst)
            if lockup:
                previous = None
                continue
            root = clock_root(inst)
            if previous is not None and root != previous:
                mixed.append(f"chain {index} at {inst}: {previous} to {root}")
            previous = root
    report.item("chain clock trees", not mixed,
                "one tree between lockup latches" + (f"; {mixed[:3]}" if mixed else ""))
    report.item("chain ends", not bad_ends,
                "no synchronizer first stage at a chain end or lockup" + (f"; {bad_ends[:3]}" if bad_ends else ""))

    # A shift edge that still comes from the PLL clock must load the second
    # stage with what it would capture
    seconds = sorted(name for name in components if "u_test_mode_sync.sync_stage2" in name)
    unlike = [f"{name} SI on {pin_net.get((name, 'SI'))}, D on {pin_net.get((name, 'D'))}"
              for name in seconds if pin_net.get((name, "SI")) is None
              or pin_net.get((name, "SI")) != pin_net.get((name, "D"))]
    report.item("test_mode synchronizer shift", len(seconds) == 2 and not unlike,
                f"{len(seconds)} second stages, scan input on the D net" + (f"; {unlike}" if unlike else ""))

    listed = {}
    with open(chain_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ParseError(f"{chain_path}: unparsed line: {line.strip()}")
            if fields[3] != "port":
                listed.setdefault(int(fields[0]), []).append(unescape(fields[2]))
    differ = [index for index in range(chain_count) if listed.get(index, []) != chains[index]]
    report.item("chain order file", not differ,
                f"{os.path.basename(chain_path)} matches the netlist" + (f"; differs on chains {differ}" if differ else ""))
    return chains, listed


def spare_recipe(spec):
    cells = []
    for item in spec.split():
        match = re.fullmatch(r"(\w+?)_(R|L|SL):(\d+)", item)
        if not match:
            raise ParseError(f"unparsed spare cell entry {item}")
        cells += [f"{match.group(1)}_ASAP7_75t_{match.group(2)}"] * int(match.group(3))
    return sorted(cells + ["TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"])


def check_spares(report, layout, macros, core, settings, used=()):
    prefix = settings["SPARE_PREFIX"]
    reach = float(settings["SPARE_REACH"])
    components = layout["components"]
    grid_recipe = spare_recipe(settings["SPARE_CELLS"])
    controller_recipe = sorted(grid_recipe + spare_recipe(settings["SPARE_CONTROLLER_CELLS"])[:-2])

    # Expected clusters: the grid of tiles no larger than the reach, and
    # one for each clock controller
    columns = math.ceil((core[2] - core[0]) / (0.9 * reach) - 1e-9)
    rows = math.ceil((core[3] - core[1]) / (0.9 * reach) - 1e-9)
    expected = {f"{prefix}_{row}_{column}": grid_recipe for row in range(rows) for column in range(columns)}
    controllers = {f"{prefix}_dfi": "u_clock_controller_dfi", f"{prefix}_noc": "u_clock_controller_noc"}
    for name in controllers:
        expected[name] = controller_recipe

    clusters = {}
    for name, component in components.items():
        if not is_spare(name, settings):
            continue
        match = re.fullmatch(rf"({re.escape(prefix)}_.+)_(\d+)", name)
        if not match:
            raise ParseError(f"spare {name} names no cluster")
        clusters.setdefault(match.group(1), []).append(name)

    def centre(name):
        component = components[name]
        macro = macros[component["master"]]
        box = placed_box(component, macro)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    wrong = []
    for name, recipe in sorted(expected.items()):
        members = clusters.get(name)
        if not members:
            wrong.append(f"{name} missing")
            continue
        found = sorted(components[member]["master"] for member in members)
        if found != recipe:
            extra = sorted(set(found) - set(recipe))
            short = sorted(set(recipe) - set(found))
            wrong.append(f"{name} holds {len(found)} cells of {len(recipe)}"
                         + (f", extra {extra[:3]}" if extra else "") + (f", lacking {short[:3]}" if short else ""))
    unknown = sorted(set(clusters) - set(expected))
    if unknown:
        wrong.append(f"clusters outside the plan: {unknown[:3]}")
    cell_count = sum(len(members) for members in clusters.values())
    area = sum(macros[components[member]["master"]]["width"] * macros[components[member]["master"]]["height"]
               for members in clusters.values() for member in members)
    report.item("spare clusters", not wrong,
                f"{len(clusters)} clusters of {len(expected)} planned ({columns} x {rows} grid and"
                f" {len(controllers)} at the controllers), {cell_count} cells, {area:.1f} um2"
                + (f"; {wrong[:4]}" if wrong else ""))

    # Every input on its own cluster's tie cell, every output open
    pin_net = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    untied = []
    for name, members in sorted(clusters.items()):
        ties = {}
        for member in members:
            master = components[member]["master"]
            if master.startswith(("TIELO", "TIEHI")):
                ties[master[:5]] = pin_net.get((member, "L" if master.startswith("TIELO") else "H"))
        for member in members:
            if member in used:
                continue
            master = components[member]["master"]
            for pin, info in macros[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((member, pin))
                if info["direction"] == "INPUT":
                    want = ties.get("TIEHI" if pin in ("SETN", "RESETN") else "TIELO")
                    if want is None or net != want:
                        untied.append(f"{member}/{pin} on {net}")
                elif info["direction"] == "OUTPUT" and not master.startswith(("TIELO", "TIEHI")):
                    if net is not None and len(layout["nets"][net]) > 1:
                        untied.append(f"{member}/{pin} drives {net}")
    report.item("spare tie-offs", not untied and bool(clusters),
                "inputs on the cluster's tie cells, outputs open"
                + (f", {len(used)} listed spares left out" if used else "")
                + (f"; {untied[:4]} ({len(untied)})" if untied else ""))

    # Distance rule on every logic cell, cluster spread, controllers
    centres = {}
    spread = 0.0
    for name, members in clusters.items():
        points = [centre(member) for member in members]
        middle = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        centres[name] = middle
        spread = max(spread, max(abs(point[0] - middle[0]) + abs(point[1] - middle[1]) for point in points))
    far = []
    worst = 0.0
    for name, component in components.items():
        macro = macros[component["master"]]
        if is_spare(name, settings) or macro["class"] != "CORE" or component["master"].startswith(("FILLER", "DECAP")):
            continue
        point = centre(name)
        distance = min((abs(point[0] - middle[0]) + abs(point[1] - middle[1]) for middle in centres.values()),
                       default=float("inf"))
        worst = max(worst, distance)
        if distance > reach:
            far.append(f"{name} {distance:.1f} um")
    report.item("spare reach", not far and spread <= reach / 4,
                f"every logic cell within {worst:.1f} um of a cluster's centre, limit {reach:g} um;"
                f" cells within {spread:.1f} um of their centre, limit {reach / 4:g} um"
                + (f"; beyond: {far[:3]} ({len(far)})" if far else ""))

    distant = []
    for name, controller in controllers.items():
        gate = f"{controller}.u_pulse_gate.u_icg"
        if gate not in components or name not in centres:
            distant.append(f"{name} or {gate} missing")
            continue
        point = centre(gate)
        distance = abs(point[0] - centres[name][0]) + abs(point[1] - centres[name][1])
        if distance > reach / 2:
            distant.append(f"{name} {distance:.1f} um from {gate}")
        else:
            distant.append(f"{name} {distance:.1f} um")
    report.item("spares at controllers", all(item.endswith(" um") and float(item.split()[-2]) <= reach / 2
                                              for item in distant),
                f"limit {reach / 2:g} um from the pulse gate: {', '.join(distant)}")


# ----------------------------------------------------------------------
# Spares in use
# ----------------------------------------------------------------------

STAGE_1 = "test_mode_sync_stage1"
STAGE_2 = "test_mode_sync_stage2"
INVERTER = "gate_open_inverter"
BUFFERS = re.compile(r"^(BUF|HB)")


def read_used_spares(path):
    used = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[2] not in (STAGE_1, STAGE_2, INVERTER):
                raise ParseError(f"{path}:{number}: unparsed line: {line.strip()}")
            instance, controller, role, cell = fields
            if any(entry["instance"] == instance for entry in used) or \
                    any(entry["controller"] == controller and entry["role"] == role for entry in used):
                raise ParseError(f"{path}:{number}: {instance} or the {controller} {role} listed twice")
            used.append({"instance": instance, "controller": controller, "role": role, "cell": cell})
    if not used:
        raise ParseError(f"{path}: no spares listed")
    return used


def check_used_spares(report, layout, macros, settings, used, chains, listed):
    components = layout["components"]
    prefix = settings["SPARE_PREFIX"]
    pin_net = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            pin_net[connection] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if layout["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return macros[components[inst]["master"]]["pins"].get(pin, {}).get("direction", "INOUT")

    def source(net, through):
        # The first driver back from net that is not a cell matched by through
        for _ in range(64):
            found = [(inst, pin) for inst, pin in layout["nets"].get(net, []) if direction(inst, pin) == "OUTPUT"]
            if len(found) != 1:
                return None
            inst, pin = found[0]
            if inst == "PIN" or not through.match(components[inst]["master"]):
                return inst, pin
            net = pin_net.get((inst, "A"))
        return None

    def clock_root(inst):
        found = source(pin_net.get((inst, "CLK")), PASS_THROUGH)
        return found[0] if found else None

    ties = {pin_net.get((name, "L" if component["master"].startswith("TIELO") else "H"))
            for name, component in components.items()
            if is_spare(name, settings) and component["master"].startswith(("TIELO", "TIEHI"))}
    ties.discard(None)
    place = {inst: (index, position) for index, members in enumerate(chains)
             for position, inst in enumerate(members)}
    in_table = {inst for members in listed.values() for inst in members}
    by_role = {(entry["controller"], entry["role"]): entry["instance"] for entry in used}

    wrong = []
    counted = {}
    for entry in used:
        name, controller, role = entry["instance"], entry["controller"], entry["role"]
        if name not in components:
            wrong.append(f"{name} not in the layout")
            continue
        if not name.startswith(f"{prefix}_{controller}_"):
            wrong.append(f"{name} is not a spare of the {controller} cluster")
        if components[name]["master"] != entry["cell"]:
            wrong.append(f"{name} is a {components[name]['master']}, listed as {entry['cell']}")

        def net(pin):
            return pin_net.get((name, pin))

        if role in (STAGE_1, STAGE_2):
            gate_root = clock_root(f"u_clock_controller_{controller}.u_pulse_gate.u_icg")
            root = clock_root(name)
            if net("CLK") in ties or root is None or root != gate_root:
                wrong.append(f"{name}/CLK on {net('CLK')} from {root}, not the {controller} switch")
            if source(net("SE"), BUFFERS) != ("PIN", "scan_en"):
                wrong.append(f"{name}/SE on {net('SE')}, not a scan_en net")
            if name not in place or name not in in_table:
                wrong.append(f"{name} is not on a chain of the netlist and the chain table")
            else:
                counted.setdefault(place[name][0], []).append(name)

        if role == STAGE_1:
            if source(net("D"), BUFFERS) != ("PIN", "test_mode"):
                wrong.append(f"{name}/D on {net('D')}, not test_mode")
        elif role == STAGE_2:
            first = by_role.get((controller, STAGE_1))
            if first is None:
                wrong.append(f"{name} has no stage 1 listed")
            else:
                if net("D") is None or net("D") != pin_net.get((first, "QN")):
                    wrong.append(f"{name}/D on {net('D')}, not on {first}/QN")
                if first in place and place.get(name) != (place[first][0], place[first][1] + 1):
                    wrong.append(f"{name} does not follow {first} on its chain")
        else:
            second = by_role.get((controller, STAGE_2))
            if second is None:
                wrong.append(f"{name} has no stage 2 listed")
            elif net("A") is None or net("A") != pin_net.get((second, "QN")):
                wrong.append(f"{name}/A on {net('A')}, not on {second}/QN")
            output = net("Y")
            if output is None or output in ties or len(layout["nets"].get(output, [])) < 2:
                wrong.append(f"{name}/Y on {output}, open or tied")

    flops = ", ".join(f"chain {index} holds {len(names)} ({', '.join(names)})"
                      for index, names in sorted(counted.items()))
    report.item("used spares", not wrong,
                f"{len(used)} listed" + ("" if wrong else ", connected as their roles")
                + f"; {flops or 'none on a chain'}" + (f"; {wrong[:4]} ({len(wrong)})" if wrong else ""))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", help="chain order file; default scan_chains.tsv beside the DEF")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", help="LEF folder; default the ASAP7 platform of $FLOW_HOME")
    parser.add_argument("--used-spares", help="spares that a metal-only change connects, with their roles")
    args = parser.parse_args()
    if args.chains is None:
        args.chains = os.path.join(os.path.dirname(args.def_path), "scan_chains.tsv")
    if args.lef_dir is None:
        args.lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

    try:
        settings = read_settings(args.config)
        used = read_used_spares(args.used_spares) if args.used_spares else []
        macros, sites = read_lefs(args.lef_dir)
        layout = read_def(args.def_path)
        core = core_box(layout, sites)
        report = Report()
        check_outline(report, layout, macros, core, settings)
        check_pins(report, layout, settings)
        check_macros(report, layout, macros, core, settings)
        chains, listed = check_chains(report, layout, macros, settings, args.chains)
        check_spares(report, layout, macros, core, settings, {entry["instance"] for entry in used})
        if used:
            check_used_spares(report, layout, macros, settings, used, chains, listed)
    except (OSError, ParseError, KeyError, ValueError) as error:
        print(f"ERROR  cannot check: {error}")
        return 2

    print(f"{'FAIL' if report.failures else 'PASS'}  floorplan check: {report.failures} items failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
