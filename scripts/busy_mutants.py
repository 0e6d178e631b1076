#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

from busy_checks import run_bench
from source_copy import SourceCopyError, copy_sources

ROOT = pathlib.Path(__file__).resolve().parent.parent

# BUSY TERMS
# Each mutant drops one register from BUSY, or holds BUSY at 1, in a copy of
# the release 1.1 RTL, and runs the bench's twelve runs and the unit bench that
# compares BUSY with the ports in every cycle. A term that holds work alone for
# no more than a few cycles leaves a gap that no register read can be placed
# in, so the bench is expected to miss it, with the reason listed; the unit
# bench must still catch it.
SOLVER_TERMS = "assign holding = (beat_count != 3'd0) | discarding | roi_closed | fit_valid;"
WALKER_TERMS = "assign holding = next_valid | quad_valid;"
OUTPUT_TERMS = "    assign holding = quad_valid;"
TOP_TERMS = "assign busy = solver_holding | walker_holding | output_holding;"

MUTANTS = {
    "beat_count": ("landmark_solver.sv", SOLVER_TERMS, "assign holding = discarding | roi_closed | fit_valid;"),
    "discarding": ("landmark_solver.sv", SOLVER_TERMS, "assign holding = (beat_count != 3'd0) | roi_closed | fit_valid;"),
    "roi_closed": ("landmark_solver.sv", SOLVER_TERMS, "assign holding = (beat_count != 3'd0) | discarding | fit_valid;"),
    "fit_valid": ("landmark_solver.sv", SOLVER_TERMS, "assign holding = (beat_count != 3'd0) | discarding | roi_closed;"),
    "next_valid": ("coordinate_walker.sv", WALKER_TERMS, "assign holding = quad_valid;"),
    "walker_quad_valid": ("coordinate_walker.sv", WALKER_TERMS, "assign holding = next_valid;"),
    "output_quad_valid": ("output_queue.sv", OUTPUT_TERMS, "    assign holding = 1'b0;"),
    "busy_at_one": ("ostrich_rwe.sv", TOP_TERMS, "assign busy = 1'b1;"),
}

# At two lanes the output head holds a quad over two issue cycles, and
# issued[STAGES] joins its term. The copy's package is set to two lanes, and
# that term's two parts are dropped in turn in place of the four-lane term.
LANES_LINE = ("rwe_pkg.sv", "parameter int LANES = 4;", "parameter int LANES = 2;")
OUTPUT_HALVES_TERMS = "    assign holding = issued[STAGES] | quad_valid;"
TWO_LANE_MUTANTS = {name: mutant for name, mutant in MUTANTS.items() if name != "output_quad_valid"}
TWO_LANE_MUTANTS.update({
    "output_issued": ("output_queue.sv", OUTPUT_HALVES_TERMS, "    assign holding = quad_valid;"),
    "output_halves_quad_valid": ("output_queue.sv", OUTPUT_HALVES_TERMS, "    assign holding = issued[STAGES];"),
})

EXPECTED_SURVIVORS = {
    "fit_valid": "fit_take is registered, so fit_valid holds alone for at most two cycles after the fit load; "
                 "while the walker's next fit or the fetch sequence of the ROI before delays the take, the walker "
                 "holds too, and no read can be placed on a two-cycle gap",
    "next_valid": "the walker loads the fit into its quad loop as soon as next_valid is set, and quad_valid rises "
                  "three cycles later and stays up while the first tile waits for blocks, so next_valid holds "
                  "alone for at most three cycles",
    "output_issued": "at two lanes a quad takes two issue cycles and the output head can empty every other cycle, "
                     "so issued[STAGES] holds alone only in single cycles between half-quad pairs, on which no "
                     "read can be placed",
}


BUSY_MISMATCH = re.compile(r"busy \S+, expected \S+")


def run_unit(bench, files, models, folder):
    command = ["make", "--no-print-directory", "unit", f"UNIT_BENCHES={bench}", f"RTL_FILES={' '.join(files)}",
               f"MODEL_FILES={' '.join(models)}", f"BUILD={folder}"]
    finished = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = finished.stdout.splitlines()
    if "1 passed, 0 failed" in lines:
        return "pass", ""
    log = folder / "unit" / (pathlib.Path(bench).stem + ".log")
    text = log.read_text(errors="replace").splitlines() if log.exists() else []
    found = [line for line in text if BUSY_MISMATCH.search(line)]
    if "0 passed, 1 failed" in lines and found:
        return "fail", found[0]
    return None, f"no BUSY mismatch named in {log}"


