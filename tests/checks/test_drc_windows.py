import json
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import drc_windows  # noqa: E402

DIE = (227.232, 143.640)
NOTE = "the deck ran on 2 of the die's 345 windows; --seed draws others"


def run_folder(path, status="pass", notes=(NOTE,), windows=2):
    (path / "drc").mkdir(parents=True)
    report = {"checks": {"drc": {"status": status, "notes": list(notes)}}}
    (path / "report.json").write_text(json.dumps(report))
    for index in range(windows):
        (path / "drc" / f"window{index}.gds").write_text("")
    return path


def test_grid_is_nearest_to_square():
    assert drc_windows.grid(DIE, 345) == (23, 15)
    assert drc_windows.grid((100.0, 100.0), 16) == (4, 4)


def test_places_on_grid():
    shape = drc_windows.grid(DIE, 345)
    assert drc_windows.place(DIE, shape, (93.85, 62.24)) == (9, 6)
    assert drc_windows.place(DIE, shape, (0.1, 143.5)) == (0, 14)
    with pytest.raises(drc_windows.CountError, match="within 1 um of a grid line"):
        drc_windows.place(DIE, shape, (9.5, 62.24))
    with pytest.raises(drc_windows.CountError, match="outside the die"):
        drc_windows.place(DIE, shape, (230.0, 10.0))


def test_counts_distinct_windows():
    runs = [("a", (2, 345, DIE, [("window0.gds", (5.0, 5.0)), ("window1.gds", (15.0, 5.0))])),
            ("b", (2, 345, DIE, [("window0.gds", (15.0, 5.0)), ("window1.gds", (5.0, 15.0))]))]
    total, shape, places = drc_windows.count(runs)
    assert (total, shape) == (345, (23, 15))
    assert places["a"] == {(0, 0), (1, 0)}
    assert places["b"] == {(1, 0), (0, 1)}


def test_two_windows_on_one_place_fail():
    runs = [("a", (2, 345, DIE, [("window0.gds", (5.0, 5.0)), ("window1.gds", (6.0, 6.0))]))]
    with pytest.raises(drc_windows.CountError, match="fall on grid place"):
        drc_windows.count(runs)


def test_runs_on_different_dies_fail():
    runs = [("a", (1, 345, DIE, [("window0.gds", (5.0, 5.0))])),
            ("b", (1, 345, (100.0, 100.0), [("window0.gds", (5.0, 5.0))]))]
    with pytest.raises(drc_windows.CountError, match="others"):
        drc_windows.count(runs)


def test_failed_drc_run_fails(tmp_path):
    folder = run_folder(tmp_path / "run", status="fail")
    with pytest.raises(drc_windows.CountError, match="drc check is fail"):
        drc_windows.read_run(str(folder))


def test_missing_note_fails(tmp_path):
    folder = run_folder(tmp_path / "run", notes=())
    with pytest.raises(drc_windows.CountError, match="no single note"):
        drc_windows.read_run(str(folder))


def test_missing_window_file_fails(tmp_path):
    folder = run_folder(tmp_path / "run", windows=1)
    with pytest.raises(drc_windows.CountError, match="1 window files, the note says 2"):
        drc_windows.read_run(str(folder))


def test_missing_report_fails_from_the_command_line(run_check, tmp_path):
    (tmp_path / "drc").mkdir()
    status, output = run_check("drc_windows.py", tmp_path)
    assert status == 1
    assert "DRC WINDOWS FAIL" in output and "cannot read report.json" in output


def test_folder_given_twice_fails(run_check, tmp_path):
    status, output = run_check("drc_windows.py", tmp_path, tmp_path)
    assert status == 1
    assert "DRC WINDOWS FAIL: run folders given twice" in output


# WINDOW CONTENTS
LAYOUT = """UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_a AND2x2_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_L + PLACED ( 15000 5000 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 15000 5000 ) N ;
END COMPONENTS
"""


def test_window_contents_count_logic_only(tmp_path):
    layout = tmp_path / "a.def"
    layout.write_text(LAYOUT)
    assert drc_windows.window_contents(layout, DIE, (23, 15)) == {(0, 0): 1, (1, 0): 1}


def test_window_contents_unplaced_fails(tmp_path):
    layout = tmp_path / "a.def"
    layout.write_text(LAYOUT.replace("+ PLACED ( 5000 5000 ) N", "+ UNPLACED"))
    with pytest.raises(drc_windows.CountError, match="not placed"):
        drc_windows.window_contents(layout, DIE, (23, 15))


def test_window_contents_without_components_fails(tmp_path):
    layout = tmp_path / "a.def"
    layout.write_text("UNITS DISTANCE MICRONS 1000 ;\n")
    with pytest.raises(drc_windows.CountError, match="no units or no COMPONENTS"):
        drc_windows.window_contents(layout, DIE, (23, 15))
