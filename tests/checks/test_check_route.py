import pytest

from conftest import edit


def check_route(run_check, case, route_drc="clean.rpt", eco_drc="clean.rpt"):
    (case / "clean.rpt").write_text("")
    return run_check("check_route.py", "--def", case / "routed.def", "--lef", case / "cells.lef",
                     "--route-drc", case / route_drc, "--eco-drc", case / eco_drc,
                     "--eco-log", case / "eco_after_repair.txt", "--pending", case / "pending")


def test_clean_layout_passes(run_check, case):
    status, output = check_route(run_check, case)
    assert status == 0
    assert "PASS setup slack: worst 3.05 ps, total 0.00 ps" in output
    assert "PASS supply pins: 0 of 12 supply pins off their net" in output
    assert "FAIL" not in output


def test_explicit_supply_connections_pass(run_check, case):
    edit(case / "routed.def", "( * VDD )", "( u_bank\\[0\\].u_macro VDD ) ( u_bank\\[1\\].u_macro VDD ) ( TAP_0 VDD ) "
         "( TAP_1 VDD ) ( u_first VDD ) ( u_second VDD )")
    status, output = check_route(run_check, case)
    assert status == 0
    assert "PASS supply pins" in output


# LAYOUT FAULTS
@pytest.mark.parametrize("old, new, expected", [
    ("FIXED ( 1080 1080 ) FN", "PLACED ( 1080 1080 ) FN", "FAIL macros: u_bank[0].u_macro is PLACED"),
    ("FIXED ( 10800 1080 ) N", "FIXED ( 10800 1080 ) E", "FAIL macros: u_bank[1].u_macro is turned E"),
    ("FIXED ( 10800 1080 ) N", "FIXED ( 5400 1080 ) N", "u_bank[0].u_macro overlaps u_bank[1].u_macro"),
    ("FIXED ( 10800 1080 ) N", "FIXED ( 10800 2700 ) N", "FAIL macros: u_bank[1].u_macro leaves the core"),
    ("FIXED ( 10800 1080 ) N", "FIXED ( 10810 1080 ) N", "u_bank[1].u_macro at (10810, 1080) is off the site grid"),
    ("( * VDD )", "( u_bank\\[0\\].u_macro VDD ) ( u_bank\\[1\\].u_macro VDD ) ( TAP_0 VDD ) ( TAP_1 VDD ) "
     "( u_first VDD )", "FAIL supply pins: 1 of 12 supply pins off their net, such as u_second/VDD on no net"),
    ("( * VSS )", "( * VDD )",
     "FAIL supply pins: 12 of 12 supply pins off their net, such as u_bank[0].u_macro/VDD on VSS"),
    ("+ USE GROUND", "+ USE SIGNAL", "FAIL supply nets: VSS is SIGNAL"),
    ("TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 20520 1080 )",
     "TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 20520 1080 )", "FAIL inputs: 1 masters in no LEF"),
    ("END DESIGN", "", "ends before END DESIGN"),
])
def test_layout_fault_fails(run_check, case, old, new, expected):
    edit(case / "routed.def", old, new)
    status, output = check_route(run_check, case)
    assert status != 0
    assert expected in output


# ROUTER REPORTS
def test_route_markers_fail(run_check, case):
    status, output = check_route(run_check, case, route_drc="drc_markers.rpt")
    assert status != 0
    assert "FAIL detailed route DRC: 2 markers" in output
    assert "(1 Short, 1 Metal Spacing)" in output


def test_eco_markers_fail(run_check, case):
    status, output = check_route(run_check, case, eco_drc="drc_markers.rpt")
    assert status != 0
    assert "FAIL ECO DRC: 2 markers" in output


def test_missing_report_fails(run_check, case):
    status, output = check_route(run_check, case, eco_drc="missing.rpt")
    assert status != 0
    assert "FAIL inputs: missing" in output


