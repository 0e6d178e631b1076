#!/usr/bin/env python3
"""Prove that the lane beside its Booth coder mutant keeps equal B1 sums, in checks small enough to finish."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

import mutant_proof

HARNESS = "tests/cases/mutants/lane_booth_sums.sv"
TOP = "lane_booth_sums"
CHANNELS = 4
PARTS = 11
TAPS = 4
DIGITS = 6
WIDTH = 29
ROWS = TAPS * DIGITS + 1
LEVELS = 5


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="work folder, emptied first")
    parser.add_argument("--mutant", required=True, help="patch to the RTL that gives the mutant")
    parser.add_argument("--jobs", type=int, default=4, help="checks run at once")
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for each check")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("sources", nargs="+")
    return parser.parse_args()


def rows_after(levels):
    count = ROWS
    for _ in range(levels):
        count = 2 * (count // 3) + count % 3
    return count


def arithmetic(folder, timeout):
    """Show with Z3 that the harness's lemmas, over free words, give equal tree sums."""
    lines = ["(set-logic QF_BV)"]

    def declare(name, bits=WIDTH):
        lines.append(f"(declare-fun {name} () (_ BitVec {bits}))")
        return name

    def total(terms):
        return terms[0] if len(terms) == 1 else f"(bvadd {' '.join(terms)})"

    def weighted(bit, shift):
        return f"(bvmul (_ bv{1 << shift} {WIDTH}) ((_ zero_extend {WIDTH - 1}) {bit}))"

    # WORDS
    tree = {}
    part = {}
    carry = {}
    base = {}
    for design in range(2):
        for level in range(LEVELS + 1):
            for row in range(rows_after(level)):
                tree[design, level, row] = declare(f"tree_{design}_{level}_{row}")
        for tap in range(TAPS):
            for digit in range(DIGITS):
                part[design, tap, digit] = declare(f"part_{design}_{tap}_{digit}")
                carry[design, tap, digit] = declare(f"carry_{design}_{tap}_{digit}", 1)
        base[design] = declare(f"base_{design}")

    # LEMMAS
    # Each is stated solved for one word, as the harness checks it, so that
    # the solver can substitute it.
    def equal(name, value):
        lines.append(f"(assert (= {name} {value}))")

    for design in range(2):
        for level in range(1, LEVELS + 1):
            above = rows_after(level - 1)
            for index in range(above // 3):
                inputs = [tree[design, level - 1, 3 * index + offset] for offset in range(3)]
                equal(tree[design, level, 2 * index], f"(bvsub {total(inputs)} {tree[design, level, 2 * index + 1]})")
            for rest in range(above % 3):
                equal(tree[design, level, 2 * (above // 3) + rest], tree[design, level - 1, 3 * (above // 3) + rest])
        for tap in range(TAPS):
            equal(tree[design, 0, tap], part[design, tap, 0])
            for digit in range(1, DIGITS):
                equal(tree[design, 0, TAPS * digit + tap],
                      f"(bvadd {part[design, tap, digit]} {weighted(carry[design, tap, digit - 1], 2 * digit - 2)})")
        counted = [weighted(carry[design, tap, DIGITS - 1], 2 * DIGITS - 2) for tap in range(TAPS)]
        equal(tree[design, 0, ROWS - 1], total([base[design]] + counted))
    for tap in range(TAPS):
        for digit in range(DIGITS):
            equal(part[1, tap, digit],
                  f"(bvsub (bvadd {part[0, tap, digit]} {weighted(carry[0, tap, digit], 2 * digit)}) "
                  f"{weighted(carry[1, tap, digit], 2 * digit)})")
    equal(base[1], base[0])

    # GOAL
    sums = [total([tree[design, LEVELS, row] for row in range(rows_after(LEVELS))]) for design in range(2)]
    lines.append(f"(assert (not (= {sums[0]} {sums[1]})))")
    lines.append("(check-sat)")

    query = os.path.join(folder, "arithmetic.smt2")
    with open(query, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["z3", f"-T:{timeout}", query], capture_output=True, text=True, timeout=timeout + 60)
    except subprocess.TimeoutExpired:
        return "TIMEOUT"
    answer = result.stdout.strip()
    print(f"+ z3 {query}: {answer}")
    return {"unsat": "PASS", "sat": "FAIL"}.get(answer, "UNDECIDED" if answer in ("unknown", "timeout") else "ERROR")


def main():
    arguments = parse_arguments()
    folder = os.path.realpath(arguments.folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.monotonic()

    # SOURCES
    sources = mutant_proof.copy_sources(arguments.sources, os.path.join(folder, "original"), None)
    mutant = mutant_proof.copy_sources(arguments.sources, os.path.join(folder, "mutant"), arguments.mutant)
    sources.append(mutant_proof.rename_module(mutant, "gather_lane"))
    box = os.path.join(folder, "gate_box.v")
    with open(box, "w") as handle:
        handle.write(mutant_proof.GATE_BOX)
    harness = os.path.abspath(HARNESS)
    settings = argparse.Namespace(top=TOP, timeout=arguments.timeout)

    # CHECKS
    # The lemmas hold in the related start, the store lemma and each part one
    # cycle later.
    checks = [(f"lemmas{channel}", [f"-D LEMMAS={channel}"], 1) for channel in range(CHANNELS)]
    checks.append(("stores", ["-D STORES"], 2))
    checks += [(f"part{part}", [f"-D PART={part}"], 2) for part in range(PARTS)]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        jobs = {name: pool.submit(mutant_proof.prove, settings, os.path.join(folder, name), sources, box, harness,
                                  defines, ["mode bmc", f"depth {depth}"], "smtbmc yices")
                for name, defines, depth in checks}
        verdicts = {name: job.result() for name, job in jobs.items()}
    verdicts["arithmetic"] = arithmetic(folder, arguments.timeout)

    for name, verdict in verdicts.items():
        print(f"booth_sum_proof: {name} {verdict}")
    if all(verdict == "PASS" for verdict in verdicts.values()):
        verdict = "PASS"
    elif "FAIL" in verdicts.values():
        verdict = "FAIL"
    else:
        verdict = "UNDECIDED"
    seconds = time.monotonic() - start
    print(f"booth_sum_proof: {TOP} {verdict} in {seconds:.0f} s (expected {arguments.expect.upper()})")
    return 0 if verdict == arguments.expect.upper() else 1


if __name__ == "__main__":
    sys.exit(main())
