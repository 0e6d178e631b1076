#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

from idle_checks import IDLE_CHECKS, judge_pass, run_bench
from source_copy import SourceCopyError, copy_sources

ROOT = pathlib.Path(__file__).resolve().parent.parent

# IDLE MUTANTS
# Each mutant changes one line of the release 1.2 logic in the register unit:
# the IDLE enable bit's write, hold and reset, the IDLE term of irq's next
# state, the read-back of bit 4 and the ID. irq_tb compares irq with its
# definition in every cycle and must catch every one. The bench's runs with
# IDLE checks judge irq only where the case is settled, so a mutant that
# leaves irq wrong for a cycle or two may pass them, and must then be listed
# below with its reason.
REGISTERS = "config_registers.sv"
ID = "52574503"


def id_line(value):
    return f"  localparam logic [31:0] ID = 32'h{value};"


ID_LINE = id_line(ID)
ENABLE_NEXT = ("  assign irq_enable_next = (write_access && xfer_addr == ADDRESS_IRQ_ENABLE) ? xfer_wdata[4:0] "
               ": irq_enable;")
ENABLE_RESET = "      irq_enable <= 5'h00;"
IRQ_NEXT = "      irq <= |(status_next & irq_enable_next[3:0]) | (irq_enable_next[4] & ~busy);"
READ_BACK = "        ADDRESS_IRQ_ENABLE: read_value[4:0] = irq_enable;"

# BUSY one edge later than the edge before, from a flop declared in a block
# of its own so that the change stays on the one line.
LATE_BUSY = "\n".join([
    "      begin : late_busy",
    "        logic busy_seen;",
    "        busy_seen <= busy;",
    "        irq <= |(status_next & irq_enable_next[3:0]) | (irq_enable_next[4] & ~busy_seen);",
    "      end",
])

MUTANTS = {
    "id_value": (REGISTERS, ID_LINE, ID_LINE.replace("52574503", "52574502")),
    "write_mask": (REGISTERS, ENABLE_NEXT, ENABLE_NEXT.replace("xfer_wdata[4:0]", "{1'b0, xfer_wdata[3:0]}")),
    "write_any_address": (REGISTERS, ENABLE_NEXT,
                          "  assign irq_enable_next = {write_access ? xfer_wdata[4] : irq_enable[4], "
                          "(write_access && xfer_addr == ADDRESS_IRQ_ENABLE) ? xfer_wdata[3:0] : irq_enable[3:0]};"),
    "hold": (REGISTERS, ENABLE_NEXT, ENABLE_NEXT.replace(": irq_enable;", ": {1'b0, irq_enable[3:0]};")),
    "reset_kept": (REGISTERS, ENABLE_RESET, "      irq_enable[3:0] <= 4'h0;"),
    "reset_set": (REGISTERS, ENABLE_RESET, "      irq_enable <= 5'h10;"),
    "term_dropped": (REGISTERS, IRQ_NEXT, "      irq <= |(status_next & irq_enable_next[3:0]);"),
    "term_without_busy": (REGISTERS, IRQ_NEXT, IRQ_NEXT.replace(" & ~busy)", ")")),
    "term_busy_inverted": (REGISTERS, IRQ_NEXT, IRQ_NEXT.replace("~busy", "busy")),
    "term_registered_enable": (REGISTERS, IRQ_NEXT, IRQ_NEXT.replace("irq_enable_next[4]", "irq_enable[4]")),
    "term_late_busy": (REGISTERS, IRQ_NEXT, LATE_BUSY),
    "read_back": (REGISTERS, READ_BACK, "        ADDRESS_IRQ_ENABLE: read_value[3:0] = irq_enable[3:0];"),
}

EXPECTED_SURVIVORS = {
    "term_registered_enable": "irq then takes a write of IRQ_ENABLE one clk_core edge late, and the bench does not "
                              "judge irq while it writes IRQ_ENABLE, only from eight clk_core cycles after the "
                              "write's handshake ends, long after that edge",
}

