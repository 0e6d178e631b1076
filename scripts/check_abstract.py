#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import PIN_SIDES, InputError, Report

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.001  # um
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
HEADER_WORDS = {"Default", "DEFAULT", "GENERATE"}
GATE_AND_DIFFUSION = ("ANTENNAGATEAREA", "ANTENNADIFFAREA")


def listed(problems, limit=5):
    text = "; ".join(problems[:limit])
    return text + (f" and {len(problems) - limit} more" if len(problems) > limit else "")


# ABSTRACT
def lef_tokens(path):
    try:
        with open(path) as handle:
            for line in handle:
                yield from line.split("#", 1)[0].split()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from None


class Tokens:
    def __init__(self, words, path):
        self.words = words
        self.index = 0
        self.path = path

    def next(self):
        if self.index >= len(self.words):
            raise InputError(f"{self.path} ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word.rstrip(";"))
            if word.endswith(";"):
                return words

    def numbers(self, words, count):
        try:
            return [float(word) for word in words[:count]]
        except ValueError:
            raise InputError(f"{self.path}: expected {count} numbers in {' '.join(words)}") from None


def read_shapes(tokens, end):
    """LAYER and RECT statements up to END, as (layer, rectangle) pairs."""
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == end:
            return shapes
        rest = tokens.statement()
        if word == "LAYER":
            layer = rest[0]
        elif word == "RECT":
            if rest and rest[0] == "MASK":
                rest = rest[2:]
            x1, y1, x2, y2 = tokens.numbers(rest, 4)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word == "POLYGON":
            raise InputError(f"{tokens.path}: polygons are not read")


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": [], "antenna": []}
    while True:
        word = tokens.next()
        if word == "END":
            closing = tokens.next()
            if closing != name:
                raise InputError(f"{tokens.path}: PIN {name} ends as {closing}")
            return pin
        if word == "PORT":
            pin["shapes"] += read_shapes(tokens, "END")
            continue
        rest = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = rest[0]
        elif word == "USE":
            pin["use"] = rest[0]
        elif word.startswith("ANTENNA"):
            layer = rest[rest.index("LAYER") + 1] if "LAYER" in rest else None
            pin["antenna"].append((word, tokens.numbers(rest, 1)[0], layer))


def read_abstract(path):
    tokens = Tokens(list(lef_tokens(path)), path)
    macros = {}
    while tokens.index < len(tokens.words):
        word = tokens.next()
        if word != "MACRO":
            continue
        name = tokens.next()
        macro = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": [],
                 "symmetry": None}
        while True:
            word = tokens.next()
            if word == "END":
                if tokens.next() != name:
                    raise InputError(f"{path}: MACRO {name} is not closed")
                break
            if word == "PIN":
                pin_name = tokens.next()
                macro["pins"][pin_name] = read_pin(tokens, pin_name)
            elif word == "OBS":
                macro["obstructions"] += read_shapes(tokens, "END")
            else:
                rest = tokens.statement()
                if word == "CLASS":
                    macro["class"] = " ".join(rest)
                elif word == "SIZE":
                    if len(rest) != 3 or rest[1] != "BY":
                        raise InputError(f"{path}: SIZE of {name} is {' '.join(rest)}")
                    macro["size"] = tuple(tokens.numbers([rest[0], rest[2]], 2))
                elif word == "ORIGIN":
                    macro["origin"] = tuple(tokens.numbers(rest, 2))
                elif word == "SYMMETRY":
                    macro["symmetry"] = " ".join(rest)
        macros[name] = macro
    return macros


