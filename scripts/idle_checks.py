#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Runs that hold IDLE checks, with their names in the bench's messages.
IDLE_CHECKS = {
    "+test=backpressure +seed=1": ["drain"],
    "+test=backpressure +seed=2": ["drain"],
    "+test=core_reset": ["core_reset"],
    "+test=flagged": ["sticky"],
    "+test=registers": ["readback", "at_once", "cleared", "first_beat"],
}

ERROR_LINE = re.compile(r"^ERROR \S+ (.*)$")
SUMMARY_LINE = re.compile(r"^IDLE (\w+): .*, (\d+) errors$")
VERDICT_LINE = re.compile(r"^BENCH FAIL \w+: (\d+) errors$")


def run_bench(plusargs, seed, log, files, build=None):
    command = ["make", "--no-print-directory", "bench-run", f"BENCH_RUN_PLUSARGS={plusargs}",
               f"BENCH_RUN_SEED={seed}", f"BENCH_RUN_LOG={log}", f"BENCH_FILES={' '.join(files)}"]
    if build:
        command.append(f"BUILD={build}")
    finished = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        return None, f"no verdict (make exit {finished.returncode}): {finished.stderr.strip()[-300:]}"
    errors = [found.group(1) for found in map(ERROR_LINE.match, lines) if found]
    summaries = {}
    for found in map(SUMMARY_LINE.match, lines):
        if found:
            summaries[found.group(1)] = summaries.get(found.group(1), 0) + int(found.group(2))
    return (verdicts[-1], errors, summaries), ""


# A run on the new RTL passes, and prints a summary without errors for each of
# its checks and for no other.
def judge_pass(result, checks):
    verdict, _, summaries = result
    if verdict != "BENCH PASS":
        return False, verdict
    if sorted(summaries) != sorted(checks):
        return False, f"checks reported {sorted(summaries)}, expected {sorted(checks)}"
    return True, "passed"


# A run on the old RTL fails on the listed checks alone. Each of them has
# errors, every printed error carries one of their labels, and their summed
# counts make up the whole count, since the bench prints twenty errors at most.
def judge_idle_failure(result, checks):
    verdict, errors, summaries = result
    total = VERDICT_LINE.match(verdict)
    if not total:
        return False, f"did not fail: {verdict}"
    total = int(total.group(1))
    labels = [f": IDLE {check}: " for check in checks]
    foreign = [line for line in errors if not any(label in line for label in labels)]
    if foreign:
        return False, f"failed on other errors: {foreign[0]}"
    if sorted(summaries) != sorted(checks):
        return False, f"checks reported {sorted(summaries)}, expected {sorted(checks)}"
    silent = [check for check in checks if summaries[check] == 0]
    if silent:
        return False, f"no error from {', '.join(silent)}"
    if sum(summaries.values()) != total:
        return False, f"{total} errors, of which {sum(summaries.values())} are the checks'"
    return True, f"failed as it must, {total} errors"


# A run without IDLE checks fails on the old RTL by the ID check alone.
def judge_id_failure(result):
    verdict, errors, summaries = result
    total = VERDICT_LINE.match(verdict)
    if not total:
        return False, f"did not fail: {verdict}"
    foreign = [line for line in errors if ": ID: " not in line]
    if foreign:
        return False, f"failed on other errors: {foreign[0]}"
    if summaries:
        return False, f"IDLE checks reported in a run without them: {sorted(summaries)}"
    if int(total.group(1)) != len(errors):
        return False, f"{total.group(1)} errors, of which {len(errors)} printed"
    return True, f"failed as it must, {len(errors)} errors"


def files_of(design_path, bench_path):
    bench = json.loads((ROOT / bench_path).read_text())
    rtl = json.loads((ROOT / design_path).read_text())
    return rtl["files"] + bench["bench"]["files"], bench["bench"]["plusargs"]


def main():
    parser = argparse.ArgumentParser(description="Run the IDLE checks of the bench on the RTL that has IDLE and on one that lacks it")
    parser.add_argument("--new", required=True, help="design.json whose RTL has IDLE and whose bench holds the checks")
    parser.add_argument("--old", required=True, help="design.json whose files are the RTL without IDLE")
    parser.add_argument("--old-id", default="52574502", help="ID that the old RTL reads, in hex")
    parser.add_argument("--out", default="build/idle-checks", help="folder for the run logs")
    arguments = parser.parse_args()

    new_files, runs = files_of(arguments.new, arguments.new)
    old_files, _ = files_of(arguments.old, arguments.new)
    out = (ROOT / arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    missing = [plusargs for plusargs in IDLE_CHECKS if plusargs not in runs]
    if missing:
        print(f"runs not in the bench: {', '.join(missing)}")
        return 1

    # PLANNED RUNS
    # Each run keeps the simulator seed that make bench gives it.
    plan = []
    for index, plusargs in enumerate(runs, start=1):
        name = plusargs.replace("+", "").replace(" ", ",")
        checks = IDLE_CHECKS.get(plusargs, [])
        plan.append((plusargs, index, "new", plusargs, new_files, ", ".join(checks) or "none",
                     lambda result, checks=checks: judge_pass(result, checks), out / f"{name}.new.log"))
        if checks:
            plan.append((plusargs, index, "old", f"{plusargs} +id={arguments.old_id}", old_files, ", ".join(checks),
                         lambda result, checks=checks: judge_idle_failure(result, checks), out / f"{name}.old.log"))
        else:
            plan.append((plusargs, index, "old", plusargs, old_files, "ID",
                         judge_id_failure, out / f"{name}.old-id.log"))
            plan.append((plusargs, index, "old", f"{plusargs} +id={arguments.old_id}", old_files,
                         "none, ID set to the RTL's", lambda result: judge_pass(result, []), out / f"{name}.old.log"))

    # RUNS
    unexpected = 0
    print(f"{'run':28} {'RTL':4} {'checks':36} result")
    for plusargs, seed, rtl, given, files, checks, judge, log in plan:
        result, problem = run_bench(given, seed, log, files)
        if problem:
            good, text = False, problem
        else:
            good, text = judge(result)
        if not good:
            unexpected += 1
        print(f"{plusargs:28} {rtl:4} {checks:36} {'as expected' if good else 'NOT AS EXPECTED'}: {text}")
        if result and rtl == "old":
            for check, count in sorted(result[2].items()):
                print(f"{'':28} {'':4} {'':36} IDLE {check}: {count} errors")
            if result[1]:
                print(f"{'':28} {'':4} {'':36} first: {result[1][0]}")

    print(f"{len(plan) - unexpected} of {len(plan)} runs as expected")
    return 0 if unexpected == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
