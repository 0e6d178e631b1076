from test_spare_field import lef


# An ECO's start and final layouts: components as (name, master, x um), all in row 0
def fill_layouts(folder, start, final, displaced):
    for name, components in (("start", start), ("final", final)):
        lines = [f"- {instance} {master}_ASAP7_75t_L + PLACED ( {int(round(x * 1000))} 0 ) N ;"
                 for instance, master, x in components]
        (folder / f"{name}.def").write_text("\n".join([
            "VERSION 5.8 ;", "DESIGN ostrich_rwe ;", "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA ( 0 0 ) ( 100000 100000 ) ;", "ROW ROW_0 asap7sc7p5t 0 0 N DO 1800 BY 1 STEP 54 0 ;",
            f"COMPONENTS {len(lines)} ;", *lines, "END COMPONENTS", "END DESIGN", ""]))
    narrow = "MACRO FILLERxp5_ASAP7_75t_L\n  CLASS CORE SPACER ;\n  SIZE 0.270 BY 0.270 ;\nEND FILLERxp5_ASAP7_75t_L\n"
    (folder / "cells.lef").write_text(lef().replace("END LIBRARY", narrow + "END LIBRARY"))
    (folder / "displaced.txt").write_text("\n".join(displaced) + "\n")
    return run_fill


START = [("logic_0", "AND2x2", 20.0), ("FILLER_A", "FILLER", 10.0), ("FILLER_B", "FILLER", 10.54),
         ("FILLER_C", "FILLER", 30.0)]
# A spare NAND2 across the first two fill cells, and narrow fill put back on either side of it
FINAL = [("logic_0", "AND2x2", 20.0), ("spare_01_01_nand2", "NAND2x1", 10.27), ("ECO_FILL_A", "FILLERxp5", 10.0),
         ("ECO_FILL_B", "FILLERxp5", 10.81), ("FILLER_C", "FILLER", 30.0)]


def run_fill(run_check, folder):
    return run_check("eco_fill.py", "--start", folder / "start.def", "--def", folder / "final.def",
                     "--lef", folder / "cells.lef", "--displaced", folder / "displaced.txt")


def test_fill_under_new_cells_passes(run_check, tmp_path):
    status, output = fill_layouts(tmp_path, START, FINAL, ["FILLER_A", "FILLER_B"])(run_check, tmp_path)
    assert status == 0, output
    assert "PASS fill taken out: 2 start fill cells taken out, 2 listed" in output
    assert "PASS fill under new cells: 2 of 2 taken fill cells lay under one of 1 added cells" in output
    assert "PASS fill put back: 2 of 2 new fill cells" in output


def test_fill_taken_where_no_cell_stands_fails(run_check, tmp_path):
    final = [component for component in FINAL if component[0] != "FILLER_C"]
    status, output = fill_layouts(tmp_path, START, final, ["FILLER_A", "FILLER_B"])(run_check, tmp_path)
    assert status == 1
    assert "FAIL fill taken out" in output and "not listed: FILLER_C" in output
    assert "FAIL fill under new cells" in output and "under none: FILLER_C" in output


def test_listed_fill_still_in_place_fails(run_check, tmp_path):
    status, output = fill_layouts(tmp_path, START, FINAL, ["FILLER_A", "FILLER_B", "FILLER_C"])(run_check, tmp_path)
    assert status == 1
    assert "FAIL fill taken out" in output and "still in place or unknown: FILLER_C" in output


def test_moved_kept_fill_fails(run_check, tmp_path):
    final = FINAL[:-1] + [("FILLER_C", "FILLER", 31.08)]
    status, output = fill_layouts(tmp_path, START, final, ["FILLER_A", "FILLER_B"])(run_check, tmp_path)
    assert status == 1
    assert "FAIL kept fill" in output and "moved or changed: FILLER_C" in output


def test_resized_start_cell_fails(run_check, tmp_path):
    final = [("logic_0", "NAND2x1", 20.0)] + FINAL[1:]
    status, output = fill_layouts(tmp_path, START, final, ["FILLER_A", "FILLER_B"])(run_check, tmp_path)
    assert status == 1
    assert "FAIL start masters: 1 start cells other than fill with a new master: logic_0" in output


def test_new_fill_outside_freed_space_fails(run_check, tmp_path):
    final = FINAL + [("ECO_FILL_X", "FILLER", 50.0)]
    status, output = fill_layouts(tmp_path, START, final, ["FILLER_A", "FILLER_B"])(run_check, tmp_path)
    assert status == 1
    assert "FAIL fill put back" in output and "elsewhere: ECO_FILL_X" in output


def test_new_fill_on_a_new_cell_fails(run_check, tmp_path):
    final = FINAL + [("ECO_FILL_Y", "FILLERxp5", 10.27)]
    status, output = fill_layouts(tmp_path, START, final, ["FILLER_A", "FILLER_B"])(run_check, tmp_path)
    assert status == 1
    assert "FAIL fill put back" in output and "elsewhere: ECO_FILL_Y" in output
