import pytest

from conftest import edit

# A 40 x 30 um block with one pin on each side and one supply strap each
PINS = [
    ("pixel_valid", "INPUT", "M4", (0, 10000), ((0, -12), (300, 12))),
    ("quad_valid", "OUTPUT", "M6", (40000, 12000), ((-300, -16), (0, 16))),
    ("landmark_valid", "INPUT", "M5", (5000, 30000), ((-12, -300), (12, 0))),
    ("clk_core", "INPUT", "M7", (20000, 0), ((-16, 0), (16, 300))),
]
STRAPS = {"VDD": ((10000, 2000), (11600, 28000)), "VSS": ((20000, 2000), (21600, 28000))}


def microns(value):
    return f"{value / 1000:g}"


def layout():
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN ostrich_rwe ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 30000 ) ;",
             "COMPONENTS 0 ;", "END COMPONENTS", f"PINS {len(PINS) + 2} ;"]
    for name, (low, high) in STRAPS.items():
        use = "POWER" if name == "VDD" else "GROUND"
        lines.append(f"- {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"  + PORT + LAYER M9 ( {low[0]} {low[1]} ) ( {high[0]} {high[1]} ) + FIXED ( 0 0 ) N ;")
    for name, direction, layer, (x, y), (low, high) in PINS:
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + PORT + LAYER {layer} ( {low[0]} {low[1]} ) ( {high[0]} {high[1]} ) + FIXED ( {x} {y} ) N ;")
    lines += ["END PINS", "NETS 0 ;", "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def abstract():
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;",
             "MACRO ostrich_rwe", "  CLASS BLOCK ;", "  SIZE 40 BY 30 ;"]
    for name, direction, layer, (x, y), (low, high) in PINS:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;",
                  f"        RECT {microns(x + low[0])} {microns(y + low[1])} {microns(x + high[0])} {microns(y + high[1])} ;",
                  "    END", f"  END {name}"]
    for name, (low, high) in STRAPS.items():
        use = "POWER" if name == "VDD" else "GROUND"
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;",
                  f"        RECT {microns(low[0])} {microns(low[1])} {microns(high[0])} {microns(high[1])} ;",
                  "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]:
        lines += [f"    LAYER {layer} ;", "     RECT 0 0 40 30 ;"]
    lines += ["  END", "END ostrich_rwe", "END LIBRARY"]
    return "\n".join(lines) + "\n"


@pytest.fixture
def views(tmp_path):
    (tmp_path / "block.lef").write_text(abstract())
    (tmp_path / "block.def").write_text(layout())
    return tmp_path


def check_abstract(run_check, views):
    return run_check("check_abstract.py", "--lef", views / "block.lef", "--def", views / "block.def",
                     "--design", "ostrich_rwe")


def test_matching_abstract_passes(run_check, views):
    status, output = check_abstract(run_check, views)
    assert status == 0
    assert "PASS signal pins: 4 pins" in output
    assert "INFO antenna: 0 of 4 signal pins" in output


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


def test_unreadable_layout_fails(run_check, views):
    edit(views / "block.def", "DIEAREA ( 0 0 ) ( 40000 30000 ) ;\n", "")
    status, output = check_abstract(run_check, views)
    assert status == 1
    assert "FAIL input" in output