def main():
    parser = argparse.ArgumentParser(description="Run the bench on copies of the release 1.1 RTL with one BUSY term dropped")
    parser.add_argument("--sources", required=True, help="folder of the patched sources, with its design.json")
    parser.add_argument("--out", default="build/busy-mutants", help="folder for the mutated copies and run logs")
    parser.add_argument("--lanes", type=int, choices=(4, 2), default=4,
                        help="gather lanes of the copies (the RTL's LANES; 2 edits the package)")
    parser.add_argument("mutants", nargs="*", help="mutants to run (all by default)")
    arguments = parser.parse_args()
    mutants = MUTANTS if arguments.lanes == 4 else TWO_LANE_MUTANTS
    base_edits = [] if arguments.lanes == 4 else [LANES_LINE]

    sources = (ROOT / arguments.sources).resolve()
    design = json.loads((sources / "design.json").read_text())
    runs = design["bench"]["plusargs"]
    bench = [str(sources / name) for name in design["bench"]["files"]]
    unit_bench = sources / "tests" / "unit" / "busy_tb.sv"
    models = [str(path) for path in sorted((sources / "models").glob("*.v"))]
    if not unit_bench.exists():
        print(f"FAIL: no unit bench {unit_bench}")
        return 1
    out = (ROOT / arguments.out).resolve()
    names = arguments.mutants or list(mutants)
    unknown = [name for name in names if name not in mutants]
    if unknown:
        print(f"FAIL: unknown mutants {', '.join(unknown)}")
        return 1

    # CONTROL
    # The unmutated copy must pass every run, or no catch means anything.
    failed = 0
    plan = [("none", None)] + [(name, mutants[name]) for name in names]
    for name, mutant in plan:
        work = out / name
        shutil.rmtree(work, ignore_errors=True)
        edits = [("rtl/" + file, old, new) for file, old, new in base_edits + ([mutant] if mutant else [])]
        try:
            copy_sources([name_ for name_ in design["files"] if name_.startswith("rtl/")], str(work), edits=edits,
                         base=str(sources))
        except SourceCopyError as error:
            print(f"FAIL: {name}: {error}")
            failed += 1
            continue
        files = [str(work / name_) if name_.startswith("rtl/") else str(sources / name_) for name_ in design["files"]]
        rtl = [str(work / name_) for name_ in design["files"] if name_.startswith("rtl/")]
        unit, unit_line = run_unit(str(unit_bench), rtl, models, work / "unit-build")
        caught = []
        broken = []
        for index, plusargs in enumerate(runs, start=1):
            verdict, errors, _, _ = run_bench(plusargs, index, work / f"run{index}.log", files + bench)
            if verdict is None:
                broken.append(plusargs)
            elif verdict != "BENCH PASS":
                caught.append((plusargs, errors[0] if errors else verdict))
        unit_text = {"pass": "passes busy_tb", "fail": "caught by busy_tb"}.get(unit)
        if broken or unit is None:
            where = ", ".join(broken + ([] if unit else ["busy_tb: " + unit_line.strip()]))
            print(f"FAIL {name}: no verdict in {where} (logs in {work})")
            failed += 1
        elif mutant is None:
            if caught or unit == "fail":
                print(f"FAIL none: the unmutated copy fails {', '.join([run for run, _ in caught] + (['busy_tb'] if unit == 'fail' else []))}")
                failed += 1
            else:
                print(f"PASS none: the unmutated copy at {arguments.lanes} lanes passes all {len(runs)} runs and busy_tb")
        elif caught:
            late = " (listed as expected to survive them)" if name in EXPECTED_SURVIVORS else ""
            print(f"PASS {name}: caught in {len(caught)} of {len(runs)} runs{late}, {unit_text}")
            for plusargs, line in caught:
                print(f"     {plusargs}: {line[:200]}")
        elif unit == "fail" and name in EXPECTED_SURVIVORS:
            print(f"PASS {name}: survived all {len(runs)} runs, as listed ({EXPECTED_SURVIVORS[name]}), {unit_text}")
            print(f"     busy_tb: {unit_line.strip()[:200]}")
        elif unit == "fail":
            print(f"FAIL {name}: survived all {len(runs)} runs, although not listed, {unit_text}")
            failed += 1
        else:
            print(f"FAIL {name}: survived all {len(runs)} runs and busy_tb")
            failed += 1

    print(f"busy-mutants at {arguments.lanes} lanes: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
