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


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed

    def info(self, name, detail):
        print(f"INFO {name}: {detail}")


# INPUTS
def text_lines(path):
    try:
        with open(path) as handle:
            yield from handle
    except UnicodeDecodeError:
        raise InputError(f"{path} is not a text file") from None


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    settings["file"] = path
    return settings


def setting(settings, name, default):
    value = settings.get(name, default)
    try:
        return float(value)
    except ValueError:
        raise InputError(f"{name} is {value!r} in {settings['file']}, not a number") from None


def read_lef_sizes(paths):
    """Class and size of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        name, block = None, None
        for number, line in enumerate(text_lines(path), 1):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, block = words[1], masters.setdefault(words[1], {"class": "", "width": 0.0, "height": 0.0})
            elif len(words) == 2 and words[0] == "SITE":
                name, block = words[1], sites.setdefault(words[1], {"class": "", "width": 0.0, "height": 0.0})
            elif words == ["END", name]:
                name, block = None, None
            elif block is not None and words[:1] == ["CLASS"]:
                block["class"] = " ".join(words[1:]).rstrip(" ;")
            elif block is not None and words[:1] == ["SIZE"]:
                try:
                    block["width"], block["height"] = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    raise InputError(f"cannot read the size at {path}:{number}: {line.strip()}") from None
    return masters, sites


def def_sections(path):
    sections = {}
    header = []
    current = None
    statement = []
    for line in text_lines(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("PINS", "COMPONENTS", "NETS"):
                current = words[0]
                sections[current] = []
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
    if current is not None:
        raise InputError(f"the {current} section of {path} has no END")
    return header, sections


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, masters, sites, needs):
        self.path = path
        header, sections = def_sections(path)
        missing = [name for name in needs if name != "ROW" and name not in sections]
        if missing:
            raise InputError(f"{path} has no {' or '.join(missing)} section")
        self.units = 1000.0
        self.die = None
        self.rows = []
        for line in header:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) < 4:
                    raise InputError(f"cannot read the die area of {path}: {line.strip()}")
                self.die = [value / self.units for value in numbers[:4]]
            elif words[:1] == ["ROW"]:
                self.rows.append(self.row(words, sites))
        if self.die is None:
            raise InputError(f"{path} has no DIEAREA")
        if not self.rows and "ROW" in needs:
            raise InputError(f"{path} has no ROW statements, so the core is unknown")

        self.components = {}
        for statement in sections.get("COMPONENTS", []):
            name, master = unescape(statement[1]), statement[2]
            if master not in masters and "COMPONENTS" in needs:
                raise InputError(f"{path} places {name} of {master}, which no LEF file defines")
            place = self.placement(statement) or (None, None, None)
            self.components[name] = {"master": master, "x": place[0], "y": place[1], "orient": place[2]}
        self.pins = {}
        for statement in sections.get("PINS", []):
            if "SPECIAL" in statement:
                continue
            place = self.placement(statement)
            layer = statement[statement.index("LAYER") + 1] if "LAYER" in statement else ""
            self.pins[unescape(statement[1])] = {"layer": layer, "x": place[0] if place else None,
                                                 "y": place[1] if place else None}
        self.nets = {}
        self.net_layers = defaultdict(set)
        for statement in sections.get("NETS", []):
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

    # ROW name site x y orient DO columns BY rows STEP dx dy ;
    def row(self, words, sites):
        try:
            site, x, y = words[2], float(words[3]), float(words[4])
            columns, rows = (int(words[7]), int(words[9])) if words[6:7] == ["DO"] else (1, 1)
            step_x, step_y = (float(words[11]), float(words[12])) if words[10:11] == ["STEP"] else (0.0, 0.0)
        except (IndexError, ValueError):
            raise InputError(f"cannot read the row in {self.path}: {' '.join(words)}") from None
        if site not in sites:
            raise InputError(f"{self.path} has rows of site {site}, which no LEF file defines")
        if sites[site]["width"] <= 0 or sites[site]["height"] <= 0:
            raise InputError(f"site {site} has no size in the LEF files")
        left, bottom = x / self.units, y / self.units
        return (left, bottom, left + (columns - 1) * step_x / self.units + sites[site]["width"],
                bottom + (rows - 1) * step_y / self.units + sites[site]["height"])

    def placement(self, statement):
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in statement:
                index = statement.index(keyword)
                try:
                    return (float(statement[index + 2]) / self.units, float(statement[index + 3]) / self.units,
                            statement[index + 5])
                except (IndexError, ValueError):
                    raise InputError(f"cannot read the placement in {self.path}: {' '.join(statement)}") from None
        return None

    def unplaced(self):
        return [name for name, component in self.components.items() if component["x"] is None]

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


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
    ratio = setting(settings, "OUTLINE_RATIO", "1.6")
    report.check("outline", abs(width / height - ratio) <= 0.01 * ratio,
                 f"core {width:.3f} x {height:.3f} um, ratio {width / height:.3f} against {ratio}")
    macros = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                 for c in layout.components.values() if masters[c["master"]]["class"].startswith("BLOCK"))
    utilization = (cell_area(layout, masters) + macros) / (width * height)
    target = setting(settings, "OUTLINE_UTILIZATION", "0.60")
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
            problems.append(f"the {row_name} row has {len(row)} SRAMs, not 8")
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
    halo_x = setting(settings, "MACRO_ROWS_HALO_X", "0")
    halo_y = setting(settings, "MACRO_ROWS_HALO_Y", "0")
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
    south_tops = [b[3] for b in macro_boxes if b[1] < (core_bottom + core_top) / 2]
    north_bottoms = [b[1] for b in macro_boxes if b[1] > (core_bottom + core_top) / 2]
    regions = {}
    if south_tops and north_bottoms and max(south_tops) < min(north_bottoms):
        regions["band"] = (core_left, max(south_tops), middle, min(north_bottoms))
    else:
        report.check("utilization of the band", False, "no band, since the SRAMs do not form a south and a north row")
    regions["east half"] = (middle, core_bottom, core_right, core_top)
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
def read_chains(path):
    chains = defaultdict(list)
    clocks = {}
    with open(path) as lines:
        if next(lines, "").split() != ["chain", "position", "instance", "clock"]:
            raise InputError(f"{path} does not begin with the header chain, position, instance, clock")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit():
                raise InputError(f"cannot read the chain entry at {path}:{number}: {line.strip()}")
            chains[int(fields[0])].append(fields[2])
            clocks[int(fields[0])] = fields[3]
    return chains, clocks


def check_chains(report, layout, chains, clocks, settings):
    lengths = [len(chains.get(index, [])) for index in range(8)]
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
                     if pin == "A" and layout.components.get(component, {}).get("master", "").startswith("BUF")]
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
        if not chain:
            continue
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
    try:
        run_checks(report, arguments)
    except InputError as error:
        report.check("inputs", False, str(error))
    except OSError as error:
        report.check("inputs", False, f"cannot read {error.filename}: {error.strerror}")
    # Any other fault in reading the layout ends in a FAIL line too, never a pass.
    except (ArithmeticError, LookupError, TypeError, ValueError) as error:
        report.check("inputs", False, f"the check stopped on {type(error).__name__} {error}")
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
    return 1 if report.failed else 0


def run_checks(report, arguments):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = arguments.lef or [os.path.join(flow_home, "platforms/asap7/lef", name) for name in
                             ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", SRAM + ".lef")]
    inputs = [arguments.config, arguments.floorplan, arguments.placed, arguments.chains] + lefs + \
        ([arguments.routed] if arguments.routed else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise InputError("missing " + ", ".join(missing))

    settings = read_config(arguments.config)
    masters, sites = read_lef_sizes(lefs)
    floorplan = Layout(arguments.floorplan, masters, sites, ("ROW", "COMPONENTS"))
    placed = Layout(arguments.placed, masters, sites, ("ROW", "COMPONENTS", "PINS", "NETS"))
    unplaced = placed.unplaced()
    if unplaced:
        raise InputError(f"{arguments.placed} leaves {len(unplaced)} components unplaced, such as {unplaced[0]}")
    routed = Layout(arguments.routed, masters, sites, ("NETS",)) if arguments.routed else None
    chains, clocks = read_chains(arguments.chains)

    check_outline(report, floorplan, masters, settings)
    check_macros(report, placed, masters, settings)
    check_keepouts(report, placed, masters, settings)
    check_pins(report, placed)
    report_regions(report, placed, masters)
    check_chains(report, placed, chains, clocks, settings)
    check_layers(report, settings, routed)


if __name__ == "__main__":
    sys.exit(main())
