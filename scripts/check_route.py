#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import math
import os
import re
import sys

SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}
MACRO_ORIENTS = {"N", "FN", "S", "FS"}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


class InputError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters, sites, grid = {}, {}, None
    for path in paths:
        macro = site = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "SITE" and macro is None and site is None:
                site = words[1]
            elif words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"class": "", "size": None, "site": None, "supplies": {}}
            elif words[0] == "END" and len(words) > 1 and words[1] in (site, macro, pin):
                if words[1] == pin:
                    pin = None
                elif words[1] == site:
                    site = None
                else:
                    macro = None
            elif words[0] == "SIZE" and (site or macro):
                size = (float(words[1]), float(words[3]))
                if macro:
                    masters[macro]["size"] = size
                else:
                    sites[site] = size
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in SUPPLY_NETS:
                masters[macro]["supplies"][pin] = words[1]
            elif macro and not pin and words[0] == "CLASS":
                masters[macro]["class"] = words[1]
            elif macro and not pin and words[0] == "SITE":
                masters[macro]["site"] = words[1]
    if grid is None:
        raise InputError("no MANUFACTURINGGRID in the LEF files")
    return masters, sites, grid


# DEF
# Only the header, COMPONENTS and SPECIALNETS are kept. The signal nets are
# skipped line by line, but the file must still reach END DESIGN.
def read_def(path):
    header, sections = [], {"COMPONENTS": [], "SPECIALNETS": []}
    section, statement, complete = None, [], False
    for line in open(path):
        if section is not None and section not in sections:
            if line.startswith("END " + section):
                section = None
            continue
        words = line.split()
        if not words:
            continue
        if section is None:
            if len(words) == 3 and words[1].isdigit() and words[2] == ";":
                section = words[0]
            elif words == ["END", "DESIGN"]:
                complete = True
            else:
                header.append(words)
        elif words == ["END", section]:
            section = None
        else:
            statement.extend(words)
            if statement[-1] == ";":
                sections[section].append(statement)
                statement = []
    if not complete:
        raise InputError(f"{path} ends before END DESIGN")
    return header, sections


def unescape(name):
    return name.replace("\\", "")


def placement(statement):
    for status in ("FIXED", "PLACED", "COVER"):
        if status in statement:
            index = statement.index(status)
            return status, int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
    return None


# The router writes ( * pin ) only while every instance with that pin is on
# the net, and lists the connected instances once one is not.
def supply_nets(statements):
    nets, explicit, wildcard = {}, {}, {}
    for statement in statements:
        name = statement[1]
        index = 2
        while index < len(statement) and statement[index] == "(":
            end = statement.index(")", index)
            instance, pin = statement[index + 1], statement[index + 2]
            if instance == "*":
                wildcard[pin] = name
            elif instance != "PIN":
                explicit[instance, pin] = name
            index = end + 1
        use = statement.index("USE") if "USE" in statement else None
        nets[name] = statement[use + 1] if use else ""
    return nets, explicit, wildcard


# REPORTS
def drc_markers(path):
    text = open(path).read()
    markers = re.findall(r"^violation type: (.*)$", text, re.MULTILINE)
    if text.strip() and not markers:
        raise InputError(f"{path} has text but no violation lines")
    return collections.Counter(marker.strip() for marker in markers)


def eco_slack(path, stage="after repair"):
    marker = f"ECO: {stage}"
    lines = open(path).read().splitlines()
    if marker not in lines:
        raise InputError(f"{path} has no line '{marker}'")
    block = lines[len(lines) - lines[::-1].index(marker):]
    figures = {}
    for key in ("worst slack max", "worst slack min", "tns max"):
        found = [line for line in block if line.startswith(key + " ")]
        try:
            figures[key] = float(found[0].split()[-1])
        except (IndexError, ValueError):
            figures[key] = math.nan
        # An infinite slack means that nothing was timed.
        if not math.isfinite(figures[key]):
            raise InputError(f"{path} has no finite '{key}' after '{marker}'")
    return figures


def pending_rows(path, design):
    rows = []
    if path and os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                parts = words[0].split(":")
                if len(parts) > 1 and fnmatch.fnmatchcase(design, parts[0]) and parts[1] == "slack":
                    rows.append(line.strip())
    return rows


# CHECKS
def check_drc(report, name, path):
    markers = drc_markers(path)
    kinds = ", ".join(f"{count} {kind}" for kind, count in markers.most_common())
    report.check(name, not markers, f"{sum(markers.values())} markers in {path}" + (f" ({kinds})" if kinds else ""))


KNOTS = re.compile(r"^ECO: (\d+) violations left by the route stage, (\d+) nets on or near them routed again\.$")


def check_route_drc(report, path, eco_log):
    """The route stage's markers pass only where the ECO says that it routed
    again the nets on and near every one of them; the ECO's own DRC report,
    checked next, then judges the result."""
    markers = drc_markers(path)
    total = sum(markers.values())
    if total:
        found = [KNOTS.match(line) for line in open(eco_log).read().splitlines()]
        found = [match for match in found if match]
        if found and int(found[-1].group(1)) == total:
            kinds = ", ".join(f"{count} {kind}" for kind, count in markers.most_common())
            report.check("detailed route DRC", True,
                         f"{total} markers in {path} ({kinds}), all routed again by the ECO "
                         f"({found[-1].group(2)} nets), whose DRC report judges them")
            return
    check_drc(report, "detailed route DRC", path)


