import pytest

from conftest import edit

# A core of 3700 sites by 462 rows (199.8 x 124.74 um) inside a 2.16 um margin
MARGIN = 2160
CORE_WIDTH = 3700 * 54
CORE_HEIGHT = 462 * 270
DIE = (2 * MARGIN + CORE_WIDTH, 2 * MARGIN + CORE_HEIGHT)
SRAM_WIDTH, SRAM_HEIGHT = 8360, 33600
CHANNEL = 8000


def layout():
    """DEF of a placed block that meets every floorplan target."""
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN ostrich_rwe ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
             f"ROW ROW_0 asap7sc7p5t {MARGIN} {MARGIN} FS DO 3700 BY 1 STEP 54 0 ;",
             f"ROW ROW_461 asap7sc7p5t {MARGIN} {MARGIN + CORE_HEIGHT - 270} N DO 3700 BY 1 STEP 54 0 ;"]

    # SRAM rows of four facing pairs, west half, flush with the core edges
    components = []
    for bank in range(16):
        row, column = divmod(bank, 8)
        x = MARGIN + (column // 2) * (2 * SRAM_WIDTH + CHANNEL) + (column % 2) * (SRAM_WIDTH + CHANNEL)
        y = MARGIN if row == 0 else MARGIN + CORE_HEIGHT - SRAM_HEIGHT
        orient = [["FN", "N"], ["S", "FS"]][row][column % 2]
        components.append(f"- u_bank_{bank} fakeregfile_128x64 + FIXED ( {x} {y} ) {orient} ;")

    # Scan flops in the east half, two a chain on clk_core and one on clk_cfg
    chains = {chain: [f"c{chain}_first", f"c{chain}_second"] for chain in range(8)}
    chains[8] = ["c8_only"]
    flops = [flop for chain in chains.values() for flop in chain]
    for index, flop in enumerate(flops):
        components.append(f"- {flop} SDFHx1_ASAP7_75t_L + PLACED ( {150000 + 2700 * index} 60210 ) N ;")
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]

    # Pins: clocks and scan on the south edge around its middle, clk_cfg north
    pins = [("clk_core", DIE[0] // 2, 0, "M5"), ("scan_en", DIE[0] // 2 + 5000, 0, "M5"),
            ("clk_cfg", 20000, DIE[1], "M7")]
    for chain in range(9):
        pins += [(f"scan_in[{chain}]", 110000 + 2000 * chain, 0, "M5"),
                 (f"scan_out[{chain}]", 140000 + 2000 * chain, 0, "M7")]
    lines.append(f"PINS {len(pins)} ;")
    for name, x, y, layer in pins:
        lines.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL "
                     f"+ PORT + LAYER {layer} ( -12 0 ) ( 12 48 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")

    nets = []
    for chain, members in chains.items():
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {members[0]} SI ) + USE SIGNAL ;")
        for index, (previous, current) in enumerate(zip(members, members[1:])):
            nets.append(f"- link_{chain}_{index} ( {previous} QN ) ( {current} SI ) + USE SIGNAL ;")
        nets.append(f"- scan_out[{chain}] ( {members[-1]} QN ) ( PIN scan_out[{chain}] ) + USE SIGNAL ;")
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]

    order = ["chain\tposition\tinstance\tclock"]
    for chain, members in chains.items():
        order += [f"{chain}\t{position}\t{flop}\t{'clk_cfg' if chain == 8 else 'clk_core'}"
                  for position, flop in enumerate(members)]
    return "\n".join(lines) + "\n", "\n".join(order) + "\n"


@pytest.fixture
def placed(case):
    text, order = layout()
    (case / "placed.def").write_text(text)
    (case / "chains.tsv").write_text(order)
    return case


def check_floorplan(run_check, case, *extra):
    return run_check("check_floorplan.py", "--config", case / "floorplan.mk", "--floorplan", case / "placed.def",
                     "--placed", case / "placed.def", "--chains", case / "chains.tsv",
                     "--lef", case / "cells.lef", *extra)


