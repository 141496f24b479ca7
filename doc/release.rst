Zamora-TM release 1.6
=====================

Zamora-TM is a dual OC-12c ATM traffic shaper on one flat IHP SG13G2 die,
with twelve SRAM macros, memory BIST, full scan and a 72-pad ring in the
pinout of the part that it replaces. Release 1.6 is release 1.5 with the
clock tree stage and the fix stage changed, so that setup at slow, slew and
port skew in shift mode now pass. It is not signed off. Its final run is
route-11, whose sign-off failed only on the load of one delay cell at slow
(hold22572, 307 fF against 300 fF, in each mode) and left open the routing
top-layer check (a fault of the sign-off command). Every figure names the
run that made it.

============ ===================================================================
Final run    route-11: built from an empty build folder through the ECO and
             fix stages, 8 flow threads, FINAL_VARIANT=fix, sign-off with
             ``--record`` on 14 threads
Commit       0d8f925 (flow files and configuration of the run; the stages
             through the ECO stage ran at 88219de, whose files for them are
             the same; RTL of 7cfe185)
RTL          7cfe185, as releases 1.3 to 1.5
Verdict      SIGNOFF FAIL: 28 passed; failed: electrical; open: routing
============ ===================================================================

Changes since release 1.5
-------------------------

- Tree stage: in each gated tree, a buffer whose driver lies over 200 um
  away moves to the nearest buffer at the same depth under the same clock
  gate with room under the fanout limit (flow/scripts/clock_reparent.tcl;
  428 buffers in route-11), and each leaf buffer whose registers lead
  clk_core's mean by over 1.2 ns at slow in shift mode takes delay cells at
  its input (57 leaves, one cell each).
- Fix stage: three ECO passes in place of one; the edits run in the first,
  and the second and third repair on the routed extraction of the pass
  before, 10% inside the slew and load limits and 0.1 ns above zero setup
  slack. The BIST taps start at size 2, or 4 for a load over 150 um away.
- Fix stage, edit 8: the egress port's prefetch registers hang on a leaf of
  their own, about 0.5 ns later at slow.
- Fix stage, edit 9: the capture registers, FIRM from the floorplan on,
  become PLACED, so that a pass can legalize one that it sizes up.
- The edit on the synthesized NOR2 _21480_ (eg_cell[344]) left the build
  for flow/retired/eco_fix_eg_cell_344.tcl; it ran at commit 9ab0844.
- The RTL and the constraints are release 1.5's.

Changes in release 1.5, since release 1.4
-----------------------------------------

- The core ring's north and south segments, on TopMetal2 and 10 um wide,
  stand 5 um apart instead of 2 um (flow/scripts/pdn.tcl), for TM2.bR.
- ``make own-checks`` measures TM2.bR on the final GDS
  (tests/check_tm2_wide_space.py), and ``make own-check-cases`` holds the
  check to two bad and three good layouts.

Changes in release 1.4, since release 1.3
-----------------------------------------

- The flow ends with a fix stage: one more pass of the ECO script on the ECO
  stage's result, with the netlist edits of flow/scripts/eco_fix.tcl ahead
  of its repair (runs/route-9-fix.rst).
- in_clav's register runs on a clock mux of its own beside the in_clk pad,
  the same cell with the same inputs as clk_in's test mux, and its buffer
  drives the in_clav pad alone; sign-off lists the register under
  ``[[timing.offset]]``. in_clav now meets its budget by 0.203 ns at slow.
- Buffers at pad_test_mode's core-side output and on three loads of
  u_core.eg_cell[344] bring the last slew and load within their limits.
- fifo_word[1], the in_data[1] capture register, moved from chain 0 to the
  head of chain 1 (chains of 1,298 and 1,301 stages), so that chain 1 no
  longer starts on a gated ingress FIFO register; clk_in's port skew passes.
- A delay cell at the old head of chain 1, for fix-2's hold miss there
  (-0.117 ns at fast).
- An antenna diode beside in_clav's register on its RESET_B net, for fix-2's
  ratio of 374.8.
- The payload macros' BIST compares take each read bit from its capture
  register through a buffer or inverter of their own (326 taps), ahead of
  the hold delay cells that the read data pass on their way to the
  datapath, and four buffers drive the long nets on payload 3's worst
  compare path.
