import pytest

from conftest import edit

# The irq flop taken out of the core reset and put under the register port's
PORT_RESET_IRQ = """  always_ff @(posedge clk_core) begin
    if (!rst_cfg_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq | (quad_valid & quad_last);
    end
  end

  // REGISTER PORT
"""


def reset_xcheck(run_check, case, simulator, expected_id="0x52574501"):
    return run_check("reset_xcheck.py", "--rtl", case / "reset_ports.sv", "--work", case / "work",
                     "--simulator", simulator, "--expected-id", expected_id, "--timeout", 300)


def test_reset_outputs_pass(run_check, case, simulator):
    status, output = reset_xcheck(run_check, case, simulator)
    assert status == 0
    assert "rtl, both resets: control outputs known in 336 samples from 40000 ps to 280000 ps" in output
    assert "rtl, core reset alone: control outputs known in 504 samples to 400000 ps, the core's from 160000 ps " \
           "and the register port's from 40000 ps, ID read at 140000 ps answered at 205000 ps" in output
    assert "rtl, register-port reset alone: control outputs known in 504 samples to 400000 ps, the core's from " \
           "40000 ps and the register port's from 160000 ps, core outputs held in the register-port reset, " \
           "ID read at 200000 ps answered at 205000 ps" in output
    assert "RESET XCHECK PASS: landmark_ready, fetch_valid, pixel_ready, quad_valid, quad_last, quad_flags, " \
           "irq, cfg_ack known after both resets and after each alone in rtl, ID read as 0x52574501" in output


def test_unreset_core_output_fails(run_check, case, simulator):
    edit(case / "reset_ports.sv", "      irq <= 1'b0;\n", "")
    status, output = reset_xcheck(run_check, case, simulator)
    assert status != 0
    assert "rtl, both resets: UNKNOWN at" in output and "irq x" in output
    assert "RESET XCHECK FAIL: rtl, both resets: 336 of 336 samples unknown" in output


def test_unreset_register_port_output_fails(run_check, case, simulator):
    edit(case / "reset_ports.sv", "      cfg_ack <= 1'b0;\n", "      cfg_ack <= cfg_ack;\n")
    status, output = reset_xcheck(run_check, case, simulator)
    assert status != 0
    assert "cfg_ack x" in output
    assert "RESET XCHECK FAIL: rtl, both resets:" in output


def test_core_output_under_port_reset_fails(run_check, case, simulator):
    edit(case / "reset_ports.sv", "      irq <= 1'b0;\n", "")
    edit(case / "reset_ports.sv", "      irq <= irq | (quad_valid & quad_last);\n", "")
    edit(case / "reset_ports.sv", "  // REGISTER PORT\n", PORT_RESET_IRQ)
    status, output = reset_xcheck(run_check, case, simulator)
    assert status != 0
    assert "rtl, both resets: control outputs known in 336 samples" in output
    assert "rtl, core reset alone: control outputs known in 504 samples" in output
    assert "rtl, register-port reset alone: UNKNOWN at 40698 ps (rst_core_n 0, rst_cfg_n 1)" in output
    assert "irq x cfg_ack 0" in output
    assert "RESET XCHECK FAIL: rtl, register-port reset alone: 112 of 504 samples unknown; " \
           "core outputs changed in 112 samples of the register-port reset" in output


@pytest.mark.parametrize("old, new, expected", [
    ("      cfg_ack <= cfg_req & rst_core_n;\n", "      cfg_ack <= cfg_req;\n",
     "RESET XCHECK FAIL: rtl, core reset alone: cfg_ack rose while rst_core_n was low"),
    ("    if (!rst_core_n) begin\n      landmark_ready",
     "    if (!rst_core_n || !rst_cfg_n) begin\n      landmark_ready",
     "rtl, register-port reset alone: core outputs changed in"),
    ("      pixel_ready <= 1'b0;\n", "      pixel_ready <= fetch_ready;\n",
     "rtl, core reset alone: a valid or ready output high in"),
    ("32'h52574501", "32'h52574500", "rtl, core reset alone: ID read as 52574500"),
])
def test_single_reset_fault_fails(run_check, case, simulator, old, new, expected):
    edit(case / "reset_ports.sv", old, new)
    status, output = reset_xcheck(run_check, case, simulator)
    assert status != 0
    assert expected in output
    assert "MISMATCH at" in output


def test_output_added_to_the_top_is_checked(run_check, case, simulator):
    edit(case / "reset_ports.sv", "  output logic          irq,\n", "  output logic          irq,\n"
         "  output logic          busy,\n")
    status, output = reset_xcheck(run_check, case, simulator)
    assert status != 0
    assert "busy x" in output
    assert "RESET XCHECK FAIL: rtl, both resets: 336 of 336 samples unknown" in output
    assert "rtl, register-port reset alone: 504 of 504 samples unknown" in output


def test_unread_port_width_fails(run_check, case, simulator):
    edit(case / "reset_ports.sv", "input  logic [8:0]    scan_in", "input  logic [LANES:0] scan_in")
    status, output = reset_xcheck(run_check, case, simulator)
    assert status != 0
    assert "RESET XCHECK FAIL: cannot read the port declaration at" in output
    assert "input  logic [LANES:0] scan_in," in output


# The release 1.1 ID against a design that reads release 1.0's
def test_other_expected_id_fails(run_check, case, simulator):
    status, output = reset_xcheck(run_check, case, simulator, "0x52574502")
    assert status != 0
    assert "rtl, core reset alone: MISMATCH at" in output and "ID read as 52574501" in output
    assert "RESET XCHECK FAIL: rtl, core reset alone: ID read as 52574501" in output
    assert "rtl, register-port reset alone: ID read as 52574501" in output


@pytest.mark.parametrize("expected_id", ["RWE1", "0x152574501", "-1"])
def test_unreadable_expected_id_fails(run_check, case, simulator, expected_id):
    status, output = reset_xcheck(run_check, case, simulator, expected_id)
    assert status != 0
    assert f"RESET XCHECK FAIL: expected ID {expected_id} is no 32-bit number" in output


def test_no_expected_id_fails(run_check, case, simulator):
    status, output = run_check("reset_xcheck.py", "--rtl", case / "reset_ports.sv", "--simulator", simulator)
    assert status != 0
    assert "RESET XCHECK PASS" not in output


def test_no_design_fails(run_check, case, simulator):
    status, output = run_check("reset_xcheck.py", "--simulator", simulator, "--expected-id", "0x52574501")
    assert status != 0
    assert "RESET XCHECK FAIL: no RTL or netlist given" in output


def test_simulator_error_fails(run_check, case, simulator):
    edit(case / "reset_ports.sv", "endmodule", "")
    status, output = reset_xcheck(run_check, case, simulator)
    assert status != 0
    assert "RESET XCHECK FAIL: rtl, both resets: simulator exited with" in output
