import os
import sys

import pytest

from conftest import CASES, ROOT, edit

sys.path.insert(0, os.path.join(ROOT, "scripts"))

import spare_list

# CHAIN ORDER
ORDER = ("chain\tposition\tinstance\tclock\n"
         "0\t0\tc0_first\tclk_core\n"
         "0\t1\tc0_second\tclk_core\n"
         "0\t2\tc0_third\tclk_core\n"
         "1\t0\tc1_first\tclk_cfg\n"
         "1\t1\tc1_second\tclk_cfg\n")

# The inverter's input also takes c0_first/QN, but it has no scan input, so it
# stays off the chain.
CHANGES = ("# kind\tname\tmaster\tconnections\n"
           "spare\tspare_01_01_inv\tINVx2_ASAP7_75t_L\tA=pin:c0_first/QN Y=net:eco_inverted\n"
           "spare\tspare_01_01_sdff\tSDFHx1_ASAP7_75t_L\tCLK=pin:c0_second/CLK SE=pin:c0_second/SE "
           "SI=pin:c0_first/QN D=net:eco_next QN=net:eco_spare_out\n"
           "move\tc0_second/SI\t-\tnet:eco_spare_out\n")


def chain_order(run_check, folder, order=ORDER, changes=CHANGES):
    (folder / "order.tsv").write_text(order)
    (folder / "change.tsv").write_text(changes)
    return run_check("chain_order.py", "--order", folder / "order.tsv", "--changes", folder / "change.tsv",
                     "--out", folder / "out.tsv")


def test_spare_flop_joins_its_chain(run_check, tmp_path):
    status, output = chain_order(run_check, tmp_path)
    assert status == 0
    assert (tmp_path / "out.tsv").read_text() == ("chain\tposition\tinstance\tclock\n"
                                                  "0\t0\tc0_first\tclk_core\n"
                                                  "0\t1\tspare_01_01_sdff\tclk_core\n"
                                                  "0\t2\tc0_second\tclk_core\n"
                                                  "0\t3\tc0_third\tclk_core\n"
                                                  "1\t0\tc1_first\tclk_cfg\n"
                                                  "1\t1\tc1_second\tclk_cfg\n")
    assert "chain order: spare_01_01_sdff at position 1 of chain 0, now 4 flops" in output
    assert "holds 6 flops on 2 chains" in output
    assert "FAIL" not in output


def test_release_table_stitches_the_new_bit(run_check, tmp_path):
    order = ("chain\tposition\tinstance\tclock\n"
             "4\t0\tu_config.irq_enable[2]$_DFF_P_\tclk_core\n"
             "4\t1\tu_config.irq_enable[1]$_DFF_P_\tclk_core\n"
             "4\t2\tu_config.irq_enable[0]$_DFF_P_\tclk_core\n")
    with open(os.path.join(ROOT, "eco", "release-1.2", "change.tsv")) as handle:
        changes = handle.read()
    status, output = chain_order(run_check, tmp_path, order, changes)
    assert status == 0
    rows = [line.split("\t") for line in (tmp_path / "out.tsv").read_text().splitlines()[1:]]
    assert [row[2] for row in rows] == ["u_config.irq_enable[2]$_DFF_P_", "u_config.irq_enable[1]$_DFF_P_",
                                        "spare_10_08_sdff", "u_config.irq_enable[0]$_DFF_P_"]
    assert "spare_10_08_sdff at position 2 of chain 4" in output


@pytest.mark.parametrize("old, new", [
    ("move\tc0_second/SI\t-\tnet:eco_spare_out\n", ""),
    ("move\tc0_second/SI\t-\tnet:eco_spare_out", "move\tc0_second/SI\t-\tnet:eco_inverted"),
    ("move\tc0_second/SI\t-\tnet:eco_spare_out", "move\tc0_third/SI\t-\tnet:eco_spare_out"),
])
def test_next_scan_input_left_in_place_fails(run_check, tmp_path, old, new):
    status, output = chain_order(run_check, tmp_path, changes=CHANGES.replace(old, new))
    assert status != 0
    assert "FAIL chain order: spare_01_01_sdff follows c0_first, but the table does not move the scan input " \
           "of c0_second to net:eco_spare_out" in output
    assert not (tmp_path / "out.tsv").exists()


