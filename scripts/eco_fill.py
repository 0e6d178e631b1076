#!/usr/bin/env python3
"""Fill that an ECO took out and put back, against the ECO's start layout.

Sign-off's frozen check leaves fill out of the start's cells and refuses fill
names under its except list, so this own check stands in for that part of
it. It compares the ECO'd layout with its start: the fill that the ECO kept
stands where it stood, no start cell has a new master (the ECO's repair
resizes its own cells only), the fill taken out is exactly the fill that the
ECO lists, each taken fill cell lies under an added cell, and new fill stands
only in the space that taken fill left and no added cell covers. Whether a
start cell other than fill was moved or removed is sign-off's frozen
placement check.
"""
import argparse
import sys

from check_floorplan import InputError, Layout, Report, box, read_lef_sizes


def is_fill(master_name):
    return master_name.startswith(("FILLER", "DECAP"))


EPSILON_UM = 1e-4  # places are whole database units; sizes add rounding


def overlaps(first, second):
    return (first[0] < second[2] - EPSILON_UM and second[0] < first[2] - EPSILON_UM
            and first[1] < second[3] - EPSILON_UM and second[1] < first[3] - EPSILON_UM)


def covered(span, intervals):
    """Whether the union of the intervals covers span (low, high)."""
    low, high = span
    for start, end in sorted(intervals):
        if start > low + EPSILON_UM:
            return False
        low = max(low, end)
        if low >= high - EPSILON_UM:
            return True
    return low >= high - EPSILON_UM


def fill(arguments, report):
    masters, sites = read_lef_sizes(arguments.lef)
    start = Layout(arguments.start, masters, sites, ["COMPONENTS"])
    final = Layout(arguments.def_file, masters, sites, ["COMPONENTS"])
    listed = []
    for line in open(arguments.displaced):
        listed.extend(line.split())

    moved_fill = []
    resized = []
    taken = []
    kept = 0
    for name, component in start.components.items():
        after = final.components.get(name)
        if is_fill(component["master"]):
            if after is None:
                taken.append(name)
                continue
            kept += 1
            if (after["x"], after["y"], after["orient"], after["master"]) != \
                    (component["x"], component["y"], component["orient"], component["master"]):
                moved_fill.append(name)
        elif after is not None and after["master"] != component["master"]:
            resized.append(name)
    report.check("kept fill", not moved_fill,
                 f"{kept - len(moved_fill)} of the {kept} start fill cells that the ECO kept stand where they stood"
                 + (f"; moved or changed: {', '.join(moved_fill[:5])}" if moved_fill else ""))
    report.check("start masters", not resized,
                 f"{len(resized)} start cells other than fill with a new master"
                 + (f": {', '.join(resized[:5])}" if resized else ""))

    extra = sorted(set(taken) - set(listed))
    unknown = sorted(set(listed) - set(taken))
    report.check("fill taken out", not extra and not unknown,
                 f"{len(taken)} start fill cells taken out, {len(listed)} listed in {arguments.displaced}"
                 + (f"; not listed: {', '.join(extra[:5])}" if extra else "")
                 + (f"; listed but still in place or unknown: {', '.join(unknown[:5])}" if unknown else ""))

    added = [name for name in final.components if name not in start.components]
    new_cells = {}
    new_fill = []
    for name in added:
        component = final.components[name]
        if component["x"] is None:
            continue
        if is_fill(component["master"]):
            new_fill.append(name)
        else:
            new_cells.setdefault(component["y"], []).append(box(component, masters))
    bare = [name for name in taken
            if not any(overlaps(box(start.components[name], masters), cell)
                       for cell in new_cells.get(start.components[name]["y"], []))]
    report.check("fill under new cells", not bare,
                 f"{len(taken) - len(bare)} of {len(taken)} taken fill cells lay under one of "
                 f"{sum(len(cells) for cells in new_cells.values())} added cells"
                 + (f"; under none: {', '.join(bare[:5])}" if bare else ""))

    freed = {}
    for name in taken:
        left, bottom, right, _ = box(start.components[name], masters)
        freed.setdefault(bottom, []).append((left, right))
    outside = []
    for name in new_fill:
        left, bottom, right, top = box(final.components[name], masters)
        on_cell = any(overlaps((left, bottom, right, top), cell) for cell in new_cells.get(bottom, []))
        if on_cell or not covered((left, right), freed.get(bottom, [])):
            outside.append(name)
    report.check("fill put back", not outside,
                 f"{len(new_fill) - len(outside)} of {len(new_fill)} new fill cells stand in space that taken "
                 f"fill left and no added cell covers" + (f"; elsewhere: {', '.join(outside[:5])}" if outside else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="the ECO's start layout (DEF)")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final layout (DEF)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--displaced", required=True, help="the ECO's list of the fill cells that it took out")
    arguments = parser.parse_args()
    report = Report()
    try:
        fill(arguments, report)
    except InputError as error:
        report.check("inputs", False, str(error))
    except OSError as error:
        report.check("inputs", False, f"cannot read {error.filename}: {error.strerror}")
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
