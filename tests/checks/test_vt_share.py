from conftest import edit


def test_share_under_limit_passes(run_check, case):
    status, output = run_check("vt_share.py", case / "vt_mix.v", "--top", "vt_mix")
    assert status == 0
    assert "VT SHARE PASS: SLVT 20.00% of 5 cells (limit 25%)" in output
    assert "excluded: 1 fill, tap and decap cells, 1 macros" in output


def test_share_over_limit_fails(run_check, case):
    edit(case / "vt_mix.v", "INVx1_ASAP7_75t_L u_inverter", "INVx1_ASAP7_75t_SL u_inverter")
    status, output = run_check("vt_share.py", case / "vt_mix.v", "--top", "vt_mix")
    assert status != 0
    assert "VT SHARE FAIL: SLVT 40.00% of 5 cells (limit 25%)" in output


def test_unknown_cell_fails(run_check, case):
    edit(case / "vt_mix.v", "NAND2xp5_ASAP7_75t_L u_nand", "NAND2xp5_OTHER u_nand")
    status, output = run_check("vt_share.py", case / "vt_mix.v", "--top", "vt_mix")
    assert status != 0
    assert "VT SHARE FAIL: 1 instances of unknown cells: NAND2xp5_OTHER (1)" in output


def test_missing_top_fails(run_check, case):
    status, output = run_check("vt_share.py", case / "vt_mix.v")
    assert status != 0
    assert "VT SHARE FAIL: no module ostrich_rwe in" in output


def test_unreadable_netlist_fails(run_check, case):
    edit(case / "vt_mix.v", "endmodule", "")
    status, output = run_check("vt_share.py", case / "vt_mix.v", "--top", "vt_mix")
    assert status != 0
    assert "VT SHARE FAIL: unexpected None in module vt_mix" in output
