import json
import os
import shutil
import subprocess
import sys

import pytest

from conftest import ROOT

sys.path.insert(0, os.path.join(ROOT, "scripts"))

import idle_mutants  # noqa: E402
from idle_checks import IDLE_CHECKS  # noqa: E402

PATCHES = ["eco/release-1.1.patch", "eco/release-1.2.patch"]


# The RTL part of each release patch, applied in turn to a copy of rtl/.
def rtl_sections(text):
    sections = text.split("diff --git ")
    return "".join("diff --git " + section for section in sections[1:] if section.startswith("a/rtl/"))


@pytest.fixture
def sources(tmp_path):
    folder = tmp_path / "src"
    shutil.copytree(os.path.join(ROOT, "rtl"), folder / "rtl")
    for patch in PATCHES:
        with open(os.path.join(ROOT, patch)) as handle:
            subprocess.run(["patch", "-p1", "-s", "-d", str(folder)], input=rtl_sections(handle.read()), text=True,
                           check=True)
    shutil.copy(os.path.join(ROOT, "design.json"), folder / "design.json")
    (folder / "tests" / "unit").mkdir(parents=True)
    for bench in idle_mutants.UNIT_BENCHES:
        (folder / "tests" / "unit" / f"{bench}.sv").write_text(f"module {bench};\nendmodule\n")
    return folder


def register_unit(folder):
    return folder / "rtl" / "config_registers.sv"


# FAKE RUNS
# The simulations are replaced by answers chosen per test, so that the
# judgement alone is tested. A run's mutant is the name of its work folder.
class FakeRuns:
    def __init__(self, unit=None, bench=None):
        self.unit = unit or (lambda mutant, bench: ("pass", "") if mutant == "none" else ("fail", "Error: edge 1"))
        self.bench = bench or (lambda mutant, plusargs: "BENCH PASS")
        self.mutants = []

    def run_unit(self, bench, files, models, folder, timeout):
        mutant = folder.parent.name
        if mutant not in self.mutants:
            self.mutants.append(mutant)
        return self.unit(mutant, os.path.basename(bench)[:-3])

    def run_bench(self, plusargs, seed, log, files, build=None):
        verdict = self.bench(log.parent.name, plusargs)
        if verdict is None:
            return None, "no verdict (make exit 2): error"
        errors = [] if verdict == "BENCH PASS" else ["registers: IDLE readback: irq 0, expected 1"]
        return (verdict, errors, {check: len(errors) for check in IDLE_CHECKS[plusargs]}), ""


@pytest.fixture
def fake(monkeypatch):
    def install(**answers):
        runs = FakeRuns(**answers)
        monkeypatch.setattr(idle_mutants, "run_unit", runs.run_unit)
        monkeypatch.setattr(idle_mutants, "run_bench", runs.run_bench)
        return runs
    return install


def run(sources, *mutants):
    return idle_mutants.main(["--sources", str(sources), "--out", str(sources.parent / "out"), *mutants])


# EDITS
def test_every_edit_is_a_line_of_the_patched_register_unit(sources):
    assert idle_mutants.check_edits(sources, idle_mutants.MUTANTS) == []


def test_missing_line_fails_before_any_run(sources, run_check):
    text = register_unit(sources).read_text()
    register_unit(sources).write_text(text.replace(idle_mutants.ID_LINE, "  localparam logic [31:0] ID = 32'h0;"))
    status, output = run_check("idle_mutants.py", "--sources", sources, "--out", sources.parent / "out")
    assert status == 1
    assert "FAIL: id_value: the line to change is in rtl/config_registers.sv 0 times, not once" in output
    assert not (sources.parent / "out").exists()


def test_line_found_twice_fails(sources):
    text = register_unit(sources).read_text()
    register_unit(sources).write_text(text + idle_mutants.READ_BACK + "\n")
    problems = idle_mutants.check_edits(sources, idle_mutants.MUTANTS)
    assert problems == ["read_back: the line to change is in rtl/config_registers.sv 2 times, not once: "
                        + idle_mutants.READ_BACK.strip()]


def test_line_inside_another_fails(sources):
    text = register_unit(sources).read_text()
    register_unit(sources).write_text(text.replace(idle_mutants.ENABLE_RESET, idle_mutants.ENABLE_RESET + " // kept"))
    problems = idle_mutants.check_edits(sources, {"reset_set": idle_mutants.MUTANTS["reset_set"]})
    assert len(problems) == 1 and "0 times" in problems[0]


def test_run_missing_from_the_bench_fails(sources, fake, capsys):
    runs = fake()
    design = json.loads((sources / "design.json").read_text())
    design["bench"]["plusargs"].remove("+test=flagged")
    (sources / "design.json").write_text(json.dumps(design))
    assert run(sources) == 1
    assert "FAIL: runs not in the bench: +test=flagged" in capsys.readouterr().out
    assert runs.mutants == []


