import os
import stat
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "drc", "asap7.lydrc")


def layout(tmp_path, clean):
    target = tmp_path / ("clean.gds" if clean else "fault.gds")
    command = [sys.executable, os.path.join(ROOT, "tests", "checks", "drc_fault.py"), str(target)]
    subprocess.run(command + (["--clean"] if clean else []), check=True, timeout=120)
    return target


def drc_full(run_check, tmp_path, gds, top="drc_fault", deck=DECK, *extra):
    return run_check("drc_full.py", "--gds", gds, "--top", top, "--deck", deck,
                     "--work", tmp_path / "work", "--threads", 1, *extra)


@pytest.fixture(scope="module", autouse=True)
def deck_present():
    assert os.path.isfile(DECK), f"the flow's deck {DECK} is missing, so the check cannot be tested"


def test_clean_layout_passes(run_check, tmp_path):
    status, output = drc_full(run_check, tmp_path, layout(tmp_path, clean=True))
    assert status == 0
    assert "PASS drc_full: 0 markers on the whole of drc_fault" in output
    assert "FAIL" not in output


def test_spacing_fault_fails_and_names_its_rule(run_check, tmp_path):
    status, output = drc_full(run_check, tmp_path, layout(tmp_path, clean=False))
    assert status == 1
    assert "FAIL drc_full: rule M2.S.1: 1 markers" in output
    assert "FAIL drc_full: 1 markers on the whole of drc_fault" in output


def test_other_top_cell_fails(run_check, tmp_path):
    status, output = drc_full(run_check, tmp_path, layout(tmp_path, clean=True), "ostrich_rwe")
    assert status == 1
    assert "FAIL drc_full: the report's top cell is 'drc_fault', not 'ostrich_rwe'" in output


def test_missing_layout_fails(run_check, tmp_path):
    status, output = drc_full(run_check, tmp_path, tmp_path / "none.gds")
    assert status == 1
    assert "FAIL drc_full: no layout at" in output


def test_deck_without_thread_count_fails(run_check, tmp_path):
    deck = tmp_path / "deck.lydrc"
    deck.write_text("source($in_gds)\nreport('x', $report_file)\n")
    status, output = drc_full(run_check, tmp_path, layout(tmp_path, clean=True), "drc_fault", deck)
    assert status == 1
    assert "does not set its thread count once; not run" in output


def fake_klayout(tmp_path, body):
    program = tmp_path / "klayout"
    program.write_text("#!/bin/sh\n" + body)
    program.chmod(program.stat().st_mode | stat.S_IEXEC)
    return program


def test_deck_that_exits_nonzero_fails(run_check, tmp_path):
    program = fake_klayout(tmp_path, "exit 3\n")
    status, output = drc_full(run_check, tmp_path, layout(tmp_path, clean=True), "drc_fault", DECK,
                              "--klayout", program)
    assert status == 1
    assert "FAIL drc_full: the deck exited with 3" in output


def test_unreadable_report_fails(run_check, tmp_path):
    # The report's path follows "-rd report_file=" on the command line.
    program = fake_klayout(tmp_path, 'for word; do case "$word" in report_file=*) '
                                     'echo "<report-database><top-cell>" > "${word#report_file=}";; esac; done\n')
    status, output = drc_full(run_check, tmp_path, layout(tmp_path, clean=True), "drc_fault", DECK,
                              "--klayout", program)
    assert status == 1
    assert "could not be read" in output


def test_report_without_markers_section_fails(run_check, tmp_path):
    program = fake_klayout(tmp_path, 'for word; do case "$word" in report_file=*) '
                                     'echo "<report-database><top-cell>drc_fault</top-cell></report-database>" '
                                     '> "${word#report_file=}";; esac; done\n')
    status, output = drc_full(run_check, tmp_path, layout(tmp_path, clean=True), "drc_fault", DECK,
                              "--klayout", program)
    assert status == 1
    assert "no categories or no items section" in output


def test_time_out_fails(run_check, tmp_path):
    program = fake_klayout(tmp_path, "sleep 30\n")
    status, output = drc_full(run_check, tmp_path, layout(tmp_path, clean=True), "drc_fault", DECK,
                              "--klayout", program, "--timeout", 1)
    assert status == 1
    assert "FAIL drc_full: the deck ran past 1 s" in output


def test_rule_that_the_stock_block_breaks_is_reported_and_not_judged(run_check, tmp_path):
    fault = layout(tmp_path, clean=False)
    status, output = drc_full(run_check, tmp_path, fault, "drc_fault", DECK,
                              "--reference-gds", fault, "--reference-top", "drc_fault")
    assert status == 0
    assert "INFO drc_full: the stock block drc_fault breaks 1 rules with 1 markers" in output
    assert "NOTE drc_full: rule M2.S.1: 1 markers, not judged: the stock block breaks it too" in output
    assert "PASS drc_full: 0 markers on the whole of drc_fault" in output


def test_clean_stock_block_leaves_every_rule_judged(run_check, tmp_path):
    status, output = drc_full(run_check, tmp_path, layout(tmp_path, clean=False), "drc_fault", DECK,
                              "--reference-gds", layout(tmp_path, clean=True), "--reference-top", "drc_fault")
    assert status == 1
    assert "breaks 0 rules with 0 markers" in output
    assert "FAIL drc_full: rule M2.S.1: 1 markers" in output


def test_reference_of_another_top_cell_fails(run_check, tmp_path):
    clean = layout(tmp_path, clean=True)
    status, output = drc_full(run_check, tmp_path, clean, "drc_fault", DECK,
                              "--reference-gds", clean, "--reference-top", "gcd")
    assert status == 1
    assert "the reference report's top cell is 'drc_fault', not 'gcd'" in output


def test_missing_reference_fails(run_check, tmp_path):
    status, output = drc_full(run_check, tmp_path, layout(tmp_path, clean=True), "drc_fault", DECK,
                              "--reference-gds", tmp_path / "none.gds", "--reference-top", "gcd")
    assert status == 1
    assert "FAIL drc_full: no reference layout at" in output


def test_marker_of_an_unlisted_rule_fails(run_check, tmp_path):
    program = fake_klayout(tmp_path, 'for word; do case "$word" in report_file=*) '
                                     'printf "%s" "<report-database><top-cell>drc_fault</top-cell><categories>'
                                     '<category><name>M2.S.1</name></category></categories><items><item>'
                                     '<category>\'M9.S.1\'</category></item></items></report-database>" '
                                     '> "${word#report_file=}";; esac; done\n')
    status, output = drc_full(run_check, tmp_path, layout(tmp_path, clean=True), "drc_fault", DECK,
                              "--klayout", program)
    assert status == 1
    assert "names the rule 'M9.S.1', which the report does not list" in output
