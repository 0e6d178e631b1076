from conftest import edit


def reset_xcheck(run_check, case, simulator):
    return run_check("reset_xcheck.py", "--rtl", case / "reset_ports.sv", "--work", case / "work",
                     "--simulator", simulator, "--timeout", 300)


def test_reset_outputs_pass(run_check, case, simulator):
    status, output = reset_xcheck(run_check, case, simulator)
    assert status == 0
    assert "rtl: control outputs known in 336 samples" in output
    assert "RESET XCHECK PASS" in output


def test_unreset_core_output_fails(run_check, case, simulator):
    edit(case / "reset_ports.sv", "      irq <= 1'b0;\n", "")
    status, output = reset_xcheck(run_check, case, simulator)
    assert status != 0
    assert "rtl: UNKNOWN at" in output and "irq x" in output
    assert "RESET XCHECK FAIL: rtl: 336 of 336 samples unknown" in output


def test_unreset_register_port_output_fails(run_check, case, simulator):
    edit(case / "reset_ports.sv", "      cfg_ack <= 1'b0;\n", "      cfg_ack <= cfg_ack;\n")
    status, output = reset_xcheck(run_check, case, simulator)
    assert status != 0
    assert "cfg_ack x" in output
    assert "RESET XCHECK FAIL: rtl:" in output


def test_no_design_fails(run_check, case, simulator):
    status, output = run_check("reset_xcheck.py", "--simulator", simulator)
    assert status != 0
    assert "RESET XCHECK FAIL: no RTL or netlist given" in output


def test_simulator_error_fails(run_check, case, simulator):
    edit(case / "reset_ports.sv", "endmodule", "")
    status, output = reset_xcheck(run_check, case, simulator)
    assert status != 0
    assert "RESET XCHECK FAIL: rtl: simulator exited with" in output
