import os
import sys

from conftest import ROOT

sys.path.insert(0, os.path.join(ROOT, "scripts"))

import views_readback  # noqa: E402

WRITTEN = """\
# Constraints of mode func, written by the timer from the routed design.
set_units -time ps -capacitance fF
create_clock -name clk_core -period 714.0000 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 360.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_a.b[6]$_DFF_P_/CLK}] [get_ports {landmark_valid}]
set_case_analysis 0 [get_ports {scan_en}]
"""


def test_written_constraints_stand_alone():
    assert views_readback.standalone_problems(WRITTEN) == []
    assert views_readback.mode_problems(WRITTEN, "func") == []


def test_project_constraints_do_not_stand_alone():
    text = WRITTEN + "source /opt/signoff/sdc.tcl\nset core_outside [at_mean_arrival clk_core]\n" \
        "if {$::env(TIMING_MODE) eq \"shift\"} { set core_period 10000 }\n"
    problems = views_readback.standalone_problems(text)
    assert "sources another file" in problems
    assert "calls the sign-off helper" in problems
    assert "reads the environment" in problems
    assert "holds Tcl control flow or variables" in problems
    assert "uses a Tcl variable" in problems
    assert "names a path" in problems


def test_wrong_mode_fails():
    assert views_readback.mode_problems(WRITTEN, "shift") == ["scan_en is held at 0, not 1"]
    assert views_readback.mode_problems(WRITTEN.replace("set_case_analysis 0", "# "), "func") == \
        ["scan_en is held at no value, not 0"]


def test_log_phases_and_warnings(tmp_path):
    log = tmp_path / "session.log"
    log.write_text("Warning 1212: lib.gz line 13156, timing group from output port.\n"
                   "Warning 1212: lib.gz line 13189, timing group from output port.\n"
                   "VIEWS phase constraints\n"
                   "Warning: set_input_delay: pin u_a/CLK not found.\n"
                   "VIEWS phase setup\n"
                   "Warning: There are 2 input ports missing set_input_delay.\n"
                   "  rst_cfg_n\n"
                   "  rst_core_n\n"
                   "VIEWS phase timing\n"
                   "VIEWS slack slow setup 3.698 0.000\n"
                   "VIEWS slack slow hold 23.218 0.000\n")
    phases = views_readback.read_log(log)
    assert views_readback.counted(views_readback.warnings(phases["libraries"])) == \
        "Warning 1212: timing group from output port. (2x)"
    assert views_readback.warnings(phases["constraints"]) == [("Warning: set_input_delay: pin u_a/CLK not found.", [])]
    assert views_readback.warnings(phases["setup"])[0][1] == ["rst_cfg_n", "rst_core_n"]
    assert views_readback.slacks(phases) == {("slow", "setup"): (3.698, 0.0), ("slow", "hold"): (23.218, 0.0)}


def test_slack_differences_are_reported():
    written = {("slow", "setup"): (3.698, 0.0), ("fast", "hold"): (7.335, 0.0)}
    read = {("slow", "setup"): (3.698, 0.0), ("fast", "hold"): (9.0, 0.0)}
    assert views_readback.compare_slacks(written, written) == []
    assert views_readback.compare_slacks(written, read) == ["fast hold is 9.000 ps against 7.335 ps"]
    assert views_readback.compare_slacks(written, {("slow", "setup"): (3.698, 0.0)}) == \
        ["fast hold is missing from the reading session"]


def test_bus_bits_are_compressed():
    names = ["pixel_data[12]", "pixel_data[13]", "pixel_data[14]", "pixel_data[15]", "pixel_data[28]", "scan_en"]
    assert views_readback.compressed(names) == "pixel_data[12:15], pixel_data[28], scan_en"


def test_clock_period_is_required():
    assert views_readback.period_problems(WRITTEN, "clk_core", 714) == []
    assert views_readback.period_problems(WRITTEN, "clk_core", 666) == ["clk_core's period is 714 ps, not 666 ps"]
    assert views_readback.period_problems(WRITTEN, "clk_cfg", 5000) == ["clk_cfg is created 0 times, not once"]
