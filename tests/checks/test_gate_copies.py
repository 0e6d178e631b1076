from conftest import edit

GATE = "g.u_icg"


def merge(run_check, case, gate=GATE):
    out = case / "merged.v"
    status, output = run_check("gate_copies.py", "--netlist", case / "gate_copies.v", "--out", out, "--gate", gate)
    return status, output, out


def test_copy_is_merged(run_check, case):
    status, output, out = merge(run_check, case)
    assert status == 0
    assert "1 copies merged; CLK from clk, ENA from en, SE from se" in output
    text = out.read_text()
    assert "u_icg_copy1" not in text
    assert "r1 (.CLK(gclk0 )" in text


def test_inverted_enable_fails(run_check, case):
    edit(case / "gate_copies.v", ".ENA(en_p), .GCLK(\\g.u_icg_copy1_gclk", ".ENA(en_n), .GCLK(\\g.u_icg_copy1_gclk")
    status, output, out = merge(run_check, case)
    assert status == 1
    assert "ENA comes from en inverted" in output


def test_other_clock_fails(run_check, case):
    edit(case / "gate_copies.v", ".SE(se), .CLK(clk_b2)", ".SE(se), .CLK(se)")
    status, output, out = merge(run_check, case)
    assert status == 1
    assert "CLK comes from se" in output


def test_copy_of_other_cell_fails(run_check, case):
    edit(case / "gate_copies.v", "ICGx4_ASAP7_75t_SL", "DHLx1_ASAP7_75t_L")
    status, output, out = merge(run_check, case)
    assert status == 1


def test_gate_without_copies_fails(run_check, case):
    status, output, out = merge(run_check, case, gate="cb")
    assert status == 1
    assert "has no copies" in output


def test_missing_gate_fails(run_check, case):
    status, output, out = merge(run_check, case, gate="g.u_none")
    assert status == 1
