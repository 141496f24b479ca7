route-6: the tree without its spacing rule, and the global route repairing again
=================================================================================

route-4's misses had three causes that we found in its routed database and in
the trials that followed it. The worst setup paths were not deep logic but
weak drivers on long nets (a sdfrbpq_1 driving 339 fF at 1.75 ns of slew, an
inv_1 driving 393 fF at 2.49 ns) and hold delay cells that the tree stage had
put on shared nets. The global route could not repair them, because its
incremental reroutes looped on the clock tree's spacing rule. And 42 of the
146 clock gates drove their tree's root buffer over 100 to 470 um, so one
ingress FIFO word clock came out 1.4 to 1.6 ns later after routing than at
the tree, which broke hold and the shift mode's port skew::

    1    0.209    1.318    1.041    5.058 ^ u_core.u_ingress_fifo.g_slot[2].g_word[16].u_gate.u_icg/GCLK (sg13g2_slgcp_1)
    4    0.310    0.169    0.575    5.632 ^ clkbuf_0_u_core.u_ingress_fifo.g_slot[2].g_word[16].u_gate.gated_clk/X (sg13g2_buf_16)

route-6 is the calendar RTL with one change, a 30 mA pad on in_clav, and this
flow:

- The tree is built without a spacing rule (CTS_ARGS with -apply_ndr none).
- After the tree, each gated tree's root buffer moves beside its clock gate
  (65 roots in route-6), so that the strong buffer drives the long wire.
- The global route repairs setup, hold, slew and load on its own estimate
  again, as the kit's flow does by default.
- Repair aims 20% inside the slew and load limits (SLEW_MARGIN, CAP_MARGIN).
- Placement density 0.55 in place of 0.62.

Trials
------

grt-16 took route-4's placement through the tree without the spacing rule and
through the global route with its repair. The reroutes no longer looped (no
GRT-0273 line). Setup repair ended at -1.61 ns on in_clav alone (TNS -2.2 ns),
and hold repair then stalled at -0.87 ns on a scan input behind the late word
clock above, so we stopped it. A second tree on the same placement with the
root buffers moved (cts-c) inserted 462 functional and 1,895 shift-mode hold
buffers, against 480 and 1,836, and its setup at the tree was -0.55 ns against
-0.76 ns.