UNIT_BENCHES = ("irq_tb", "config_tb")
UNIT_ERRORS = {
    "irq_tb": re.compile(r"^Error: edge \d+|irq_tb: watchdog"),
    "config_tb": re.compile(r"^FAIL \[|config_tb: watchdog"),
}
UNIT_PASSES = {
    "irq_tb": re.compile(r"^irq_tb: .*, \d+ checks, 0 errors$"),
    "config_tb": re.compile(r"^config_tb: \d+ passed, 0 failed$"),
}


# An edit names an exact line of the patched source, which must stand there once.
def check_edits(sources, mutants):
    problems = []
    for name, (file, old, new) in mutants.items():
        path = sources / "rtl" / file
        if not path.exists():
            problems.append(f"{name}: no {path}")
            continue
        lines = path.read_text().splitlines()
        count = lines.count(old)
        if count != 1:
            problems.append(f"{name}: the line to change is in rtl/{file} {count} times, not once: {old.strip()}")
        elif old == new:
            problems.append(f"{name}: the edit changes nothing")
    return problems


def run_unit(bench, files, models, folder, timeout):
    stem = pathlib.Path(bench).stem
    command = ["make", "--no-print-directory", "unit", f"UNIT_BENCHES={bench}", f"RTL_FILES={' '.join(files)}",
               f"MODEL_FILES={' '.join(models)}", f"BUILD={folder}"]
    try:
        finished = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"no verdict after {timeout} s"
    lines = finished.stdout.splitlines()
    log = folder / "unit" / f"{stem}.log"
    text = log.read_text(errors="replace").splitlines() if log.exists() else []
    if "1 passed, 0 failed" in lines and any(UNIT_PASSES[stem].search(line) for line in text):
        return "pass", ""
    found = [line for line in text if UNIT_ERRORS[stem].search(line)]
    if "0 passed, 1 failed" in lines and found:
        return "fail", found[0]
    return None, f"no verdict of {stem} in {log}"


# MUTANT RUNS
# The copy holds the RTL alone. The bench and unit benches are read from the
# patched sources.
def run_mutant(name, mutant, context):
    start = time.monotonic()
    design = context["design"]
    sources = context["sources"]
    work = context["out"] / name
    shutil.rmtree(work, ignore_errors=True)
    rtl_names = [file for file in design["files"] if file.startswith("rtl/")]
    edits = [("rtl/" + mutant[0], mutant[1], mutant[2])] if mutant else []
    record = {"name": name, "units": {}, "runs": {}, "problem": ""}
    try:
        copy_sources(rtl_names, str(work), edits=edits, base=str(sources))
    except SourceCopyError as error:
        record["problem"] = str(error)
        record["seconds"] = time.monotonic() - start
        return record
    files = [str(work / file) if file.startswith("rtl/") else str(sources / file) for file in design["files"]]
    rtl = [str(work / file) for file in rtl_names]

    for bench in UNIT_BENCHES:
        record["units"][bench] = run_unit(str(sources / "tests" / "unit" / f"{bench}.sv"), rtl, context["models"],
                                          work / "unit-build", context["timeout"])
    for plusargs, seed in context["runs"]:
        log_name = plusargs.replace("+", "").replace(" ", ",")
        record["runs"][plusargs] = run_bench(plusargs + context["extra"], seed, work / f"{log_name}.log", files + context["bench"],
                                             build=context["build"])
    record["seconds"] = time.monotonic() - start
    return record


# JUDGEMENT
# Returns whether the record is as expected, and the lines that say so.
def judge_control(record):
    if record["problem"]:
        return False, [f"FAIL none: {record['problem']}"]
    failures = []
    for bench, (verdict, line) in record["units"].items():
        if verdict != "pass":
            failures.append(f"{bench}: {line or 'failed'}")
    for plusargs, (result, problem) in record["runs"].items():
        if problem:
            failures.append(f"{plusargs}: {problem}")
            continue
        good, text = judge_pass(result, IDLE_CHECKS[plusargs])
        if not good:
            failures.append(f"{plusargs}: {text}")
    if failures:
        return False, ["FAIL none: the unmutated copy does not pass every run, so no mutant is run"] + \
            [f"     {line[:200]}" for line in failures]
    return True, [f"PASS none: the unmutated copy passes {', '.join(UNIT_BENCHES)} and all {len(record['runs'])} "
                  f"runs with IDLE checks ({record['seconds']:.0f} s)"]


