#!/usr/bin/env python3
"""Writes the test layouts of the TM2.bR check (tests/check_tm2_wide_space.py).

usage: tm2_spacing.py OUT_DIR

Each layout has top cell tm2_case and two TopMetal2 lines side by side.
  tm2_wide_2um_bad.gds    10 um wide, 60 um run, 2 um apart: keeps TM2.b
                          (2.0 um) but breaks TM2.bR (5.0 um beside a line
                          wider than 5.0 um over more than 50 um).
  tm2_pieces_2um_bad.gds  the same, each line drawn as two overlapping boxes.
  tm2_wide_5um_good.gds   10 um wide, 60 um run, 5 um apart, as the core
                          ring's TopMetal2 segments are.
  tm2_narrow_2um_good.gds 5.0 um wide, 60 um run, 2 um apart: not wider than
                          5.0 um, so TM2.b alone applies.
  tm2_short_2um_good.gds  10 um wide, 2 um apart, 50 um run: not more than 50 um.
The kit's KLayout deck reports no TM2.bR marker on tm2_wide_2um_bad.gds nor on
tm2_pieces_2um_bad.gds (read with its topmetal2 table, recommended rules on).
"""
import sys
import pathlib
import klayout.db as kdb

TOPMETAL2 = (134, 0)


def write(path, width, gap, run, pieces=False):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(*TOPMETAL2)
    um = lambda v: int(round(v / layout.dbu))
    spans = [(0.0, run * 0.6), (run * 0.4, run)] if pieces else [(0.0, run)]
    for y0 in (0.0, width + gap):
        for x0, x1 in spans:
            top.shapes(layer).insert(kdb.Box(um(x0), um(y0), um(x1), um(y0 + width)))
    layout.write(str(path))


out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
write(out / "tm2_wide_2um_bad.gds", 10.0, 2.0, 60.0)
write(out / "tm2_pieces_2um_bad.gds", 10.0, 2.0, 60.0, pieces=True)
write(out / "tm2_wide_5um_good.gds", 10.0, 5.0, 60.0)
write(out / "tm2_narrow_2um_good.gds", 5.0, 2.0, 60.0)
write(out / "tm2_short_2um_good.gds", 10.0, 2.0, 50.0)
