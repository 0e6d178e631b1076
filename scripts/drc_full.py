#!/usr/bin/env python3
"""Run the flow's KLayout DRC deck on a whole layout and judge its report.

Sign-off's drc check runs the same deck on a sample of the die's windows.
This own check runs it once over the whole top cell, so that no window is
left out. It fails on any marker, and on anything it could not run or read:
a missing layout or deck, a deck that exits nonzero or runs past its time,
a report that is missing, unparsable, of another top cell, or without the
deck's rule list.

Some of the deck's rules are broken by any block that the flow builds from
the kit's cells. With --reference-gds, the deck first runs on such a block
(the flow's own example design, built by the stock flow). A rule that has
markers there is reported for the design with its count and is not judged;
every other rule allows no marker. Without a reference, every rule is judged.

The deck fixes its own thread count. The deck is run from a copy in the work
folder, with only that count changed, so that runs repeat at a pinned count.
Some of the deck's rules carry a blank name; they are named here by the first
word of their description.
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
    parser.add_argument("--reference-gds", help="a stock block whose broken rules are not judged")
    parser.add_argument("--reference-top", help="top cell of the stock block")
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


def rule_label(category):
    name = (category.findtext("name") or "").strip()
    if name:
        return name
    description = (category.findtext("description") or "").strip()
    return description.split(" ", 1)[0] if description else ""


def read_report(path):
    """Top cell, rule labels and marker count of each rule, from a KLayout report."""
    root = ElementTree.parse(path).getroot()
    top = root.findtext("top-cell")
    categories, items = root.find("categories"), root.find("items")
    if categories is None or items is None:
        raise ValueError("no categories or no items section")
    labels = {}
    for category in categories.iter("category"):
        name = category.findtext("name") or ""
        label = rule_label(category)
        if name in labels and labels[name] != label:
            raise ValueError(f"two rules share the name {name!r}")
        labels[name] = label
    markers = collections.Counter()
    for item in items.iter("item"):
        category = item.findtext("category")
        if category is None:
            raise ValueError("an item names no rule")
        name = category.strip("'")
        if name not in labels:
            raise ValueError(f"an item names the rule {name!r}, which the report does not list")
        markers[labels[name]] += 1
    return top, sorted(set(labels.values())), markers


def run_deck(arguments, deck, gds, work, name, verdict):
    """Report of one deck run, or None after a FAIL line."""
    report = os.path.join(work, f"{name}.lyrdb")
    log = os.path.join(work, f"{name}.log")
    if os.path.exists(report):
        os.remove(report)
    command = [arguments.klayout, "-b", "-rd", f"in_gds={os.path.abspath(gds)}",
               "-rd", f"report_file={report}", "-r", deck]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        verdict.say("FAIL", f"the deck ran past {arguments.timeout} s on {name} (see {log})")
        return None
    except OSError as error:
        verdict.say("FAIL", f"the deck could not start: {error}")
        return None
    seconds = time.monotonic() - start
    if result.returncode != 0:
        verdict.say("FAIL", f"the deck exited with {result.returncode} after {seconds:.0f} s on {name} (see {log})")
        return None
    try:
        top, rules, markers = read_report(report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        verdict.say("FAIL", f"report {report} could not be read: {error}")
        return None
    if not rules:
        verdict.say("FAIL", f"the report of {name} lists no rules, so the deck checked nothing")
        return None
    return top, rules, markers, seconds


def main():
    arguments = parse_arguments()
    verdict = Verdict()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    inputs = [("layout", arguments.gds), ("deck", arguments.deck)]
    if arguments.reference_gds or arguments.reference_top:
        if not (arguments.reference_gds and arguments.reference_top):
            verdict.say("FAIL", "--reference-gds and --reference-top go together")
            return finish(verdict, arguments)
        inputs.append(("reference layout", arguments.reference_gds))
    for name, path in inputs:
        if not os.path.isfile(path):
            verdict.say("FAIL", f"no {name} at {path}")
    if verdict.failed:
        return finish(verdict, arguments)

    deck = deck_copy(arguments.deck, work, arguments.threads)
    if deck is None:
        verdict.say("FAIL", f"{arguments.deck} does not set its thread count once; not run")
        return finish(verdict, arguments)

    # STOCK REFERENCE
    stock = collections.Counter()
    if arguments.reference_gds:
        result = run_deck(arguments, deck, arguments.reference_gds, work, "reference", verdict)
        if result is None:
            return finish(verdict, arguments)
        top, _, stock, seconds = result
        if top != arguments.reference_top:
            verdict.say("FAIL", f"the reference report's top cell is {top!r}, not {arguments.reference_top!r}")
            return finish(verdict, arguments)
        verdict.say("INFO", f"the stock block {top} breaks {len(stock)} rules with {sum(stock.values())} "
                            f"markers ({seconds:.0f} s): " + ", ".join(f"{rule} {stock[rule]}" for rule in sorted(stock)))

    # DESIGN
    result = run_deck(arguments, deck, arguments.gds, work, "drc_full", verdict)
    if result is None:
        return finish(verdict, arguments)
    top, rules, markers, seconds = result
    if top != arguments.top:
        verdict.say("FAIL", f"the report's top cell is {top!r}, not {arguments.top!r}")
    judged = 0
    for rule in sorted(markers):
        if rule in stock:
            verdict.say("NOTE", f"rule {rule}: {markers[rule]} markers, not judged: the stock block breaks it too")
        else:
            verdict.say("FAIL", f"rule {rule}: {markers[rule]} markers")
            judged += markers[rule]
    kind = "PASS" if verdict.failed == 0 else "FAIL"
    judged_rules = [rule for rule in rules if rule not in stock]
    verdict.say(kind, f"{judged} markers on the whole of {top} in {len(judged_rules)} judged rules "
                      f"of {len(rules)}, {seconds:.0f} s at {arguments.threads} threads")
    return finish(verdict, arguments)


def finish(verdict, arguments):
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write("\n".join(verdict.lines) + "\n")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