def caught_runs(record):
    caught = []
    for plusargs, (result, _) in record["runs"].items():
        verdict, errors, _ = result
        if verdict != "BENCH PASS":
            caught.append((plusargs, errors[0] if errors else verdict))
    return caught


def judge_mutant(record):
    name = record["name"]
    if record["problem"]:
        return False, [f"FAIL {name}: {record['problem']}"]
    broken = [f"{bench}: {line}" for bench, (verdict, line) in record["units"].items() if verdict is None]
    broken += [f"{plusargs}: {problem}" for plusargs, (result, problem) in record["runs"].items()
               if problem or not result[0].startswith(("BENCH PASS", "BENCH FAIL"))]
    if broken:
        return False, [f"FAIL {name}: no verdict in {'; '.join(broken)}"]

    units = ", ".join(f"{'caught by' if verdict == 'fail' else 'passes'} {bench}"
                      for bench, (verdict, _) in record["units"].items())
    caught = caught_runs(record)
    runs = len(record["runs"])
    details = [f"     {bench}: {line.strip()[:200]}" for bench, (verdict, line) in record["units"].items()
               if verdict == "fail"]
    details += [f"     {plusargs}: {line[:200]}" for plusargs, line in caught]
    timing = f"({record['seconds']:.0f} s)"
    if record["units"]["irq_tb"][0] != "fail":
        return False, [f"FAIL {name}: irq_tb misses it, {units}, caught in {len(caught)} of {runs} runs "
                       f"{timing}"] + details
    if caught and name in EXPECTED_SURVIVORS:
        return False, [f"FAIL {name}: caught in {len(caught)} of {runs} runs although listed as expected to survive "
                       f"them, {units} {timing}"] + details
    if caught:
        return True, [f"PASS {name}: caught in {len(caught)} of {runs} runs, {units} {timing}"] + details
    if name in EXPECTED_SURVIVORS:
        return True, [f"PASS {name}: survived all {runs} runs, as listed ({EXPECTED_SURVIVORS[name]}), {units} "
                      f"{timing}"] + details
    return False, [f"FAIL {name}: survived all {runs} runs, although not listed, {units} {timing}"] + details


# SUMMARY
def unit_cell(record, bench):
    verdict = record["units"].get(bench, (None, ""))[0]
    if record["name"] == "none":
        return {"pass": "passed", "fail": "failed"}.get(verdict, "no verdict")
    return {"pass": "missed", "fail": "caught"}.get(verdict, "no verdict")


def summary_row(record, good):
    if record["problem"]:
        return [record["name"], "not run", "not run", "not run", "", f"{record['seconds']:.0f}",
                "as expected" if good else "NOT AS EXPECTED"]
    runs = len(record["runs"])
    verdicts = {plusargs: result[0] if result else "none" for plusargs, (result, _) in record["runs"].items()}
    if record["name"] == "none":
        bench = f"passed {list(verdicts.values()).count('BENCH PASS')} of {runs}"
        names = ""
    else:
        caught = [plusargs for plusargs, verdict in verdicts.items() if verdict.startswith("BENCH FAIL")]
        bench = f"caught in {len(caught)} of {runs}" + (" (listed)" if record["name"] in EXPECTED_SURVIVORS else "")
        names = ", ".join(caught)
    return [record["name"], unit_cell(record, "irq_tb"), unit_cell(record, "config_tb"), bench, names,
            f"{record['seconds']:.0f}", "as expected" if good else "NOT AS EXPECTED"]