@pytest.mark.parametrize("old, new, expected", [
    ("chain\tposition\tinstance\tclock", "chain position instance clock",
     "does not begin with the header chain position instance clock"),
    ("chain\tposition\tinstance\tclock\n", "", "does not begin with the header"),
    ("0\t2\tc0_third", "0\t3\tc0_third", "the positions of chain 0 are not 0 to 2"),
    ("1\t1\tc1_second\tclk_cfg", "1\tlast\tc1_second\tclk_cfg", "cannot read"),
    ("1\t1\tc1_second\tclk_cfg", "1\t1\tc1_second", "cannot read"),
])
def test_bad_order_fails(run_check, tmp_path, old, new, expected):
    status, output = chain_order(run_check, tmp_path, order=ORDER.replace(old, new))
    assert status != 0
    assert "FAIL chain order:" in output and expected in output


@pytest.mark.parametrize("old, new, expected", [
    ("SI=pin:c0_first/QN D", "SI=pin:c0_first/Q D", "the scan input of spare_01_01_sdff must take the QN pin"),
    (" QN=net:eco_spare_out", "", "the scan input of spare_01_01_sdff must take the QN pin"),
    ("SI=pin:c0_first/QN D", "SI=pin:c9_first/QN D", "c9_first, the scan source of spare_01_01_sdff, is on 0 chains"),
    ("move\tc0_second/SI\t-\t", "move\tc0_second/SI\t", "has 3 fields, expected 4"),
])
def test_bad_table_fails(run_check, tmp_path, old, new, expected):
    status, output = chain_order(run_check, tmp_path, changes=CHANGES.replace(old, new))
    assert status != 0
    assert "FAIL chain order:" in output and expected in output


# FREE SPARES
MASTERS = ["NAND2x1", "INVx2", "SDFHx1", "TIELOx1", "AND2x2"]
SPARE_CELLS = {
    "spare_01_01_nand2": "NAND2x1",
    "spare_01_01_inv": "INVx2",
    "spare_01_01_sdff": "SDFHx1",
    "spare_01_01_tielo": "TIELOx1",
    "spare_01_01_tielo_flop": "TIELOx1",
    "logic_0": "AND2x2",
}


def tie_nets():
    return {
        "spare_01_01_tielo_net": [("spare_01_01_tielo", "L"), ("spare_01_01_nand2", "A"),
                                  ("spare_01_01_nand2", "B"), ("spare_01_01_inv", "A")],
        "spare_01_01_tielo_flop_net": [("spare_01_01_tielo_flop", "L"), ("spare_01_01_sdff", "CLK"),
                                       ("spare_01_01_sdff", "D"), ("spare_01_01_sdff", "SE"),
                                       ("spare_01_01_sdff", "SI")],
        "logic_out": [("logic_0", "Y")],
    }


