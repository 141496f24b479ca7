#!/usr/bin/env python3
"""TopMetal2 spacing beside wide lines (rule TM2.bR) on a GDS.

usage: check_tm2_wide_space.py GDS TOPCELL

Rule TM2.bR of the SG13G2 design rules (section 5.25, TopMetal2, a
recommended rule): the space of TopMetal2 lines is at least 5.0 um where at
least one line is wider than 5.0 um and the parallel run is more than 50.0 um.
The sign-off command's DRC run does not report it, and the kit's KLayout deck
reports no marker between two wide lines that are each drawn as one shape
(tests/cases/tm2_spacing.py writes such a layout), so this check measures it
on its own:

  1. all TopMetal2 drawing shapes (134/0) of the flattened layout, merged;
  2. the wide parts: the merged shapes opened by 2.5 um (sized down and up
     again), which keeps only what is wider than 5.0 um;
  3. space and notch pairs of the merged shapes under 5.0 um whose projection
     is more than 50.0 um;
  4. a pair is a miss when either of its edges runs along a wide part.

Inductor regions, which the rule leaves out, are not left out here: the chip
has none. Each miss is printed with the centre of its pair, as
zamora:drc:rule/TM2.bR. A missing layout, top cell or TopMetal2 layer fails.
"""
import sys
import klayout.db as kdb

LAYER = (134, 0)          # TopMetal2 drawing
SPACE_UM = 5.0            # TM2.bR
WIDE_UM = 5.0             # TM2.bR_w: lines wider than this
RUN_UM = 50.0             # TM2.bR_cr: parallel run more than this


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    gds, topname = argv[1:]
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except Exception as err:  # a layout that cannot be read is a failure
        print(f"FAIL: cannot read {gds}: {err}")
        return 1
    top = layout.cell(topname)
    if top is None:
        print(f"FAIL: no top cell {topname} in {gds}")
        return 1
    index = layout.find_layer(*LAYER)
    if index is None:
        print(f"FAIL: no TopMetal2 layer {LAYER[0]}/{LAYER[1]} in {gds}")
        return 1
    dbu = layout.dbu
    units = lambda um: int(round(um / dbu))

    metal = kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"FAIL: no TopMetal2 shapes under {topname}")
        return 1
    half = units(WIDE_UM / 2)
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()

    pairs = metal.space_check(units(SPACE_UM), False, kdb.Metrics.Euclidian, None,
                              units(RUN_UM) + 1, None)
    misses = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            if not (kdb.Edges([edge]) & wide_edges).is_empty():
                misses.append(pair)
                break
    print(f"TopMetal2: {metal.count()} merged shapes, {wide.count()} wide parts, "
          f"{pairs.count()} pairs under {SPACE_UM} um over more than {RUN_UM} um")
    for pair in misses:
        box = pair.bbox()
        cx = (box.left + box.right) / 2 * dbu
        cy = (box.bottom + box.top) / 2 * dbu
        print(f"zamora:drc:rule/TM2.bR: space {pair.distance() * dbu:.3f} um at "
              f"({cx:.2f}, {cy:.2f}) in {topname}")
    print(("FAIL" if misses else "PASS") + f": TM2.bR, {len(misses)} miss(es) in {gds}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
