# M3 pads of the supply via stacks whose short edges face a wire too closely
#
# Run as: klayout -b -r flow/common/pad_spacing.py -rd gds=FILE -rd top=CELL
#         -rd out=FILE
#
# The grid's via stacks from M2 to M5 leave an M3 pad of 90 x 34 nm on each
# rail under each M5 strap. The kit's design rule manual (M1-M3 Design Rules,
# M1.S.2, which applies to M3) asks 25 nm between an edge of 36 nm or less and
# a longer one, and the pad's 34 nm ends count as such edges; the technology
# LEF gives the router 18 nm there, so that it runs wires 21 nm from a pad's
# end. A pad of 37 nm or more has no short edge, and 18 nm (M1.S.1) holds.
#
# For each pad that breaks one of the manual's gap rules at its short edges,
# this script finds the least growth in y, 3 nm in all, up to 4 nm, that
# leaves the pad with no fault of those rules against the metal around it,
# and whose added metal stays out of the router's end-of-line keep-out in
# front of every wire end near it (the sign-off's routing check holds the
# technology LEF's rules),
# and writes one line per pad: "OLD xlo ylo xhi yhi NEW xlo ylo xhi yhi" in
# nm. A pad that no growth clears is written as "KEEP xlo ylo xhi yhi" and
# left as it is; the layout rule check then counts it.

import pya

M3 = 30
DATATYPES = (0, 251)
REACH_NM = 31
CORNER_NM = 20
GROWTHS = [(1, 2), (2, 1), (0, 3), (3, 0), (2, 2), (1, 3), (3, 1), (0, 4), (4, 0)]


def need_nm(short, long):
    """The manual's gap between two facing edges of M1 to M3, from their lengths."""
    if short > 36:
        return 18
    if long > 36:
        return 25
    if short >= 24:
        return 27
    return 31


def on_outline(edge, box):
    """Whether the edge lies on a side of the box."""
    span = edge.bbox()
    if not box.contains(span.p1) or not box.contains(span.p2):
        return False
    if span.height() == 0:
        return span.bottom in (box.bottom, box.top)
    return span.width() == 0 and span.left in (box.left, box.right)


def faults_at(region, box, dbu):
    """Gap faults of the merged region that have an edge on the box's outline."""
    found = 0
    for pair in region.space_check(int(round(REACH_NM / 1000.0 / dbu)), True, pya.Region.Projection).each():
        short, long = sorted((pair.first.length() * dbu * 1000, pair.second.length() * dbu * 1000))
        if pair.distance() * dbu * 1000 < need_nm(short, long) - 1e-6:
            if on_outline(pair.first, box) or on_outline(pair.second, box):
                found += 1
    for pair in region.space_check(int(round(CORNER_NM / 1000.0 / dbu)), True, pya.Region.Euclidian).each():
        first, second = pair.first.bbox(), pair.second.bbox()
        overlap_x = first.right > second.left and second.right > first.left
        overlap_y = first.top > second.bottom and second.top > first.bottom
        if not overlap_x and not overlap_y and (on_outline(pair.first, box) or on_outline(pair.second, box)):
            found += 1
    return found


def keepouts(region, unit):
    """The router's end-of-line keep-out boxes in front of each end shorter than
    25 nm, 31 nm deep and 12.5 nm wider than the end on each side (the
    technology LEF's LEF58_EOLKEEPOUT of M3, taken over the end's whole width)."""
    boxes = pya.Region()
    for edge in region.edges().each():
        if edge.length() >= 25 * unit:
            continue
        dx, dy = edge.dx(), edge.dy()
        length = float(edge.length())
        ux, uy = dx / length, dy / length
        # merged polygons run clockwise, so that the outside lies left
        nx, ny = -uy, ux
        side, depth = 12.5 * unit, 31 * unit
        points = [
            (edge.p1.x - ux * side, edge.p1.y - uy * side),
            (edge.p2.x + ux * side, edge.p2.y + uy * side),
            (edge.p2.x + ux * side + nx * depth, edge.p2.y + uy * side + ny * depth),
            (edge.p1.x - ux * side + nx * depth, edge.p1.y - uy * side + ny * depth),
        ]
        xs, ys = [int(round(x)) for x, _ in points], [int(round(y)) for _, y in points]
        boxes.insert(pya.Box(min(xs), min(ys), max(xs), max(ys)))
    return boxes


def main():
    layout = pya.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError("the GDS has no cell " + top)
    dbu = layout.dbu
    unit = int(round(0.001 / dbu))  # database units in a nm
    metal = pya.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(M3, datatype)
        if index is not None:
            metal.insert(pya.Region(cell.begin_shapes_rec(index)))
    metal.merge()

    # pads: lone rectangles wider than 36 nm and at most 36 nm tall, found
    # by either end
    pads, ends = {}, {}
    for polygon in metal.each():
        box = polygon.bbox()
        if polygon.is_box() and box.height() <= 36 * unit and box.width() > 36 * unit:
            key = (box.left, box.bottom, box.right, box.top)
            pads[key] = box
            ends[(box.left, box.bottom, box.top)] = key
            ends[(box.right, box.bottom, box.top)] = key

    # pads with a gap fault at an end
    faulty = set()
    for pair in metal.space_check(REACH_NM * unit, True, pya.Region.Projection).each():
        short, long = sorted((pair.first.length() / unit, pair.second.length() / unit))
        if pair.distance() / unit >= need_nm(short, long) - 1e-6:
            continue
        for edge in (pair.first, pair.second):
            box = edge.bbox()
            if box.width() == 0 and (box.left, box.bottom, box.top) in ends:
                faulty.add(ends[(box.left, box.bottom, box.top)])
    lines, kept = [], 0
    margin = 200 * unit
    for key in sorted(faulty):
        pad = pads[key]
        window = pad.enlarged(margin, margin)
        around = (metal & pya.Region(window)).not_interacting(pya.Region(pad))
        keepout = keepouts(around, unit)
        chosen = None
        for below, above in GROWTHS:
            grown = pya.Box(pad.left, pad.bottom - below * unit, pad.right, pad.top + above * unit)
            region = (around + pya.Region(grown)).merged()
            added = pya.Region(grown) - pya.Region(pad)
            if faults_at(region, grown, dbu) == 0 and (added & keepout).is_empty():
                chosen = grown
                break
        old = " ".join(str(value // unit) for value in key)
        if chosen is None:
            lines.append("KEEP " + old)
            kept += 1
        else:
            lines.append("OLD %s NEW %d %d %d %d" % (old, chosen.left // unit, chosen.bottom // unit,
                                                     chosen.right // unit, chosen.top // unit))
    with open(out, "w") as stream:
        stream.write("".join(line + "\n" for line in lines))
    print("pad_spacing: %d pads, %d with a gap fault at an end, %d grown, %d that no growth clears"
          % (len(pads), len(faulty), len(faulty) - kept, kept))


main()
