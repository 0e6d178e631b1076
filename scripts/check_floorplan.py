#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

SRAM = "fakeregfile_128x64"
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
PIN_SIDES = [
    (("pixel_", "fetch_"), "west"),
    (("quad_",), "east"),
    (("landmark_", "cfg_", "irq", "clk_cfg", "rst_cfg_n"), "north"),
    (("clk_core", "rst_core_n", "scan_"), "south"),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed

    def info(self, name, detail):
        print(f"INFO {name}: {detail}")


# INPUTS
def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
    return masters


def def_sections(path):
    sections = defaultdict(list)
    header = []
    current = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("PINS", "COMPONENTS", "NETS"):
                current = words[0]
            else:
                header.append(line)
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
            continue
        statement.extend(words)
        if statement[-1] == ";":
            sections[current].append(statement)
            statement = []
    return header, sections


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        header, sections = def_sections(path)
        self.units = 1000.0
        self.rows = []
        for line in header:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                self.die = [value / self.units for value in numbers[:4]]
            elif words[:1] == ["ROW"]:
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for statement in sections["COMPONENTS"]:
            name, master = unescape(statement[1]), statement[2]
            place = self.placement(statement) or (None, None, None)
            self.components[name] = {"master": master, "x": place[0], "y": place[1], "orient": place[2]}
        self.pins = {}
        for statement in sections["PINS"]:
            if "SPECIAL" in statement:
                continue
            place = self.placement(statement)
            layer = statement[statement.index("LAYER") + 1] if "LAYER" in statement else ""
            self.pins[unescape(statement[1])] = {"layer": layer, "x": place[0] if place else None,
                                                 "y": place[1] if place else None}
        self.nets = {}
        self.net_layers = defaultdict(set)
        for statement in sections["NETS"]:
            name = unescape(statement[1])
            connections = []
            for index, word in enumerate(statement):
                if word == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
                    first, second = statement[index + 1], statement[index + 2]
                    if not re.fullmatch(r"-?\d+|\*", first):
                        connections.append((unescape(first), second))
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(statement):
                    self.net_layers[name].add(statement[index + 1])
            self.nets[name] = connections

    def placement(self, statement):
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in statement:
                index = statement.index(keyword)
                return (float(statement[index + 2]) / self.units, float(statement[index + 3]) / self.units,
                        statement[index + 5])
        return None

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + 0.27)


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def cell_area(layout, masters):
    area = 0.0
    for component in layout.components.values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or is_physical(component["master"], master):
            continue
        area += master["width"] * master["height"]
    return area


def is_physical(master_name, master):
    return master["class"].startswith(("CORE WELLTAP", "CORE SPACER", "ENDCAP")) or \
        master_name.startswith(("TAPCELL", "FILLER", "DECAP"))


# FLOORPLAN
def check_outline(report, layout, masters, settings):
    core_left, core_bottom, core_right, core_top = layout.core()
    width, height = core_right - core_left, core_top - core_bottom
    ratio = float(settings.get("OUTLINE_RATIO", "1.6"))
    report.check("outline", abs(width / height - ratio) <= 0.01 * ratio,
                 f"core {width:.3f} x {height:.3f} um, ratio {width / height:.3f} against {ratio}")
    macros = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                 for c in layout.components.values() if masters[c["master"]]["class"].startswith("BLOCK"))
    utilization = (cell_area(layout, masters) + macros) / (width * height)
    target = float(settings.get("OUTLINE_UTILIZATION", "0.60"))
    report.check("start utilization", abs(utilization - target) <= 0.02,
                 f"{100 * utilization:.1f}% of the core against {100 * target:.0f}%")


