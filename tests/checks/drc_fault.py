#!/usr/bin/env python3
"""Write a small layout for the whole-die DRC check's own tests.

Two M2 wires, 1 um long and 40 nm wide, in one top cell: 7 nm apart, which
breaks the deck's M2 spacing rule (18 nm for edges over 36 nm), or 100 nm
apart with --clean. Generated at test time; no layout is committed.
"""
import argparse

import klayout.db as db

M2 = (20, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("target", help="GDS file to write")
    parser.add_argument("--top", default="drc_fault")
    parser.add_argument("--clean", action="store_true", help="space the wires legally")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(arguments.top)
    layer = layout.layer(*M2)
    width, gap = 160, 400 if arguments.clean else 28
    top.shapes(layer).insert(db.Box(0, 0, 4000, width))
    top.shapes(layer).insert(db.Box(0, width + gap, 4000, 2 * width + gap))
    layout.write(arguments.target)


if __name__ == "__main__":
    main()
