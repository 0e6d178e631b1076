import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bypass_flop.py")


def bypass(case, flop):
    result = subprocess.run([sys.executable, SCRIPT, case / "scan_chains.v", case / "bypassed.v", flop,
                             "--top", "scan_chains"], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_flop_leaves_its_chain(case):
    status, output = bypass(case, "c3_first")
    assert status == 0
    assert "c3_first taken out of its chain, c3_second/SI now on scan_in[3]" in output
    bypassed = (case / "bypassed.v").read_text()
    assert "c3_first (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(1'b0), .QN(link[3]))" in bypassed
    assert "c3_second (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(scan_in[3])" in bypassed
    assert len(bypassed.splitlines()) == len((case / "scan_chains.v").read_text().splitlines())


def test_last_flop_of_a_chain_fails(case):
    status, output = bypass(case, "c0_second")
    assert status != 0
    assert "bypass_flop: c0_second feeds 0 scan inputs, expected one" in output
    assert not (case / "bypassed.v").exists()
