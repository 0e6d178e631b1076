#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Runs that hold BUSY checks, with their names in the bench's messages.
BUSY_CHECKS = {
    "+test=workload": ["whole_roi"],
    "+test=backpressure +seed=1": ["back_to_back"],
    "+test=backpressure +seed=2": ["back_to_back"],
    "+test=core_reset": ["core_reset"],
    "+test=cfg_reset": ["last_quads"],
    "+test=read_in_core_reset": ["tile_wait"],
    "+test=protocol": ["discard"],
    "+test=registers": ["idle", "first_tile"],
}

ERROR_LINE = re.compile(r"^ERROR ")
SUMMARY_LINE = re.compile(r"^BUSY \w+: \d+ reads")


def run_bench(plusargs, seed, log, files):
    command = ["make", "--no-print-directory", "bench-run", f"BENCH_RUN_PLUSARGS={plusargs}",
               f"BENCH_RUN_SEED={seed}", f"BENCH_RUN_LOG={log}", f"BENCH_FILES={' '.join(files)}"]
    finished = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        return None, [], [], f"no verdict (make exit {finished.returncode}): {finished.stderr.strip()[-300:]}"
    errors = [line for line in lines if ERROR_LINE.match(line)]
    summaries = [line for line in lines if SUMMARY_LINE.match(line)]
    return verdicts[-1], errors, summaries, ""


def judge(verdict, errors, summaries, labels, must_fail):
    # A run that must fail passes this test only if all of its errors are its own checks'. The bench prints
    # twenty errors at most, so the BUSY checks' count is the sum of their summary lines.
    if not must_fail:
        return verdict == "BENCH PASS", verdict
    total = re.fullmatch(r"BENCH FAIL \w+: (\d+) errors", verdict)
    if not total:
        return False, f"did not fail: {verdict}"
    total = int(total.group(1))
    foreign = [line for line in errors if not any(f": {label}:" in line for label in labels)]
    if foreign:
        return False, f"failed on other errors: {foreign[0]}"
    if labels[0].startswith("BUSY"):
        counts = {}
        for line in summaries:
            found = re.match(r"^(BUSY \w+): .*, (\d+) errors$", line)
            if found:
                counts[found.group(1)] = int(found.group(2))
        own = sum(counts.values()) if set(counts) == set(labels) else -1
    else:
        own = len(errors)
    if own != total:
        return False, f"{total} errors, of which {max(own, 0)} are known to be the check's"
    return True, f"failed as it must, {total} errors"


def main():
    parser = argparse.ArgumentParser(description="Run the BUSY and ID checks of the bench on an RTL that lacks them")
    parser.add_argument("--old-id", default="52574501", help="ID that the RTL under test reads, in hex")
    parser.add_argument("--out", default="build/busy-checks", help="folder for the run logs")
    parser.add_argument("--rtl", default="design.json", help="design.json whose files are the RTL under test")
    parser.add_argument("--bench", default="design.json", help="design.json whose bench holds the checks")
    arguments = parser.parse_args()

    design = json.loads((ROOT / arguments.bench).read_text())
    runs = design["bench"]["plusargs"]
    files = json.loads((ROOT / arguments.rtl).read_text())["files"] + design["bench"]["files"]
    out = (ROOT / arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    missing = [plusargs for plusargs in BUSY_CHECKS if plusargs not in runs]
    if missing:
        print(f"runs not in design.json: {', '.join(missing)}")
        return 1

    # PLANNED RUNS
    # Each run keeps the simulator seed that make bench gives it.
    plan = []
    for index, plusargs in enumerate(runs, start=1):
        name = plusargs.replace("+", "").replace(" ", ",")
        if plusargs in BUSY_CHECKS:
            labels = [f"BUSY {check}" for check in BUSY_CHECKS[plusargs]]
            plan.append((plusargs, index, f"{plusargs} +id={arguments.old_id}", labels, True,
                         out / f"{name}.busy.log"))
        else:
            plan.append((plusargs, index, plusargs, ["ID"], True, out / f"{name}.id.log"))
            plan.append((plusargs, index, f"{plusargs} +id={arguments.old_id}", ["none, ID set to the RTL's"], False,
                         out / f"{name}.control.log"))

    # RUNS
    unexpected = 0
    print(f"{'run':32} {'check':28} result")
    for plusargs, seed, given, labels, must_fail, log in plan:
        verdict, errors, summaries, problem = run_bench(given, seed, log, files)
        if problem:
            good, text = False, problem
        else:
            good, text = judge(verdict, errors, summaries, labels, must_fail)
        if not good:
            unexpected += 1
        print(f"{plusargs:32} {', '.join(labels):28} {'as expected' if good else 'NOT AS EXPECTED'}: {text}")
        for line in summaries + errors[:1]:
            print(f"{'':32} {'':28} {line}")

    print(f"{len(plan) - unexpected} of {len(plan)} runs as expected")
    return 0 if unexpected == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
