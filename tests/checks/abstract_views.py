# A 40 x 30 um block with one pin on each side and one supply strap each
PINS = [
    ("pixel_valid", "INPUT", "M4", (0, 10000), ((0, -12), (300, 12))),
    ("quad_valid", "OUTPUT", "M6", (40000, 12000), ((-300, -16), (0, 16))),
    ("landmark_valid", "INPUT", "M5", (5000, 30000), ((-12, -300), (12, 0))),
    ("clk_core", "INPUT", "M7", (20000, 0), ((-16, 0), (16, 300))),
]
STRAPS = {"VDD": ((10000, 2000), (11600, 28000)), "VSS": ((20000, 2000), (21600, 28000))}


# The route on pixel_valid climbs from its M4 pin to M5 and drops to a second
# M4 piece, which joins the pin only through M5. The other two routes end in
# vias of the layout's own, one drawn and one generated from a rule.
VIAS = ["- VIA56_DRAWN + RECT M5 ( -12 -30 ) ( 12 30 ) + RECT M6 ( -30 -16 ) ( 30 16 ) + RECT V5 ( -12 -12 ) ( 12 12 ) ;",
        "- VIA67_RULE + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 46 46 + ENCLOSURE 11 11 22 11 "
        "+ ROWCOL 1 2 ;"]
ROUTES = {"pixel_valid": "+ ROUTED M4 ( 150 10000 ) ( 2000 * ) VIA45 ( * 12000 )\n"
                         "      NEW M4 ( 2000 12000 ) VIA45\n"
                         "      NEW M4 ( 2000 12000 ) ( 3000 * )",
          "landmark_valid": "+ ROUTED M5 ( 5000 29850 ) ( * 28000 ) VIA56_DRAWN",
          "quad_valid": "+ ROUTED M6 ( 39850 12000 ) ( 39000 * ) VIA67_RULE"}
PARTIAL_AREAS = {"pixel_valid": [("M4", 0.048408), ("M5", 0.048816)],
                 "quad_valid": [("M6", 0.037016), ("M7", 0.008316)],
                 "landmark_valid": [("M5", 0.04872), ("M6", 0.00192)], "clk_core": [("M7", 0.0096)]}

# The M9 obstruction kept 1 um from both straps
SUPPLY_CUT = [(0, 0, 40, 1), (0, 1, 9, 29), (12.6, 1, 19, 29), (22.6, 1, 40, 29), (0, 29, 40, 30)]


def microns(value):
    return f"{value / 1000:g}"


def layout():
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN ostrich_rwe ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 30000 ) ;",
             f"VIAS {len(VIAS)} ;", *VIAS, "END VIAS", "COMPONENTS 0 ;", "END COMPONENTS", f"PINS {len(PINS) + 2} ;"]
    for name, (low, high) in STRAPS.items():
        use = "POWER" if name == "VDD" else "GROUND"
        lines.append(f"- {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"  + PORT + LAYER M9 ( {low[0]} {low[1]} ) ( {high[0]} {high[1]} ) + FIXED ( 0 0 ) N ;")
    for name, direction, layer, (x, y), (low, high) in PINS:
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + PORT + LAYER {layer} ( {low[0]} {low[1]} ) ( {high[0]} {high[1]} ) + FIXED ( {x} {y} ) N ;")
    lines += ["END PINS", f"NETS {len(PINS)} ;"]
    for name, *_ in PINS:
        lines += [f"    - {name} ( PIN {name} ) + USE SIGNAL", f"      {ROUTES.get(name, '')} ;"]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def abstract(supply_cut=True, antenna=True):
    """The abstract as the views carry it, or as the flow writes it with neither."""
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;",
             "MACRO ostrich_rwe", "  CLASS BLOCK ;", "  SIZE 40 BY 30 ;"]
    for name, direction, layer, (x, y), (low, high) in PINS:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;",
                  f"        RECT {microns(x + low[0])} {microns(y + low[1])} {microns(x + high[0])} {microns(y + high[1])} ;",
                  "    END"]
        if antenna:
            lines += [f"    ANTENNAPARTIALMETALAREA {area} LAYER {area_layer} ;"
                      for area_layer, area in PARTIAL_AREAS[name]]
        lines.append(f"  END {name}")
    for name, (low, high) in STRAPS.items():
        use = "POWER" if name == "VDD" else "GROUND"
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;",
                  f"        RECT {microns(low[0])} {microns(low[1])} {microns(high[0])} {microns(high[1])} ;",
                  "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]:
        lines.append(f"    LAYER {layer} ;")
        boxes = SUPPLY_CUT if layer == "M9" and supply_cut else [(0, 0, 40, 30)]
        lines += [f"     RECT {' '.join(f'{value:g}' for value in box)} ;" for box in boxes]
    lines += ["  END", "END ostrich_rwe", "END LIBRARY"]
    return "\n".join(lines) + "\n"