def test_planned_layout_passes(run_check, placed):
    status, output = check_floorplan(run_check, placed, "--routed", placed / "placed.def")
    assert status == 0
    assert "PASS outline: core 199.800 x 124.740 um, ratio 1.602 against 1.6" in output
    assert "PASS SRAM pairs" in output
    assert "PASS scan links: every chain runs from its scan_in to its scan_out" in output
    assert "FAIL" not in output


@pytest.mark.parametrize("old, new, expected", [
    ("- u_bank_0 fakeregfile_128x64 + FIXED ( 2160 2160 ) FN", "- u_bank_0 fakeregfile_128x64 + FIXED ( 2160 2160 ) N",
     "FAIL SRAM pairs: south macro 0 is N, not FN"),
    ("- u_bank_1 fakeregfile_128x64 + FIXED ( 18520 2160 )", "- u_bank_1 fakeregfile_128x64 + FIXED ( 19520 2160 )",
     "FAIL SRAM pairs: south pair 0 channel is 9.000 um"),
    ("- c0_first SDFHx1_ASAP7_75t_L + PLACED ( 150000 60210 )",
     "- c0_first SDFHx1_ASAP7_75t_L + PLACED ( 10700 10000 )",
     "FAIL keep-outs: 1 cells within 0.54 x 0.54 um of a macro, such as c0_first"),
    ("LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 110000 0 )", "LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 110000 129060 )",
     "FAIL pin sides: scan_in[0] is on the north edge, not the south"),
    ("- link_3_0 ( c3_first QN ) ( c3_second SI )", "- link_3_0 ( c3_first QN )",
     "FAIL scan links: chain 3 breaks before c3_second"),
])
def test_floorplan_fault_fails(run_check, placed, old, new, expected):
    edit(placed / "placed.def", old, new)
    status, output = check_floorplan(run_check, placed)
    assert status != 0
    assert expected in output


def test_synchronizer_on_chain_fails(run_check, placed):
    edit(placed / "placed.def", "c8_only", "u_core_reset.u_stage1")
    edit(placed / "chains.tsv", "c8_only", "u_core_reset.u_stage1")
    status, output = check_floorplan(run_check, placed)
    assert status != 0
    assert "FAIL scan membership: 17 stitched of 17 scan flops, 1 synchronizer stages" in output


def test_uneven_chains_fail(run_check, placed):
    edit(placed / "chains.tsv", "4\t1\tc4_second\tclk_core\n", "")
    status, output = check_floorplan(run_check, placed)
    assert status != 0
    assert "FAIL scan chains: 9 chains, clk_core lengths 1 to 2" in output


def test_high_routing_layer_fails(run_check, placed):
    edit(placed / "floorplan.mk", "MAX_ROUTING_LAYER = M7", "MAX_ROUTING_LAYER = M8")
    status, output = check_floorplan(run_check, placed)
    assert status != 0
    assert "FAIL routing layers: signals from M2 to M8, allowed M1 to M7" in output


def test_signal_above_m7_fails(run_check, placed):
    edit(placed / "placed.def", "( c3_second SI ) + USE SIGNAL ;", "( c3_second SI ) + USE SIGNAL "
         "+ ROUTED M8 ( 160000 60000 ) ( 170000 * ) ;")
    status, output = check_floorplan(run_check, placed, "--routed", placed / "placed.def")
    assert status != 0
    assert "FAIL routed layers: 1 signal nets above M7, such as link_3_0" in output


def test_missing_input_fails(run_check, placed):
    status, output = run_check("check_floorplan.py", "--config", placed / "floorplan.mk",
                               "--floorplan", placed / "missing.def", "--placed", placed / "placed.def",
                               "--chains", placed / "chains.tsv", "--lef", placed / "cells.lef")
    assert status != 0
    assert "FAIL inputs: missing" in output


def test_row_height_from_site(run_check, placed):
    edit(placed / "cells.lef", "SIZE 0.054 BY 0.270 ;\nEND asap7sc7p5t", "SIZE 0.054 BY 0.540 ;\nEND asap7sc7p5t")
    status, output = check_floorplan(run_check, placed)
    assert status != 0
    assert "core 199.800 x 125.010 um" in output


