#!/usr/bin/env python3
"""Count the DRC windows that sign-off's drc check drew, over one or more runs.

Sign-off's deck runs on a sample of the die's windows a seed, and writes one
clipped GDS a window into each run's drc/ folder. This script reads those
folders, places each window on the die's grid of windows by the middle of the
bounding box of its short shapes, and prints, per run, the drc verdict and
the windows drawn, then the distinct windows over all runs and those never
drawn. It records
coverage and judges no layout: the deck's verdict is sign-off's.

It fails (exit 1) on a run folder given twice, on one without report.json, without a drc check
that passed, without window files, with a window that it cannot place, or
with two windows of one run on the same grid place, since each of these
means that its count would be wrong.

The grid comes from the die (the boundary shape that every window file
carries) and the window count in the drc check's note: of the factor pairs
of that count, the one whose windows are nearest to square.

Needs the klayout Python module (the kit's Python, $PYTHON_EXE here).
"""
import argparse
import concurrent.futures
import glob
import json
import os
import re
import sys

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
SMALL_SHAPE_UM = 1.0  # shapes shorter than this in both directions place a window
EDGE_MARGIN_UM = 1.0  # a window centre this near a grid line cannot be placed with confidence


class CountError(Exception):
    pass


def grid(die, count):
    """The (columns, rows) of `count` windows over `die` (width, height), nearest to square."""
    width, height = die
    pairs = [(count // rows, rows) for rows in range(1, count + 1) if count % rows == 0]
    return min(pairs, key=lambda pair: abs((width / pair[0]) / (height / pair[1]) - 1.0))


def place(die, shape, centre):
    """Grid place (column, row) of a window whose clipped shapes centre on `centre`."""
    columns, rows = shape
    x, y = centre
    if not (0 <= x < die[0] and 0 <= y < die[1]):
        raise CountError(f"window centre ({x:.3f}, {y:.3f}) lies outside the die")
    width, height = die[0] / columns, die[1] / rows
    column, row = int(x // width), int(y // height)
    near = [value for value, step, index in ((x, width, column), (y, height, row))
            if min(value - index * step, (index + 1) * step - value) < EDGE_MARGIN_UM
            and 0 < round(value / step) < (columns if step == width else rows)]
    if near:
        raise CountError(f"window centre ({x:.3f}, {y:.3f}) lies within {EDGE_MARGIN_UM:g} um of a grid line")
    return column, row


def window_centre(path):
    """Die size and the centre of a clipped window.

    The window's file holds every shape that touches the window, so long
    wires and straps reach far past it. Short shapes (vias, pins and cell
    parts under SMALL_SHAPE_UM in both directions) stay within about a cell of
    its edges, and the middle of their bounding box is taken as its centre.
    """
    import klayout.db as database

    layout = database.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    small = None
    for index in layout.layer_indexes():
        region = database.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.left == 0 and box.bottom == 0 and region.count() == 1 and box.width() > SMALL_SHAPE_UM:
            if die is None or box.width() * box.height() > die[0] * die[1]:
                die = (box.width(), box.height())
            continue
        for polygon in region.each():
            shape = polygon.bbox().to_dtype(layout.dbu)
            if shape.width() < SMALL_SHAPE_UM and shape.height() < SMALL_SHAPE_UM:
                small = shape if small is None else small + shape
    if die is None:
        raise CountError(f"{path}: no die boundary shape")
    if small is None:
        raise CountError(f"{path}: no short shapes to place the window by")
    return die, (small.center().x, small.center().y)


def read_run(folder, jobs=1):
    """(drawn, total, die, centres) of one sign-off run folder."""
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CountError(f"{folder}: cannot read report.json: {error}") from None
    checks = report.get("checks", {})
    drc = checks.get("drc") if isinstance(checks, dict) else None
    if not drc:
        raise CountError(f"{folder}: report.json has no drc check")
    if drc.get("status") != "pass":
        raise CountError(f"{folder}: drc check is {drc.get('status')}, not pass")
    counts = [NOTE.search(note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise CountError(f"{folder}: no single note on the windows drawn")
    drawn, total = int(counts[0].group(1)), int(counts[0].group(2))
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(files) != drawn:
        raise CountError(f"{folder}: {len(files)} window files, the note says {drawn}")
    centres = []
    die = None
    with concurrent.futures.ProcessPoolExecutor(jobs) as pool:
        results = list(pool.map(window_centre, files))
    for path, (window_die, centre) in zip(files, results):
        if die is not None and window_die != die:
            raise CountError(f"{path}: die {window_die} differs from {die}")
        die = window_die
        centres.append((os.path.basename(path), centre))
    return drawn, total, die, centres


def count(runs):
    """Per run, the set of grid places; raises CountError on any doubt."""
    places = {}
    total = die = None
    for folder, (drawn, run_total, run_die, centres) in runs:
        if total is not None and (run_total, run_die) != (total, die):
            raise CountError(f"{folder}: {run_total} windows on die {run_die}, others {total} on {die}")
        total, die = run_total, run_die
        shape = grid(die, total)
        seen = {}
        for name, centre in centres:
            where = place(die, shape, centre)
            if where in seen:
                raise CountError(f"{folder}: {name} and {seen[where]} fall on grid place {where}")
            seen[where] = name
        places[folder] = set(seen)
    return total, grid(die, total), places


PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def window_contents(def_path, die, shape):
    """For each grid place, the count of components whose origin lies in it
    that are logic (not fill, tap or decap cells), from a DEF."""
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CountError(f"{def_path}: no units or no COMPONENTS section")
    scale = float(units.group(1))
    columns, rows = shape
    width, height = die[0] / columns, die[1] / rows
    logic = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            if words:
                raise CountError(f"{def_path}: cannot read component '{statement.strip()[:60]}'")
            continue
        found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if not found:
            raise CountError(f"{def_path}: component {words[1]} is not placed")
        if PHYSICAL.match(words[2]):
            continue
        x, y = int(found.group(1)) / scale, int(found.group(2)) / scale
        where = (min(int(x // width), columns - 1), min(int(y // height), rows - 1))
        logic[where] = logic.get(where, 0) + 1
    return logic


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("runs", nargs="+", help="sign-off run folders (each with report.json and drc/)")
    parser.add_argument("--jobs", type=int, default=1, help="window files read at once")
    parser.add_argument("--def", dest="layout", help="the layout's DEF: name the logic cells of each window "
                                                     "never drawn")
    arguments = parser.parse_args()
    try:
        twice = sorted({folder for folder in arguments.runs if arguments.runs.count(folder) > 1})
        if twice:
            raise CountError(f"run folders given twice: {', '.join(twice)}")
        runs = [(folder, read_run(folder, arguments.jobs)) for folder in arguments.runs]
        total, (columns, rows), places = count(runs)
    except CountError as error:
        print(f"DRC WINDOWS FAIL: {error}")
        return 1
    union = set()
    for folder, seen in places.items():
        new = len(seen - union)
        union |= seen
        print(f"{folder}: drc pass, {len(seen)} windows, {new} not drawn before")
    never = sorted((column, row) for column in range(columns) for row in range(rows)
                   if (column, row) not in union)
    print(f"distinct windows: {len(union)} of {total} ({columns} columns x {rows} rows, "
          f"column and row counted from the south-west corner)")
    print("never drawn: " + (", ".join(f"({c},{r})" for c, r in never) if never else "none"))
    if arguments.layout:
        try:
            die = runs[0][1][2]
            logic = window_contents(arguments.layout, die, (columns, rows))
        except (OSError, CountError) as error:
            print(f"DRC WINDOWS FAIL: {error}")
            return 1
        holding = [(c, r) for c, r in never if logic.get((c, r))]
        print("never drawn, holding logic cells (count by cell origin): "
              + (", ".join(f"({c},{r}) {logic[(c, r)]}" for c, r in holding) if holding else "none"))
        print(f"never drawn, holding no logic cell: {len(never) - len(holding)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
