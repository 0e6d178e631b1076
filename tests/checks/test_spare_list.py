import os
import shlex
import subprocess
import sys

import pytest

from conftest import ROOT, edit

sys.path.insert(0, os.path.join(ROOT, "scripts"))

import netlist

OUTPUT_PINS = {"Y", "QN", "H", "L"}
HEADER = "instance\tmaster\ttype\tx_um\ty_um\torient\n"
SPARE_FLOP = "spare_flop\tSDFHx1_ASAP7_75t_L\tSDFF\t10.476\t5.670\tMX\n"

# Verdict word of each timing check, and its failure on the spare flop when
# no list is given
TIMING_CHECKS = {
    "clock_tree.tcl": ("CLOCK TREE", "1 sinks without clk_core at SS (for example spare_flop/CLK)"),
    "scan_timing.tcl": ("SCAN TIMING", "1 scan flops without a clock and 1 untimed shift paths at SS "
                                       "(for example spare_flop/CLK, spare_flop/SI)"),
    "scan_enable.tcl": ("SCAN ENABLE", "1 SE pins not driven from scan_en at SS (spare_flop/SE)"),
}


# LAYOUT
# Every net of the case netlist gets 1 fF at each pin and 10 ohm from its
# driver to each load, which is all the timing checks ask of the parasitics.
def lumped_spef(netlist_path, spef_path):
    module = netlist.read(netlist_path)["ostrich_rwe"]
    inputs = module.port_bits("input")
    outputs = module.port_bits("output")
    drivers = {bit: bit for bit in inputs}
    loads = {bit: [bit] for bit in outputs}
    for _, name, pins in module.instances:
        for pin, bits in pins.items():
            for bit in bits:
                if pin in OUTPUT_PINS:
                    drivers[bit] = f"{name}:{pin}"
                else:
                    loads.setdefault(bit, []).append(f"{name}:{pin}")

    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "ostrich_rwe"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{bit} I" for bit in inputs] + [f"{bit} O" for bit in outputs]
    for net, driver in drivers.items():
        nodes = [driver] + loads.get(net, [])
        lines += ["", f"*D_NET {net} {len(nodes)}.0", "*CONN"]
        for index, node in enumerate(nodes):
            lines.append(f"*{'I' if ':' in node else 'P'} {node} {'O' if index == 0 else 'I'}")
        lines.append("*CAP")
        lines += [f"{index} {node} 1.0" for index, node in enumerate(nodes, 1)]
        lines.append("*RES")
        lines += [f"{index} {driver} {node} 10.0" for index, node in enumerate(nodes[1:], 1)]
        lines.append("*END")
    with open(spef_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def timing_check(timer, case, script, spares=None):
    lumped_spef(case / "spare_cells.v", case / "spare_cells.spef")
    environment = dict(os.environ, LAYOUT=str(case / "spare_cells.v"), SPEF=str(case / "spare_cells.spef"),
                       CORNERS="SS", SRAMS="0", CSV=str(case / "clock_tree.csv"), SPARES=str(spares or ""))
    result = subprocess.run(shlex.split(timer) + [os.path.join(ROOT, "scripts", script)], cwd=ROOT,
                            env=environment, capture_output=True, text=True, timeout=600)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


def scan_shift(run_check, case, simulator, spares=None):
    arguments = ["--spares", spares] if spares else []
    return run_check("scan_shift.py", case / "spare_cells.v", "--models", case / "scan_cells.v",
                     "--work", case / "work", "--simulator", simulator, "--timeout", 300, *arguments)


# LIST GIVEN
@pytest.mark.parametrize("script", TIMING_CHECKS)
def test_timing_check_leaves_out_the_list(timer, case, script):
    verdict, _ = TIMING_CHECKS[script]
    status, output = timing_check(timer, case, script, case / "spare_cells.tsv")
    assert status == 0
    assert "spares at SS: 1 left out, 4 of 4 listed instances found in the layout" in output
    assert f"{verdict} PASS: " in output and ", 1 listed spare instances left out" in output


def test_scan_shift_leaves_out_the_list(run_check, case, simulator):
    status, output = scan_shift(run_check, case, simulator, case / "spare_cells.tsv")
    assert status == 0
    assert "Spares: 1 scan flops left out, 4 of 4 listed instances found in the netlist" in output
    assert "SCAN SHIFT PASS: 9 chains, 10 flops, lengths 1 to 2, every bit at scan_out after its chain's length, " \
           "1 listed spare instances left out" in output


# NO LIST
@pytest.mark.parametrize("script", TIMING_CHECKS)
def test_timing_check_without_list_fails_on_the_spare(timer, case, script):
    verdict, failure = TIMING_CHECKS[script]
    status, output = timing_check(timer, case, script)
    assert status != 0
    assert f"{verdict} FAIL: {failure}" in output
    assert "spares at" not in output


def test_scan_shift_without_list_fails_on_the_spare(run_check, case, simulator):
    status, output = scan_shift(run_check, case, simulator)
    assert status != 0
    assert "SCAN SHIFT FAIL: 1 of 11 scan flops are on no chain (for example spare_flop)" in output


# REAL FLOPS STAY CHECKED
# A chain flop tied off like a spare still fails while the spares are left out.
@pytest.mark.parametrize("script, pin, failure", [
    ("clock_tree.tcl", "CLK", "1 sinks without clk_core at SS (for example c1_only/CLK)"),
    ("scan_timing.tcl", "CLK", "1 scan flops without a clock and 1 untimed shift paths at SS "
                               "(for example c1_only/CLK, c1_only/SI)"),
    ("scan_enable.tcl", "SE", "1 SE pins not driven from scan_en at SS (c1_only/SE)"),
])
def test_unlisted_tied_flop_fails(timer, case, script, pin, failure):
    old = {"CLK": "c1_only (.CLK(core_clock)", "SE": "c1_only (.CLK(core_clock), .D(rst_core_n), .SE(enable)"}[pin]
    edit(case / "spare_cells.v", old, old.replace("core_clock" if pin == "CLK" else "enable", "spare_low"))
    verdict, _ = TIMING_CHECKS[script]
    status, output = timing_check(timer, case, script, case / "spare_cells.tsv")
    assert status != 0
    assert f"{verdict} FAIL: {failure}" in output


def test_flop_taken_off_its_chain_fails_by_name(run_check, case, simulator):
    edit(case / "spare_cells.v", ".SI(held_in[0]), .QN(link)", ".SI(1'b0), .QN(link)")
    edit(case / "spare_cells.v", ".SI(link), .QN(scan_out[0])", ".SI(held_in[0]), .QN(scan_out[0])")
    status, output = scan_shift(run_check, case, simulator, case / "spare_cells.tsv")
    assert status != 0
    assert "Spares: 1 scan flops left out, 4 of 4 listed instances found in the netlist" in output
    assert "SCAN SHIFT FAIL: 1 of 10 scan flops are on no chain (for example c0_first)" in output


# LISTED INSTANCE NOT IN THE LAYOUT
@pytest.mark.parametrize("script", TIMING_CHECKS)
def test_timing_check_fails_on_a_missing_instance(timer, case, script):
    edit(case / "spare_cells.tsv", "spare_nand\t", "spare_nor\t")
    verdict, _ = TIMING_CHECKS[script]
    status, output = timing_check(timer, case, script, case / "spare_cells.tsv")
    assert status != 0
    assert "spares at SS: 1 left out, 3 of 4 listed instances found in the layout" in output
    assert f"{verdict} FAIL: 1 listed spare instances are not in the layout at SS (spare_nor)" in output


def test_timing_check_fails_on_another_master(timer, case):
    edit(case / "spare_cells.tsv", "spare_nand\tNAND2xp33_ASAP7_75t_L", "spare_nand\tNOR2xp33_ASAP7_75t_L")
    status, output = timing_check(timer, case, "clock_tree.tcl", case / "spare_cells.tsv")
    assert status != 0
    assert "CLOCK TREE FAIL: 1 listed spare instances have another master at SS " \
           "(spare_nand is NAND2xp33_ASAP7_75t_L)" in output


def test_scan_shift_fails_on_a_missing_instance(run_check, case, simulator):
    edit(case / "spare_cells.tsv", "spare_nand\t", "spare_nor\t")
    status, output = scan_shift(run_check, case, simulator, case / "spare_cells.tsv")
    assert status != 0
    assert "SCAN SHIFT FAIL: 1 listed spare instances are not in the netlist (spare_nor)" in output


def test_scan_shift_fails_on_another_master(run_check, case, simulator):
    edit(case / "spare_cells.tsv", "spare_flop\tSDFHx1_ASAP7_75t_L", "spare_flop\tSDFHx2_ASAP7_75t_L")
    status, output = scan_shift(run_check, case, simulator, case / "spare_cells.tsv")
    assert status != 0
    assert "SCAN SHIFT FAIL: 1 listed spare instances have another master in the netlist " \
           "(spare_flop is SDFHx1_ASAP7_75t_L)" in output


# BAD LISTS
# Each list is read by the Tcl checks and by the scan shift check, which
# must give the same reason.
BAD_LISTS = [
    ("no_header", "# written by hand\n" + SPARE_FLOP, "line 2 is not the header"),
    ("comments_only", "# written by hand\n", "has no header line"),
    ("empty", "", "has no header line"),
    ("header_only", "# written by hand\n" + HEADER, "lists no instance"),
    ("short_line", HEADER + "spare_flop\tSDFHx1_ASAP7_75t_L\tSDFF\t10.476\t5.670\n", "line 2 has 5 fields, expected 6"),
    ("blank_line", HEADER + SPARE_FLOP + "\n" + SPARE_FLOP.replace("spare_flop", "spare_nand"),
     "line 3 is empty"),
    ("empty_field", HEADER + SPARE_FLOP.replace("SDFF", ""), "line 2 has an empty field or a space"),
    ("spaces", HEADER + SPARE_FLOP.replace("\t", " "), "line 2 has 1 fields, expected 6"),
    ("location", HEADER + SPARE_FLOP.replace("10.476", "10.476um"), "line 2 has no location in um"),
    ("orientation", HEADER + SPARE_FLOP.replace("MX", "R45"), "line 2 has an unknown orientation R45"),
    ("repeated", HEADER + SPARE_FLOP + SPARE_FLOP, "line 3 repeats instance spare_flop"),
]


@pytest.mark.parametrize("script", TIMING_CHECKS)
@pytest.mark.parametrize("name, text, reason", BAD_LISTS, ids=[name for name, _, _ in BAD_LISTS])
def test_timing_check_fails_on_a_bad_list(timer, case, script, name, text, reason):
    (case / f"{name}.tsv").write_text(text, newline="")
    verdict, _ = TIMING_CHECKS[script]
    status, output = timing_check(timer, case, script, case / f"{name}.tsv")
    assert status != 0
    assert f"{verdict} FAIL: spare list {case / name}.tsv {reason}" in output
    assert "corner" not in output


@pytest.mark.parametrize("name, text, reason", BAD_LISTS, ids=[name for name, _, _ in BAD_LISTS])
def test_scan_shift_fails_on_a_bad_list(run_check, case, simulator, name, text, reason):
    (case / f"{name}.tsv").write_text(text, newline="")
    status, output = scan_shift(run_check, case, simulator, case / f"{name}.tsv")
    assert status != 0
    assert f"SCAN SHIFT FAIL: spare list {case / name}.tsv {reason}" in output


@pytest.mark.parametrize("script", TIMING_CHECKS)
def test_timing_check_fails_on_an_unreadable_list(timer, case, script):
    verdict, _ = TIMING_CHECKS[script]
    status, output = timing_check(timer, case, script, case / "absent.tsv")
    assert status != 0
    assert f"{verdict} FAIL: cannot read spare list {case / 'absent.tsv'}" in output


def test_scan_shift_fails_on_an_unreadable_list(run_check, case, simulator):
    status, output = scan_shift(run_check, case, simulator, case)
    assert status != 0
    assert f"SCAN SHIFT FAIL: cannot read spare list {case}" in output