def test_layout_without_rows_fails(run_check, placed):
    text = "".join(line for line in (placed / "placed.def").read_text().splitlines(keepends=True)
                   if not line.startswith("ROW "))
    (placed / "placed.def").write_text(text)
    status, output = check_floorplan(run_check, placed)
    assert status != 0
    assert f"FAIL inputs: {placed / 'placed.def'} has no ROW statements, so the core is unknown" in output
    assert output.endswith("FAILED: 1 checks failed\n")


def test_macros_in_one_row_fail(run_check, placed):
    north = f" {MARGIN + CORE_HEIGHT - SRAM_HEIGHT} ) "
    text = (placed / "placed.def").read_text()
    assert text.count(north) == 8
    (placed / "placed.def").write_text(text.replace(north, f" {MARGIN} ) "))
    status, output = check_floorplan(run_check, placed)
    assert status != 0
    assert "FAIL SRAM rows: 16 flush with the south core edge, 0 with the north" in output
    assert "FAIL SRAM pairs: the south row has 16 SRAMs, not 8; the north row has 0 SRAMs, not 8" in output
    assert "FAIL utilization of the band: no band, since the SRAMs do not form a south and a north row" in output
    assert output.endswith("FAILED: 3 checks failed\n")


@pytest.mark.parametrize("name, old, new, expected", [
    ("placed.def", "ROW ROW_0 asap7sc7p5t", "ROW ROW_0 coresite", "has rows of site coresite, which no LEF file"),
    ("placed.def", "ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3700", "ROW ROW_0 asap7sc7p5t 2160 FS DO 3700",
     "FAIL inputs: cannot read the row in"),
    ("placed.def", "PINS 21 ;", "", "has no PINS section"),
    ("placed.def", "END NETS\n", "", "the NETS section of"),
    ("placed.def", "- c0_first SDFHx1_ASAP7_75t_L", "- c0_first SDFHx9_ASAP7_75t_L",
     "places c0_first of SDFHx9_ASAP7_75t_L, which no LEF file defines"),
    ("placed.def", "- c0_first SDFHx1_ASAP7_75t_L + PLACED ( 150000 60210 ) N ;", "- c0_first SDFHx1_ASAP7_75t_L ;",
     "leaves 1 components unplaced, such as c0_first"),
    ("placed.def", "DIEAREA", "DIE", "has no DIEAREA"),
    ("chains.tsv", "0\t0\tc0_first\tclk_core", "0 0 c0_first clk_core", "FAIL inputs: cannot read the chain entry at"),
    ("chains.tsv", "chain\tposition", "position", "does not begin with the header chain, position, instance, clock"),
    ("floorplan.mk", "MACRO_ROWS_HALO_X = 0.54", "MACRO_ROWS_HALO_X = $(HALO)", "MACRO_ROWS_HALO_X is '$(HALO)'"),
    ("cells.lef", "SIZE 8.360 BY 33.600", "SIZE 8.360 33.600", "FAIL inputs: cannot read the size at"),
])
def test_malformed_input_fails(run_check, placed, name, old, new, expected):
    edit(placed / name, old, new)
    status, output = check_floorplan(run_check, placed)
    assert status != 0
    assert expected in output
    assert "Traceback" not in output
    assert output.endswith("FAILED: 1 checks failed\n")


def test_missing_chain_fails(run_check, placed):
    edit(placed / "chains.tsv", "3\t0\tc3_first\tclk_core\n3\t1\tc3_second\tclk_core\n", "")
    status, output = check_floorplan(run_check, placed)
    assert status != 0
    assert "FAIL scan chains: 8 chains, clk_core lengths 0 to 2" in output


def test_routed_layout_without_nets_fails(run_check, placed):
    text = (placed / "placed.def").read_text()
    (placed / "routed_without_nets.def").write_text(text.split("NETS ")[0] + "END DESIGN\n")
    status, output = check_floorplan(run_check, placed, "--routed", placed / "routed_without_nets.def")
    assert status != 0
    assert f"FAIL inputs: {placed / 'routed_without_nets.def'} has no NETS section" in output


def test_binary_layout_fails(run_check, placed):
    (placed / "placed.def").write_bytes(bytes(range(128, 256)))
    status, output = check_floorplan(run_check, placed)
    assert status != 0
    assert f"FAIL inputs: {placed / 'placed.def'} is not a text file" in output
