#!/usr/bin/env python3
import argparse
import sys

from check_floorplan import InputError, Layout, read_lef_sizes
from spare_field import centre


def read_table(path):
    spares = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise InputError(f"{path}:{number} has {len(fields)} fields, expected 4")
            if fields[0] == "spare":
                spares.append(fields[1])
    if not spares:
        raise InputError(f"{path} uses no spare")
    return spares


def main():
    parser = argparse.ArgumentParser(description="Place of each spare that a change table uses, and the reach of its nets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()
    try:
        spares = read_table(arguments.table)
        masters, sites = read_lef_sizes(arguments.lef)
        layout = Layout(arguments.def_file, masters, sites, ["COMPONENTS", "NETS"])
        nets = {}
        for net, connections in layout.nets.items():
            for component, _ in connections:
                if component in spares:
                    nets.setdefault(component, []).append(net)
        # A spare's reach is the longest of the distances from it to the nearest other pin of each of its nets,
        # which is about the wire that each connection needed.
        print("spare\tgroup\tx_um\ty_um\tnets\treach_um\tnearest_pin_of_that_net")
        for name in spares:
            if name not in layout.components:
                raise InputError(f"{name} is not in {arguments.def_file}")
            x, y = centre(layout.components[name], masters)
            reach = (0.0, "")
            for net in nets.get(name, []):
                pins = []
                for component, pin in layout.nets[net]:
                    if component != name and component in layout.components:
                        other_x, other_y = centre(layout.components[component], masters)
                        pins.append((abs(other_x - x) + abs(other_y - y), f"{component}/{pin}"))
                if pins:
                    reach = max(reach, min(pins))
            group = "_".join(name.split("_")[1:3])
            print(f"{name}\t{group}\t{x:.1f}\t{y:.1f}\t{len(nets.get(name, []))}\t{reach[0]:.1f}\t{reach[1]}")
    except (InputError, OSError) as error:
        print(f"FAIL spare use: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