- The own checks run the scan shift simulation once on the stitching report
  against the fix stage's database, where it must fail, before the run on
  the rewritten chain report.
- The RTL and the constraints are release 1.3's.

Contents
--------

=========================== =============================================== =======================
Item                        Content                                         Built by
=========================== =============================================== =======================
RTL                         SystemVerilog, top zamora_chip                  
Testbench                   top-level bench, unit benches, reference model  ``make bench``, ``make unit``
Constraints                 func, shift and bist modes                      
Flow                        synthesis to GDS with the ECO stage             ``make gds``
Hand-off views              GDS, LEF, Liberty at three corners, netlist,    ``make views``
                            SPEF, SDC of each mode
Reports                     timing of every mode at the slow and fast       ``make reports``
                            corners, static IR drop and supply current
                            density, functional and BIST
Documents                   specification, interface specification,
                            integration notes, pinout, production test
                            notes, design review
Sign-off                    configuration, limits and the pending list      ``make signoff``
=========================== =============================================== =======================

The views and reports are built from the checkout and the installed tools and
are not part of the repository.

Sign-off state
--------------

The route-11 column is this release's sign-off run, and route-10 that of
release 1.5 (records in runs/). The BIST rows come from ``make reports`` on
each run's database and sign-off output, which ran beside each sign-off run,
on its parasitics, power and drop; so did ``make own-checks``.

============================ ==================== ============================================ ============================================
Check                        Limit                route-11 (release 1.6)                       route-10 (release 1.5)
============================ ==================== ============================================ ============================================
sign-off verdict             SIGNOFF PASS         FAIL: 28 passed; electrical failed;          FAIL: 26 passed; electrical failed on
                                                  routing open                                 stale rows; slack, clocks, routing open
setup, slow corner           0 ns                 +0.1224 ns                                   -0.1731 ns, payload 2's BIST compare;
                                                                                               prefetch[7] -0.0890, prefetch[4] -0.0218
setup, typical and fast      0 ns                 +1.641 ns and +1.350 ns                      +1.620 ns and +1.339 ns
in_clav output               4.0 ns budget        +0.271 ns                                    +0.232 ns
hold, every mode             0 ns                 +0.055 ns (fast)                             +0.017 ns (fast)
port skew                    0.5 ns, 1.5 in shift met; shift 1.260 ns                          shift 1.888 ns, func and bist met
clock slew at typical        150 ps               met                                          met
slew and capacitance         Liberty limits       slew met; 1 driver over load at slow         13 pins over slew (3.624 ns), 10 drivers
                                                  (hold22572, 307 fF), in each mode            over load (539.0 fF), at slow; load also
                                                                                               at typical (8) and fast (5)
antenna                      ratio 200            met                                          met
TM2.bR (own check)           5.0 um               met                                          met
power, functional workload                        68.9 mW                                      68.8 mW
static drop, functional      3%                   0.38% on VDD, 0.44% on VSS                   0.37% on VDD, 0.38% on VSS
static drop, BIST (estimate) 3%                   1.38% on VDD, 1.32% on VSS at 133.7 mW       1.38% on VDD, 1.28% on VSS at 133.9 mW
current density, functional  LEF DC limits        at most 32.3% (Metal1 rail, VSS)             at most 32.7% (Metal1 rail, VSS)
current density, BIST        LEF DC limits        at most 85.4% (Metal1 rail, VSS), an         at most 85.2% (Metal1 rail, VSS), an
                                                  estimate                                     estimate
DRC with density             clean                clean, 3 of 3 items                          clean, 3 of 3 items
LVS                          clean                clean, 28 of 28 items                        clean, 28 of 28 items
equivalence                  proved               proved                                       proved
bench and gatesim            every run passes     every run passes (17 and 22 items)           every run passes (17 and 22 items)
coverage                     90% lines, branches  99.8% and 99.8% (3 of 3 items)               99.8% and 99.8% (3 of 3 items)
mutants                      85% and 70%          27 of 30, 18 of 20                           27 of 30, 18 of 20
planted read-bit faults      each caught          15 of 15 items (12 RTL, 3 netlist)           15 of 15 items (12 RTL, 3 netlist)
scan chains                  6, within 10%        1,298 to 1,301 stages, shift simulated;      1,298 to 1,301 stages, shift simulated;
                                                  fails on the stale stitching report, as      fails on the stale stitching report, as
                                                  it must                                      it must
