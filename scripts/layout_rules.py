"""Whole-die layout rules that sign-off's deck does not measure, on the streamed GDS.

Run as: klayout -b -rd gds=FILE -rd top=CELL -rd report=FILE -r scripts/layout_rules.py

Two groups of rules of the ASAP7 design rule manual, measured over the whole die:

- cuts: each V1 to V8 cut lies inside the metal below and the metal above it (V1.AUX.1 to V8.AUX.1). Sign-off's
  deck has these rules but reads a large die in windows only.
- gaps at short edges: the spacing rules whose value depends on the lengths of the two facing edges, where the
  deck's coding drops the marker whenever it touches an edge of another length class, so that a gap at a line end
  is not seen. M1 to M3 (the manual's M1-M3 rules, which apply to M2 and M3 as well): tip to side 25 nm (S.2, one
  edge up to 36 nm, the other longer), tip to tip 27 nm (S.3, both edges 24 to 36 nm) and 31 nm (S.4 and S.5, both
  edges up to 36 nm, one under 24 nm). M8 and M9 (the M8-M9 rules, which apply to M9 as well): 43 nm (S.2, one
  edge under 80 nm, the other 80 nm or more) and 46 nm (S.3, both edges under 80 nm). Gaps are measured between
  facing edges whose projections overlap (the manual's figures), within one shape or between two.

A gap counts against the layout where one of its edges is drawn by the design (wires, vias and supply straps); a
gap with both edges inside the kit's standard cells is the kit's own drawing and is listed apart, not counted. The
SRAMs and the PHY are black boxes with no metal in the GDS, so gaps to their pins are not measured here.

Exit status 1 when a counted finding exists or when the GDS cannot be read; the report lists each rule's count and
its first places.
"""

import sys

import pya

LAYERS = {f"M{n}": (19 if n == 1 else 10 * n, 0) for n in range(1, 10)}
CUTS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0), "V7": (75, 0),
        "V8": (85, 0)}
PLACES = 20


def short_edge_rules(layer):
    """(rule, shortest allowed gap in nm, test on the two edge lengths in nm) for a metal layer"""
    if layer in ("M1", "M2", "M3"):
        def tip(length):
            return length <= 36
        return [
            ("S.2", 25, lambda a, b: tip(a) != tip(b)),
            ("S.3", 27, lambda a, b: 24 <= a <= 36 and 24 <= b <= 36),
            ("S.4", 31, lambda a, b: a < 24 and b < 24),
            ("S.5", 31, lambda a, b: (a < 24 and 24 <= b <= 36) or (b < 24 and 24 <= a <= 36)),
        ]
    if layer in ("M8", "M9"):
        return [
            ("S.2", 43, lambda a, b: (a < 80) != (b < 80)),
            ("S.3", 46, lambda a, b: a < 80 and b < 80),
        ]
    return []


def regions(layout, top, layer_info):
    """Merged metal of the whole die, of the kit's cells alone and of the vias alone, on one layer"""
    index = layout.find_layer(*layer_info)
    if index is None:
        return pya.Region(), pya.Region(), pya.Region()
    whole = pya.Region(top.begin_shapes_rec(index))
    whole.merge()
    # Vias are cells of their own in the GDS; every other cell under the top is a standard cell or a macro.
    cells = [child for child in top.each_child_cell()
             if not layout.cell(child).name.upper().startswith("VIA")]
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_all_cells()
    iterator.select_cells(cells)
    kit = pya.Region(iterator)
    kit.merge()
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_all_cells()
    iterator.select_cells([child for child in top.each_child_cell() if child not in cells])
    vias = pya.Region(iterator)
    return whole, kit, vias


def gaps(region, rules, dbu):
    """Facing edge pairs that break a rule: {(rule, x0, y0, x1, y1): (gap nm, edge lengths nm)}"""
    found = {}
    if region.is_empty() or not rules:
        return found
    widest = max(value for _, value, _ in rules)
    pairs = region.space_check(int(round(widest / 1000.0 / dbu)), True, pya.Region.Projection)
    for pair in pairs.each():
        a = pair.first.length() * dbu * 1000.0
        b = pair.second.length() * dbu * 1000.0
        gap = pair.distance() * dbu * 1000.0
        for rule, value, applies in rules:
            if applies(a, b) and gap < value - 1e-6:
                # The place is the middle of the stretch where the two edges face each other.
                first, second = pair.first.bbox(), pair.second.bbox()
                left, right = max(first.left, second.left), min(first.right, second.right)
                bottom, top = max(first.bottom, second.bottom), min(first.top, second.top)
                box = pair.bbox()
                x = (left + right) / 2 if left <= right else box.center().x
                y = (bottom + top) / 2 if bottom <= top else box.center().y
                key = (rule, x, y, box.left, box.bottom, box.right, box.top)
                found[key] = (gap, a, b)
    return found