route-5 had the whole new flow at density 0.62 with the 16 mA pad. Its tree
stage inserted 2,726 functional and 1,973 shift-mode hold buffers, the
functional repair spending most of its 3,800 passes on the ingress data inputs
(-2.47 ns, the port registers stand on the ingress branch at clk_in's mean).
Its global route's setup repair stopped at -1.79 ns on in_clav, and its hold
repair found 3,125 endpoints and stood at -1.68 ns after 1,430 passes. We
stopped it in favour of route-6, which had reached the same stage by then.

eco-r4 ran the ECO on route-4's routed database with the setup repair on
(ECO_SETUP=1). On its estimates, 85 upsized cells, 3 buffers and 27 pin swaps
took setup from -3.27 ns to +0.06 ns, and hold from -1.05 ns to +0.07 ns. With
every routed cell locked, 29 new cells found no site; with the cells within 10
um free, 5 did not; with those within 30 um free (37,549 cells) it legalized,
and 3,043 nets were routed again without a loop in the global route. The
detailed router then started from 36,000 markers and stood at 5,749 after four
iterations, about ten minutes each, and we stopped it for route-6. The density
maps explain the failed legalizations: at density 0.62 the placer filled the
middle of the core and left the outer 250 um of the west and east bands empty,
and the tree, hold and repair cells then took the channels between the payload
macros and their flanks to 85 to 100% of their rows::

    route-4, 5_route, cell area per row area in 100 um bins (x 300 to 2,000 um)
    y=1300:    0   0   0  40  86  62  89  96 106  98  93  93  76  96  87  78   8   5
    y=1200:    0   0   1  47  88  73  88  98 102  98  92  88  76  98  88  81   1   1

Global route
------------

============================================ ============ ============
Figure                                       route-5      route-6
============================================ ============ ============
hold buffers at the tree, functional         2,726        2,270
hold buffers at the tree, shift mode         1,973        2,072
overflow                                     0            0
setup after the stage's repair (estimate)    -1.79 ns     +0.02 ns
hold after the stage's repair (estimate)     stopped      +0.03 ns
============================================ ============ ============

route-6's global route used 13.8% of the tracks with no overflow. Its repair
took setup from -1.39 ns (a payload macro's A_DIN and the egress word fetch)
to +0.023 ns with 49 upsized cells and 4 buffers, and hold from -0.77 ns on
453 endpoints to +0.031 ns.

Detailed route
--------------

The router cleared every marker in six iterations, and the two antenna rounds
that followed (55 and then 2 nets) routed clean again, in 39 minutes on 8
threads against 97 for route-4::

    [INFO DRT-0199]   Number of violations = 27755.
    [INFO DRT-0199]   Number of violations = 10285.
    [INFO DRT-0199]   Number of violations = 9256.
    [INFO DRT-0199]   Number of violations = 371.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off of the routed database
-------------------------------

route-6 was rebuilt in this form from a clean build folder on 8 flow threads
(synthesis to the routed database in 96 minutes, detailed routing 65 of
them), with the same figures at every stage as its first build.
``make signoff FINAL_VARIANT=base`` then ran 22 checks before it was stopped
by mistake during DRC, together with another run's jobs; it was not run again,
since the ECO variant below is the release. Of those checks, slack and clocks
failed and electrical and routing were open, and the rest passed (lock,
design, size, structure, placement, antenna, bench, equiv, crossings, grid,
coverage, macros, parasitics, corners, exceptions, constrained, sdc, gatesim,
power, ir, rtl, mutants, lvs)::

    fail setup/func/slow_1p08V_125C: -0.34486 ns (at least 0),
        u_core.u_egress_port.fetch_word[0]$_DFFE_PN0P_/Q to
        u_core.u_egress_port.prefetch[7]$_DFFE_PN0P_/D; 15 of 25341 endpoints miss, by 1.635 ns in all
    fail hold/func/fast_1p32V_m40C: -0.026569 ns (at least 0), ... 4 of 17269 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.48044 ns (at least 0),
        u_core.u_registers.spi_rdata[27]$_DFF_PN0_/Q to u_core.u_spi_target.shift[27]$_DFF_P_/D; 49 of 25306 endpoints miss
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_engine.u_buffer_link.g_512x16.u_macro/A_WEN 0.7967 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst _26989_/Y 308 fF (at most 300)

in_clav met its window with 0.76 ns to spare, and port skew passed in every
mode, so their pending rows went. The egress word fetch is an electrical path
more than a deep one: fetch_word[0] drives a chain of four sg13g2_buf_1
placement buffers (0.6 to 0.95 ns each) and a sg13g2_nand3b_1 that drives
154 fF at 2.14 ns of slew (1.86 ns), and the select's decode and fan-out take 4.7 ns of the
9.7 ns. The next worst were bist_fail in payload 1's collar (-0.33 ns) and
payload 4's read path (-0.04 ns), a macro pin straight into its capture
register, whose clock came 1.35 ns after the registers' through its chain of
nine delay steps.

ECO
---

``make signoff FINAL_VARIANT=eco`` runs the ECO stage on the routed database:
two passes, each on the extraction of the pass before, each with the macro
clock trim, repair_design, a size up for drivers still over a limit, setup
repair and hold repair, legalization of the new and resized cells with every
other cell locked, and an incremental global and detailed route of the nets
that changed. Its timing reads the same extraction as sign-off, and its first
figures equalled the sign-off's above to the picosecond.

=========================================== ============ ============ ============
Figure (func slow setup, fast hold)         routed       after pass 1 after pass 2
=========================================== ============ ============ ============
setup WNS                                   -0.345 ns    -0.542 ns    -0.058 ns
setup TNS                                   -1.635 ns    -7.638 ns    -0.150 ns
hold WNS, func                              -0.027 ns    -0.003 ns    +0.002 ns
hold WNS, shift (slow)                      -0.480 ns    +0.052 ns    +0.051 ns
cells changed or added                                   287          40
nets routed again                                        585          86
=========================================== ============ ============ ============

The first pass made one of payload 4's clock delay steps a sg13g2_buf_2 (its
read path -0.043 to +0.113 ns on the estimate), put 43 buffers into 26 nets
and took 5 drivers a size up for slew and load, upsized 31 cells and swapped
pins on 8 for setup, and inserted 34 hold buffers for 156 endpoints. Its
estimates read +0.053 ns of setup and hold. Every new cell legalized with the
routed cells locked, the router cleared the changed nets, and 21 diodes went
in for antennas. Once routed, setup read -0.542 ns on payload 0's and 1's
A_DIN paths: the hold repair, aiming at 0.05 ns, had put up to five delay
cells on paths from the ingress FIFO's head-slot select that met hold, and
they cost more once routed than the estimate said. The second pass mended
most of it (8 upsized cells, 3 buffers, 17 hold buffers), and the run ended
at -0.058 ns on five A_DIN endpoints of payloads 0 and 1, with the egress word
fetch at +0.01 ns, payload 4's read path at +0.11 ns and bist_fail met. The
stage took 92 minutes on 8 threads, beside other runs.

Sign-off of the ECO variant
---------------------------

``make signoff`` (FINAL_VARIANT=eco) finished the ECO's database, wrote the
hand-off views and ran the sign-off command, the own checks and the reports.
That sign-off run still had route-4's pending rows, and the checks that
failed did so only on them: hold, port skew, in_clav, slew and load passed,
and their rows asked to be removed. We stopped it during DRC, so that the own
checks and the reports ran while the second run below went on. With the pending list brought up to date, the sign-off command ran
again on the same database (run rel, ``make signoff-only SIGNOFF_FLAGS="--record
--out build/signoff/rel"``), and its verdict is the release's: SIGNOFF FAIL: DRC failed on one Metal5 density window (M5Fil.h), setup at slow and the routing top layer open, every other finished check passed, and the fault check still running when this release landed::

    fail setup/func/slow_1p08V_125C: -0.058363 ns (at least 0),
        u_core.u_ingress_fifo.u_reader.head_slot[0]$_DFFE_PN1P_/Q to
        u_core.u_engine.u_payload_0.g_512x64.u_macro/A_DIN[28]; 5 of 25343 endpoints miss, by 0.1499 ns in all
    fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 at 1138.000 105.000 um, ...
    fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio
        for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 2000.00) in zamora_chip

Worst slack of each mode and corner, from sign-off's timing of route-6 ECO:

====== ============ ============ ============
Mode   corner       setup (ns)   hold (ns)
====== ============ ============ ============
func   slow         -0.058       +0.055
func   typical      +2.193       +0.069
func   fast         +2.637       +0.002
shift  slow         +19.977      +0.051
shift  typical      +21.220      +0.069
shift  fast         +21.976      +0.002
bist   slow         -0.058       +0.055
bist   typical      +2.193       +0.069
bist   fast         +2.637       +0.002
====== ============ ============ ============

in_clav met its window by 0.98 ns at slow. The own checks passed on the final netlist and
database: no control output is unknown after reset, all six scan chains shift
through (1,299 to 1,300 stages), no signal wire lies above Metal5, and the
functional supply current stays within every DC limit (worst a Metal1 rail on
VSS at 93%). ``make reports`` then failed, as it should, on the BIST
estimate's current density: Metal1 rail segments at 126% (VSS) and 118% (VDD)
of their limit, with a static drop of 1.39% and 1.28% at 134.4 mW. Both
segments were later found inside decap cells' own supply pins, where the
analysis's currents do not add up, and the own check no longer judges such
segments (commit 69730a1). Functional
power is 68.7 mW, 40.4 mW of it in the pads, and sign-off's static drop 0.37%
on VDD and 0.33% on VSS. The ECO database has 59.5% of the core in cells and
macros (report_design_area), against 52.1% at the floorplan.

Trial eco-7
-----------

eco-7 took the same routed database through an ECO with a hold margin of
0.02 ns in place of 0.05, a setup repair aiming 0.15 ns above zero, and macro
clocks made later, by sg13g2_dlygate4sd2_1 steps, where a macro's inputs miss
setup and its read path has 0.3 ns to spare (commit 1e11c44). Its first pass
gave payload 0's clock one later step and ended at -0.273 ns once routed,
against -0.542 ns in route-6 ECO. Its second pass gave payloads 0 and 1 eight
more steps (payload 0's inputs -0.273 to -0.045 ns, its read path 0.657 to
0.405 ns on the estimate), and routed clean, but its filler placement then
overlapped 6,795 fillers with decap cells and the placement check stopped the
stage (DPL-0033), so it has no result. Its script was reverted for the
release, whose database comes from the script before it. The overlap came
from the filler placement, which works on the legalizer's site map as the
last legalization left it. Where a pass needed antenna diodes, their
legalization refreshed that map after the decap insertion, as in both of
route-6 ECO's passes. eco-7's second pass needed none, so the map lacked the
decap cells. The ECO now legalizes once with every cell locked ahead of the
fill (commit b2df1f2).

Third ECO pass (route-6 ECO3)
-----------------------------

route-6 ECO3 is the same routed database through the ECO stage with three
passes (commit 2d1194b). The first two repeated route-6 ECO's to the net
(585 and 86 nets routed again, -0.058 ns after the second). The third read
-0.058 ns on payload 0's and 1's A_DIN paths, upsized 7 cells, swapped the
inputs of 2, put 2 buffers on a net over its fanout limit, and routed 22
nets again. It needed no antenna diodes, so it was the first pass to reach
the filler placement with a stale site map, which the locked legalization
ahead of the fill now refreshes (see Trial eco-7). It placed 116,948 fillers
with no overlap. The stage took 74 minutes on 8 threads.

=========================================== ============ ============ ============
Figure (func slow setup, fast hold)         after pass 2 after pass 3 sign-off
=========================================== ============ ============ ============
setup WNS                                   -0.058 ns    +0.081 ns    +0.081 ns
setup TNS                                   -0.150 ns    0.000 ns     0.000 ns
hold WNS, func                              +0.002 ns    +0.002 ns    +0.002 ns
hold WNS, shift (slow)                      +0.051 ns    +0.051 ns    +0.051 ns
cells resized or added                      40           9
nets routed again                           86           22
=========================================== ============ ============ ============

The GDS was finished with the Metal5 bars of the fill (commit 8fc614c).
Before this run, sign-off's DRC had been run alone on route-6 ECO's GDS
filled the same way, and it found nothing under the M5Fil.h row, so the row
went from the pending list ahead of the run.

Sign-off of route-6 ECO3
------------------------

``make signoff SIGNOFF_FLAGS=--record`` finished the ECO3 database, wrote the
views and ran the sign-off command, the own checks and the reports::

    PASS  slack        57 of 57 items passed, 311 s
    OPEN  routing      5 of 6 items passed, 1507 s
            fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 ...
    PASS  lvs          27 of 27 items passed, 2616 s
    PASS  drc          3 of 3 items passed, 4582 s
    PASS  faults       15 of 15 items passed, 1399 s
    SIGNOFF OPEN zamora (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

====== ============ ============ ============
Mode   corner       setup (ns)   hold (ns)
====== ============ ============ ============
func   slow         +0.081       +0.055
func   typical      +1.529       +0.069
func   fast         +1.285       +0.002
shift  slow         +10.317      +0.051
shift  fast         +17.549      +0.002
bist   slow         +0.081       +0.055
bist   fast         +1.285       +0.002
====== ============ ============ ============

The worst setup paths at slow are an ingress FIFO clock gate's enable from
the write pointer (+0.081 ns), payload 0's A_DIN from the ingress FIFO's
head-slot select (+0.090 ns) and an egress FIFO slot register (+0.095 ns).
in_clav met its window by 0.98 ns. The own checks passed: no control output
is unknown after reset, all six chains shift through (1,299 to 1,300 stages),
no signal wire lies above Metal5, and the functional supply current reaches
26% of a limit at most (a Metal1 rail on VSS). ``make reports`` passed: with
all twelve macros in BIST the estimate gives 134.4 mW, a static drop of 1.39%
on VDD and 1.28% on VSS, and a Metal1 rail on VSS at 84% of its limit. The
ECO3 database has 59.5% of the core in cells and macros (report_design_area).

Clean-checkout rebuild through global route
-------------------------------------------

A clean checkout of commit 8785dd8, with an empty build folder, was built
through the global route on 8 threads (``make grt``). Synthesis, floorplan,
global placement, placement and the clock tree gave databases identical byte
for byte to route-6's, whose stage hashes match the same files. The global
route's database differed in 1,037 of 49,429,407 bytes, while its log read
the same line for line (172 buffers and 16 resized cells for slew and load,
4 buffers and 49 resized cells for setup, wire length 4,750,660 um). Routing
was not rebuilt, so whether the difference reaches the routed result is not
known.

Clean-checkout make signoff
---------------------------

The clean checkout of the rebuild above was updated to commit 72c3906, which
changes only records, and taken on through ``make signoff`` in the same build
folder on 8 flow threads (2026-12-22, beside another 8-thread run), so every
stage of this run comes from committed files and an empty build folder. The
routed database (5_route.odb) came out identical byte for byte to route-6's, so the global
route's 1,037 differing bytes did not reach the routing. The ECO's three
passes read the same slacks (-0.345, -0.542, -0.058 and +0.081 ns at slow),
the final DEF is identical to route-6 ECO3's, and the GDS has the same
10,538,847 records, equal apart from the library's and structures' dates. Stage times: synthesis to the tree 27 minutes
and the global route 14 in the rebuild, then detailed route with its antenna
rounds 67, the ECO 69 and the finished GDS 16.

The sign-off verdict was SIGNOFF OPEN, 30 checks passed and the routing
top-layer check open (the ``tool:`` row), the same as route-6 ECO3's. Of the
report's 122 figures, all but the RTL simulation's run time (95.3 s against
99.3 s) are equal to route-6 ECO3's, and the record check passed 20 of 20
items against runs/signoff.csv. The own checks passed (four-state reset
check on the final netlist, scan shift through all six chains of 1,299 to
1,300 stages, no signal wire above Metal5, supply current density at most
26% of a limit), and the summary of ``make reports`` (static drop and current
density in the functional workload and, as an estimate, with all twelve
macros in BIST at 134.4 mW) is the same file as route-6 ECO3's. The run
took from 01:01 to 05:35 UTC, and ``make signoff`` ended without an error.

Hold buffers at the tree
------------------------

The tree stage of route-6 inserted 2,270 hold buffers in the functional mode
and 2,072 in the shift mode. We looked for their cause on 4_cts.odb, which
is written after all of the stage's repairs (4_1_cts.odb is the same
database). The buffers were bypassed in a scratch session, one corner at a
time on placement estimates, and every endpoint under the repair's 0.08 ns
margin was traced to the clock branches of its launch and capture
registers. The sessions found 3,345 functional and 623 shift-mode endpoints
against the 3,261 and 591 that the stage's log reports. With every buffer
kept, 4 endpoints stay under the margin.

Three parts of the tree account for most of the buffers.

- Each of the eight egress FIFO slot gates drives 424 registers spread over
  about 1,280 x 1,400 um, through about 11 levels and 1.0 ns below the gate,
  with 0.94 ns between its earliest and latest register at fast. The other
  32 gates of clk_core have 0.12 to 0.27 ns below them. In the functional
  mode 1,271 buffers protect endpoints on these trees: the payload capture
  registers into the slots (1,632 endpoints, 637 buffers) and the scan
  shift between slot registers (505 endpoints, 553 buffers), whose chain
  hops of about 56 um still cross leaves of one deep tree.
- The payload macros' clock pins come late through their delay steps (95
  sg13g2_dlygate4sd1_1 on A_CLK and A_BIST_CLK, 18 of them on payload 4). In
  the shift mode, where capture from the ingress FIFO into A_DIN is timed,
  1,907 of the 2,072 buffers protect A_DIN endpoints, about 4.4 for each,
  because the repair put them on each of the four slot legs ahead of the
  read multiplexer.
- The scan chains take 715 functional-mode buffers for a median shortfall of
  0.03 ns.

Scaling delays in the same session (set_timing_derate on the named cells)
gave a what-if, not a buffer count:

================================================ ================ ================
Change (endpoints under the margin, shortfall)   fast             slow
================================================ ================ ================
none, functional mode                            3,235 (796 ns)   1,459 (574 ns)
egress slot trees at half their delay            1,609 (289 ns)   657 (342 ns)
none, shift mode                                 477 (170 ns)     529 (267 ns)
macro clock steps removed                        232 (38 ns)      59 (12 ns)
both, functional mode                            1,206 (206 ns)   173 (83 ns)
================================================ ================ ================

The next tree should therefore give each egress FIFO slot a gate for every
region of about 64 registers, as the ingress FIFO has one for every 16, and
step the macro clocks only as far as setup on the macros' read paths needs.
The second must be checked against setup on A_DIN and A_ADDR, which still
binds in route-6 ECO. route-4's tree had no database left to compare.