def test_unreadable_report_fails(run_check, case):
    (case / "other.rpt").write_text("route finished\n")
    status, output = check_route(run_check, case, route_drc="other.rpt")
    assert status != 0
    assert "has text but no violation lines" in output


# SLACK
def test_negative_setup_fails(run_check, case):
    edit(case / "eco_after_repair.txt", "worst slack max 3.05\nworst slack min 6.36\ntns max 0.00",
         "worst slack max -1.50\nworst slack min 6.36\ntns max -3.00")
    status, output = check_route(run_check, case)
    assert status != 0
    assert "FAIL setup slack: worst -1.50 ps, total -3.00 ps" in output


def test_pending_slack_row_allows_negative_setup(run_check, case):
    edit(case / "eco_after_repair.txt", "worst slack max 3.05", "worst slack max -1.50")
    (case / "pending").write_text("ostrich_rwe:ir  drop over the limit\n"
                                  "ostrich_rwe:slack  lane paths miss by 2 ps\n")
    status, output = check_route(run_check, case)
    assert status == 0
    assert "PASS setup slack: worst -1.50 ps, total 0.00 ps, allowed by pending row " \
           "'ostrich_rwe:slack  lane paths miss by 2 ps'" in output


def test_other_pending_row_allows_nothing(run_check, case):
    edit(case / "eco_after_repair.txt", "worst slack max 3.05", "worst slack max -1.50")
    (case / "pending").write_text("ostrich_rwe:ir  drop over the limit\n")
    status, output = check_route(run_check, case)
    assert status != 0
    assert "FAIL setup slack" in output


def test_negative_hold_fails(run_check, case):
    edit(case / "eco_after_repair.txt", "worst slack min 6.36", "worst slack min -0.80")
    status, output = check_route(run_check, case)
    assert status != 0
    assert "FAIL hold slack: worst -0.80 ps" in output


@pytest.mark.parametrize("old, new, expected", [
    ("ECO: after repair\n", "", "has no line 'ECO: after repair'"),
    ("worst slack min 6.36", "worst slack min INF", "has no finite 'worst slack min'"),
    ("tns max 0.00\n", "", "has no finite 'tns max'"),
])
def test_unreadable_eco_log_fails(run_check, case, old, new, expected):
    text = (case / "eco_after_repair.txt").read_text()
    position = text.index("ECO: after repair")
    (case / "eco_after_repair.txt").write_text(text[:position] + text[position:].replace(old, new))
    status, output = check_route(run_check, case)
    assert status != 0
    assert expected in output


# Route-stage markers that the ECO routed again pass only with its line and
# count; the ECO's own report still judges the result.
KNOT_LINE = "ECO: 2 violations left by the route stage, 40 nets on or near them routed again.\n"


def test_route_markers_routed_again_pass(run_check, case):
    edit(case / "eco_after_repair.txt", "ECO: 12 nets to route again.\n", KNOT_LINE + "ECO: 12 nets to route again.\n")
    status, output = check_route(run_check, case, route_drc="drc_markers.rpt")
    assert status == 0
    assert "PASS detailed route DRC: 2 markers" in output
    assert "all routed again by the ECO (40 nets)" in output


def test_route_markers_counted_otherwise_fail(run_check, case):
    edit(case / "eco_after_repair.txt", "ECO: 12 nets to route again.\n",
         KNOT_LINE.replace("ECO: 2", "ECO: 1") + "ECO: 12 nets to route again.\n")
    status, output = check_route(run_check, case, route_drc="drc_markers.rpt")
    assert status != 0
    assert "FAIL detailed route DRC: 2 markers" in output


def test_route_markers_routed_again_still_judged_by_eco(run_check, case):
    edit(case / "eco_after_repair.txt", "ECO: 12 nets to route again.\n", KNOT_LINE + "ECO: 12 nets to route again.\n")
    status, output = check_route(run_check, case, route_drc="drc_markers.rpt", eco_drc="drc_markers.rpt")
    assert status != 0
    assert "FAIL ECO DRC: 2 markers" in output
