#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

import klayout.db as database

from check_abstract import antenna_statements, read_abstract, read_layout_pins, read_technology, required_spacing
from check_floorplan import InputError

SUPPLIES = ("POWER", "GROUND")
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS_SKIPPED = {"USE", "SOURCE", "WEIGHT"}


# ROUTES
def read_routes(path, technology):
    """Metal and via shapes of every net that reaches a pin, in database units, by pin."""
    units = 1000.0
    rules = defaultdict(dict)
    section = None
    statement = []
    nets = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = float(words[3])
                    elif words[0] in ("NONDEFAULTRULES", "VIAS", "NETS"):
                        section = words[0]
                    continue
                if words[:2] == ["END", section]:
                    if section == "NETS":
                        break
                    section = None
                    continue
                if section == "NONDEFAULTRULES":
                    if words[0] == "-":
                        rule = words[1]
                    elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                        rules[rule][words[2]] = float(words[words.index("WIDTH") + 1])
                    continue
                statement += words
                if section == "VIAS" and statement[-1] == ";":
                    technology["vias"][statement[1]] = design_via(statement, units, path)
                    statement = []
                elif statement[-1] == ";":
                    if "PIN" in statement[:statement.index("+") if "+" in statement else len(statement)]:
                        for pin, shapes in net_shapes(statement, technology, rules, units, path):
                            nets[pin] = shapes
                    statement = []
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from None
    if section != "NETS":
        raise InputError(f"{path} has no NETS section")
    return units, nets


