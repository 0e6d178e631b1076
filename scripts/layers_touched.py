#!/usr/bin/env python3
import argparse
import collections
import re
import sys

POINT = re.compile(r"^(\(|\)|\*|-?\d+)$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def via_layers(tech_lef, def_path):
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["VIA"] and len(words) > 1:
            name = words[1]
            layers[name] = []
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layers[name].append(words[1])
    text = open(def_path).read()
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.MULTILINE | re.DOTALL)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if not words:
            continue
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        layers[words[1]] = list(found.groups()) if found else sorted(set(re.findall(r"RECT (\S+)", statement)))
    return layers


def routing(def_path, vias):
    """Shapes of each net, special nets included, by layer: {(section, net): {layer: Counter(shape)}}."""
    shapes = {}
    section = None
    statement = []
    for line in open(def_path):
        words = line.split()
        if words[:1] in (["NETS"], ["SPECIALNETS"]):
            section = words[0]
            continue
        if words[:1] == ["END"] and words[1:2] == [section]:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if statement and statement[-1] == ";":
            add_net(shapes, section, statement, vias)
            statement = []
    if not shapes:
        raise DefError(f"{def_path} has no routed nets")
    return shapes


def add_net(shapes, section, words, vias):
    if words[0] != "-":
        raise DefError(f"cannot read the net statement {' '.join(words[:6])}")
    layers = collections.defaultdict(collections.Counter)
    path = None
    items = words[2:] + ["+"]
    for index, word in enumerate(items):
        # A special wire's shape and style come after a plus sign inside its path.
        if word == "+" and path and items[index + 1:index + 2] in (["SHAPE"], ["STYLE"]):
            continue
        if word in ("ROUTED", "FIXED", "COVER", "NEW") or word in ("+", ";"):
            if path:
                add_path(layers, path, vias)
            path = [] if word in ("ROUTED", "FIXED", "COVER", "NEW") else None
        elif path is not None:
            path.append(word)
    shapes[(section, words[1])] = layers


def add_path(layers, path, vias):
    layer = path[0]
    shape = " ".join(path)
    touched = {layer} if sum(word == "(" for word in path) >= 2 or "RECT" in path else set()
    words = iter(path[1:])
    for word in words:
        if word in ("SHAPE", "MASK", "STYLE", "TAPERRULE"):
            next(words, None)
        elif word in vias:
            touched.update(vias[word])
        elif not POINT.match(word) and word not in ("RECT", "TAPER", "VIRTUAL") and word not in ORIENTATIONS:
            raise DefError(f"unknown via {word} in a path on {layer}")
    for name in touched:
        layers[name][shape] += 1


def main():
    parser = argparse.ArgumentParser(description="Layers whose wires or vias differ between two routed DEFs.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    try:
        before = routing(arguments.before, via_layers(arguments.tech_lef, arguments.before))
        after = routing(arguments.after, via_layers(arguments.tech_lef, arguments.after))
    except (OSError, DefError) as error:
        print(f"FAIL layers: {error}")
        return 1
    nets = collections.defaultdict(set)
    all_layers = set()
    for key in set(before) | set(after):
        old = before.get(key, {})
        new = after.get(key, {})
        for layer in set(old) | set(new):
            all_layers.add(layer)
            if old.get(layer, collections.Counter()) != new.get(layer, collections.Counter()):
                nets[layer].add(key[1] if key[0] == "NETS" else f"{key[1]} (special)")
    print("layer\tnets_changed\texamples")
    for layer in sorted(all_layers, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
        changed = sorted(nets.get(layer, ()))
        print(f"{layer}\t{len(changed)}\t{', '.join(changed[:4])}")
    print(f"layers touched: {', '.join(sorted(nets)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
