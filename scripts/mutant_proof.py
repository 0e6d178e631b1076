#!/usr/bin/env python3
"""Prove a property of the RTL, or of a mutant beside the original, with Yosys and SymbiYosys."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

import source_copy

GATE_CELL = "ICGx1_ASAP7_75t_L"
GATE_BOX = f"""(* blackbox *)
module {GATE_CELL} (output GCLK, input CLK, input ENA, input SE);
endmodule
"""


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--harness", required=True, help="SystemVerilog file with the top module and its assertions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True, help="work folder, emptied first")
    parser.add_argument("--mutant", help="patch to the RTL that gives the mutant")
    parser.add_argument("--module", help="module of the patched file that the harness takes as MODULE_mutant")
    parser.add_argument("--patch-original", help="patch applied to the original, for a control run")
    parser.add_argument("--engine", default="abc pdr", help="engine of a whole proof; parts use smtbmc yices")
    parser.add_argument("--parts", type=int, default=0,
                        help="prove the harness's relation one part at a time, for one cycle from the whole relation")
    parser.add_argument("--jobs", type=int, default=4, help="parts checked at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("sources", nargs="+")
    return parser.parse_args()


def copy_sources(sources, folder, patch):
    try:
        copies = source_copy.copy_sources(sources, folder, patch=patch)
    except source_copy.SourceCopyError as error:
        sys.exit(f"mutant_proof: {error}")
    # Concurrent assertions are not read by the formal front end, and the
    # harness states what is checked.
    for copy in copies:
        with open(copy) as handle:
            text = handle.read()
        text = re.sub(r"(\w+\s*:\s*)?assert\s+property\b.*?;(\s*else\b.*?;)?", "", text, flags=re.S)
        with open(copy, "w") as handle:
            handle.write(text)
    return copies


def rename_module(copies, module):
    for copy in copies:
        with open(copy) as handle:
            text = handle.read()
        text, count = re.subn(rf"^module\s+{module}\b", f"module {module}_mutant", text, flags=re.M)
        if count:
            renamed = copy[:-3] + "_mutant.sv"
            with open(renamed, "w") as handle:
                handle.write(text)
            return renamed
    sys.exit(f"mutant_proof: no module {module} in the mutant")


def gates_to_enables(source, target):
    """Move each flop behind the kit's clock gate onto the gate's clock, enabled by the gate's enable."""
    with open(source) as handle:
        design = json.load(handle)
    total = 0
    for module in design["modules"].values():
        cells = module["cells"]
        bits = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
        next_bit = max(bits, default=1) + 1
        gated = {}
        for name, cell in list(cells.items()):
            if cell["type"] != GATE_CELL:
                continue
            pins = cell["connections"]
            cells[name + "_enable"] = {
                "hide_name": 1, "type": "$or", "attributes": {},
                "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [next_bit]},
            }
            gated[pins["GCLK"][0]] = (pins["CLK"][0], next_bit)
            next_bit += 1
            del cells[name]
        for name, cell in cells.items():
            for pin, pin_bits in cell["connections"].items():
                if any(bit in gated for bit in pin_bits) and not (cell["type"] == "$dff" and pin == "CLK"):
                    sys.exit(f"mutant_proof: {name} ({cell['type']}) reads a gated clock on {pin}")
        for name, port in module["ports"].items():
            if any(bit in gated for bit in port["bits"]):
                sys.exit(f"mutant_proof: port {name} carries a gated clock")
        for cell in cells.values():
            if cell["type"] == "$dff" and cell["connections"]["CLK"][0] in gated:
                clock, enable = gated[cell["connections"]["CLK"][0]]
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = 1
                cell["port_directions"]["EN"] = "input"
                cell["connections"]["CLK"] = [clock]
                cell["connections"]["EN"] = [enable]
                total += 1
    with open(target, "w") as handle:
        json.dump(design, handle)
    return total


def main():
    arguments = parse_arguments()
    if bool(arguments.mutant) != bool(arguments.module):
        sys.exit("mutant_proof: --mutant and --module go together")

    folder = os.path.realpath(arguments.folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.monotonic()

    # SOURCES
    sources = copy_sources(arguments.sources, os.path.join(folder, "original"), arguments.patch_original)
    if arguments.mutant:
        mutant = copy_sources(arguments.sources, os.path.join(folder, "mutant"), arguments.mutant)
        sources.append(rename_module(mutant, arguments.module))
    box = os.path.join(folder, "gate_box.v")
    with open(box, "w") as handle:
        handle.write(GATE_BOX)

    # PROOF
    harness = os.path.abspath(arguments.harness)
    if arguments.parts:
        # Each part is a bounded check of two cycles from a related start,
        # so together they show the relation inductive.
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            jobs = [pool.submit(prove, arguments, os.path.join(folder, f"part{part}"), sources, box, harness,
                                ["-D", f"PART={part}"], ["mode bmc", "depth 2"], "smtbmc yices")
                    for part in range(arguments.parts)]
            verdicts = [job.result() for job in jobs]
        for part, verdict in enumerate(verdicts):
            print(f"mutant_proof: part {part} {verdict}")
        if all(verdict == "PASS" for verdict in verdicts):
            verdict = "PASS"
        elif "FAIL" in verdicts:
            verdict = "FAIL"
        else:
            verdict = "UNDECIDED"
    else:
        verdict = prove(arguments, os.path.join(folder, "whole"), sources, box, harness, [], ["mode prove"],
                        arguments.engine)

    seconds = time.monotonic() - start
    print(f"mutant_proof: {arguments.top} {verdict} in {seconds:.0f} s (expected {arguments.expect.upper()})")
    return 0 if verdict == arguments.expect.upper() else 1


def prove(arguments, folder, sources, box, harness, defines, options, engine):
    """Build the flat model in folder and run SymbiYosys on it; return its verdict."""
    os.makedirs(folder)

    # MODEL
    # The harness reaches into both designs by hierarchical names, so the
    # design is flattened before the clock gates become enables.
    script = (f"read_verilog -lib {box}; read_slang {' '.join(defines)} {' '.join(sources)} {harness} "
              f"--top {arguments.top}; hierarchy -top {arguments.top}; proc; flatten; memory; opt_clean; "
              f"write_json {folder}/flat.json")
    with open(os.path.join(folder, "yosys.log"), "w") as log:
        if subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"mutant_proof: Yosys failed, see {folder}/yosys.log")
            return "ERROR"
    flops = gates_to_enables(os.path.join(folder, "flat.json"), os.path.join(folder, "model.json"))

    # CHECK
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write("[options]\n" + "\n".join(options + [f"timeout {arguments.timeout}"]) + "\n\n")
        handle.write(f"[engines]\n{engine}\n\n")
        handle.write(f"[script]\nread_json model.json\nprep -top {arguments.top}\n\n")
        handle.write(f"[files]\n{folder}/model.json\n")
    command = ["timeout", str(arguments.timeout + 300), "sby", "-f", "proof.sby"]
    print(f"+ {' '.join(command)} ({flops} gated flop cells enabled instead)", flush=True)
    with open(os.path.join(folder, "sby.log"), "w") as log:
        code = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(os.path.join(folder, "sby.log")) as handle:
        done = [line.strip() for line in handle if " DONE (" in line]
    if done:
        return re.search(r"DONE \((\w+)", done[-1]).group(1)
    return "TIMEOUT" if code == 124 else "ERROR"


if __name__ == "__main__":
    sys.exit(main())
