"""Moves V1 vias whose M1 landing, standing out of a standard cell's pin, makes a gap at a short edge.

Run inside OpenROAD's Python on the ECO's routed database, with FLOW_DIR set:
    openroad -no_init -python -exit flow/pin_vias.py
PIN_VIAS_FROM and PIN_VIAS_TO name the databases read and written (13_eco, in place, by default).

The router puts a V1 onto a pin where an M2 track crosses it. On an 18 nm bar of a pin that runs along the M2
tracks, the track lies 9 nm off the bar's middle, so the via's 22 nm landing stands 11 nm out of the bar. Where it
stands into the notch of an L- or C-shaped pin, it cuts the bar's edge into a piece of 36 nm or less, which then
faces the cell's other M1 closer than the design rule manual's spacing at short edges (M1.S.2, tip to side 25 nm;
M1.S.3 to S.5, tip to tip 27 and 31 nm), which the technology LEF does not give the router.

For each V1 landing on a pin, the script measures these rules on the cells' LEF M1 (pins and obstructions), the
other nets' V1 landings and wires and the supply nets' M1 near the landing, with and without it. A landing that
adds a gap is moved to the nearest place where its M1 lies inside one rectangle of the pin: along its M2 track
first, with an M2 segment from the old place to the new one; else onto one of the two tracks above or below,
where the net's M3 at a V2 of the net on the old track (at the old place, or joined to it by the net's M2) is
lengthened to the new track, a new V2 is put there and an M2 segment joins it to the via. A move is made only
where:
- the net's wire draws the via in a path of its own (the detailed router's form) and draws no other M1 there;
- the new metal touches no metal of another net, nor the cell's M1 other than the pin;
- the new metal adds no pair of edges on M1, M2 or M3 that breaks the manual's spacing (18 nm, the short-edge
  rules above, and 20 nm corner to corner), measured the same way on all nets' metal and the supply nets' metal
  near it;
- no other V1 or V2 cut stands within 18 nm of the new cut where their projections overlap (the manual's V1.S.1
  and V2.S.1 for aligned cuts), nor within 27 nm corner to corner. The new via's metal runs 5 nm or more past its
  cut along the track, which makes the corner rule V1.S.2 (23 nm, both cuts with such an end cap) or V1.S.4
  (27 nm, one without), and the same for V2; V1.S.3 (30 nm) is for two cuts without. The old place of such a via
  stands 28.5 nm corner to corner from a cut of the supply rail beside it, as do the router's vias on that track.
A landing that adds a gap and cannot be moved so is listed and left; the layout-rules check on the GDS then fails.

The whole-die check of the streamed GDS (scripts/layout_rules.py) is the judge of the result; this script reads
the LEF views, which draw the kit's cells more coarsely than their GDS.

Report: FLOW_DIR/13_eco_pin_vias.txt lists every moved via and every landing left, with the reason.
"""

import collections
import os
import sys

import klayout.db as kdb
import odb

FLOW_DIR = os.environ["FLOW_DIR"]
SOURCE = os.environ.get("PIN_VIAS_FROM", "13_eco")
TARGET = os.environ.get("PIN_VIAS_TO", "13_eco")
GRID = 1000  # index bucket, in database units (1 nm)
WINDOW = 60  # nm around a landing in which the short-edge gaps are compared
CUT_ALIGNED = 18  # nm between cuts whose projections overlap (V1.S.1 and V2.S.1, aligned on one or two tracks)
CUT_CORNER = 27  # nm corner to corner between cuts that are not aligned (V1.S.1, S.2 and S.4: 27, 23, 27 nm)
M2_ALONG = 40  # nm along the track around the new M2 in which M2 gaps are compared
M2_ACROSS = 40  # nm across the track

D = odb.dbWireDecoder


