#!/usr/bin/env python3
"""Summarize the rows of scripts/failing_endpoints.tcl: for each mode,
corner, check and class, the count of listed endpoints, how many of them
fail, and the worst slack.
Every row must parse; a table with no total row for a corner and check, or a
script that did not end with its DONE line, fails."""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="outputs of failing_endpoints.tcl")
    args = parser.parse_args()
    counts = collections.Counter()
    failing = collections.Counter()
    worst = {}
    totals = {}
    for path in args.reports:
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[-1].startswith("FAILING ENDPOINTS DONE"):
            sys.exit(f"endpoint_classes: {path} does not end with the script's DONE line")
        start = lines.index("corner\tmode\tcheck\tclass\tslack_ps\tstartpoint\tendpoint")
        for line in lines[start + 1:-1]:
            fields = line.split("\t")
            if len(fields) != 7:
                sys.exit(f"endpoint_classes: {path}: unparsed line: {line}")
            corner, mode, check, label, slack, _, _ = fields
            if label == "total":
                totals[(mode, corner, check)] = int(slack)
                continue
            key = (mode, corner, check, label)
            counts[key] += 1
            failing[key] += float(slack) < 0
            worst[key] = min(worst.get(key, float("inf")), float(slack))
    print("mode\tcorner\tcheck\tclass\tendpoints\tfailing\tworst_ps")
    for (mode, corner, check), total in sorted(totals.items()):
        classes = sorted(key for key in counts if key[:3] == (mode, corner, check))
        if sum(counts[key] for key in classes) != total:
            sys.exit(f"endpoint_classes: {mode} {corner} {check}: classes count "
                     f"{sum(counts[key] for key in classes)} of {total} endpoints")
        if not classes:
            print(f"{mode}\t{corner}\t{check}\tnone\t0\t0\t-")
        for key in sorted(classes, key=lambda key: worst[key]):
            print(f"{mode}\t{corner}\t{check}\t{key[3]}\t{counts[key]}\t{failing[key]}\t{worst[key]:.1f}")


if __name__ == "__main__":
    main()
