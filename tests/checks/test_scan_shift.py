import pytest

from conftest import edit


def scan_shift(run_check, case, simulator):
    return run_check("scan_shift.py", case / "scan_chains.v", "--top", "scan_chains",
                     "--order", case / "scan_chains.tsv", "--models", case / "scan_cells.v",
                     "--work", case / "work", "--simulator", simulator, "--timeout", 300)


def test_whole_chains_pass(run_check, case, simulator):
    status, output = scan_shift(run_check, case, simulator)
    assert status == 0
    assert "Chain 3: 2 flops on clk_core, 1 buffers and inverters on links, inverting" in output
    assert "SCAN SHIFT PASS: 9 chains, 17 flops, lengths 1 to 2" in output


@pytest.mark.parametrize("old, new, expected", [
    (".SI(link[2])", ".SI(1'b0)", "SCAN SHIFT FAIL: chain 2 is broken after c2_first"),
    (".SI(link[4])", ".SI(scan_in[4])", "SCAN SHIFT FAIL: chain 4 branches after scan_in: c4_"),
    ("c1_second (.CLK(core_clock)", "c1_second (.CLK(clk_cfg)",
     "SCAN SHIFT FAIL: chain 1 is clocked by clk_cfg, clk_core, expected clk_core"),
    ("c7_second (.CLK(core_clock)", "c7_second (.CLK(rst_core_n)",
     "SCAN SHIFT FAIL: chain 7 is clocked by clk_core, rst_core_n, expected clk_core"),
])
def test_broken_structure_fails(run_check, case, simulator, old, new, expected):
    edit(case / "scan_chains.v", old, new)
    status, output = scan_shift(run_check, case, simulator)
    assert status != 0
    assert expected in output


# The chain traces whole, so only the shift simulation sees a flop that
# takes its data input while scan_en is high.
def test_flop_out_of_shift_fails(run_check, case, simulator):
    edit(case / "scan_chains.v", "c6_first (.CLK(core_clock), .D(rst_core_n), .SE(scan_en)",
         "c6_first (.CLK(core_clock), .D(rst_core_n), .SE(1'b0)")
    status, output = scan_shift(run_check, case, simulator)
    assert status != 0
    assert "MISMATCH chain 6" in output
    assert "SCAN SHIFT FAIL: " in output and " bits wrong" in output


def test_order_file_mismatch_fails(run_check, case, simulator):
    edit(case / "scan_chains.tsv", "5\t0\tc5_first\tclk_core\n5\t1\tc5_second",
         "5\t0\tc5_second\tclk_core\n5\t1\tc5_first")
    status, output = scan_shift(run_check, case, simulator)
    assert status != 0
    assert "SCAN SHIFT FAIL: chain 5 differs from" in output and "at position 0" in output


def test_no_simulator_fails(run_check, case):
    status, output = run_check("scan_shift.py", case / "scan_chains.v", "--top", "scan_chains",
                               "--models", case / "scan_cells.v",
                               "--work", case / "work", "--simulator", "")
    assert status != 0
    assert "SCAN SHIFT FAIL: no simulator command" in output