def design_via(words, units, path):
    """Shapes of a via of the DEF's own VIAS section, in microns as the technology's."""
    fields = {}
    shapes = []
    for index, word in enumerate(words):
        if word == "+":
            fields[words[index + 1]] = words[index + 2:words.index("+", index + 1) if "+" in words[index + 1:]
                                              else len(words) - 1]
            if words[index + 1] == "RECT":
                layer, *values = [value for value in fields["RECT"] if value not in ("(", ")")]
                shapes.append((layer, [float(value) / units for value in values[:4]]))
    if "RECT" in fields:
        if set(fields) != {"RECT"}:
            raise InputError(f"{path}: via {words[1]} has {', '.join(sorted(fields))}, which are not read")
        return shapes
    if "VIARULE" not in fields or set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}:
        raise InputError(f"{path}: via {words[1]} has {', '.join(sorted(fields))}, which are not read")
    cut_x, cut_y = (float(value) for value in fields["CUTSIZE"])
    space_x, space_y = (float(value) for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (float(value) for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields["ROWCOL"])
    bottom, cut, top = fields["LAYERS"]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = [(bottom, [-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y]),
              (top, [-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y])]
    for row in range(rows):
        for column in range(columns):
            x = -half_x + column * (cut_x + space_x)
            y = -half_y + row * (cut_y + space_y)
            shapes.append((cut, [x, y, x + cut_x, y + cut_y]))
    return [(layer, [value / units for value in box]) for layer, box in shapes]


def net_shapes(words, technology, rules, units, path):
    name = words[1]
    pins = []
    index = 2
    while words[index] == "(":
        if words[index + 1] == "PIN":
            pins.append(words[index + 2].replace("\\", ""))
        index = words.index(")", index) + 1
    metal = []
    vias = []
    rule = None
    layer = None
    width = None
    point = None
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "+":
            keyword = words[index + 1]
            if keyword == "NONDEFAULTRULE":
                rule = words[index + 2]
                index += 3
            elif keyword in ROUTE_STARTS or keyword in NET_KEYWORDS_SKIPPED:
                index += 2 if keyword in ROUTE_STARTS else 3
                if keyword in ROUTE_STARTS:
                    layer, width, point, index = start_path(words, index, rule, rules, technology, units)
            else:
                raise InputError(f"{path}: net {name} has + {keyword}, which is not read")
            continue
        if word == "NEW":
            layer, width, point, index = start_path(words, index + 1, rule, rules, technology, units)
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            extension = float(values[2]) if len(values) > 2 else width / 2
            if point is not None and point[3] == layer:
                metal.append((layer, segment(point, (x, y), width, point[2], extension)))
            point = (x, y, extension, layer)
            index = close + 1
            continue
        if word == "RECT":
            dx1, dy1, dx2, dy2 = (float(value) for value in words[index + 2:index + 6])
            metal.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
            index += 7
            continue
        if word == "MASK":
            index += 2
            continue
        if word in technology["vias"]:
            shapes = [(via_layer, tuple(value * units for value in box)) for via_layer, box in technology["vias"][word]]
            placed = [(via_layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                      for via_layer, (x1, y1, x2, y2) in shapes]
            vias.append(placed)
            metals = [via_layer for via_layer, _ in placed if via_layer in technology["routing"]]
            other = [via_layer for via_layer in metals if via_layer != layer]
            if len(set(metals)) != 2 or len(other) == len(metals):
                raise InputError(f"{path}: net {name} places {word} on {layer}")
            layer = other[0]
            width = wire_width(layer, rule, rules, technology, units)
            point = (point[0], point[1], width / 2, layer)
            index += 1
            continue
        raise InputError(f"{path}: net {name} has {word}, which is not read")
    for pin in pins:
        yield pin, {"metal": metal, "vias": vias}


def wire_width(layer, rule, rules, technology, units):
    if rule is not None and layer in rules.get(rule, {}):
        return rules[rule][layer]
    return technology["layers"][layer]["width"] * units


def start_path(words, index, rule, rules, technology, units):
    layer = words[index]
    if layer not in technology["routing"]:
        raise InputError(f"a route is on {layer}, which is not a routing layer")
    index += 1
    taper = False
    while words[index] in ("TAPER", "TAPERRULE", "STYLE"):
        taper = taper or words[index] == "TAPER"
        index += 1 if words[index] == "TAPER" else 2
    width = wire_width(layer, None if taper else rule, rules, technology, units)
    return layer, width, None, index


def segment(start, end, width, start_extension, end_extension):
    (x1, y1), (x2, y2) = sorted([start[:2], end])
    first, last = (start_extension, end_extension) if (x1, y1) == tuple(start[:2]) else (end_extension, start_extension)
    if y1 == y2:
        return (x1 - first, y1 - width / 2, x2 + last, y2 + width / 2)
    if x1 == x2:
        return (x1 - width / 2, y1 - first, x2 + width / 2, y2 + last)
    raise InputError(f"a wire runs from {start[:2]} to {end}, off both axes")


# PARTIAL METAL AREA
def region(boxes):
    result = database.Region()
    for x1, y1, x2, y2 in boxes:
        result.insert(database.Box(round(x1), round(y1), round(x2), round(y2)))
    return result


def partial_areas(pin_shapes, net, technology, units):
    """Metal on each layer, from the pin's layer up, that joins the pin through
    that layer and those below it, as it stands when that layer is etched."""
    order = {name: position for position, name in enumerate(technology["routing"])}
    boxes = defaultdict(list)
    for layer, box in net["metal"]:
        boxes[layer].append(box)
    for via in net["vias"]:
        for layer, box in via:
            if layer in order:
                boxes[layer].append(box)
    seeds = []
    for layer, box in pin_shapes:
        scaled = tuple(value * units for value in box)
        boxes[layer].append(scaled)
        seeds.append((layer, scaled))
    lowest = min(order[layer] for layer, _ in seeds)
    highest = max(order[layer] for layer in boxes)
    polygons = {layer: list(region(layer_boxes).merged().each()) for layer, layer_boxes in boxes.items()}

    def find(layer, box):
        centre = database.Point(round((box[0] + box[2]) / 2), round((box[1] + box[3]) / 2))
        return next(index for index, polygon in enumerate(polygons[layer]) if polygon.inside(centre))

    areas = {}
    for top in technology["routing"][lowest:highest + 1]:
        parent = {}

        def root(node):
            while parent.get(node, node) != node:
                node = parent[node]
            return node

        for via in net["vias"]:
            ends = [(layer, find(layer, box)) for layer, box in via if layer in order]
            if all(order[layer] <= order[top] for layer, _ in ends):
                parent[root(ends[0])] = root(ends[1])
        joined = {root((layer, find(layer, box))) for layer, box in seeds if order[layer] <= order[top]}
        area = sum(polygon.area() for index, polygon in enumerate(polygons.get(top, []))
                   if root((top, index)) in joined)
        if area:
            areas[top] = area / units ** 2
    return areas


# ABSTRACT
def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def supply_cut(obstructions, pins, spacing, units):
    """Obstruction boxes that keep the spacing from every supply pin."""
    kept = region(tuple(value * units for value in box) for box in obstructions)
    keep_out = database.Region()
    for box in pins:
        scaled = [round(value * units) for value in box]
        keep_out.insert(database.Box(*scaled).enlarged(round(spacing * units), round(spacing * units)))
    pieces = (kept - keep_out).decompose_trapezoids_to_region(database.Polygon.TD_htrapezoids)
    boxes = []
    for polygon in pieces.each():
        if not polygon.is_box():
            raise InputError("the cut obstruction is not made of rectangles")
        boxes.append(polygon.bbox())
    return sorted(((box.left, box.bottom, box.right, box.top) for box in boxes), key=lambda box: (box[1], box[0]))


def rewrite(lines, supply_layer, cut_boxes, antenna, units):
    output = []
    pin = None
    inside_obstruction = False
    obstruction_layer = None
    written = False
    for line in lines:
        words = line.split()
        if inside_obstruction:
            if words == ["END"]:
                inside_obstruction = False
            elif words[:1] == ["LAYER"]:
                obstruction_layer = words[1]
                if obstruction_layer == supply_layer:
                    output.append(line)
                    output += [f"     RECT  {' '.join(microns(value, units) for value in box)} ;\n"
                               for box in cut_boxes]
                    written = True
                    continue
            elif obstruction_layer == supply_layer and words[:1] == ["RECT"]:
                continue
            output.append(line)
            continue
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin is not None and words == ["END", pin]:
            for layer, area in antenna.get(pin, {}).items():
                output.append(f"    ANTENNAPARTIALMETALAREA {area:.6f} LAYER {layer} ;\n")
            pin = None
        elif words == ["OBS"]:
            inside_obstruction = True
        output.append(line)
    if not written:
        raise InputError(f"the abstract has no {supply_layer} obstruction to cut")
    return output


def main():
    parser = argparse.ArgumentParser(description="Cut a block abstract's supply-layer obstruction around the supply "
                                                 "pins and give its signal pins their partial metal areas.")
    parser.add_argument("--lef", required=True, help="abstract written by the flow")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEF files of the cells and macros inside")
    parser.add_argument("--design", required=True)
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        technology = read_technology(arguments.tech_lef)
        found = antenna_statements(arguments.cell_lefs)
        if found:
            raise InputError(f"the cell LEFs give {', '.join(sorted(found))}, which this script does not sum")
        macro = read_abstract(arguments.lef).get(arguments.design)
        if macro is None:
            raise InputError(f"{arguments.lef} has no macro {arguments.design}")
        _, layout_pins = read_layout_pins(arguments.layout)
        units, nets = read_routes(arguments.layout, technology)

        # SUPPLY LAYER
        supply_pins = [box for pin in macro["pins"].values() if pin["use"] in SUPPLIES
                       for layer, box in pin["shapes"] if layer == arguments.supply_layer]
        if not supply_pins:
            raise InputError(f"the abstract has no supply pin on {arguments.supply_layer}")
        spacing = max(required_spacing(technology, arguments.supply_layer, min(x2 - x1, y2 - y1), max(x2 - x1, y2 - y1))
                      for x1, y1, x2, y2 in supply_pins)
        obstructions = [box for layer, box in macro["obstructions"] if layer == arguments.supply_layer]
        cut_boxes = supply_cut(obstructions, supply_pins, spacing, units)
        if not cut_boxes:
            raise InputError(f"nothing of the {arguments.supply_layer} obstruction is left beside the supply pins")

        # SIGNAL PINS
        antenna = {}
        for name, pin in macro["pins"].items():
            if pin["use"] in SUPPLIES:
                continue
            if name not in nets or name not in layout_pins:
                raise InputError(f"pin {name} has no net in {arguments.layout}")
            antenna[name] = partial_areas(layout_pins[name]["shapes"], nets[name], technology, units)

        with open(arguments.lef) as handle:
            lines = handle.readlines()
        output = rewrite(lines, arguments.supply_layer, cut_boxes, antenna, units)
    except (InputError, OSError) as error:
        print(f"abstract_lef: {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.writelines(output)

    layers = defaultdict(int)
    for areas in antenna.values():
        for layer in areas:
            layers[layer] += 1
    print(f"abstract_lef: {arguments.supply_layer} obstruction cut around {len(supply_pins)} supply pins "
          f"at {spacing:g} um into {len(cut_boxes)} rectangles")
    print(f"abstract_lef: partial metal areas on {len(antenna)} signal pins, on " +
          ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())))
    print("abstract_lef: no gate or diffusion area, since the cell LEFs give none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