def check_slack(report, figures, allowed):
    for name, worst, total in (("setup slack", figures["worst slack max"], figures["tns max"]),
                               ("hold slack", figures["worst slack min"], None)):
        detail = f"worst {worst:.2f} ps" + (f", total {total:.2f} ps" if total is not None else "")
        negative = worst < 0 or (total or 0) < 0
        if negative and allowed:
            detail += f", allowed by pending row '{allowed[0]}'"
        report.check(name, not negative or bool(allowed), detail)


def check_macros(report, components, masters, rows, units, grid, site_width):
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    if not macros:
        report.check("macros", False, "no instance of a CLASS BLOCK master")
        return
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    step = round(grid * units)
    boxes = {}
    problems = []
    for name, component in sorted(macros.items()):
        name = unescape(name)
        status, x, y, orient = component["place"] or ("UNPLACED", 0, 0, "N")
        width, height = (round(size * units) for size in masters[component["master"]]["size"])
        if orient not in MACRO_ORIENTS:
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
        if status != "FIXED":
            problems.append(f"{name} is {status}")
        if orient not in MACRO_ORIENTS:
            problems.append(f"{name} is turned {orient}")
        if x < core[0] or y < core[1] or x + width > core[2] or y + height > core[3]:
            problems.append(f"{name} leaves the core")
        # The kit asks only for the manufacturing grid. The SRAM field is laid
        # out a site at a time from the core edge, so the rows beside a macro
        # end on whole sites. The north row sits flush with the core top, off
        # the row grid in y.
        if x % step or y % step or (x - core[0]) % site_width:
            problems.append(f"{name} at ({x}, {y}) is off the site grid")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                problems.append(f"{first} overlaps {second}")
    report.check("macros", not problems, "; ".join(problems[:5]) + (f" and {len(problems) - 5} more"
                 if len(problems) > 5 else "") or f"{len(macros)} macros fixed, upright or flipped, on the site "
                 "grid inside the core, none overlapping")


def check_supplies(report, components, masters, statements):
    nets, explicit, wildcard = supply_nets(statements)
    wrong = [f"{net} is {nets.get(net) or 'missing'}" for use, net in SUPPLY_NETS.items() if nets.get(net) != use]
    report.check("supply nets", not wrong, "; ".join(wrong) or "VDD with USE POWER and VSS with USE GROUND")

    unconnected = []
    pins = 0
    for name, component in components.items():
        if component["place"] is None:
            continue
        for pin, use in masters[component["master"]]["supplies"].items():
            pins += 1
            net = explicit.get((name, pin), wildcard.get(pin))
            if net != SUPPLY_NETS[use]:
                unconnected.append(f"{unescape(name)}/{pin} on {net or 'no net'}")
    report.check("supply pins", pins > 0 and not unconnected,
                 f"{len(unconnected)} of {pins} supply pins off their net" +
                 (f", such as {', '.join(unconnected[:3])}" if unconnected else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds the routed design to the CI bars.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--route-drc", required=True, help="detailed route's DRC report")
    parser.add_argument("--eco-drc", required=True, help="ECO's DRC report")
    parser.add_argument("--eco-log", required=True)
    parser.add_argument("--eco-stage", default="after repair", help="the ECO log's line that the slack follows")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    report = Report()
    inputs = [arguments.layout, arguments.route_drc, arguments.eco_drc, arguments.eco_log] + arguments.lef
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        report.check("inputs", False, "missing " + ", ".join(missing))
        return 1

    try:
        masters, sites, grid = read_lefs(arguments.lef)
        header, sections = read_def(arguments.layout)
        units = next(float(words[3]) for words in header if words[:3] == ["UNITS", "DISTANCE", "MICRONS"])
        design = next(words[1] for words in header if words[0] == "DESIGN")
        rows = []
        for words in header:
            if words[0] == "ROW":
                if words[2] not in sites:
                    raise InputError(f"row site {words[2]} is in no LEF")
                width, height = (round(size * units) for size in sites[words[2]])
                x, y, columns, lines = int(words[3]), int(words[4]), int(words[7]), int(words[9])
                rows.append((x, y, x + (columns - 1) * int(words[11]) + width,
                             y + (lines - 1) * int(words[12]) + height, width))
        if not rows:
            raise InputError(f"{arguments.layout} has no rows")
        components = {statement[1]: {"master": statement[2], "place": placement(statement)}
                      for statement in sections["COMPONENTS"]}
        unknown = {component["master"] for component in components.values()} - set(masters)
        if unknown:
            raise InputError(f"{len(unknown)} masters in no LEF, such as {sorted(unknown)[0]}")
        figures = eco_slack(arguments.eco_log, arguments.eco_stage)

        check_route_drc(report, arguments.route_drc, arguments.eco_log)
        check_drc(report, "ECO DRC", arguments.eco_drc)
        check_slack(report, figures, pending_rows(arguments.pending, design))
        check_macros(report, components, masters, rows, units, grid, rows[0][4])
        check_supplies(report, components, masters, sections["SPECIALNETS"])
    except (OSError, ValueError, IndexError, KeyError, StopIteration, InputError) as error:
        report.check("inputs", False, str(error) or type(error).__name__)
        return 1

    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
