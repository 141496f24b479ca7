route-10: the core ring's TopMetal2 segments 5 um apart
========================================================

route-10 is route-9 fix-5's files with one change to the supply grid
(flow/scripts/pdn.tcl), built from an empty build folder through every stage
to the fix stage, the final stage and sign-off.

TM2.bR on the core ring
-----------------------

The ring's north and south segments are on TopMetal2, 10 um wide, and run
the full core width side by side. In release 1.4 they stood 2 um apart: that
keeps TM2.b (2.0 um) but breaks TM2.bR, the kit's recommended rule that
TopMetal2 lines keep 5.0 um beside a line wider than 5.0 um over a parallel
run of more than 50 um (SG13G2 design rules, section 5.25, TopMetal2). The
sign-off command's DRC run does not report it.

The ring's TopMetal2 spacing is now 5 um, so the ring takes 4 + 10 + 5 + 10 =
29 um of the 30 um between the core and the pads' inner edge on the north and
south sides. The pads keep their TopMetal2 47.5 um back from that edge. The
east and west segments are on TopMetal1, which has no such rule, and keep
their 2 um.

tests/check_tm2_wide_space.py measures the rule on a GDS: every TopMetal2
drawing shape, merged, its parts wider than 5.0 um (opened by 2.5 um), and
every space or notch under 5.0 um with a projection over 50 um that runs
along a wide part. ``make own-checks`` runs it on the final GDS, and
``make own-check-cases`` on the layouts that tests/cases/tm2_spacing.py
writes: two bad ones (10 um lines 2 um apart over 60 um, as one shape each
and as two overlapping shapes each), which it fails, and three good ones
(5 um apart; 5.0 um wide; a 50 um run), which it passes.

The floorplan's supply grid was drawn once with release 1.4's grid script,
on route-10's tap-cell database, and taken once from route-10's floorplan,
each in an openroad session outside the flow; the grid's TopMetal2 wires (no
vias, no pad shapes) were written to a GDS of their own, and the check read:

=================== ================================================ =======
grid script         TM2.bR misses                                    result
=================== ================================================ =======
release 1.4         2: space 2.000 um at (1211.76, 336.54) and       FAIL
                    (1211.76, 2759.28)
route-10            none                                             PASS
=================== ================================================ =======

The kit's KLayout deck (run_drc.py with its topmetal2 table, recommended
rules on) reports no TM2.bR marker on either bad layout of tests/cases: its
rule compares the drawn shapes with their own wide parts, and reports nothing
between two lines that are both wide. It was therefore not used for this
check.

Supply feed
-----------

The same openroad session found where the ring takes its current. The
supply pads sit on the north and south edges and feed the pad ring's own
supply rails. The grid generator's ``-connect_to_pads`` draws TopMetal2
straps from the east and west pads' TopMetal1 rails to the ring's TopMetal1
segments, with a via stack at each end, and these feed the ring. On the
north and south sides the straps that it draws from the pads stop 2 um short
of the ring's TopMetal2 segments and join nothing (release 1.4 had the same
2 um gap on both sides). With the segments 5 um apart it draws no strap on
the north side at all; on the south side the straps are as before, 2 um
short. ``check_power_grid`` in the same session finds every shape of VDD and
of VSS connected. The plan (doc/plan.rst, Power grid) had the current enter on
the north and south edges; the grid as drawn does not, and this was not
changed here.
