#!/usr/bin/env python3
"""Prove a gate netlist of the engine equal to its RTL in functional mode."""

import argparse
import os
import re
import shutil
import subprocess
import sys

# Finding kinds after which an x of the reference may take any value.
LOOSE_FINDINGS = ("x", "undriven", "full_case", "parallel_case", "z")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--folder", required=True, help="work folder, emptied first")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, macros last")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--remove-port", action="append", default=[], help="output that only the netlist drives")
    parser.add_argument("--ignore-cell", action="append", default=[], help="physical cell pattern to drop")
    parser.add_argument("--rename", action="append", default=[],
                        help="INSTANCE=NAME: a netlist register that takes the reference's name")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("sources", nargs="+")
    return parser.parse_args()


def run(command, log):
    print("+", " ".join(command), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def strip_ports(source, target, ports, renames):
    """Copy a netlist, rename the given instances and turn the named outputs into inner wires."""
    with open(source) as handle:
        text = handle.read()
    for item in renames:
        instance, _, name = item.partition("=")
        if not instance or not name:
            sys.exit(f"equivalence: --rename takes INSTANCE=NAME, not {item}")
        text, count = re.subn(r"(\n\s*\w+\s+)" + re.escape(instance) + r"(\s*\()",
                              lambda found: found.group(1) + "\\" + name + " " + found.group(2), text)
        if count != 1:
            sys.exit(f"equivalence: {count} instances named {instance} in {source}")
    for port in ports:
        text, declarations = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                     r"wire\1" + port + ";", text, count=1)
        if declarations != 1:
            sys.exit(f"equivalence: no output {port} in {source}")
        text = re.sub(r"(module\s+\w+\s*\([^;]*?)\s*,\s*" + re.escape(port) + r"\b", r"\1", text, count=1)
    with open(target, "w") as handle:
        handle.write(text)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    arguments = parse_arguments()

    # WORK FOLDER
    # The checker refuses paths through links and inputs in its own folder, so
    # everything goes into in/ below the resolved work folder.
    folder = os.path.realpath(arguments.folder)
    shutil.rmtree(folder, ignore_errors=True)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs)

    # REFERENCE
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "findings.txt")
    command = ["gatesyn", "ref", "--top", arguments.top, "--findings", findings, "-o", reference]
    for library in arguments.lib:
        command += ["--lib", library]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    command += [os.path.abspath(source) for source in arguments.sources]
    if run(command, os.path.join(folder, "reference.log")) != 0:
        sys.exit("equivalence: the reference could not be written, see reference.log")

    loose = []
    with open(findings) as handle:
        for line in handle:
            if line.split(" ", 1)[0] in LOOSE_FINDINGS:
                loose.append(line.rstrip())
    for line in loose:
        print("finding:", line)

    # CANDIDATE
    candidate = os.path.join(inputs, "net.v")
    strip_ports(arguments.netlist, candidate, arguments.remove_port, arguments.rename)
    hints = os.path.join(inputs, "stages")
    shutil.copytree(os.path.realpath(arguments.stages), hints)

    # JOB
    constants = ", ".join(item.replace("=", ": ") for item in arguments.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {yaml_list(os.path.realpath(library) for library in arguments.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {yaml_list(arguments.clock)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # With two clocks the pulse guards must be off, so glitches and the
    # crossings are left to the crossings check of sign-off.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if arguments.ignore_cell:
        lines.append(f"ignored_cells: {yaml_list(arguments.ignore_cell)}")
    job = os.path.join(folder, "job.yaml")
    with open(job, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # CHECK
    print("+ eqcheck --config job.yaml", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    verdicts = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
                4: "job, library or reference refused", 5: "checker could not run"}
    print(f"equivalence: {verdicts.get(result.returncode, 'failed')} (exit {result.returncode})")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
