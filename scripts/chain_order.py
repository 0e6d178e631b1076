#!/usr/bin/env python3
import argparse
import csv
import sys

HEADER = ["chain", "position", "instance", "clock"]


class ChainOrderError(Exception):
    pass


def read_order(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != HEADER:
        raise ChainOrderError(f"{path} does not begin with the header {' '.join(HEADER)}")
    chains = {}
    clocks = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit():
            raise ChainOrderError(f"cannot read {path}:{number}: {' '.join(row)}")
        chain, position = int(row[0]), int(row[1])
        chains.setdefault(chain, []).append((position, row[2]))
        clocks[chain] = row[3]
    ordered = {}
    for chain, items in chains.items():
        items.sort()
        if [position for position, _ in items] != list(range(len(items))):
            raise ChainOrderError(f"{path}: the positions of chain {chain} are not 0 to {len(items) - 1}")
        ordered[chain] = [name for _, name in items]
    return ordered, clocks


def read_changes(path):
    """Spare flops that take a scan input, and the pins that the table moves."""
    inserted = []
    moves = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ChainOrderError(f"{path}:{number} has {len(fields)} fields, expected 4")
            kind, name, _, connections = fields
            if kind == "move":
                moves[name] = connections
            elif kind == "spare":
                pins = dict(item.split("=", 1) for item in connections.split())
                if "SI" in pins:
                    if not pins["SI"].startswith("pin:") or not pins["SI"].endswith("/QN") or "QN" not in pins:
                        raise ChainOrderError(f"{path}:{number}: the scan input of {name} must take the QN pin "
                                              f"of a chain flop, and its QN a net of its own")
                    inserted.append((name, pins["SI"][4:-3], pins["QN"]))
    return inserted, moves


def insert(chains, inserted, moves):
    for spare, previous, output in inserted:
        found = [(chain, flops.index(previous)) for chain, flops in chains.items() if previous in flops]
        if len(found) != 1:
            raise ChainOrderError(f"{previous}, the scan source of {spare}, is on {len(found)} chains")
        chain, position = found[0]
        flops = chains[chain]
        if position + 1 < len(flops):
            following = flops[position + 1]
            if moves.get(f"{following}/SI") != output:
                raise ChainOrderError(f"{spare} follows {previous}, but the table does not move the scan input "
                                      f"of {following} to {output}")
        flops.insert(position + 1, spare)
        yield chain, position + 1, spare


def main():
    parser = argparse.ArgumentParser(description="Write the chain order after a metal stitch of spare flops.")
    parser.add_argument("--order", required=True, help="chain order of the start layout")
    parser.add_argument("--changes", required=True, help="change table of the ECO")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        chains, clocks = read_order(arguments.order)
        inserted, moves = read_changes(arguments.changes)
        placed = list(insert(chains, inserted, moves))
    except (OSError, ValueError, ChainOrderError) as error:
        print(f"FAIL chain order: {error}")
        return 1
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(HEADER)
        for chain in sorted(chains):
            for position, name in enumerate(chains[chain]):
                writer.writerow([chain, position, name, clocks[chain]])
    for chain, position, name in placed:
        print(f"chain order: {name} at position {position} of chain {chain}, now {len(chains[chain])} flops")
    print(f"chain order: {arguments.out} holds {sum(len(flops) for flops in chains.values())} flops "
          f"on {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
