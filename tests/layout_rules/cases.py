# Test layouts for the layout rule measures (scripts/layout_rules.py)
#
# Run as: klayout -b -r tests/layout_rules/cases.py -rd out=FOLDER
#
# Writes FOLDER/clean.gds, whose wires keep every gap and bend rule that the
# measures read, and FOLDER/bad.gds, the same wires with one fault of each
# kind added; FOLDER/bad.expected lists the count that each rule must give
# on bad.gds. Units are um, on the kit's 0.25 nm database unit.

import os
import pya

LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def clean_wires(cell, layout):
    shapes = {name: cell.shapes(layout.layer(number, 0)) for name, number in LAYERS.items()}
    # M2 and M3: wires on their tracks, tips 31 nm apart, sides 18 nm apart
    shapes["M2"].insert(pya.DBox(0, 0, 2, 0.018))
    shapes["M2"].insert(pya.DBox(0, 0.036, 1, 0.054))
    shapes["M2"].insert(pya.DBox(1.031, 0.036, 2, 0.054))
    shapes["M3"].insert(pya.DBox(0, 0, 0.018, 2))
    shapes["M3"].insert(pya.DBox(0.036, 0, 0.054, 2))
    # M4 to M7: straight wires only
    for name, width in (("M4", 0.024), ("M6", 0.032)):
        shapes[name].insert(pya.DBox(3, 0, 5, width))
        shapes[name].insert(pya.DBox(3, 2 * width, 5, 3 * width))
    for name, width in (("M5", 0.024), ("M7", 0.032)):
        shapes[name].insert(pya.DBox(6, 0, 6 + width, 2))
    # M8 and M9: two wide straps 1 um apart
    for name in ("M8", "M9"):
        shapes[name].insert(pya.DBox(0, 3, 2, 5))
        shapes[name].insert(pya.DBox(3, 3, 5, 5))
    return shapes


def main():
    os.makedirs(out, exist_ok=True)
    for kind in ("clean", "bad"):
        layout = pya.Layout()
        layout.dbu = 0.00025
        cell = layout.create_cell("CASES")
        shapes = clean_wires(cell, layout)
        expected = {}
        if kind == "bad":
            # M2.S.2: an 18 nm tip facing a long side at 20 nm (25 nm asked)
            shapes["M2"].insert(pya.DBox(10, 0, 12, 0.018))
            shapes["M2"].insert(pya.DBox(10.5, 0.038, 10.518, 0.5))
            expected["M2.S.2_gap"] = 1
            # M2.S.4: two 18 nm tips on one track 25 nm apart (31 nm asked)
            shapes["M2"].insert(pya.DBox(13, 0, 14, 0.018))
            shapes["M2"].insert(pya.DBox(14.025, 0, 15, 0.018))
            expected["M2.S.4_gap"] = 1
            # M3.S.3: two 30 nm edges 26 nm apart (27 nm asked)
            shapes["M3"].insert(pya.DBox(16, 0, 16.030, 1))
            shapes["M3"].insert(pya.DBox(16, 1.026, 16.030, 2))
            expected["M3.S.3_gap"] = 1
            # M3.S.6: two corners 10 nm apart on a diagonal (20 nm asked)
            shapes["M3"].insert(pya.DBox(17, 0, 17.018, 1))
            shapes["M3"].insert(pya.DBox(17.024, 1.008, 17.042, 2))
            expected["M3.S.6_gap"] = 1
            # M6.AUX.3: an M6 wire that bends, with two concave corners
            shapes["M6"].insert(pya.DBox(20, 0, 21, 0.032))
            shapes["M6"].insert(pya.DBox(20.9, 0, 20.932, 0.2))
            expected["M6.AUX.3_bend"] = 2
            # M4.AUX.3: a landing wider than its M4 wire, four concave corners
            shapes["M4"].insert(pya.DBox(22, 0, 23, 0.024))
            shapes["M4"].insert(pya.DBox(22.5, -0.012, 22.55, 0.036))
            expected["M4.AUX.3_bend"] = 4
            # M8.S.2: a 60 nm tip facing a strap's side at 42 nm (43 nm asked)
            shapes["M8"].insert(pya.DBox(10, 3, 12, 5))
            shapes["M8"].insert(pya.DBox(11, 5.042, 11.06, 6))
            expected["M8.S.2_gap"] = 1
        layout.write(os.path.join(out, kind + ".gds"))
        if kind == "bad":
            with open(os.path.join(out, "bad.expected"), "w") as stream:
                stream.write("".join("%s %d\n" % item for item in sorted(expected.items())))


main()
