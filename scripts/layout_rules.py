# Whole-die layout rule measures of a level's final GDS
#
# Run as: klayout -b -r scripts/layout_rules.py -rd gds=FILE -rd top=CELL
#         -rd report=FILE [-rd places=N]
#
# Two rules of the kit's design rule manual, measured over the whole die:
#
# - M4 to M7 may not bend (rules M4.AUX.3 and M6.AUX.3, which the manual
#   applies to M5 and M7 too): every concave corner of the merged metal of
#   those layers is a fault.
# - Gaps at short edges on M2, M3, M8 and M9, by the classes of edge length
#   that the manual gives (M1-M3 Design Rules, M1.S.1 to M1.S.6, which apply
#   to M2 and M3; M8-M9 Design Rules, M8.S.1 to M8.S.3, which apply to M9).
#   Facing edges of the merged metal are taken whole, so that each edge's
#   class is its full length, and their gap is measured where they overlap
#   in projection; corners that face each other without such an overlap are
#   held to the corner-to-corner rule (M1.S.6) on M2 and M3.
#
# The sign-off's deck runs on some windows of a large die only, and its code
# for the spacing rules of M1 to M3 drops a marker that touches an edge of
# the other length class, so that a tip facing a long side, or two tips on one
# track, are not measured there. M1 holds the kit's cells and the rails only,
# and is not measured here. The wide-metal rules of M8 and M9 (M8.S.4 to
# M8.S.8), and the tip rules of M4 to M7 on adjacent tracks (M4.S.3 to
# M4.S.5, M6.S.3 to M6.S.5) are not measured here.
#
# The report lists each rule with its count and the first places (um; a gap
# is placed at the middle of its shorter edge), and
# ends with "layout_rules: PASS" only when every rule was measured and has
# no fault; else it ends with "layout_rules: FAIL".

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
BEND_LAYERS = ["M4", "M5", "M6", "M7"]


# Spacing (nm) that the manual asks between two facing edges of M1 to M3,
# from the edges' lengths (nm), with the rule's name
def fine_spacing(short, long):
    if short > 36:
        return 18, "S.1"
    if long > 36:
        return 25, "S.2"
    if short >= 24:
        return 27, "S.3"
    if long < 24:
        return 31, "S.4"
    return 31, "S.5"


# The same for M8 and M9, whose edges are short below 80 nm
def wide_spacing(short, long):
    if short >= 80:
        return 40, "S.1"
    if long >= 80:
        return 43, "S.2"
    return 46, "S.3"


GAP_RULES = {
    "M2": (fine_spacing, 31, 20), "M3": (fine_spacing, 31, 20),
    "M8": (wide_spacing, 46, None), "M9": (wide_spacing, 46, None),
}


def main():
    places = int(globals().get("places", "20"))
    layout = pya.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError("the GDS has no cell " + top)
    dbu = layout.dbu
    nm = lambda value: int(round(value / 1000.0 / dbu))
    lines, faults, absent = [], {}, []

    def region(layer):
        merged = pya.Region()
        found = False
        for datatype in (DRAWN_DATATYPE, PIN_DATATYPE):
            index = layout.find_layer(LAYERS[layer], datatype)
            if index is not None:
                found = True
                merged.insert(pya.Region(cell.begin_shapes_rec(index)))
        if not found:
            # a partition has no metal above its top layer
            absent.append(layer)
        return merged.merged()

    def place(box):
        center = box.center()
        return "(%.3f, %.3f)" % (center.x * dbu, center.y * dbu)

    def record(rule, boxes):
        faults[rule] = boxes

    for layer in BEND_LAYERS:
        corners = region(layer).corners(0.0, 90.0)
        record(layer + ".AUX.3 bend", [shape.bbox() for shape in corners.each()])

    for layer, (spacing, reach, corner_rule) in GAP_RULES.items():
        metal = region(layer)
        found = {}
        pairs = metal.space_check(nm(reach), True, pya.Region.Projection)
        for pair in pairs.each():
            lengths = sorted((pair.first.length() * dbu * 1000, pair.second.length() * dbu * 1000))
            gap = pair.distance() * dbu * 1000
            need, name = spacing(*lengths)
            if gap < need - 1e-6:
                # placed at the shorter edge
                edge = min((pair.first, pair.second), key=lambda each: each.length())
                found.setdefault(name, []).append(edge.bbox())
        if corner_rule is not None:
            # corners that face each other with no overlap in projection
            near = metal.space_check(nm(corner_rule), True, pya.Region.Euclidian)
            corners_seen = set()
            for pair in near.each():
                first, second = pair.first.bbox(), pair.second.bbox()
                horizontal = first.right > second.left and second.right > first.left
                vertical = first.top > second.bottom and second.top > first.bottom
                if not horizontal and not vertical:
                    # the two corners, once for the pair of corners whichever
                    # two edges found them
                    ends = min(((a, b) for a in (pair.first.p1, pair.first.p2) for b in (pair.second.p1, pair.second.p2)),
                               key=lambda ab: ab[0].distance(ab[1]))
                    key = tuple(sorted(((ends[0].x, ends[0].y), (ends[1].x, ends[1].y))))
                    if key not in corners_seen:
                        corners_seen.add(key)
                        found.setdefault("S.6", []).append(pya.Box(pya.Point(*key[0]), pya.Point(*key[1])))
        for name in ["S.1", "S.2", "S.3", "S.4", "S.5"] + (["S.6"] if corner_rule is not None else []):
            if spacing is wide_spacing and name in ("S.4", "S.5"):
                continue
            record("%s.%s gap" % (layer, name), found.get(name, []))

    total = 0
    for rule, boxes in faults.items():
        total += len(boxes)
        lines.append("layout_rules %s %s %d" % (top, rule.replace(" ", "_"), len(boxes)))
        for box in sorted(boxes, key=lambda each: (each.left, each.bottom))[:places]:
            lines.append("  at " + place(box))
    for layer in sorted(set(absent)):
        lines.append("layout_rules %s no_shapes_on %s" % (top, layer))
    lines.append("layout_rules %s faults %d" % (top, total))
    lines.append("layout_rules: " + ("PASS" if total == 0 else "FAIL"))
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))


main()