def fail(message):
    """KLayout exits with status 0 on sys.exit(text), so a message is printed and the status given as a number."""
    print(message, file=sys.stderr)
    sys.exit(1)


def main():
    lines = []
    failed = False
    layout = pya.Layout()
    try:
        layout.read(gds)
    except Exception as error:  # the report says what failed to read
        fail(f"{gds}: cannot be read: {error}")
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds}: no top cell {top}")
    dbu = layout.dbu
    lines.append(f"# Whole-die layout rules on {gds}, cell {top}, written by scripts/layout_rules.py")
    metal = {}
    kit = {}
    vias = {}
    for layer, info in LAYERS.items():
        metal[layer], kit[layer], vias[layer] = regions(layout, cell, info)
    if metal["M1"].is_empty() or metal["M2"].is_empty():
        fail(f"{gds}: no M1 or M2 shapes; not a layout of this design")

    # CUTS INSIDE BOTH METALS
    total_cuts = 0
    for number in range(1, 9):
        cut_layer = f"V{number}"
        index = layout.find_layer(*CUTS[cut_layer])
        cuts = pya.Region(cell.begin_shapes_rec(index)) if index is not None else pya.Region()
        below = metal[f"M{number}"]
        above = metal[f"M{number + 1}"]
        outside = (cuts - below) + (cuts - above)
        outside.merge()
        count = outside.count()
        total_cuts += cuts.count()
        lines.append(f"{cut_layer}.AUX.1 cuts {cuts.count()} outside metal {count}")
        for polygon in outside.each():
            box = polygon.bbox()
            lines.append(f"    at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um")
        failed |= count > 0
    if total_cuts == 0:
        fail(f"{gds}: no cuts on V1 to V8")

    # GAPS AT SHORT EDGES
    for layer in LAYERS:
        rules = short_edge_rules(layer)
        if not rules:
            continue
        found = gaps(metal[layer], rules, dbu)
        kit_found = gaps(kit[layer], rules, dbu)
        for rule, _, _ in rules:
            own = sorted((key, value) for key, value in found.items() if key[0] == rule and key not in kit_found)
            kit_only = sum(1 for key in found if key[0] == rule and key in kit_found)
            # A gap whose marker touches the metal of a via cell lies at a via's landing.
            markers = pya.Region()
            markers.merged_semantics = False
            for key, _ in own:
                markers.insert(pya.Box(*key[3:]).enlarged(1, 1))
            at_vias = markers.interacting(vias[layer]).count() if own else 0
            kit_cells = markers.interacting(kit[layer]).count() if own else 0
            # A gap within 2 nm of one that the kit's cells break alone is that gap, narrowed by the design's metal.
            kit_markers = pya.Region()
            for key in kit_found:
                if key[0] == rule:
                    kit_markers.insert(pya.Box(*key[3:]).enlarged(int(round(0.002 / dbu)), int(round(0.002 / dbu))))
            narrowed = markers.interacting(kit_markers).count() if own and kit_found else 0
            lines.append(f"{layer}.{rule} gaps {len(own)} (at a via's landing {at_vias}, touching the kit's cells "
                         f"{kit_cells}, narrowing a gap that the kit's cells break alone {narrowed}; "
                         f"inside the kit's cells alone, not counted: {kit_only})")
            for key, (gap, a, b) in own:
                lines.append(f"    at ({key[1] * dbu:.3f}, {key[2] * dbu:.3f}) um: "
                             f"{gap:.1f} nm between edges of {a:.0f} and {b:.0f} nm")
            failed |= len(own) > 0

    lines.append("FAIL" if failed else "PASS: no cut outside its metal and no gap at a short edge")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    # The report holds every place, the log the first ones of each rule.
    places = 0
    for line in lines:
        if not line.startswith("    at"):
            if places > PLACES:
                print(f"    and {places - PLACES} more places in {report}")
            places = 0
            print(line)
            continue
        places += 1
        if places <= PLACES:
            print(line)
    if failed:
        sys.exit(1)


main()