# Cells side by side in one row at y = 1.08 um
def spare_layout(folder, nets, cells=SPARE_CELLS):
    lef = ["VERSION 5.8 ;", "SITE asap7sc7p5t", "  CLASS CORE ;", "  SIZE 0.054 BY 0.270 ;", "END asap7sc7p5t"]
    for master in MASTERS:
        lef += [f"MACRO {master}_ASAP7_75t_L", "  CLASS CORE ;", "  SIZE 0.540 BY 0.270 ;",
                f"END {master}_ASAP7_75t_L"]
    (folder / "cells.lef").write_text("\n".join(lef + ["END LIBRARY", ""]))
    components = [f"- {name} {master}_ASAP7_75t_L + PLACED ( {1080 + 540 * index} 1080 ) FS ;"
                  for index, (name, master) in enumerate(cells.items())]
    net_lines = [f"- {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in pins) + " + USE SIGNAL ;"
                 for name, pins in nets.items()]
    (folder / "layout.def").write_text("\n".join([
        "VERSION 5.8 ;", "DESIGN ostrich_rwe ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 10000 10000 ) ;", "ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"NETS {len(net_lines)} ;", *net_lines, "END NETS", "END DESIGN", ""]))
    return folder / "layout.def", folder / "cells.lef"


def spare_free(run_check, folder, nets, cells=SPARE_CELLS):
    definition, cells_lef = spare_layout(folder, nets, cells)
    return run_check("spare_free.py", "--def", definition, "--lef", cells_lef, "--out", folder / "spares.tsv")


def listed_rows(folder):
    lines = (folder / "spares.tsv").read_text().splitlines()
    return {line.split("\t")[0]: line.split("\t") for line in lines[2:]}


def test_tied_spares_are_listed(run_check, tmp_path):
    status, output = spare_free(run_check, tmp_path, tie_nets())
    assert status == 0
    lines = (tmp_path / "spares.tsv").read_text().splitlines()
    assert lines[0].startswith("# Generated by scripts/spare_free.py")
    assert lines[1] == spare_list.HEADER
    rows = listed_rows(tmp_path)
    assert sorted(rows) == ["spare_01_01_inv", "spare_01_01_nand2", "spare_01_01_sdff", "spare_01_01_tielo",
                            "spare_01_01_tielo_flop"]
    assert rows["spare_01_01_sdff"] == ["spare_01_01_sdff", "SDFHx1_ASAP7_75t_L", "SDFF", "2.160", "1.080", "FS"]
    assert rows["spare_01_01_tielo"][2] == "TIELO"
    assert set(spare_list.read(str(tmp_path / "spares.tsv"))) == set(rows)
    assert "spare list: 5 free spare and tie cells listed" in output and "0 used ()" in output


@pytest.mark.parametrize("moved", [
    [("spare_01_01_inv", "A")],
    [("spare_01_01_nand2", "B")],
    [("spare_01_01_sdff", "SI"), ("spare_01_01_sdff", "D")],
])
def test_used_spare_is_dropped(run_check, tmp_path, moved):
    nets = tie_nets()
    for pin in moved:
        for connections in nets.values():
            if pin in connections:
                connections.remove(pin)
        nets["logic_out"].append(pin)
    status, output = spare_free(run_check, tmp_path, nets)
    assert status == 0
    rows = listed_rows(tmp_path)
    assert moved[0][0] not in rows
    assert len(rows) == 4
    assert f"1 used ({moved[0][0]})" in output


def test_spare_output_on_logic_counts_as_used(run_check, tmp_path):
    nets = tie_nets()
    nets["eco_link"] = [("spare_01_01_nand2", "Y"), ("logic_0", "A")]
    status, output = spare_free(run_check, tmp_path, nets)
    assert status == 0
    assert "spare_01_01_nand2" not in listed_rows(tmp_path)
    assert "1 used (spare_01_01_nand2)" in output


def test_tie_cell_stays_listed_when_it_drives_logic(run_check, tmp_path):
    nets = tie_nets()
    nets["eco_constant"] = nets.pop("spare_01_01_tielo_flop_net") + [("logic_0", "A")]
    status, output = spare_free(run_check, tmp_path, nets)
    assert status == 0
    rows = listed_rows(tmp_path)
    assert "spare_01_01_tielo_flop" in rows and "spare_01_01_sdff" not in rows
    assert "1 used (spare_01_01_sdff)" in output


@pytest.mark.parametrize("change, expected", [
    ("unconnected", "spare spare_01_01_inv has no connection, so it is neither tied nor used"),
    ("no spare type", "spare spare_01_01_and2 is a AND2x2_ASAP7_75t_L, which is no spare type"),
    ("unplaced", "spare spare_01_01_nand2 is not placed"),
    ("no nets", "has no NETS section"),
    ("all used", "has no free spare cells"),
])
def test_bad_layout_fails(run_check, tmp_path, change, expected):
    nets = tie_nets()
    cells = dict(SPARE_CELLS)
    if change == "unconnected":
        nets["spare_01_01_tielo_net"].remove(("spare_01_01_inv", "A"))
    elif change == "no spare type":
        cells["spare_01_01_and2"] = "AND2x2"
    elif change == "all used":
        cells = {"spare_01_01_inv": "INVx2", "logic_0": "AND2x2"}
        nets = {"logic_out": [("logic_0", "Y"), ("spare_01_01_inv", "A")]}
    definition, cells_lef = spare_layout(tmp_path, nets, cells)
    if change == "unplaced":
        edit(definition, "spare_01_01_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 1080 1080 ) FS",
             "spare_01_01_nand2 NAND2x1_ASAP7_75t_L + UNPLACED")
    elif change == "no nets":
        text = definition.read_text()
        definition.write_text(text[:text.index("NETS ")] + "END DESIGN\n")
    status, output = run_check("spare_free.py", "--def", definition, "--lef", cells_lef,
                               "--out", tmp_path / "spares.tsv")
    assert status != 0
    assert "FAIL spare list:" in output and expected in output
    assert not (tmp_path / "spares.tsv").exists()


# SPARE USE
def test_spare_use_gives_each_spare_and_its_reach(run_check, tmp_path):
    nets = tie_nets()
    nets["spare_01_01_tielo_net"].remove(("spare_01_01_inv", "A"))
    nets["logic_out"].append(("spare_01_01_inv", "A"))
    definition, cells_lef = spare_layout(tmp_path, nets)
    table = tmp_path / "change.tsv"
    table.write_text("# kind\tname\tmaster\tconnections\n"
                     "spare\tspare_01_01_inv\tINVx2_ASAP7_75t_L\tA=pin:logic_0/Y Y=net:eco_out\n")
    status, output = run_check("spare_use.py", "--def", definition, "--lef", cells_lef, "--table", table)
    assert status == 0, output
    rows = [line.split("\t") for line in output.splitlines() if line.startswith("spare_")]
    # logic_0 stands four cells east of the inverter, 2.16 um centre to centre
    assert rows == [["spare_01_01_inv", "01_01", "1.9", "1.2", "1", "2.2", "logic_0/Y"]]


def test_spare_use_without_spares_fails(run_check, tmp_path):
    definition, cells_lef = spare_layout(tmp_path, tie_nets())
    table = tmp_path / "change.tsv"
    table.write_text("move\tlogic_0/A\t-\tnet:eco_out\n")
    status, output = run_check("spare_use.py", "--def", definition, "--lef", cells_lef, "--table", table)
    assert status == 1
    assert "FAIL spare use:" in output and "uses no spare" in output


# LAYERS TOUCHED
ROUTED = """VERSION 5.8 ;
DESIGN ostrich_rwe ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 2 ;
    - via4_5_120_288 + VIARULE M5_M4 + CUTSIZE 24 24 + LAYERS M4 V4 M5 + CUTSPACING 34 34 + ROWCOL 1 2 ;
    - VIA67_1_2 + RECT M6 ( -40 -17 ) ( 40 17 ) + RECT M7 ( -46 -12 ) ( 46 12 ) + RECT V6 ( 17 -12 ) ( 35 12 ) ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 2000 0 ) ( 2000 9000 )
      NEW M5 0 + SHAPE STRIPE ( 2000 1350 ) via4_5_120_288
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 9000 1350 ) ;
END SPECIALNETS
NETS 3 ;
    - link ( u_first QN ) ( u_second SI ) + USE SIGNAL
      + ROUTED M2 ( 1000 1215 ) ( * 3000 )
      NEW M1 ( 1000 1215 ) VIA12 ;
    - data ( u_first D ) ( u_logic Y ) + USE SIGNAL
      + ROUTED M3 ( 500 700 ) ( 1500 * ) ;
    - clock ( u_first CLK ) ( u_buffer Y ) + USE CLOCK
      + ROUTED M7 ( 4000 500 ) ( * 6000 )
      NEW M6 ( 4000 500 ) VIA67_1_2 ;
END NETS
END DESIGN
"""

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V4", "V6"]


def layers_touched(run_check, folder, old=None, new=None, before=ROUTED):
    (folder / "before.def").write_text(before)
    (folder / "after.def").write_text(before)
    if old is not None:
        edit(folder / "after.def", old, new)
    status, output = run_check("layers_touched.py", "--before", folder / "before.def", "--after",
                               folder / "after.def", "--tech-lef", os.path.join(CASES, "technology.lef"))
    table = {}
    for line in output.splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) == 3:
            table[fields[0]] = (int(fields[1]), fields[2])
    return status, output, table


def test_same_routing_touches_nothing(run_check, tmp_path):
    status, output, table = layers_touched(run_check, tmp_path)
    assert status == 0
    assert output.splitlines()[0] == "layer\tnets_changed\texamples"
    assert list(table) == LAYERS
    assert all(count == 0 for count, _ in table.values())
    assert "layers touched: none" in output


@pytest.mark.parametrize("old, new, touched, nets", [
    ("( 1000 1215 ) ( * 3000 )", "( 1000 1215 ) ( * 3500 )", "M2", {"M2": "link"}),
    ("NEW M1 ( 1000 1215 ) VIA12", "NEW M1 ( 1000 1296 ) VIA12", "M1, M2, V1",
     {"M1": "link", "M2": "link", "V1": "link"}),
    ("NEW M6 ( 4000 500 ) VIA67_1_2", "NEW M6 ( 4000 600 ) VIA67_1_2", "M6, M7, V6",
     {"M6": "clock", "M7": "clock", "V6": "clock"}),
    ("( 500 700 ) ( 1500 * ) ;", "( 500 700 ) ( 1500 * )\n      NEW M3 ( 1500 700 ) VIA34 ;", "M3, M4, V3",
     {"M3": "data", "M4": "data", "V3": "data"}),
    ("END NETS", "    - eco_net ( spare_01_01_inv A ) ( u_logic Y ) + USE SIGNAL\n"
     "      + ROUTED M2 ( 600 700 ) ( 900 * ) ;\nEND NETS", "M2", {"M2": "eco_net"}),
])
def test_changed_net_names_its_layers(run_check, tmp_path, old, new, touched, nets):
    status, output, table = layers_touched(run_check, tmp_path, old, new)
    assert status == 0
    assert f"layers touched: {touched}" in output
    for layer, net in nets.items():
        assert table[layer] == (1, net)
    assert all(count == 0 for layer, (count, _) in table.items() if layer not in nets)


@pytest.mark.parametrize("old, new, touched", [
    ("( 2000 0 ) ( 2000 9000 )", "( 2200 0 ) ( 2200 9000 )", "M5"),
    ("( 2000 1350 ) via4_5_120_288", "( 2000 1620 ) via4_5_120_288", "M4, M5, V4"),
    ("FOLLOWPIN ( 0 1350 ) ( 9000 1350 )", "FOLLOWPIN ( 0 1350 ) ( 8000 1350 )", "M1"),
])
def test_changed_special_net_names_its_layers(run_check, tmp_path, old, new, touched):
    status, output, table = layers_touched(run_check, tmp_path, old, new)
    assert status == 0
    assert f"layers touched: {touched}" in output
    for layer in touched.split(", "):
        assert table[layer] == (1, "VDD (special)")


@pytest.mark.parametrize("old, new, expected", [
    ("NEW M1 ( 1000 1215 ) VIA12", "NEW M1 ( 1000 1215 ) VIA19", "FAIL layers: unknown via VIA19 in a path on M1"),
    ("NEW M1 ( 1000 1215 ) VIA12", "NEW M1 ( 1000 1215 ) via1_2_7128_18",
     "FAIL layers: unknown via via1_2_7128_18 in a path on M1"),
    ("( 2000 1350 ) via4_5_120_288", "( 2000 1350 ) via4_5_120_999",
     "FAIL layers: unknown via via4_5_120_999 in a path on M5"),
    ("    - link ( u_first QN )", "    link ( u_first QN )", "FAIL layers: cannot read the net statement link"),
])
def test_bad_routing_fails(run_check, tmp_path, old, new, expected):
    status, output, _ = layers_touched(run_check, tmp_path, old, new)
    assert status != 0
    assert expected in output


def test_layout_without_routing_fails(run_check, tmp_path):
    text = ROUTED[:ROUTED.index("SPECIALNETS")] + "END DESIGN\n"
    status, output, _ = layers_touched(run_check, tmp_path, before=text)
    assert status != 0
    assert "FAIL layers:" in output and "has no routed nets" in output


# ECO STAGE OF THE ROUTE CHECK
METAL_LOG = """ECO: before the change
worst slack max 19.29
worst slack min 7.33
tns max 0.00
ECO: 9 spares used, 9 nets added, 4 pins moved, 1 cut, 1 nets removed (eco_read_0_net)
ECO: 24 nets routed again
ECO: after the change
worst slack max 10.26
worst slack min 7.33
tns max 0.00
"""


def check_route(run_check, case, log=METAL_LOG, *stage):
    (case / "clean.rpt").write_text("")
    (case / "metal.log").write_text(log)
    return run_check("check_route.py", "--def", case / "routed.def", "--lef", case / "cells.lef",
                     "--route-drc", case / "clean.rpt", "--eco-drc", case / "clean.rpt",
                     "--eco-log", case / "metal.log", "--pending", case / "pending", *stage)


def test_stage_slack_is_read_after_its_line(run_check, case):
    status, output = check_route(run_check, case, METAL_LOG, "--eco-stage", "after the change")
    assert status == 0
    assert "PASS setup slack: worst 10.26 ps, total 0.00 ps" in output
    assert "PASS hold slack: worst 7.33 ps" in output


def test_negative_slack_after_the_stage_fails(run_check, case):
    log = METAL_LOG.replace("worst slack max 10.26\nworst slack min 7.33\ntns max 0.00",
                            "worst slack max -2.40\nworst slack min -0.50\ntns max -6.10")
    status, output = check_route(run_check, case, log, "--eco-stage", "after the change")
    assert status != 0
    assert "FAIL setup slack: worst -2.40 ps, total -6.10 ps" in output
    assert "FAIL hold slack: worst -0.50 ps" in output


def test_negative_slack_before_the_stage_is_not_read(run_check, case):
    log = METAL_LOG.replace("worst slack max 19.29\nworst slack min 7.33\ntns max 0.00",
                            "worst slack max -2.40\nworst slack min -0.50\ntns max -6.10")
    status, output = check_route(run_check, case, log, "--eco-stage", "after the change")
    assert status == 0
    assert "PASS setup slack: worst 10.26 ps" in output


# A log that holds the stage twice, as after a second run of the step, is
# read from its last stage line.
def test_last_stage_line_counts(run_check, case):
    log = METAL_LOG.replace("worst slack max 10.26", "worst slack max -2.40") + METAL_LOG
    status, output = check_route(run_check, case, log, "--eco-stage", "after the change")
    assert status == 0
    assert "PASS setup slack: worst 10.26 ps" in output


@pytest.mark.parametrize("log, stage, expected", [
    (METAL_LOG, [], "has no line 'ECO: after repair'"),
    (METAL_LOG.replace("ECO: after the change\n", ""), ["--eco-stage", "after the change"],
     "has no line 'ECO: after the change'"),
    (METAL_LOG.replace("ECO: after the change", "ECO: after the change."), ["--eco-stage", "after the change"],
     "has no line 'ECO: after the change'"),
    (METAL_LOG.replace("worst slack max 10.26\n", ""), ["--eco-stage", "after the change"],
     "has no finite 'worst slack max' after 'ECO: after the change'"),
])
def test_log_without_the_stage_fails(run_check, case, log, stage, expected):
    status, output = check_route(run_check, case, log, *stage)
    assert status != 0
    assert "FAIL inputs:" in output and expected in output