def check_macros(report, layout, masters, settings):
    core_left, core_bottom, core_right, core_top = layout.core()
    srams = {name: c for name, c in layout.components.items() if c["master"] == SRAM}
    report.check("SRAM count", len(srams) == 16, f"{len(srams)} instances of {SRAM}")
    if not srams:
        return
    south = sorted((c for c in srams.values() if abs(c["y"] - core_bottom) < 0.05), key=lambda c: c["x"])
    north = sorted((c for c in srams.values() if abs(box(c, masters)[3] - core_top) < 0.05), key=lambda c: c["x"])
    report.check("SRAM rows", len(south) == 8 and len(north) == 8,
                 f"{len(south)} flush with the south core edge, {len(north)} with the north")
    # Pins are on the west edge of the master: N and FS face west, FN and S face east.
    facing = {"south": ("FN", "N"), "north": ("S", "FS")}
    problems = []
    for row_name, row in (("south", south), ("north", north)):
        if len(row) != 8:
            continue
        if abs(row[0]["x"] - core_left) > 0.06:
            problems.append(f"{row_name} row starts {row[0]['x'] - core_left:.3f} um from the west core edge")
        for index, component in enumerate(row):
            expected = facing[row_name][index % 2]
            if component["orient"] != expected:
                problems.append(f"{row_name} macro {index} is {component['orient']}, not {expected}")
        for pair in range(4):
            left, right = box(row[2 * pair], masters), box(row[2 * pair + 1], masters)
            channel = right[0] - left[2]
            if not 7.5 <= channel <= 8.5:
                problems.append(f"{row_name} pair {pair} channel is {channel:.3f} um")
            if pair < 3:
                gap = box(row[2 * pair + 2], masters)[0] - right[2]
                if not 0 <= gap < 0.5:
                    problems.append(f"{row_name} pairs {pair} and {pair + 1} are {gap:.3f} um apart")
        if box(row[-1], masters)[2] > (core_left + core_right) / 2:
            problems.append(f"{row_name} row passes the middle of the core")
    report.check("SRAM pairs", not problems, "; ".join(problems) or
                 "four facing pairs a row around 7.5 to 8.5 um channels, back to back, north row flipped, "
                 "inside the west half")


def check_keepouts(report, layout, masters, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    macro_boxes = [box(c, masters) for c in layout.components.values()
                   if masters[c["master"]]["class"].startswith("BLOCK")]
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in macro_boxes]
    intruders = []
    for name, component in layout.components.items():
        if masters[component["master"]]["class"].startswith("BLOCK") or component["x"] is None:
            continue
        cell = box(component, masters)
        for keepout in keepouts:
            if cell[0] < keepout[2] - 1e-3 and cell[2] > keepout[0] + 1e-3 and \
                    cell[1] < keepout[3] - 1e-3 and cell[3] > keepout[1] + 1e-3:
                intruders.append(name)
                break
    report.check("keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo_x} x {halo_y} um of a macro" +
                 (f", such as {intruders[0]}" if intruders else ""))


def check_pins(report, layout):
    left, bottom, right, top = layout.die
    middle = (left + right) / 2
    problems = []
    for name, pin in layout.pins.items():
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom,
                     "north": top - pin["y"]}
        edge = min(distances, key=distances.get)
        sides = [side for prefixes, side in PIN_SIDES if name.startswith(prefixes)]
        if not sides:
            problems.append(f"{name} has no side")
        elif edge != sides[0]:
            problems.append(f"{name} is on the {edge} edge, not the {sides[0]}")
        elif pin["layer"] not in EDGE_LAYERS[edge]:
            problems.append(f"{name} is on {pin['layer']}")
        elif edge == "north" and pin["x"] > middle:
            problems.append(f"{name} is east of the middle")
        elif name == "clk_core" and abs(pin["x"] - middle) > 1.0:
            problems.append(f"clk_core is {pin['x'] - middle:.2f} um from the middle")
    report.check("pin sides", not problems, "; ".join(problems[:5]) +
                 (f" and {len(problems) - 5} more" if len(problems) > 5 else "") or
                 f"{len(layout.pins)} signal pins on their edges and layers")


def report_regions(report, layout, masters):
    core_left, core_bottom, core_right, core_top = layout.core()
    middle = (core_left + core_right) / 2
    macro_boxes = [box(c, masters) for c in layout.components.values() if c["master"] == SRAM]
    south_top = max(b[3] for b in macro_boxes if b[1] < (core_bottom + core_top) / 2)
    north_bottom = min(b[1] for b in macro_boxes if b[1] > (core_bottom + core_top) / 2)
    regions = {"band": (core_left, south_top, middle, north_bottom),
               "east half": (middle, core_bottom, core_right, core_top)}
    for region_name, (x0, y0, x1, y1) in regions.items():
        area = 0.0
        for component in layout.components.values():
            master = masters[component["master"]]
            if master["class"].startswith("BLOCK") or is_physical(component["master"], master):
                continue
            cell = box(component, masters)
            if x0 <= (cell[0] + cell[2]) / 2 < x1 and y0 <= (cell[1] + cell[3]) / 2 < y1:
                area += master["width"] * master["height"]
        report.info(f"utilization of the {region_name}", f"{100 * area / ((x1 - x0) * (y1 - y0)):.1f}%")


