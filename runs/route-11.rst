route-11: gated trees re-branched, early leaves delayed, fix stage in three passes
==================================================================================

route-11 is route-10's files with three changes to the flow, built from an
empty build folder through every stage to the fix stage, the final stage and
sign-off. It answers route-10's three classes of sign-off failure: setup at
slow on payload 2's BIST compare and the egress port's prefetch[7] and
prefetch[4], slew and load on the BIST taps' nets and a few other long nets,
and port skew in shift mode (runs/route-10.rst, Sign-off).

The causes in route-10
----------------------

- The fix stage ran one ECO pass. Its edits add 326 BIST taps of size 1
  between the payload capture registers and the BIST compares, and the repair
  that follows read the nets that they change on the placement estimate. The
  pass then routed them, and nothing read them again: the tap
  eco_fix_bist_tap134, an inv_1, drove 539.0 fF once routed.
- The prefetch registers on clk_eg are reached from the egress FIFOs'
  head_slot registers through fanout buffers that this repair placed on
  estimates, so that path too was never repaired on its routed loads.
- One fix-stage edit named the synthesized NOR2 _21480_ on eg_cell[344].
- Shift-mode port skew: sign-off holds every register to within 1.5 ns of
  clk_core's mean arrival in shift mode, since scan_en reaches them all.
  An openroad session on route-10's tree database (4_cts.odb, shift mode,
  slow corner, placement estimate) read the registers' clocks from 3.548 to
  6.701 ns about a mean of 5.033 ns: the late end +1.668 ns, the early end
  -1.485 ns. The late registers are egress FIFO leaves that the tree builder
  hung on a branch far from them. Egress FIFO 1 slot 1's leaf buffer
  clkbuf_leaf_68 at (1185, 1757) hung on the level-10 buffer clkbuf_5_25_0
  at (1658, 1035), 1.2 mm of unbuffered wire that took 1.08 ns, while the
  slot's other leaves sat beside their own level-10 buffers. The early
  registers are the nearest leaves of the ungated register tree
  (spread_list, departure_slot, drain_count and the like), 3.55 to 3.75 ns.

What changed
------------