def write_summary(path, rows):
    header = ["mutant", "irq_tb", "config_tb", "bench", "caught by", "seconds", "result"]
    with open(path, "w") as handle:
        for row in [header] + rows:
            handle.write("\t".join(row) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the IDLE checks on copies of the release 1.2 RTL with one line "
                                                 "of the IDLE logic changed")
    parser.add_argument("--sources", required=True, help="folder of the patched sources, with its design.json")
    parser.add_argument("--out", default="build/idle-mutants", help="folder for the mutated copies, run logs and "
                                                                    "summary.tsv")
    parser.add_argument("--build", default="build", help="build folder whose cell models the bench runs take")
    parser.add_argument("--jobs", type=int, default=1, help="mutants run side by side, each one simulation at a time")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for each unit bench")
    parser.add_argument("--id", default=ID, help="the copy's ID in hex; other than release 1.2's, it is given "
                                                    "to every bench run as +id")
    parser.add_argument("mutants", nargs="*", help="mutants to run (all by default)")
    arguments = parser.parse_args(argv)
    # The ID mutant reads the ID before the copy's.
    mutants = dict(MUTANTS, id_value=(REGISTERS, id_line(arguments.id), id_line(f"{int(arguments.id, 16) - 1:08X}")))
    extra = "" if arguments.id == ID else f" +id={arguments.id}"

    sources = (ROOT / arguments.sources).resolve()
    design_path = sources / "design.json"
    if not design_path.exists():
        print(f"FAIL: no {design_path}")
        return 1
    design = json.loads(design_path.read_text())
    plusargs_list = design["bench"]["plusargs"]
    # The copy's own design.json holds release 1.2's runs; each is run with
    # the copy's ID given, as the grade's design.json gives it to each run.
    if extra:
        plusargs_list = [plusargs[:-len(extra)] if plusargs.endswith(extra) else plusargs
                         for plusargs in plusargs_list]
    missing = [plusargs for plusargs in IDLE_CHECKS if plusargs not in plusargs_list]
    benches = [sources / "tests" / "unit" / f"{bench}.sv" for bench in UNIT_BENCHES]
    absent = [str(bench) for bench in benches if not bench.exists()]
    names = arguments.mutants or list(mutants)
    unknown = [name for name in names if name not in mutants]
    problems = ([f"runs not in the bench: {', '.join(missing)}"] if missing else []) + \
        ([f"no unit bench {', '.join(absent)}"] if absent else []) + \
        ([f"unknown mutants {', '.join(unknown)}"] if unknown else []) + \
        ([f"unknown survivors listed: {', '.join(sorted(set(EXPECTED_SURVIVORS) - set(MUTANTS)))}"]
         if set(EXPECTED_SURVIVORS) - set(MUTANTS) else [])
    if not unknown:
        problems += check_edits(sources, {name: mutants[name] for name in names})
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1
    if arguments.jobs < 1:
        print("FAIL: --jobs must be at least 1")
        return 1

    out = (ROOT / arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    context = {
        "design": design,
        "sources": sources,
        "out": out,
        "bench": [str(sources / file) for file in design["bench"]["files"]],
        "models": [str(path) for path in sorted((sources / "models").glob("*.v"))],
        "runs": [(plusargs, index) for index, plusargs in enumerate(plusargs_list, start=1) if plusargs in IDLE_CHECKS],
        "build": str((ROOT / arguments.build).resolve()),
        "timeout": arguments.timeout,
        "extra": extra,
    }

    # CONTROL
    # The unmutated copy must pass every run, or no catch means anything.
    control = run_mutant("none", None, context)
    good, lines = judge_control(control)
    print("\n".join(lines))
    rows = [summary_row(control, good)]
    failed = 0 if good else 1

    # MUTANTS
    if good:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(run_mutant, name, mutants[name], context) for name in names]
            for future in futures:
                record = future.result()
                good, lines = judge_mutant(record)
                print("\n".join(lines), flush=True)
                rows.append(summary_row(record, good))
                if not good:
                    failed += 1

    write_summary(out / "summary.tsv", rows)
    print(f"summary in {out / 'summary.tsv'}")
    print(f"idle-mutants: {len(rows) - 1} of {len(names)} mutants run, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
