#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)      # drawing layer, as in the kit's layer map
WIDE_UM = 5.0             # a line counts as wide above this width
RUN_UM = 50.0             # parallel run beyond which the rule applies
SPACE_UM = 5.0            # least space then


def fail(text):
    print(f"TM2 FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Spacing of wide TopMetal2 lines (the kit's rule TM2.bR) on a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--cell", help="top cell (default: the only top cell)")
    parser.add_argument("--show", type=int, default=10, help="violations to list")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} cannot be read: {error}")
    if args.cell:
        top = layout.cell(args.cell)
        if top is None:
            fail(f"{args.gds} has no cell {args.cell}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells; name one with --cell")
        top = tops[0]

    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        fail(f"{args.gds} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(f"{top.name} has no TopMetal2 shape")

    # WIDE PARTS
    # Shrinking by half the width and growing back leaves only what is wider,
    # as the kit's deck derives it.
    dbu = layout.dbu
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)

    # SPACING
    # Every TopMetal2 edge against the wide parts, counted only where the two
    # edges project onto each other for more than the run length. Shielding is
    # off, since a wide line's own edge in the metal would otherwise shield it
    # from the next wide line, and two wide straps would never be compared.
    pairs = metal.separation_check(
        wide, round(SPACE_UM / dbu), False, db.Metrics.Euclidian, None,
        round(RUN_UM / dbu) + 1, None, False)
    markers = {}
    for pair in pairs.each():
        markers.setdefault(str(pair.bbox()), pair)
    markers = sorted(markers.values(), key=lambda pair: pair.distance())

    print(f"TM2 {top.name}: {metal.count()} TopMetal2 shapes, {metal.area() * dbu * dbu:.0f} um2, "
          f"{wide.count()} wide parts (over {WIDE_UM:g} um)")
    rule = f"space at least {SPACE_UM:g} um beside lines over {WIDE_UM:g} um wide for runs over {RUN_UM:g} um"
    if not markers:
        print(f"TM2 PASS {top.name}: {rule}, no violation")
        return
    print(f"TM2 FAIL {top.name}: {rule}, {len(markers)} violations, closest {markers[0].distance() * dbu:.3f} um")
    for pair in markers[:args.show]:
        box = pair.bbox()
        print(f"  {pair.distance() * dbu:.3f} um over a {max(box.width(), box.height()) * dbu:.1f} um run at "
              f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    sys.exit(1)


if __name__ == "__main__":
    main()
