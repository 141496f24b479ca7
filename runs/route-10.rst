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

Flow
----

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` at commit 9ab0844, from an
empty build folder on 8 flow threads (CPUs 0 to 7). The stages took
(build/flow/stage_times.txt): synthesis 26 s, floorplan 13 s, global
placement 131 s, placement 30 s, tree 706 s, global route 382 s, detailed
route 2,592 s, the ECO stage's three passes 2,838 s, the fix stage 1,326 s
and the final stage 612 s.

The global route's repair ended at -2.740 ns on in_clav, as route-9's did.
The routed database is not route-9's: the ECO stage's passes read, at slow
in the functional mode, both corners in the ECO script's closing session on
its own extraction:

================================= ============== ============== ==============
Scene, WNS / TNS (ns)             after pass 1   after pass 2   after pass 3
================================= ============== ============== ==============
func slow, setup                  -0.568 / -2.9  -0.562 / -1.0  -0.562 / -0.8
func slow, hold                   +0.086         +0.086         +0.086
func fast, hold                   +0.041         +0.045         +0.044
shift slow, hold                  -0.042         +0.063         +0.064
shift fast, hold                  +0.041         +0.045         +0.044
================================= ============== ============== ==============

against route-9 ECO3's -0.575, -0.569 and -0.569 ns of setup (runs/route-9.rst).
The supply grid's change is on TopMetal1 and TopMetal2, above the signal
layers (Metal1 to Metal5), and where the routes part was not traced.

The fix stage applied every edit of eco_fix.tcl as in fix-5: in_clav's
register on its own clock mux, the antenna diode, the four delay cells, the
test_mode and eg_cell[344] buffers, the 326 BIST taps (45, 52, 65, 47, 69 and
48 on payloads 0 to 5), four buffers on payload 3's compare (read at
-0.179 ns before them) and the chain 1 head move. It routed with no
violation. Its closing session, both corners loaded, on its own extraction:

=========== ========== ========== ========== ==========
scene       setup WNS  setup TNS  hold WNS   hold TNS
=========== ========== ========== ========== ==========
func_slow   -0.173     -0.284     +0.070     0
func_fast   +2.684     0          +0.017     0
shift_slow  +11.341    0          +0.066     0
shift_fast  +18.103    0          +0.017     0
=========== ========== ========== ========== ==========

with 33 slew, 10 capacitance and 5 fanout violations. The worst setup
endpoints are payload 2's BIST compare (-0.17 ns, its tap
eco_fix_bist_tap134, an inv_1, among the path's cells) and the egress port's
prefetch[7] and prefetch[4] on clk_eg (-0.09 and -0.02 ns). fix-5's closing
session had read -0.091 ns and +0.032 ns of hold at fast.

tests/check_tm2_wide_space.py on the final GDS: 330 merged TopMetal2 shapes,
239 wide parts, no pair under 5.0 um over more than 50 um, PASS. The kit's
deck with its topmetal2 table reports no marker on it either (70 s).

The layout picture (runs/layout.png) is the fix stage's routed database.

Sign-off
--------

The sign-off command (signoff 1.6d, 14 threads, ``--record``) ran in the same
``make signoff``, on the fix stage's database finished and sealed, with
route-9 fix-5's pending list. Verdict: SIGNOFF FAIL zamora (not signed off):
26 passed; failed: electrical; open: routing, slack, clocks.

- slack: setup at slow misses by 0.1731 ns in the func and bist modes, on 3
  of 25,313 endpoints, 0.2838 ns in all: payload 2's BIST compare (from
  rdata[8] through the tap eco_fix_bist_tap134, an inv_1 that drives
  539.0 fF with 1.99 ns of delay, and then _35760_, a nor3 whose input sees
  3.624 ns of slew), the egress port's prefetch[7] (-0.0890 ns, from egress
  FIFO 1's head_slot[3]) and prefetch[4] (-0.0218 ns, from egress FIFO 0's
  head_slot[1]) on clk_eg. Setup at typical +1.620 ns and at fast
  +1.339 ns; hold +0.066 ns at slow (shift), +0.068 ns at typical and
  +0.017 ns at fast. in_clav passes: +0.232 ns of setup at slow, and
  +0.673 ns of hold against the SAR's 1.0 ns at fast.
- electrical: 15 of 31 items fail. At slow, 13 pins over their slew limit
  (worst _35760_/B 3.624 ns against 2.507 ns, the tap's output 3.368 ns) and
  10 drivers over 300 fF (the tap 539.0 fF, the inv_1 _21376_ 468.2 fF); at
  typical 8 drivers and at fast 5 over 300 fF; in each of the three modes.
  Slew passes at typical and fast, so the three pending rows for slew at
  typical failed as stale rows.
- clocks: port skew in shift mode 1.888 ns against 1.5 ns at slow (28 of
  7,797 port registers; slot_data[421] of egress FIFO 1's slot 1 at
  7.032 ns against a mean of 5.144 ns). Clock slew at most 105 ps.
- routing: the `tool:` row for top_layer, tried again, the same result.
- ir: 0.37% (4.41 mV) on VDD and 0.38% (4.57 mV) on VSS; power 68.8 mW.
- LVS 28 of 28 items (2,036 s into the run), DRC with density 3 of 3
  (2,755 s), faults 15 of 15 (2,026 s); lock, design, size, structure,
  placement, antenna, grid, equivalence, bench (17 of 17), crossings,
  parasitics, corners, coverage (99.8% lines, 99.8% branches), macros,
  constrained, sdc, exceptions, gate-level simulation (22 of 22), power,
  mutants (27 of 30 and 18 of 20), rtl and goals pass.

``make own-checks`` and ``make reports`` then ran and passed: no control
output unknown after reset; the scan shift through all six chains (1,298 to
1,301 stages) on the rewritten chain report, and failing on the stitching
report as it must (chains 0 and 1 one cycle off); no signal wire above
Metal5; supply current density at most 32.7% of a limit (a Metal1 rail on
VSS); TM2.bR with no miss. With all macros in BIST (estimate) the drop is
1.38% on VDD and 1.28% on VSS at 133.9 mW, and the current density at most
85.2% (a Metal1 rail on VSS).

The pending list now holds route-10's items without the three stale rows.
``signoff run --only electrical,slack,clocks,routing`` with it, on the same
database and with its own output folder, read SIGNOFF PARTIAL with all four
open and no stale row.
