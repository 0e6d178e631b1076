#!/usr/bin/env python3
"""Prove a mutant of one RTL module equal to the original at the module's outputs."""

import argparse
import os
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.realpath(__file__)), "..", "scripts"))
import source_copy  # noqa: E402

GATE_BOX = """(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule
"""


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module that bounds the change")
    parser.add_argument("--patch", required=True, help="patch to the RTL that gives the mutant")
    parser.add_argument("--folder", required=True, help="work folder, emptied first")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the cells that the RTL instantiates")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect", choices=("equivalent", "different"), default="equivalent")
    parser.add_argument("sources", nargs="+")
    return parser.parse_args()


def run(command, log, cwd=None):
    print("+", " ".join(command), flush=True)
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def copy_sources(sources, folder, patch=None):
    try:
        return source_copy.copy_sources(sources, folder, patch=patch)
    except source_copy.SourceCopyError as error:
        sys.exit(f"mutant_equivalence: {error}")


def reference(top, libraries, sources, target):
    command = ["gatesyn", "ref", "--top", top, "--findings", target + ".findings", "-o", target]
    for library in libraries:
        command += ["--lib", library]
    if run(command + sources, target + ".log") != 0:
        sys.exit(f"mutant_equivalence: no reference for {target}, see its log")


def main():
    arguments = parse_arguments()

    # WORK FOLDER
    # The checker refuses paths through links and inputs in its own folder.
    folder = os.path.realpath(arguments.folder)
    shutil.rmtree(folder, ignore_errors=True)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs)
    start = time.monotonic()

    # GOLDEN: THE ORIGINAL RTL
    original = copy_sources(arguments.sources, os.path.join(folder, "original"))
    golden = os.path.join(inputs, "golden.v")
    reference(arguments.top, arguments.lib, original, golden)

    # CANDIDATE: THE MUTANT, LOWERED TO GATE CELLS
    # The checker takes word cells in the golden only. Undefined values of the
    # mutant (the idle arms of its multiplexers) are set to 0, which narrows
    # the candidate, while every x of the golden stays free.
    mutant = copy_sources(arguments.sources, os.path.join(folder, "mutant"), arguments.patch)
    words = os.path.join(folder, "mutant.v")
    reference(arguments.top, arguments.lib, mutant, words)
    box = os.path.join(folder, "gate_box.v")
    with open(box, "w") as handle:
        handle.write(GATE_BOX)
    candidate = os.path.join(inputs, "candidate.v")
    script = (f"read_verilog {box}; read_verilog -icells {words}; hierarchy -top {arguments.top}; proc; "
              f"setundef -zero; techmap; opt_clean; write_verilog -noexpr -noattr -selected {candidate}")
    if run(["yosys", "-q", "-p", script], os.path.join(folder, "lower.log")) != 0:
        sys.exit("mutant_equivalence: the mutant could not be lowered, see lower.log")

    # JOB
    # Mode replace: every start state of the mutant must act as some start
    # state of the original, with the reset an ordinary input.
    clocks = ", ".join(f"'{clock}'" for clock in arguments.clock)
    libraries = ", ".join(f"'{os.path.realpath(library)}'" for library in arguments.lib)
    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/candidate.v', 'in/golden.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "fine_cells: both",
        f"clock: [{clocks}]",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # CHECK
    code = run(["eqcheck", "--config", "job.yaml"], os.path.join(folder, "eqcheck.out"), cwd=folder)
    verdicts = {0: "equivalent", 1: "different", 2: "no answer", 3: "candidate refused",
                4: "job, library or reference refused", 5: "checker could not run"}
    verdict = verdicts.get(code, "failed")
    seconds = time.monotonic() - start
    print(f"mutant_equivalence: {arguments.top} {verdict} (exit {code}) in {seconds:.0f} s, expected {arguments.expect}")
    return 0 if verdict == arguments.expect else 1


if __name__ == "__main__":
    sys.exit(main())