# WIRE CODEC
# The decoder and the encoder of OpenROAD's database, so that a wire is written again op for op; a round trip of
# every routed net of the twelfth full run gave the same bytes.
def decode(wire):
    """The wire's op stream as a list, with each point's and via's junction id"""
    d = D()
    d.begin(wire)
    ops = []
    while True:
        op = d.next()
        if op == D.END_DECODE:
            return ops
        if op == D.PATH:
            ops.append(["PATH", d.getLayer(), d.getWireType()])
        elif op == D.JUNCTION:
            ops.append(["JUNCTION", d.getJunctionValue(), d.getLayer(), d.getWireType()])
        elif op == D.SHORT:
            ops.append(["SHORT", d.getJunctionValue(), d.getLayer(), d.getWireType()])
        elif op == D.VWIRE:
            ops.append(["VWIRE", d.getJunctionValue(), d.getLayer(), d.getWireType()])
        elif op == D.RULE:
            ops.append(["RULE", d.getRule()])
        elif op == D.POINT:
            x, y = d.getPoint()[:2]
            ops.append(["POINT", x, y, d.getJunctionId()])
        elif op == D.POINT_EXT:
            p = d.getPoint_ext()
            ops.append(["POINT_EXT", p[0], p[1], p[2], d.getJunctionId()])
        elif op == D.TECH_VIA:
            ops.append(["TECH_VIA", d.getTechVia(), d.getJunctionId()])
        elif op == D.VIA:
            ops.append(["VIA", d.getVia(), d.getJunctionId()])
        elif op == D.RECT:
            # The binding cannot return the rectangle; its four offsets follow the op in the wire's data.
            jid = d.getJunctionId()
            ops.append(["RECT"] + [wire.getData(jid + k) for k in range(4)])
        elif op == D.ITERM:
            ops.append(["ITERM", d.getITerm()])
        elif op == D.BTERM:
            ops.append(["BTERM", d.getBTerm()])
        else:
            raise ValueError(f"unknown wire op {op}")


def encode(wire, ops):
    """Writes the op stream into the wire, which loses its old content"""
    e = odb.dbWireEncoder()
    e.begin(wire)
    ids = {}
    for i, op in enumerate(ops):
        kind = op[0]
        rule = ops[i + 1][1] if i + 1 < len(ops) and ops[i + 1][0] == "RULE" else None
        extra = [rule] if rule else []
        if kind == "PATH":
            e.newPath(op[1], op[2], *extra)
        elif kind == "JUNCTION":
            e.newPath(ids[op[1]], op[3], *extra)
        elif kind == "SHORT":
            e.newPathShort(ids[op[1]], op[2], op[3], *extra)
        elif kind == "VWIRE":
            e.newPathVirtualWire(ids[op[1]], op[2], op[3], *extra)
        elif kind == "POINT":
            ids[op[3]] = e.addPoint(op[1], op[2])
        elif kind == "POINT_EXT":
            ids[op[4]] = e.addPoint(op[1], op[2], op[3])
        elif kind == "TECH_VIA":
            ids[op[2]] = e.addTechVia(op[1])
        elif kind == "VIA":
            ids[op[2]] = e.addVia(op[1])
        elif kind == "RECT":
            e.addRect(op[1], op[2], op[3], op[4])
        elif kind == "ITERM":
            e.addITerm(op[1])
        elif kind == "BTERM":
            e.addBTerm(op[1])
    e.end()


