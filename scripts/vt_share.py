#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

import netlist

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = ["TAPCELL*", "FILLER*", "DECAP*"]
MACROS = ["fakeregfile_*", "fakeram*"]
LIMIT = 25.0


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ostrich_rwe")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        modules = netlist.read(arguments.netlist)
    except (OSError, netlist.NetlistError) as error:
        print(f"VT SHARE FAIL: {error}")
        return 1
    if arguments.top not in modules:
        print(f"VT SHARE FAIL: no module {arguments.top} in {arguments.netlist}")
        return 1

    # COUNT BY FLAVOR
    flavors = collections.Counter()
    excluded = collections.Counter()
    unknown = collections.Counter()
    for master, _, _ in modules[arguments.top].instances:
        match = KIT_CELL.match(master)
        if match and any(fnmatch.fnmatch(match.group(1), pattern) for pattern in PHYSICAL):
            excluded["physical"] += 1
        elif match:
            flavors[FLAVORS[match.group(2)]] += 1
        elif any(fnmatch.fnmatch(master, pattern) for pattern in MACROS):
            excluded["macro"] += 1
        else:
            unknown[master] += 1

    # A module of the netlist itself or a cell of another library would be
    # left out of the count, so the share could not be trusted.
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"VT SHARE FAIL: {sum(unknown.values())} instances of unknown cells: {names}")
        return 1

    total = sum(flavors.values())
    if total == 0:
        print(f"VT SHARE FAIL: no kit cells in {arguments.netlist}")
        return 1

    # REPORT
    print(f"{'flavor':8} {'cells':>8} {'share':>7}")
    for flavor in FLAVORS.values():
        print(f"{flavor:8} {flavors[flavor]:8d} {100.0 * flavors[flavor] / total:6.2f}%")
    print(f"{'total':8} {total:8d}")
    print(f"excluded: {excluded['physical']} fill, tap and decap cells, {excluded['macro']} macros")

    share = 100.0 * flavors["SLVT"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"VT SHARE {verdict}: SLVT {share:.2f}% of {total} cells (limit {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
