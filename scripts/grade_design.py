#!/usr/bin/env python3
"""Turn the patched copy's design.json into the speed grade's, in place:
clk_core's period and target become the grade's period, and each bench run
of the named tests gets the grade's ID as +id=. Everything else stays as
release 1.2's, since the grade is verified by release 1.2's bench and runs."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json to rewrite")
    parser.add_argument("--period-ps", type=int, required=True, help="clk_core's period in ps")
    parser.add_argument("--id", required=True, help="the grade's ID, eight hexadecimal digits")
    parser.add_argument("--id-tests", nargs="+", required=True,
                        help="bench tests (+test=NAME) whose runs read the ID, or 'all'")
    args = parser.parse_args()

    if len(args.id) != 8 or any(c not in "0123456789abcdefABCDEF" for c in args.id):
        sys.exit(f"grade_design: the ID must be eight hexadecimal digits, not {args.id}")
    with open(args.design) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit("grade_design: clk_core must be the first and only clk_core clock")
    period_ns = round(args.period_ps / 1000, 3)
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    runs = design["bench"]["plusargs"]
    tests = {}
    for index, plusargs in enumerate(runs):
        names = [word[len("+test="):] for word in plusargs.split() if word.startswith("+test=")]
        if len(names) != 1:
            sys.exit(f"grade_design: run {index + 1} names no single test: {plusargs}")
        if any(word.startswith("+id=") for word in plusargs.split()):
            sys.exit(f"grade_design: run {index + 1} already gives an ID: {plusargs}")
        tests.setdefault(names[0], []).append(index)
    wanted = set(tests) if args.id_tests == ["all"] else set(args.id_tests)
    unknown = sorted(wanted - set(tests))
    if unknown:
        sys.exit(f"grade_design: no bench run of test(s) {', '.join(unknown)}")
    changed = 0
    for name in sorted(wanted):
        for index in tests[name]:
            runs[index] = f"{runs[index]} +id={args.id.lower()}"
            changed += 1

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
    print(f"grade_design: clk_core {period_ns} ns, +id={args.id.lower()} on {changed} of {len(runs)} runs")


if __name__ == "__main__":
    main()