def raw(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


# GEOMETRY
def via_boxes(via, layer):
    return [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in via.getBoxes() if b.getTechLayer() == layer]


def shift(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def enlarge(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def too_close(a, b):
    """Whether two V1 cuts stand closer than CUT_ALIGNED where their projections overlap, or CUT_CORNER apart"""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    if dx == 0 or dy == 0:
        return max(dx, dy) < CUT_ALIGNED
    return dx * dx + dy * dy < CUT_CORNER * CUT_CORNER


def covered(box, rects):
    """Whether the box lies inside the union of the rectangles"""
    region = kdb.Region()
    for r in rects:
        region.insert(kdb.Box(*r))
    return (kdb.Region(kdb.Box(*box)) - region).is_empty()


class Index:
    """Boxes in buckets of GRID, each with an owner"""
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, box, owner):
        for gx in range(box[0] // GRID, box[2] // GRID + 1):
            for gy in range(box[1] // GRID, box[3] // GRID + 1):
                self.buckets[gx, gy].append((box, owner))

    def query(self, box):
        seen = set()
        for gx in range(box[0] // GRID, box[2] // GRID + 1):
            for gy in range(box[1] // GRID, box[3] // GRID + 1):
                for item in self.buckets.get((gx, gy), ()):
                    if id(item) not in seen and touches(item[0], box):
                        seen.add(id(item))
                        yield item


def transform(inst):
    """Maps a master's coordinates into the block's, for the orientations of rows"""
    bbox = inst.getBBox()
    x0, y0, x1, y1 = bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()
    orient = inst.getOrient()

    def apply(box):
        if orient == "R0":
            return (x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3])
        if orient == "MX":
            return (x0 + box[0], y1 - box[3], x0 + box[2], y1 - box[1])
        if orient == "MY":
            return (x1 - box[2], y0 + box[1], x1 - box[0], y0 + box[3])
        if orient == "R180":
            return (x1 - box[2], y1 - box[3], x1 - box[0], y1 - box[1])
        raise ValueError(f"{inst.getName()}: orientation {orient}")
    return apply


# SPACING ON M1 AND M2 (the design rule manual's M1.S.1 to S.5, which apply to M2 as well; S.2 to S.5 as
# scripts/layout_rules.py measures them)
CORNER = 20


def tip(length):
    return length <= 36


SHORT_EDGE_RULES = [
    (25, lambda a, b: tip(a) != tip(b)),
    (27, lambda a, b: 24 <= a <= 36 and 24 <= b <= 36),
    (31, lambda a, b: a < 24 and b < 24),
    (31, lambda a, b: (a < 24 and 24 <= b <= 36) or (b < 24 and 24 <= a <= 36)),
]
# A move is judged on these and on S.1 (18 nm) and S.6 (20 nm corner to corner) as well.
ALL_RULES = [(18, lambda a, b: True)] + SHORT_EDGE_RULES


def gap_pairs(boxes, window, rules):
    """The edge pairs inside the window that break one of the rules, as a set of marker boxes"""
    region = kdb.Region()
    for b in boxes:
        region.insert(kdb.Box(*b))
    region.merge()
    found = set()
    for pair in region.space_check(31, True, kdb.Region.Projection).each():
        a, b = pair.first.length(), pair.second.length()
        gap = pair.distance()
        box = pair.bbox()
        if not touches((box.left, box.bottom, box.right, box.top), window):
            continue
        if any(applies(a, b) and gap < value for value, applies in rules):
            found.add((box.left, box.bottom, box.right, box.top))
    if rules is not ALL_RULES:
        return found
    # Corner to corner (S.6, 20 nm): pairs whose edges do not face each other.
    for pair in region.space_check(CORNER, True, kdb.Region.Euclidian).each():
        first, second = pair.first.bbox(), pair.second.bbox()
        facing_x = max(first.left, second.left) < min(first.right, second.right)
        facing_y = max(first.bottom, second.bottom) < min(first.top, second.top)
        box = pair.bbox()
        if not facing_x and not facing_y and touches((box.left, box.bottom, box.right, box.top), window):
            found.add((box.left, box.bottom, box.right, box.top, "corner"))
    return found


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, f"{FLOW_DIR}/{SOURCE}.odb")
    block = db.getChip().getBlock()
    tech = db.getTech()
    m1, m2, m3 = tech.findLayer("M1"), tech.findLayer("M2"), tech.findLayer("M3")
    v1, v2 = tech.findLayer("V1"), tech.findLayer("V2")
    if block.getDbUnitsPerMicron() != 1000:
        sys.exit(f"database units {block.getDbUnitsPerMicron()} per um; the script counts in nanometres")
    layers = (m1, m2, m3, v1, v2)
    index = {layer.getName(): Index() for layer in layers}
    pitch = m2.getPitch()

    def add(layer, box, owner):
        if layer is not None and layer.getName() in index:
            index[layer.getName()].add(box, owner)

    # THE CELLS' M1 TO M3
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            shapes = []
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for g in mpin.getGeometry():
                        shapes.append((g.getTechLayer(), (g.xMin(), g.yMin(), g.xMax(), g.yMax()), mterm.getName()))
            for g in master.getObstructions():
                shapes.append((g.getTechLayer(), (g.xMin(), g.yMin(), g.xMax(), g.yMax()), None))
            masters[master.getName()] = shapes
        apply = transform(inst)
        for layer, box, term in masters[master.getName()]:
            add(layer, apply(box), ("cell", inst.getName(), term))

    # SUPPLY NETS
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    vx, vy = sbox.getViaXY()
                    for b in via.getBoxes():
                        add(b.getTechLayer(), (b.xMin() + vx, b.yMin() + vy, b.xMax() + vx, b.yMax() + vy),
                            ("supply", net.getName()))
                else:
                    add(sbox.getTechLayer(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()),
                        ("supply", net.getName()))

    # SIGNAL WIRES
    wires = {}
    landings = []
    m3_segments = collections.defaultdict(list)  # net name: vertical M3 segments (x, y low, y high)
    m2_segments = collections.defaultdict(list)  # net name: horizontal M2 segments (y, x low, x high)
    v2_places = collections.defaultdict(set)  # net name: places of the net's V2 cuts
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        ops = decode(net.getWire())
        wires[net.getName()] = ops
        layer = None
        width = {}
        x = y = None
        last = None
        for i, op in enumerate(ops):
            kind = op[0]
            owner = ("net", net.getName(), i)
            if kind in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
                layer = op[1] if kind == "PATH" else op[2]
                last = None
                width = {}
            elif kind == "RULE":
                # A non-default rule gives the path's layer its width.
                width[layer] = op[1].getWidth()
            elif kind in ("POINT", "POINT_EXT"):
                px, py = op[1], op[2]
                ext = op[3] if kind == "POINT_EXT" else None
                w = width.get(layer, layer.getWidth())
                if last is not None:
                    (lx, ly, lext) = last
                    e0 = w // 2 if lext is None else lext
                    e1 = w // 2 if ext is None else ext
                    if ly == py:
                        box = (min(lx, px) - (e0 if lx < px else e1), py - w // 2,
                               max(lx, px) + (e1 if lx < px else e0), py + w // 2)
                    else:
                        box = (px - w // 2, min(ly, py) - (e0 if ly < py else e1),
                               px + w // 2, max(ly, py) + (e1 if ly < py else e0))
                    add(layer, box, owner)
                    if layer == m3 and lx == px:
                        m3_segments[net.getName()].append((px, min(ly, py), max(ly, py)))
                    if layer == m2 and ly == py:
                        m2_segments[net.getName()].append((py, min(lx, px), max(lx, px)))
                last = (px, py, ext)
                x, y = px, py
            elif kind in ("TECH_VIA", "VIA"):
                via = op[1]
                for b in via.getBoxes():
                    add(b.getTechLayer(), shift((b.xMin(), b.yMin(), b.xMax(), b.yMax()), x, y), owner)
                if via_boxes(via, v1):
                    landings.append((net, i, x, y, via))
                if via_boxes(via, v2):
                    v2_places[net.getName()].add((x, y))
                # A via changes the layer of the path that it ends.
                top, bottom = via.getTopLayer(), via.getBottomLayer()
                layer = bottom if layer == top else top
                last = (x, y, None)
            elif kind == "RECT":
                add(layer, (x + op[1], y + op[2], x + op[3], y + op[4]), owner)

    def near(layer, box, margin, exclude=None):
        return [b for b, owner in index[layer.getName()].query(enlarge(box, margin, margin)) if owner != exclude]

    def adds_gap(layer, boxes, exclude=None, rules=ALL_RULES):
        """Whether the new boxes add a gap on a metal layer near them"""
        new = boxes[0]
        for b in boxes[1:]:
            new = (min(new[0], b[0]), min(new[1], b[1]), max(new[2], b[2]), max(new[3], b[3]))
        window = enlarge(new, WINDOW, WINDOW)
        old = near(layer, window, 100, exclude)
        return bool(gap_pairs(old + list(boxes), window, rules) - gap_pairs(old, window, rules))

    def short(layer, boxes, name, pin):
        """Metal of another net, or of the cell other than the pin, that the new boxes touch"""
        for b in boxes:
            for box, owner in index[layer.getName()].query(b):
                if not touches(box, b):
                    continue
                if owner[0] == "net" and owner[1] == name or owner[0] == "cell" and owner[1:] == pin:
                    continue
                return f"the new {layer.getName()} touches {owner[0]} {owner[1]}"
        return None

    def cut_clash(layer, cut, exclude=None):
        for box, owner in index[layer.getName()].query(enlarge(cut, CUT_CORNER, CUT_CORNER)):
            if owner != exclude and too_close(box, cut):
                return f"a {layer.getName()} cut of {owner[1]} at ({box[0] / 1000:.3f}, {box[1] / 1000:.3f}) um"
        return None

    # LANDINGS THAT ADD A GAP
    report = []
    moved = left = checked = outside = 0
    edited = {}
    via23 = tech.findVia("VIA23")
    for net, i, x, y, via in landings:
        name = net.getName()
        own = ("net", name, i)
        landing = shift(via_boxes(via, m1)[0], x, y)
        pin = None
        for iterm in net.getITerms():
            inst = iterm.getInst()
            bbox = inst.getBBox()
            if not (bbox.xMin() <= x <= bbox.xMax() and bbox.yMin() <= y <= bbox.yMax()):
                continue
            apply = transform(inst)
            rects = [apply(box) for layer, box, term in masters[inst.getMaster().getName()]
                     if layer == m1 and term == iterm.getMTerm().getName()]
            if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                pin = (iterm, rects)
                break
        if pin is None:
            continue
        checked += 1
        iterm, rects = pin
        if covered(landing, rects):
            continue
        outside += 1
        if not adds_gap(m1, [landing], own, SHORT_EDGE_RULES):
            continue
        place = f"{name} at ({x / 1000:.3f}, {y / 1000:.3f}) um on " \
                f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({iterm.getInst().getMaster().getName()})"

        # A path of its own: PATH, POINT at the via, the via; and no other M1 of the net there.
        ops = edited.get(name, wires[name])
        j = i - 1
        if not (j >= 1 and ops[j][0] == "POINT" and ops[j][1:3] == [x, y] and ops[j - 1][0] == "PATH"):
            report.append(f"left {place}: the via is not drawn in a path of its own")
            left += 1
            continue
        if [b for b, owner in index["M1"].query(landing) if owner[0] == "net" and owner[1] == name and owner != own]:
            report.append(f"left {place}: the net draws other M1 at the landing")
            left += 1
            continue

        # Places whose landing lies inside one pin rectangle: on the via's own M2 track first, then on the tracks
        # above and below it, nearest first. On another track the via is joined to the net's M3 at xm, where a V2
        # of the net stands on the old track, joined to the old place by the net's M2 (or at the old place itself).
        joins = sorted((abs(xm - x), xm) for xm, ym in v2_places[name] if ym == y
                       and any(s[0] == xm and s[1] <= y <= s[2] for s in m3_segments[name])
                       and (xm == x or any(s[0] == y and s[1] <= min(x, xm) and s[2] >= max(x, xm)
                                           for s in m2_segments[name])))
        half_w = (landing[2] - landing[0]) // 2
        lower, upper = y - landing[1], landing[3] - y
        choices = []
        for track in (0, -1, 1, -2, 2):
            ny = y + track * pitch
            for r in rects:
                if r[1] <= ny - lower and r[3] >= ny + upper and r[2] - r[0] >= 2 * half_w:
                    nx = min(max(x, r[0] + half_w), r[2] - half_w)
                    for distance, xm in ([(0, x)] if track == 0 else joins):
                        choices.append((abs(track), abs(nx - x), distance, nx, ny, xm))
        # Last, places on the via's own track between the old place and a place inside the pin, farthest first:
        # the landing then stands out of the pin less, and the gap test above judges what is left of it.
        for r in rects:
            if r[1] <= y - lower and r[3] >= y + upper and r[2] - r[0] >= 2 * half_w:
                inside = min(max(x, r[0] + half_w), r[2] - half_w)
                step = 1 if inside > x else -1
                for nx in range(inside - step, x, -step):
                    choices.append((3, -abs(nx - x), 0, nx, y, x))
        reasons = []
        done = False
        for _, _, _, nx, ny, xm in sorted(choices):
            where = f"({nx / 1000:.3f}, {ny / 1000:.3f})"
            new = {m1: [shift(via_boxes(via, m1)[0], nx, ny)], m2: [], m3: []}
            cuts = {v1: shift(via_boxes(via, v1)[0], nx, ny)}
            m2_box = via_boxes(via, m2)[0]
            new[m2].append((min(xm, nx) + m2_box[0], ny + m2_box[1], max(xm, nx) + m2_box[2], ny + m2_box[3]))
            added = [["PATH", m2, ops[j - 1][2]], ["POINT", xm, ny, ("new", i, 0)], ["POINT", nx, ny, ("new", i, 1)]]
            if not covered(new[m1][0], rects):
                where += " (landing partly out of the pin)"
            if ny != y:
                # Another track: the net's M3 at xm reaches the new track, through a new V2 at (xm, ny).
                where += f" joined at x {xm / 1000:.3f}"
                segments = [s for s in m3_segments[name] if s[0] == xm and s[1] <= y <= s[2]]
                cuts[v2] = shift(via_boxes(via23, v2)[0], xm, ny)
                new[m2].append(shift(via_boxes(via23, m2)[0], xm, ny))
                new[m3].append(shift(via_boxes(via23, m3)[0], xm, ny))
                added += [["PATH", m2, ops[j - 1][2]], ["POINT", xm, ny, ("new", i, 2)],
                          ["TECH_VIA", via23, ("new", i, 3)]]
                if not any(s[1] <= ny <= s[2] for s in segments):
                    w = m3.getWidth()
                    new[m3].append((xm - w // 2, min(y, ny) - w // 2, xm + w // 2, max(y, ny) + w // 2))
                    added += [["PATH", m3, ops[j - 1][2]], ["POINT", xm, y, ("new", i, 4)],
                              ["POINT", xm, ny, ("new", i, 5)]]
            failed = None
            pin_key = (iterm.getInst().getName(), iterm.getMTerm().getName())
            for layer in (m1, m2, m3):
                failed = failed or short(layer, new[layer], name, pin_key)
            if not failed and adds_gap(m1, new[m1], own):
                failed = "the landing adds an M1 gap"
            for layer, cut in cuts.items():
                failed = failed or (cut_clash(layer, cut, own) and f"{cut_clash(layer, cut, own)} too close")
            for layer in (m2, m3):
                if not failed and new[layer] and adds_gap(layer, new[layer]):
                    failed = f"the new {layer.getName()} adds a gap"
            if failed:
                reasons.append(f"{where}: {failed}")
                continue
            # The via moves, and the new wires join its old place to the new one.
            ops = list(ops)
            ops[j] = ["POINT", nx, ny, ops[j][3]]
            ops += added
            edited[name] = ops
            for layer, boxes in new.items():
                for box in boxes:
                    add(layer, box, own)
            for layer, cut in cuts.items():
                add(layer, cut, own)
            report.append(f"moved {place} to {where} um")
            moved += 1
            done = True
            break
        if not done:
            more = f"; and {len(reasons) - 4} more places" if len(reasons) > 4 else ""
            report.append(f"left {place}: " + ("; ".join(reasons[:4]) + more if reasons
                                                else "no pin rectangle holds the landing"))
            left += 1

    # NEW WIRES
    for name, ops in edited.items():
        wire = block.findNet(name).getWire()
        encode(wire, ops)
        check = decode(wire)
        if len(check) != len(ops):
            sys.exit(f"{name}: the written wire has {len(check)} ops, not {len(ops)}")
    odb.write_db(db, f"{FLOW_DIR}/{TARGET}.tmp.odb")
    os.replace(f"{FLOW_DIR}/{TARGET}.tmp.odb", f"{FLOW_DIR}/{TARGET}.odb")

    summary = (f"V1 landings on standard-cell pins: {checked}; standing out of the pin: {outside}; "
               f"adding a gap at a short edge: {moved + left}; moved: {moved}; left: {left}")
    with open(f"{FLOW_DIR}/13_eco_pin_vias.txt", "w") as handle:
        handle.write(f"# V1 landings moved into their pins on {SOURCE}.odb, written to {TARGET}.odb by "
                     f"flow/pin_vias.py\n# {summary}\n" + "\n".join(report) + "\n")
    print(summary)
    for line in report:
        if line.startswith("left"):
            print(line)


main()
