import pytest

from abstract_views import PARTIAL_AREAS, abstract, layout
from conftest import edit


@pytest.fixture
def flow_views(case):
    (case / "flow.lef").write_text(abstract(supply_cut=False, antenna=False))
    (case / "block.def").write_text(layout())
    return case


def rewrite(run_check, views):
    return run_check("abstract_lef.py", "--lef", views / "flow.lef", "--def", views / "block.def",
                     "--tech-lef", views / "technology.lef", "--cell-lefs", views / "cells.lef",
                     "--design", "ostrich_rwe", "--out", views / "block.lef")


def test_rewritten_abstract_passes_the_check(run_check, flow_views):
    status, output = rewrite(run_check, flow_views)
    assert status == 0
    assert "M9 obstruction cut around 2 supply pins at 1 um into 5 rectangles" in output
    text = (flow_views / "block.lef").read_text()
    for name, areas in PARTIAL_AREAS.items():
        pin = text[text.index(f"  PIN {name}\n"):text.index(f"  END {name}\n")]
        given = [line.split()[1:4:2] for line in pin.splitlines() if "ANTENNAPARTIALMETALAREA" in line]
        assert [(layer, float(area)) for area, layer in given] == areas
    obstruction = text[text.index("    LAYER M9 ;\n", text.index("  OBS")):text.index("  END\nEND ostrich_rwe")]
    assert obstruction.count("RECT") == 5
    assert "RECT  12.6 1 19 29 ;" in obstruction
    assert text.count("RECT 0 0 40 30 ;") == 8

    status, output = run_check("check_abstract.py", "--lef", flow_views / "block.lef", "--def", flow_views / "block.def",
                               "--design", "ostrich_rwe", "--tech-lef", flow_views / "technology.lef",
                               "--cell-lefs", flow_views / "cells.lef")
    assert status == 0
    assert "PASS supply clearance" in output
    assert "PASS antenna" in output


def test_cell_antenna_data_stops_the_rewrite(run_check, flow_views):
    edit(flow_views / "cells.lef", "    DIRECTION INPUT ;\n", "    DIRECTION INPUT ;\n    ANTENNAGATEAREA 0.0105 ;\n")
    status, output = rewrite(run_check, flow_views)
    assert status == 1
    assert "the cell LEFs give ANTENNAGATEAREA, which this script does not sum" in output
    assert not (flow_views / "block.lef").exists()


def test_unread_route_statement_stops_the_rewrite(run_check, flow_views):
    edit(flow_views / "block.def", "- quad_valid ( PIN quad_valid ) + USE SIGNAL",
         "- quad_valid ( PIN quad_valid ) + USE SIGNAL + SHIELDNET VSS")
    status, output = rewrite(run_check, flow_views)
    assert status == 1
    assert "net quad_valid has + SHIELDNET, which is not read" in output


def test_pin_without_net_stops_the_rewrite(run_check, flow_views):
    edit(flow_views / "block.def", "- clk_core ( PIN clk_core ) + USE SIGNAL", "- clk_core ( clkbuf A ) + USE SIGNAL")
    status, output = rewrite(run_check, flow_views)
    assert status == 1
    assert "pin clk_core has no net" in output