# TECHNOLOGY
def lef_words(path):
    """Words of a LEF file, with each quoted string as one word."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from None
    text = re.sub(r"(?m)^([^\"#\n]*)#.*$", r"\1", text)
    return re.findall(r"\"[^\"]*\"|[^\s\"]+", text)


def lef_blocks(path):
    """Top-level blocks of a LEF file as (kind, name, statements)."""
    words = lef_words(path)
    index = 0

    def statement():
        nonlocal index
        start = index
        while index < len(words) and words[index] != ";":
            index += 1
        if index >= len(words):
            raise InputError(f"{path} ends inside a statement")
        index += 1
        return words[start:index - 1]

    while index < len(words):
        kind = words[index]
        if kind == "END" and words[index + 1:index + 2] == ["LIBRARY"]:
            return
        if kind in NAMED_BLOCKS or kind in KEYWORD_BLOCKS:
            name = words[index + 1] if kind in NAMED_BLOCKS else kind
            index += 2 if kind in NAMED_BLOCKS else 1
            while index < len(words) and words[index] in HEADER_WORDS:
                index += 1
            body = []
            while words[index:index + 2] != ["END", name]:
                if index >= len(words):
                    raise InputError(f"{path}: {kind} {name} is not closed")
                if kind == "MACRO":
                    index += 1
                else:
                    body.append(statement())
            index += 2
            yield kind, name, body
        else:
            statement()


def numbers(words, path):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise InputError(f"{path}: expected numbers in {' '.join(words)}") from None


def read_technology(path):
    layers = {}
    vias = {}
    for kind, name, body in lef_blocks(path):
        if kind == "LAYER":
            layer = {"type": None, "width": None, "spacings": [], "lengths": [], "rows": []}
            for words in body:
                if words[:1] == ["TYPE"]:
                    layer["type"] = words[1]
                elif words[:1] == ["WIDTH"]:
                    layer["width"] = numbers(words[1:2], path)[0]
                elif words[:1] == ["SPACING"] and len(words) == 2:
                    layer["spacings"].append(numbers(words[1:2], path)[0])
                elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                    first_row = words.index("WIDTH")
                    layer["lengths"] = numbers(words[2:first_row], path)
                    row = []
                    for word in words[first_row:] + ["WIDTH"]:
                        if word == "WIDTH":
                            if row:
                                layer["rows"].append(numbers(row, path))
                            row = []
                        else:
                            row.append(word)
            layers[name] = layer
        elif kind == "VIA":
            shapes = []
            current = None
            for words in body:
                if words[:1] == ["LAYER"]:
                    current = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((current, numbers(words[1:5], path)))
            vias[name] = shapes
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    if not routing:
        raise InputError(f"{path} defines no routing layer")
    return {"layers": layers, "routing": routing, "vias": vias}


def required_spacing(technology, layer_name, width, length):
    """Spacing between a shape of this width and run length and a wider one on the layer."""
    layer = technology["layers"][layer_name]
    spacings = list(layer["spacings"])
    if layer["rows"]:
        column = max(index for index, threshold in enumerate(layer["lengths"]) if length >= threshold)
        spacings.append(layer["rows"][-1][1 + column])
    if not spacings:
        raise InputError(f"the technology gives {layer_name} no spacing")
    return max(spacings)


def antenna_statements(paths):
    found = set()
    for path in paths:
        found |= {word for word in lef_words(path) if word in ("ANTENNAGATEAREA", "ANTENNADIFFAREA")}
    return found


# LAYOUT
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_layout_pins(path):
    """Die area and pins of a DEF, up to the end of its PINS section."""
    units = 1000.0
    die = None
    pins = defaultdict(lambda: {"direction": None, "use": "SIGNAL", "shapes": []})
    statement = []
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if not inside:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                        die = [value / units for value in numbers[:4]]
                    elif words[0] == "PINS":
                        inside = True
                    elif words[0] in ("NETS", "SPECIALNETS"):
                        break
                    continue
                if words[:2] == ["END", "PINS"]:
                    break
                statement += words
                if statement[-1] == ";":
                    add_layout_pin(pins, statement, units, path)
                    statement = []
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}") from None
    if die is None or len(die) < 4:
        raise InputError(f"{path} has no DIEAREA")
    if not pins:
        raise InputError(f"{path} has no PINS section")
    return die, dict(pins)


def add_layout_pin(pins, words, units, path):
    name = words[1].replace("\\", "")
    pin = pins[name]
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            numbers = [float(value) / units for value in words[index + 2:index + 10] if value not in ("(", ")")]
            pending.append((words[index + 1], numbers[:4]))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
            turn = ORIENTATIONS.get(words[index + 5])
            if turn is None:
                raise InputError(f"{path}: pin {name} has orientation {words[index + 5]}")
            for layer, (x1, y1, x2, y2) in pending:
                corners = [turn(x1, y1), turn(x2, y2)]
                xs, ys = [x + dx for dx, _ in corners], [y + dy for _, dy in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            pending = []
        index += 1
    if pending:
        raise InputError(f"{path}: pin {name} has a shape without a placement")


# CHECKS
def same_shapes(first, second):
    if len(first) != len(second):
        return False
    unmatched = list(second)
    for layer, box in first:
        match = next((other for other in unmatched if other[0] == layer and
                      all(abs(a - b) <= TOLERANCE for a, b in zip(box, other[1]))), None)
        if match is None:
            return False
        unmatched.remove(match)
    return True


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    touching = [side for side, touches in (("west", x1 <= TOLERANCE), ("east", x2 >= width - TOLERANCE),
                                           ("south", y1 <= TOLERANCE), ("north", y2 >= height - TOLERANCE))
                if touches]
    return touching[0] if len(touching) == 1 else None


def check_outline(report, macro, design, die):
    report.check("macro", macro["class"] == "BLOCK", f"{design} is of class {macro['class']}")
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"]
    report.check("outline", size is not None and abs(size[0] - width) <= TOLERANCE and
                 abs(size[1] - height) <= TOLERANCE and macro["origin"] == (0.0, 0.0),
                 f"{size[0] if size else '?'} x {size[1] if size else '?'} um against the layout's "
                 f"{width:g} x {height:g} um")


def check_signal_pins(report, macro, layout_pins):
    abstract = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    layout = {name: pin for name, pin in layout_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    problems = [f"{name} is missing" for name in sorted(set(layout) - set(abstract))]
    problems += [f"{name} is not in the layout" for name in sorted(set(abstract) - set(layout))]
    for name in sorted(set(abstract) & set(layout)):
        if abstract[name]["direction"] != layout[name]["direction"]:
            problems.append(f"{name} is {abstract[name]['direction']}, not {layout[name]['direction']}")
        elif not abstract[name]["shapes"]:
            problems.append(f"{name} has no shape")
        elif not same_shapes(abstract[name]["shapes"], layout[name]["shapes"]):
            problems.append(f"{name} has {abstract[name]['shapes']} where the layout has {layout[name]['shapes']}")
    layers = Counter(layer for pin in abstract.values() for layer, _ in pin["shapes"])
    report.check("signal pins", not problems, listed(problems) or
                 f"{len(abstract)} pins with the layout's directions and shapes, on " +
                 ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())))
    return abstract


def check_pin_edges(report, abstract, size):
    problems = []
    sides = Counter()
    for name, pin in sorted(abstract.items()):
        expected = [side for prefixes, side in PIN_SIDES if name.startswith(prefixes)]
        edges = {edge_of(box, *size) for _, box in pin["shapes"]}
        if len(edges) != 1 or None in edges:
            problems.append(f"{name} is not on exactly one edge")
        elif not expected:
            problems.append(f"{name} has no side")
        elif edges != {expected[0]}:
            problems.append(f"{name} is on the {edges.pop()} edge, not the {expected[0]}")
        else:
            sides[expected[0]] += 1
    report.check("pin edges", not problems, listed(problems) or
                 ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))


def check_supplies(report, macro, layout_pins):
    problems = []
    straps = []
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            problems.append(f"{name} is missing")
            continue
        if pin["use"] != use:
            problems.append(f"{name} is USE {pin['use']}, not {use}")
        off_layer = sorted({layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER})
        if off_layer or not pin["shapes"]:
            problems.append(f"{name} has shapes on {', '.join(off_layer) or 'no layer'}")
        layout = layout_pins.get(name)
        if layout is None or not same_shapes(pin["shapes"], layout["shapes"]):
            problems.append(f"{name} differs from the layout's supply pin")
        straps.append(f"{name} {len(pin['shapes'])} straps")
    report.check("supply pins", not problems, listed(problems) or
                 f"{' and '.join(straps)} on {SUPPLY_LAYER}, as in the layout")


def union_area(boxes, outline):
    """Area of the outline that the boxes cover."""
    clipped = [(max(x1, outline[0]), max(y1, outline[1]), min(x2, outline[2]), min(y2, outline[3]))
               for x1, y1, x2, y2 in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def gap(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def check_obstructions(report, macro, size):
    by_layer = defaultdict(list)
    for layer, box in macro["obstructions"]:
        by_layer[layer].append(box)
    missing = [layer for layer in ROUTING_LAYERS if layer not in by_layer]
    report.check("obstructions", not missing,
                 f"no obstruction on {', '.join(missing)}" if missing else
                 f"on {', '.join(layer for layer in ROUTING_LAYERS)}")
    outline = (0.0, 0.0, size[0], size[1])
    lower = ROUTING_LAYERS[:ROUTING_LAYERS.index(SUPPLY_LAYER)]
    open_area = {layer: size[0] * size[1] - union_area(by_layer.get(layer, []), outline) for layer in lower}
    problems = [f"{layer} leaves {area:.3f} um2 of the outline open" for layer, area in open_area.items()
                if area > TOLERANCE ** 2]
    report.check("lower layers", not problems, listed(problems) or
                 f"{lower[0]} to {lower[-1]} obstructed over the whole outline")
    other = sorted(set(by_layer) - set(ROUTING_LAYERS))
    if other:
        report.info("obstructions", f"also on {', '.join(other)}, which are not routing layers")
    return by_layer


def check_supply_clearance(report, macro, by_layer, technology, size):
    straps = [box for name in SUPPLIES for layer, box in macro["pins"].get(name, {"shapes": []})["shapes"]
              if layer == SUPPLY_LAYER]
    obstructions = by_layer.get(SUPPLY_LAYER, [])
    problems = []
    spacing = 0.0
    for strap in straps:
        width, length = min(strap[2] - strap[0], strap[3] - strap[1]), max(strap[2] - strap[0], strap[3] - strap[1])
        needed = required_spacing(technology, SUPPLY_LAYER, width, length)
        spacing = max(spacing, needed)
        for box in obstructions:
            distance = gap(strap, box)
            overlaps = min(strap[2], box[2]) > max(strap[0], box[0]) and min(strap[3], box[3]) > max(strap[1], box[1])
            if overlaps:
                problems.append(f"the {SUPPLY_LAYER} obstruction {box} overlaps the strap {strap}")
            elif distance < needed - TOLERANCE:
                problems.append(f"the {SUPPLY_LAYER} obstruction {box} is {distance:.3f} um from the strap {strap}, "
                                f"under {needed:g} um")
    report.check("supply clearance", straps and not problems, listed(problems) or
                 f"no {SUPPLY_LAYER} obstruction overlaps the {len(straps)} supply straps or comes within "
                 f"{spacing:g} um of them")
    covered = union_area(obstructions, (0.0, 0.0, size[0], size[1])) / (size[0] * size[1])
    report.info("supply clearance", f"the {SUPPLY_LAYER} obstruction covers {covered:.1%} of the outline")


def check_antenna(report, macro, cell_lefs):
    cell_data = antenna_statements(cell_lefs)
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    layers = Counter()
    for name, pin in sorted(signals.items()):
        areas = {layer: value for keyword, value, layer in pin["antenna"] if keyword == "ANTENNAPARTIALMETALAREA"}
        for layer, box in pin["shapes"]:
            shape_area = (box[2] - box[0]) * (box[3] - box[1])
            if layer not in areas:
                problems.append(f"{name} gives no partial metal area on {layer}")
            elif areas[layer] < shape_area - TOLERANCE ** 2:
                problems.append(f"{name} gives {areas[layer]:g} um2 on {layer}, under its pin's {shape_area:g} um2")
        layers.update(areas.keys())
        given = {keyword for keyword, _, _ in pin["antenna"]}
        wanted = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}.get(pin["direction"])
        if cell_data and wanted and wanted not in given:
            problems.append(f"{name} is an {pin['direction'].lower()} without {wanted}")
        if not cell_data and given & set(GATE_AND_DIFFUSION):
            problems.append(f"{name} gives {', '.join(sorted(given & set(GATE_AND_DIFFUSION)))}, "
                            f"which the cell LEFs do not")
    exception = ("" if cell_data else
                 "; no pin gives a gate or diffusion area, because the cell LEFs give none")
    report.check("antenna", signals and not problems, listed(problems) or
                 f"{len(signals)} signal pins give partial metal areas, on " +
                 ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())) + exception)


def check_symmetry(report, macro):
    if macro["symmetry"] is None:
        report.info("symmetry", "the macro states no SYMMETRY")


def main():
    parser = argparse.ArgumentParser(description="Compare a block's abstract LEF with its routed layout.")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the block")
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEF files of the cells and macros inside")
    arguments = parser.parse_args()

    report = Report()
    try:
        macros = read_abstract(arguments.lef)
        die, layout_pins = read_layout_pins(arguments.layout)
        technology = read_technology(arguments.tech_lef)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1
    report.check("macros", list(macros) == [arguments.design],
                 f"{arguments.lef} defines {', '.join(macros) or 'no macro'}")
    if arguments.design not in macros:
        return 1
    macro = macros[arguments.design]
    check_outline(report, macro, arguments.design, die)
    size = macro["size"] or (die[2] - die[0], die[3] - die[1])
    abstract = check_signal_pins(report, macro, layout_pins)
    check_pin_edges(report, abstract, size)
    check_supplies(report, macro, layout_pins)
    by_layer = check_obstructions(report, macro, size)
    try:
        check_supply_clearance(report, macro, by_layer, technology, size)
        check_antenna(report, macro, arguments.cell_lefs)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1
    check_symmetry(report, macro)
    print(f"check_abstract: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
