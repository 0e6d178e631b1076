import pytest

from abstract_views import abstract, layout
from conftest import edit


@pytest.fixture
def views(case):
    (case / "block.lef").write_text(abstract())
    (case / "block.def").write_text(layout())
    return case


def check_abstract(run_check, views):
    return run_check("check_abstract.py", "--lef", views / "block.lef", "--def", views / "block.def",
                     "--design", "ostrich_rwe", "--tech-lef", views / "technology.lef", "--cell-lefs", views / "cells.lef")


def test_matching_abstract_passes(run_check, views):
    status, output = check_abstract(run_check, views)
    assert status == 0
    assert "PASS signal pins: 4 pins" in output
    assert "PASS lower layers: M1 to M8 obstructed over the whole outline" in output
    assert "PASS supply clearance: no M9 obstruction overlaps the 2 supply straps or comes within 1 um" in output
    assert "PASS antenna: 4 signal pins give partial metal areas, on M4 (1), M5 (2), M6 (2), M7 (2); " \
           "no pin gives a gate or diffusion area, because the cell LEFs give none" in output


def test_missing_pin_fails(run_check, views):
    text = (views / "block.lef").read_text()
    start = text.index("  PIN quad_valid")
    end = text.index("  END quad_valid") + len("  END quad_valid\n")
    (views / "block.lef").write_text(text[:start] + text[end:])
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL signal pins: quad_valid is missing" in output


def test_pin_on_another_layer_fails(run_check, views):
    edit(views / "block.lef", "      LAYER M5 ;", "      LAYER M3 ;")
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL signal pins: landmark_valid has" in output


def test_pin_off_its_edge_fails(run_check, views):
    edit(views / "block.lef", "RECT 0 9.988 0.3 10.012", "RECT 0.5 9.988 0.8 10.012")
    edit(views / "block.def", "( 0 -12 ) ( 300 12 ) + FIXED ( 0 10000 )", "( 0 -12 ) ( 300 12 ) + FIXED ( 500 10000 )")
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL pin edges: pixel_valid is not on exactly one edge" in output


def test_supply_below_top_metal_fails(run_check, views):
    text = (views / "block.lef").read_text()
    start = text.index("  PIN VSS")
    (views / "block.lef").write_text(text[:start] + text[start:].replace("LAYER M9 ;", "LAYER M8 ;", 1))
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL supply pins: VSS has shapes on M8" in output


def test_missing_obstruction_layer_fails(run_check, views):
    edit(views / "block.lef", "    LAYER M3 ;\n     RECT 0 0 40 30 ;\n", "")
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL obstructions: no obstruction on M3" in output
    assert "FAIL lower layers: M3 leaves 1200.000 um2 of the outline open" in output


def test_partly_open_lower_layer_fails(run_check, views):
    edit(views / "block.lef", "    LAYER M3 ;\n     RECT 0 0 40 30 ;\n", "    LAYER M3 ;\n     RECT 0 0 40 20 ;\n")
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL lower layers: M3 leaves 400.000 um2 of the outline open" in output


def test_supply_pin_inside_obstruction_fails(run_check, views):
    (views / "block.lef").write_text(abstract(supply_cut=False))
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL supply clearance: the M9 obstruction (0.0, 0.0, 40.0, 30.0) overlaps the strap (10.0, 2.0, 11.6, 28.0)" \
        in output


def test_obstruction_within_spacing_fails(run_check, views):
    edit(views / "block.lef", "RECT 0 1 9 29 ;", "RECT 0 1 9.5 29 ;")
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL supply clearance: the M9 obstruction (0.0, 1.0, 9.5, 29.0) is 0.500 um from the strap " \
           "(10.0, 2.0, 11.6, 28.0), under 1 um" in output


def test_missing_partial_area_fails(run_check, views):
    edit(views / "block.lef", "    ANTENNAPARTIALMETALAREA 0.037016 LAYER M6 ;\n", "")
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL antenna: quad_valid gives no partial metal area on M6" in output


def test_partial_area_under_the_pin_fails(run_check, views):
    edit(views / "block.lef", "ANTENNAPARTIALMETALAREA 0.04872 LAYER M5", "ANTENNAPARTIALMETALAREA 0.001 LAYER M5")
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL antenna: landmark_valid gives 0.001 um2 on M5, under its pin's 0.0072 um2" in output


def test_gate_area_missing_where_cells_give_it_fails(run_check, views):
    edit(views / "cells.lef", "    DIRECTION INPUT ;\n", "    DIRECTION INPUT ;\n    ANTENNAGATEAREA 0.0105 ;\n")
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL antenna: clk_core is an input without ANTENNAGATEAREA; landmark_valid is an input without " \
           "ANTENNAGATEAREA; pixel_valid is an input without ANTENNAGATEAREA; quad_valid is an output without " \
           "ANTENNADIFFAREA" in output


def test_gate_area_that_cells_do_not_give_fails(run_check, views):
    edit(views / "block.lef", "    ANTENNAPARTIALMETALAREA 0.037016 LAYER M6 ;\n",
         "    ANTENNAPARTIALMETALAREA 0.037016 LAYER M6 ;\n    ANTENNADIFFAREA 0.02 ;\n")
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL antenna: quad_valid gives ANTENNADIFFAREA, which the cell LEFs do not" in output


def test_unreadable_layout_fails(run_check, views):
    edit(views / "block.def", "DIEAREA ( 0 0 ) ( 40000 30000 ) ;\n", "")
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL input" in output