- Tree stage (flow/scripts/clock_reparent.tcl, called from post_cts.tcl
  after the tree's other touch-ups): in each gated tree, a buffer whose
  driver lies more than 200 um away moves to the nearest buffer of the same
  tree at the same depth below the same clock gate that is at most half as
  far and has room under the fanout limit of 8. No cell is added or moved.
  Trees below a clock mux or the pad, the ingress port branch among them,
  are left alone.
- Tree stage, shift-mode section of post_cts.tcl: each leaf buffer whose
  registers arrive more than 1.2 ns ahead of clk_core's mean at slow takes
  delay cells at its input (sg13g2_dlygate4sd1_1), enough to bring its
  earliest register within 1.2 ns; the leaf buffer keeps the edge sharp.
  The functional mode's repair after it sees the same tree.
- Fix stage (flow/flow.mk, eco.tcl, eco_fix.tcl): three ECO passes in place
  of one. The edits run in the first pass only; the second and third repair
  slew, load, setup and hold on the routed extraction of the pass before,
  aiming 10% inside the slew and load limits and 0.1 ns above zero setup
  slack. BIST taps start at size 2, or 4 where the compare input lies over
  150 um from the register. The eg_cell[344] edit left the build; it stands
  in flow/retired/eco_fix_eg_cell_344.tcl and ran at commit 9ab0844.
- Fix stage, edit 8 (added after this run's ECO stage, below): the egress
  port's 16 prefetch registers hang on two buf_8 behind a buf_1 on the leaf
  of prefetch[0], about 0.5 ns later at slow than the rest of clk_eg.
- Fix stage, edit 9 (added after the fix stage's second start, below): the
  capture registers, FIRM from the floorplan on, become PLACED, so that a
  later pass can legalize one that it sizes up.

An openroad session on route-10's tree database with the re-branching
alone (not the delay cells) read the shift-mode clocks from 3.548 to
6.043 ns about 4.992 ns, 430 buffers moved.

Flow
----

The stages through the ECO stage ran from an empty build folder at commit
88219de, by ``make route`` and then ``make signoff THREADS=14
SIGNOFF_FLAGS=--record``, on 8 flow threads (CPUs 0 to 7). That make was
stopped in the fix stage's first pass to add edit 8. The fix stage then
started three more times, each by ``make signoff THREADS=14
SIGNOFF_FLAGS=--record``; the stage hashes kept every stage through the ECO
stage each time:

- at commit 5f3583e it stopped after the edits, since edit 8 used the name
  of an array that the chain report's code fills (fixed in a2d533f);
- at commit a2d533f its first pass ended at -0.004 ns of setup at slow on
  its own extraction, and its second pass stopped in legalization
  (DPL-0033): it had sized payload 1's rdata[23] capture register up in
  place, and the legalizer never moves a FIRM cell, so the larger cell
  overlapped a tie cell. Edit 9 releases the FIRM cells (commit 0d8f925);
- at commit 0d8f925 it ran through, below.
The stages took (build/flow/stage_times.txt): synthesis 22 s, floorplan 9 s,
global placement 130 s, placement 28 s, tree 794 s, global route 389 s,
detailed route 1,951 s, the ECO stage's three passes 2,661 s, the fix
stage's three passes 1,790 s (the run that went through) and the final
stage 533 s.

The tree stage moved 428 gated tree buffers to a nearer branch, and its
shift-mode section put one delay cell of 0.305 ns ahead of each of 57 leaf
buffers. An openroad session on its database (4_cts.odb, shift mode, slow,
placement estimate) read clk_core's registers from 3.740 to 6.019 ns about a
mean of 4.989 ns (early end -1.249 ns, late end +1.030 ns), against route-10's
-1.485 and +1.668 ns. The tree stage's own closing figures were those of
route-10: setup -2.92 ns on in_clav alone (which the fix stage moves to a
clock of its own) and hold +0.08 ns. The global route's repair ended at
-2.605 ns on in_clav alone (route-10: -2.740 ns), with no overflow, and the
detailed route ended with no violation.

On the routed database (5_route.odb) with the ECO stage's first slow
extraction, the same session read clk_core's registers in shift mode from
3.831 to 6.430 ns about 5.213 ns: -1.382 and +1.217 ns.

The ECO stage's three passes, in the ECO script's closing session (both
corners loaded, its own extraction):

=========== ========================== ===========================
scene       before pass 1, WNS / TNS   after pass 3, WNS / TNS
=========== ========================== ===========================
func slow   setup -0.617 / -1.274,     setup -0.464 / -0.773,
            hold -0.087                hold +0.053
func fast   n/a                        hold +0.043
shift slow  n/a                        hold +0.053
shift fast  n/a                        hold +0.027
=========== ========================== ===========================

The functional misses after pass 3 were in_clav (-0.464 ns, which the fix
stage's edit 1 moves to a clock of its own) and the egress port's
prefetch[7], [8] and [11] (-0.16, -0.11 and -0.03 ns). prefetch stood at
-0.18 ns before pass 2 as well: the word select from fetch_word into it
runs behind long wires across the egress FIFOs (fetch_word[3]'s fanout
buffers, a nor4_2 into a buf_4 on 0.27 pF), and each pass rebuffered it on
estimates that read faster than the routes that followed. Three passes on
routed loads did not close it, so the fix stage's edit 8 clocks the prefetch
registers later instead. An openroad session on the ECO stage's result
with its slow extraction and edit 8 applied (new nets on the placement
estimate) read prefetch[7] at +0.35 ns, the leaf's clock 0.49 ns later at
the prefetch registers, hold into them at +0.69 ns at slow, and the eg_data
registers that they feed at +6.12 ns. A delay cell in place of the buf_1
read +0.45 ns and 1.0 ns of clock delay, more than the shift mode's skew
allows room for, and was not used.

The fix stage at commit 0d8f925 applied every edit: in_clav's register on its
own clock mux, the antenna diode, the four delay cells, the test_mode
buffer, 328 BIST taps (40, 51, 64, 56, 69 and 48 on payloads 0 to 5), four
buffers on payload 3's compare (read at +0.268 ns before them), the 16
prefetch registers on their own leaf, 998 FIRM cells released, and the
chain 1 head move. Its passes, in the ECO script's sessions (both corners
loaded, each on the extraction of the pass before; "after" is the closing
session on its own extraction):

============ ================= ================= ================= =================
scene        before pass 1     before pass 2     before pass 3     after pass 3
============ ================= ================= ================= =================
func slow    -0.464 / -0.773,  -0.004 / -0.004,  +0.122 / 0,       +0.122 / 0,
             hold +0.053       hold +0.031       hold +0.067       hold +0.067
func fast    hold +0.043       hold +0.039       hold +0.042       hold +0.055
shift slow   hold +0.053       hold +0.031       hold +0.067       hold +0.067
shift fast   hold +0.027       hold +0.039       hold +0.042       hold +0.055
slew, load,  21, 1, 8          21, 3, 4          20, 1, 4          20, 1, 4
fanout
============ ================= ================= ================= =================

The 20 slew rows are the output pads' outside pins, which face the board
(sign-off holds them to the board's load, ``[[timing.macro_pin]]``). The
four fanout rows are two clock nets, counted twice: the register tree's
clkbuf_5_11_0 with 10 loads and the pad's repeater wire21440 with 9. The
load row left after pass 3 is hold22572, a dlygate4sd3_1 of a hold chain on
payload 4's rdata[30], which drives the next delay cell of its chain 432 um
away at 0.31 pF against 0.30 pF. It stood so from the first pass's route
on: the repair in passes 2 and 3 did not buffer it (10% margin), and the
step up that eco.tcl gives a driver over its limit finds no larger delay
cell. Detailed routing ended with no violation in every pass.

The layout picture (runs/layout.png) is the fix stage's routed database.

Sign-off
--------

The sign-off command (signoff 1.6d, 14 threads, ``--record``) ran in the same
``make signoff``, on the fix stage's database finished and sealed, with a
pending list that held only the routing top-layer row. Verdict: SIGNOFF FAIL
zamora (not signed off): 28 passed; failed: electrical; open: routing.

- slack: every item passes. Setup +0.1224 ns at slow in the func and bist
  modes (ingress FIFO head_slot[1] to payload 1's A_DIN[4]), +1.641 ns at
  typical and +1.350 ns at fast; hold +0.067 ns at slow, +0.076 ns at
  typical and +0.055 ns at fast (spread's place_vc[4] into the slot-link
  macro's A_DIN[4]). in_clav +0.2705 ns of setup at slow, and +0.665 ns of
  hold against the SAR's 1.0 ns at fast.
- clocks: every item passes. Port skew in shift mode 1.2596 ns against
  1.5 ns at slow (the GCRA's target_slot[4] at 3.585 ns, mean 4.845 ns, 0 of
  7,797 port registers over), 0.870 ns at typical and 0.691 ns at fast;
  clk_in 0.169 ns and clk_eg 0.152 ns against 0.5 ns at slow. Clock slew at
  most 105 ps.
- electrical: 25 of 28 items. Slew passes at every corner; load at slow fails
  in the func, shift and bist modes on one pin, hold22572/X at 307 fF against
  300 fF (the delay cell named under the fix stage's passes above).
- routing: the ``tool:`` row for top_layer, tried again, the same result.
- ir: 0.380% (4.56 mV) on VDD and 0.439% (5.27 mV) on VSS; power 68.9 mW.
- LVS 28 of 28 items (1,846 s into the run), DRC with density 3 of 3
  (2,570 s), faults 15 of 15 (1,598 s); lock, design, size, placement,
  structure, antenna, grid, equivalence, bench (17 of 17), crossings,
  coverage (99.8% lines, 99.8% branches), parasitics, corners, macros,
  constrained, exceptions, sdc, gate-level simulation (22 of 22), power,
  mutants (27 of 30 and 18 of 20), rtl and goals pass.

``make own-checks`` and ``make reports`` then ran and passed: no control
output unknown after reset; the scan shift through all six chains (1,298 to
1,301 stages) on the rewritten chain report, and failing on the stitching
report as it must (chains 0 and 1 one cycle off); no signal wire above
Metal5 (47,723 nets); supply current density at most 32.3% of a limit (a
Metal1 rail on VSS); TM2.bR with no miss (330 merged TopMetal2 shapes). With
all macros in BIST (estimate) the drop is 1.38% on VDD and 1.32% on VSS at
133.7 mW, and the current density at most 85.4% (a Metal1 rail on VSS). The
reports' timing, one mode and corner a session on sign-off's extraction,
read setup +0.122 ns and hold +0.067 ns at slow, and setup +1.350 ns and
hold +0.055 ns at fast, in the func and bist modes.

The pending list now holds the three load rows beside the top-layer row.
``signoff run --only electrical,routing`` with that list, on the same
database and with its own output folder, read SIGNOFF PARTIAL with both
open and no stale row.
