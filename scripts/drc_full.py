#!/usr/bin/env python3
"""Run the flow's KLayout DRC deck on a whole layout and judge its report.

Sign-off's drc check runs the same deck on a sample of the die's windows.
This own check runs it once over the whole top cell, so that no window is
left out. It fails on any marker, and on anything it could not run or read:
a missing layout or deck, a deck that exits nonzero or runs past its time,
a report that is missing, unparsable, of another top cell, or without the
deck's rule list.

The deck fixes its own thread count. The deck is run from a copy in the work
folder, with only that count changed, so that runs repeat at a pinned count.
"""
import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="layout to check")
    parser.add_argument("--top", required=True, help="top cell the report must name")
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck")
    parser.add_argument("--work", required=True, help="folder for the deck's copy, log and report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--summary", help="file to copy the verdict lines to")
    return parser.parse_args()


class Verdict:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def say(self, kind, text):
        line = f"{kind} drc_full: {text}"
        print(line)
        self.lines.append(line)
        if kind == "FAIL":
            self.failed += 1


def deck_copy(deck, work, threads):
    """The deck with its thread count set; fails if the deck sets none."""
    with open(deck) as handle:
        text = handle.read()
    text, count = re.subn(r"^(\s*)threads\(\d+\)", rf"\g<1>threads({threads})", text, flags=re.M)
    if count != 1:
        return None
    copy = os.path.join(work, os.path.basename(deck))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def read_report(path):
    """Top cell, rule names and marker count of each rule, from a KLayout report."""
    root = ElementTree.parse(path).getroot()
    top = root.findtext("top-cell")
    categories, items = root.find("categories"), root.find("items")
    if categories is None or items is None:
        raise ValueError("no categories or no items section")
    rules = [category.findtext("name") for category in categories.iter("category")]
    markers = collections.Counter()
    for item in items.iter("item"):
        category = item.findtext("category")
        if category is None:
            raise ValueError("an item names no rule")
        markers[category.strip("'")] += 1
    return top, rules, markers


def main():
    arguments = parse_arguments()
    verdict = Verdict()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "drc_full.lyrdb")
    log = os.path.join(work, "drc_full.log")
    if os.path.exists(report):
        os.remove(report)

    for name, path in (("layout", arguments.gds), ("deck", arguments.deck)):
        if not os.path.isfile(path):
            verdict.say("FAIL", f"no {name} at {path}")
    if verdict.failed:
        return finish(verdict, arguments)

    deck = deck_copy(arguments.deck, work, arguments.threads)
    if deck is None:
        verdict.say("FAIL", f"{arguments.deck} does not set its thread count once; not run")
        return finish(verdict, arguments)

    command = [arguments.klayout, "-b", "-rd", f"in_gds={os.path.abspath(arguments.gds)}",
               "-rd", f"report_file={report}", "-r", deck]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        verdict.say("FAIL", f"the deck ran past {arguments.timeout} s (see {log})")
        return finish(verdict, arguments)
    except OSError as error:
        verdict.say("FAIL", f"the deck could not start: {error}")
        return finish(verdict, arguments)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        verdict.say("FAIL", f"the deck exited with {result.returncode} after {seconds:.0f} s (see {log})")
        return finish(verdict, arguments)

    try:
        top, rules, markers = read_report(report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        verdict.say("FAIL", f"report {report} could not be read: {error}")
        return finish(verdict, arguments)
    if top != arguments.top:
        verdict.say("FAIL", f"the report's top cell is {top!r}, not {arguments.top!r}")
    if not rules:
        verdict.say("FAIL", "the report lists no rules, so the deck checked nothing")
    unknown = sorted(set(markers) - set(rules))
    if unknown:
        verdict.say("FAIL", f"markers of rules the report does not list: {', '.join(unknown)}")
    for rule in sorted(markers):
        verdict.say("FAIL", f"rule {rule}: {markers[rule]} markers")
    total = sum(markers.values())
    kind = "PASS" if verdict.failed == 0 else "FAIL"
    verdict.say(kind, f"{total} markers on the whole of {top} from {len(rules)} rules, "
                      f"{seconds:.0f} s at {arguments.threads} threads")
    return finish(verdict, arguments)


def finish(verdict, arguments):
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write("\n".join(verdict.lines) + "\n")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