# CONTROL
def test_failing_control_stops_the_mutants(sources, fake, capsys):
    runs = fake(unit=lambda mutant, bench: ("fail", "Error: edge 5") if bench == "config_tb" else ("pass", ""))
    assert run(sources) == 1
    output = capsys.readouterr().out
    assert "FAIL none: the unmutated copy does not pass every run, so no mutant is run" in output
    assert "config_tb: Error: edge 5" in output
    assert runs.mutants == ["none"]
    rows = (sources.parent / "out" / "summary.tsv").read_text().splitlines()
    assert len(rows) == 2 and rows[1].startswith("none\t") and rows[1].endswith("NOT AS EXPECTED")


def test_control_bench_failure_stops_the_mutants(sources, fake, capsys):
    runs = fake(bench=lambda mutant, plusargs: "BENCH FAIL registers: 1 errors" if plusargs == "+test=registers"
                else "BENCH PASS")
    assert run(sources) == 1
    assert "+test=registers: BENCH FAIL registers: 1 errors" in capsys.readouterr().out
    assert runs.mutants == ["none"]


# MUTANTS
def test_caught_mutants_pass(sources, fake, capsys):
    fake(bench=lambda mutant, plusargs: "BENCH PASS" if mutant == "none" else "BENCH FAIL registers: 1 errors")
    assert run(sources, "term_dropped", "read_back") == 0
    output = capsys.readouterr().out
    assert "PASS term_dropped: caught in 5 of 5 runs, caught by irq_tb, caught by config_tb" in output
    assert "idle-mutants: 2 of 2 mutants run, 0 failed" in output


def test_unlisted_survivor_fails(sources, fake, capsys):
    fake()
    assert run(sources, "term_dropped") == 1
    assert "FAIL term_dropped: survived all 5 runs, although not listed" in capsys.readouterr().out


def test_listed_survivor_passes(sources, fake, capsys):
    fake()
    assert run(sources, "term_registered_enable") == 0
    assert "PASS term_registered_enable: survived all 5 runs, as listed" in capsys.readouterr().out


def test_listed_survivor_that_is_caught_fails(sources, fake, capsys):
    fake(bench=lambda mutant, plusargs: "BENCH PASS" if mutant == "none" else "BENCH FAIL registers: 1 errors")
    assert run(sources, "term_registered_enable") == 1
    assert "although listed as expected to survive them" in capsys.readouterr().out


def test_mutant_that_irq_tb_misses_fails(sources, fake, capsys):
    fake(unit=lambda mutant, bench: ("fail", "FAIL [x]") if mutant != "none" and bench == "config_tb" else ("pass", ""),
         bench=lambda mutant, plusargs: "BENCH PASS" if mutant == "none" else "BENCH FAIL registers: 1 errors")
    assert run(sources, "hold") == 1
    assert "FAIL hold: irq_tb misses it" in capsys.readouterr().out


def test_run_without_verdict_fails(sources, fake, capsys):
    fake(bench=lambda mutant, plusargs: None if mutant == "hold" and plusargs == "+test=core_reset" else "BENCH PASS")
    assert run(sources, "hold") == 1
    assert "FAIL hold: no verdict in +test=core_reset: no verdict (make exit 2): error" in capsys.readouterr().out


def test_unit_bench_without_verdict_fails(sources, fake, capsys):
    fake(unit=lambda mutant, bench: ("pass", "") if mutant == "none" else (None, "no verdict of irq_tb in log"),
         bench=lambda mutant, plusargs: "BENCH PASS" if mutant == "none" else "BENCH FAIL registers: 1 errors")
    assert run(sources, "hold") == 1
    assert "FAIL hold: no verdict in irq_tb: no verdict of irq_tb in log" in capsys.readouterr().out


# THE GRADE'S ID
def test_other_id_needs_its_line(sources, run_check):
    status, output = run_check("idle_mutants.py", "--sources", sources, "--id", "52574504",
                               "--out", sources.parent / "out")
    assert status == 1
    assert "FAIL" in output
    assert not (sources.parent / "out").exists()


def test_other_id_is_given_to_every_run(sources, fake, monkeypatch):
    text = register_unit(sources).read_text()
    register_unit(sources).write_text(text.replace(idle_mutants.ID_LINE, idle_mutants.id_line("52574504")))
    runs = fake()
    seen = []

    def record(plusargs, *rest, **keywords):
        seen.append(plusargs)
        return runs.run_bench(plusargs.removesuffix(" +id=52574504"), *rest, **keywords)

    monkeypatch.setattr(idle_mutants, "run_bench", record)
    idle_mutants.main(["--sources", str(sources), "--id", "52574504", "--out", str(sources.parent / "out"),
                       "id_value"])
    assert seen and all(plusargs.endswith(" +id=52574504") for plusargs in seen)


def test_other_id_leaves_the_release_1_2_mutants_alone(sources, fake, monkeypatch):
    runs = fake()
    monkeypatch.setattr(idle_mutants, "run_bench",
                        lambda plusargs, *rest, **keywords: runs.run_bench(plusargs.removesuffix(" +id=52574504"),
                                                                           *rest, **keywords))
    idle_mutants.main(["--sources", str(sources), "--id", "52574504", "--out", str(sources.parent / "out"),
                       "id_value"])
    assert idle_mutants.MUTANTS["id_value"][1] == idle_mutants.ID_LINE