no unknown control output    after reset          pass on the final netlist                    pass on the final netlist
BIST cycles                  under 15,000         5,126                                        5,126
============================ ==================== ============================================ ============================================

Exit criteria
-------------

Each criterion is shown by a named run of the bench, on the RTL and, through
sign-off's gatesim, on the synthesized and final netlists of route-9 ECO3.

============================= ========================================================= ==================
Criterion                     Shown by                                                  Figure
============================= ========================================================= ==================
cycles per cell in and out    run ``workload``, both ports loaded to capacity           40 and 40
(cycles_per_cell_in, _out)
every shaped departure        the model polices every CBR and VBR departure against     every run passes
conforms                      its GCRA in every run; ``paced`` and ``vbr`` load both
                              ports with 4-way and 5-way collisions, ``review`` and
                              ``calendar`` hold review case 2's load, wrapped and
                              spread VCs
reinsert with merge           run ``latency``: three VCs that meet on one slot every     10 core cycles
(reinsert_cycles_max)         six slots, so each departure merges the rest into the     (limit 40)
                              next slot, and two VCs that return through half-turn
                              lists; REINSERT_MAX read from the chip
first egress word on an idle  run ``latency``: single cells, each alone in the chip,    65.42 ns
bus (first_word_ns_max)       in rounds over both ports, so the engine's departure       (limit 100.84)
                              falls at different phases of the egress clock
BIST on all twelve macros     run ``bist`` in the final netlist simulation, and a       5,126 cycles
                              stuck read bit planted in each macro by sign-off's fault
                              check
============================= ========================================================= ==================

The BIST estimate
-----------------

Sign-off analyses the static drop for the functional workload only. With all
twelve macros in BIST the drop and the supply currents are estimated on the
final grid by ``make reports``, which feeds each rail at its four supply bond
pads with the technology LEF's resistances and leaves the pads' own current
out, as sign-off does. On sign-off's functional power table the same estimate
reproduces sign-off's figures (4.40 mV on VDD and 4.56 mV on VSS in route-9
ECO3, 4.47 mV and 3.94 mV in route-6 ECO3).

The BIST powers rest on three assumptions. Every macro does one BIST operation
a cycle at 118 MHz, half writes and half reads as in March C-, at its Liberty
energy (80.0 pJ a write and 68.9 pJ a read for a 512x64 macro), which gives
84.6 mW for the twelve. The BIST controller, the collars, the capture
registers and the logic between them take the power of every net toggling
once a cycle, 25.5 mW above their functional power in route-9 ECO3, although March C- changes
its data only once per element. Every other instance keeps its power in the
functional workload, although the engine is held in reset during BIST. The
estimate is therefore high, and it rests on the typical corner's Liberty and
the typical extraction.

In route-9 ECO3 the estimate gives 135.1 mW (84.6 mW of it in the macros, and
25.5 mW for the BIST logic of 4,407 cells) and a worst static drop of 16.6 mV
(1.38%) on VDD and 15.5 mV (1.29%) on VSS, against 36 mV. The most loaded
grid segment is a Metal1 rail on VSS at 0.377 mA against its DC limit of
0.440 mA (86%), and the next are Via4 cuts on VDD at 71% and a Metal1 rail on
VDD at 70%.

The analysis also meshes the cells' own supply pins, with segments of 0.1 um
or so that no supply wire covers. Their currents do not add up: in a decap
cell beside the east edge one such segment reads 0.202 mA while the segments
on either side of it carry 0.9 and 0.5 uA. Release 1.1 judged them at the
layer's minimum width and reported 126% and 118%. The check now counts them
and prints their worst reading (0.192 mA with all macros in BIST, 0.097 mA
in the functional workload, route-9 ECO3) without judging it. Even at that reading they
would stay under a rail's 0.440 mA.

Open items
----------

Items that failed or stayed open in route-11's sign-off (runs/route-11.rst,
Sign-off). That run had only the top-layer row on its pending list, so the
load rows below failed the electrical check; the list now holds a row for
each open item below.

======================= ======================================================================
Item                    Cause
======================= ======================================================================
load at slow            hold22572, a dlygate4sd3_1 in the hold chain on payload 4's
                        rdata[30], drives the next delay cell of its chain 432 um away at
                        307 fF against 300 fF, in the func, shift and bist modes. The fix
                        stage's later passes did not buffer it, and eco.tcl's step up of a
                        driver over its limit finds no larger delay cell.