# SCAN
def check_chains(report, layout, chain_file, settings):
    chains = defaultdict(list)
    clocks = {}
    with open(chain_file) as lines:
        next(lines)
        for line in lines:
            chain, position, instance, clock = line.rstrip("\n").split("\t")
            chains[int(chain)].append(instance)
            clocks[int(chain)] = clock
    lengths = [len(chains[index]) for index in range(8)]
    mean = sum(lengths) / 8
    report.check("scan chains", sorted(chains) == list(range(9)) and min(lengths) > 0 and
                 max(abs(length - mean) for length in lengths) <= 0.05 * mean and len(chains[8]) > 0 and
                 all(clocks[index] == "clk_core" for index in range(8)) and clocks[8] == "clk_cfg",
                 f"{len(chains)} chains, clk_core lengths {min(lengths)} to {max(lengths)}, "
                 f"clk_cfg length {len(chains.get(8, []))}")

    scan_flops = {name for name, c in layout.components.items() if c["master"].startswith("SDFH")}
    stitched = [instance for chain in chains.values() for instance in chain]
    excluded = [instance for instance in stitched
                if any(fnmatch.fnmatchcase(instance, pattern) for pattern in settings.get("SCAN_EXCLUDE", "").split())]
    report.check("scan membership", set(stitched) == scan_flops and len(stitched) == len(scan_flops) and not excluded,
                 f"{len(stitched)} stitched of {len(scan_flops)} scan flops, {len(excluded)} synchronizer stages")

    pin_net = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            pin_net[connection] = net
    drivers = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if pin in ("Y", "QN"):
                drivers[net] = component

    # Ports may sit behind buffers that stitching and repair added.
    def reaches_port(net, port):
        front = [net]
        for _ in range(16):
            if any(("PIN", port) in layout.nets.get(item, []) for item in front):
                return True
            front = [pin_net.get((component, "Y")) for item in front for component, pin in layout.nets.get(item, [])
                     if pin == "A" and layout.components[component]["master"].startswith("BUF")]
        return False

    def from_port(net, port):
        for _ in range(16):
            if ("PIN", port) in layout.nets.get(net, []):
                return True
            source = drivers.get(net)
            if source is None:
                return False
            net = pin_net.get((source, "A"))
        return False

    broken = []
    for index, chain in chains.items():
        if not from_port(pin_net.get((chain[0], "SI")), f"scan_in[{index}]"):
            broken.append(f"chain {index} does not start at scan_in[{index}]")
        for previous, current in zip(chain, chain[1:]):
            if pin_net.get((current, "SI")) is None or pin_net.get((current, "SI")) != pin_net.get((previous, "QN")):
                broken.append(f"chain {index} breaks before {current}")
                break
        if not reaches_port(pin_net.get((chain[-1], "QN")), f"scan_out[{index}]"):
            broken.append(f"chain {index} does not end at scan_out[{index}]")
    report.check("scan links", not broken, "; ".join(broken[:5]) or "every chain runs from its scan_in to its scan_out")


# ROUTING
def check_layers(report, settings, routed):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    allowed = LAYER_ORDER[:LAYER_ORDER.index("M7") + 1]
    report.check("routing layers", low in allowed and high == "M7" and
                 allowed.index(low) <= allowed.index(high),
                 f"signals from {low} to {high}, allowed M1 to M7")
    if routed:
        high_nets = [net for net, layers in routed.net_layers.items() if layers - set(allowed) - {"", "*"}
                     and not net.startswith(("VDD", "VSS"))]
        report.check("routed layers", not high_nets,
                     f"{len(high_nets)} signal nets above M7" + (f", such as {high_nets[0]}" if high_nets else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written at the end of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--chains", required=True, help="chain order written by the stitching step")
    parser.add_argument("--routed", help="DEF of the routed design")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    report = Report()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = arguments.lef or [os.path.join(flow_home, "platforms/asap7/lef", name) for name in
                             ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", SRAM + ".lef")]
    inputs = [arguments.config, arguments.floorplan, arguments.placed, arguments.chains] + lefs + \
        ([arguments.routed] if arguments.routed else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        report.check("inputs", False, "missing " + ", ".join(missing))
        return 1

    settings = read_config(arguments.config)
    masters = read_lef_sizes(lefs)
    floorplan = Layout(arguments.floorplan)
    placed = Layout(arguments.placed)
    routed = Layout(arguments.routed) if arguments.routed else None

    check_outline(report, floorplan, masters, settings)
    check_macros(report, placed, masters, settings)
    check_keepouts(report, placed, masters, settings)
    check_pins(report, placed)
    report_regions(report, placed, masters)
    check_chains(report, placed, arguments.chains, settings)
    check_layers(report, settings, routed)
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