routing top layer       A fault of the sign-off command, which counts the kit's bond-pad
                        pins on TopMetal2 as signal routing. Our own check finds no signal
                        wire above Metal5.
======================= ======================================================================

Known weaknesses that are not sign-off items:

- Hold repair still takes thousands of cells: 5,035 hold cells after the tree
  in route-9 and 5,762 after the global route, against route-6's 4,344 and
  4,987. The eight egress FIFO slot gates drive trees spread over most of the
  die, and the payload macros' delayed clocks make the shift mode's capture
  into A_DIN need most of the shift-mode buffers (runs/route-6.rst, Hold
  buffers at the tree). The attempts on it, route-8 and trials cts-9 and
  cts-10, are recorded in runs/route-8.rst.
- The ECO sessions, with both corners loaded, misread in_clav (about
  -0.57 ns in route-9 ECO3, where sign-off read -2.018 ns), so the flow's own
  figures for in_clav are not to be trusted; the fix stage's were checked in
  sessions of one corner.
- The shift mode's port skew keeps 0.24 ns at its early end (1.260 ns
  against 1.5 ns): the tree stage aims for 1.2 ns on its placement estimate,
  and routing moved clk_core's mean later than its earliest registers
  (runs/route-11.rst).
- The prefetch registers' later clock (edit 8) mends setup on the word
  select into them; three ECO passes on routed loads did not.
- The kit's KLayout deck reports no TM2.bR marker between two lines that are
  both wider than 5.0 um, so only our own check measures that rule
  (runs/route-10.rst, TM2.bR on the core ring).
- The core ring takes its current over TopMetal2 straps from the east and
  west pads' supply rails; the straps that the grid generator draws from the
  north and south pads stop 2 um short of the ring and join nothing, so the
  supply pads' current runs along the pad ring's rails first, which the
  static drop analysis leaves out (runs/route-10.rst, Supply feed).

What was checked
----------------

``make signoff`` runs every check of the sign-off command: the bench on the
RTL and both netlists, coverage and mutants, size, equivalence, RTL match,
structure and clock-domain crossings, placement, macros, grid, routing,
antennas, power and static drop, DRC and LVS of the sealed and filled GDS, and
timing in every mode at every corner with extracted parasitics (slack, clocks,
electrical limits, constraints and exceptions). It then runs our own checks: a
four-state simulation in which no control output is unknown after reset, a
scan shift simulation through all six chains of the final netlist, the signal
layers of the routed design, the supply current density against the
technology LEF's DC limits, and the kit's TopMetal2 rule TM2.bR on the final
GDS.

The sign-off run leaves these out:

- The SRAM macros, the pads, the bond pads, the corners and the I/O fillers
  are black boxes to DRC, and the kit's 952 Pad.fR markers inside its own pads
  are not counted.
- The static drop leaves the pads' own current out, and IOVDD and IOVSS are
  not analysed. Current density is judged by our own check only.
- Power comes from a workload simulated without cell delays, so glitch power
  is left out.
- The BIST workload's drop and current density are estimates (see above).
- Board loads above the output cells' Liberty limits are timed from the cells'
  tables, and no transistor-level simulation of the pads was run.
- The freeze, rebuilt-view and level checks have nothing to judge.

Limits of the tests
-------------------

- A macro fault is planted by the sign-off command's own fault check, in a
  copy of the project: one read-data bit of each of the twelve macros is held
  during BIST, in the RTL and in the final netlist, and BIST must report exactly
  that macro. The bench itself cannot plant a fault in a macro, so two mutants
  of the BIST compare and of the payload enable survive. The mutants of the
  egress FIFO's drain flag and of the ingress word count without reset, and of
  the arrival's GCRA load, change nothing that the pins can show.
- The BIST procedure has been simulated with all clocks running only.
- The scan shift simulation is a zero-delay simulation of the final netlist.
  No ATPG patterns come with the release, and no fault coverage is measured.
- The calendar's slot-counter wrap at 2^15 and the largest distance of a target
  slot are run in the cell engine's unit bench only, because the top-level
  bench would need about 32,000 slots of traffic for them.
- The top-level bench checks the exact order of a collision only for the first
  cells of the paced run, and lateness against the bound that the
  specification gives elsewhere.
