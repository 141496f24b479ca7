Zamora-TM release 1.0
=====================

Zamora-TM is a dual OC-12c ATM traffic shaper on one flat IHP SG13G2 die,
with twelve SRAM macros, memory BIST, full scan and a 72-pad ring in the
pinout of the part that it replaces. Release 1.0 hands the chip to
integration. It is not signed off: its sign-off run fails on setup at the
slow corner, on hold and on port skew, and the other open items are listed
below. Every figure names the run that made it.

============ ===================================================================
Final run    route-4, ``make signoff FINAL_VARIANT=base`` from a clean clone
Commit       77dbde7 (flow and configuration of the run)
RTL          f3f2388 (the freeze at 60e7d6b and the rebuilt calendar)
Verdict      SIGNOFF FAIL, 25 checks passed, without the ECO stage, which
             stopped at legalization in this run
============ ===================================================================

Contents
--------

=========================== =============================================== =======================
Item                        Content                                         Built by
=========================== =============================================== =======================
RTL                         SystemVerilog, top zamora_chip                  
Testbench                   top-level bench, unit benches, reference model  ``make bench``, ``make unit``
Constraints                 func, shift and bist modes                      
Flow                        synthesis to GDS with the hold ECO              ``make gds``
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

The route-4 column is the release's sign-off run, and route-3 the run of the
frozen RTL before the calendar was rebuilt (records in runs/). The BIST rows
come from ``make reports`` on each run's database and sign-off output.

============================ ==================== ================================================================== =============================================================================================
Check                        Limit                route-4                                                            route-3
============================ ==================== ================================================================== =============================================================================================
sign-off verdict             SIGNOFF PASS         FAIL: slack, clocks and faults failed, routing and electrical open FAIL: gatesim and slack failed, bench, coverage, mutants, routing, clocks and electrical open
setup, slow corner           0 ns                 -3.27 ns, 92 endpoints                                             -2.88 ns, 126 endpoints
setup, fast corner           0 ns                 +1.29 ns                                                           +1.30 ns
in_clav output               1.0 ns budget        -0.13 ns                                                           met
hold, every mode             0 ns                 -1.04 ns (slow), -0.47 ns (fast), no ECO                           -2.24 ns in shift (slow), met in func and bist
port skew                    0.5 ns, 1.5 in shift 0.63 ns (clk_in), 2.19 ns (shift)                                  0.75 ns (clk_in), 2.10 ns (shift)
clock slew at typical        150 ps               met                                                                569 ps on 23 of 7,765 clock pins
slew and capacitance         Liberty limits       145 and 55 pins over at slow, no ECO                               83 and 49 pins over at slow
power, functional workload                        69.2 mW, 40.3 mW of it in the pads                                 68.9 mW, 40.3 mW of it in the pads
static drop, functional      3%                   0.47% (5.7 mV)                                                     0.37% (4.38 mV)
static drop, BIST (estimate) 3%                   1.40% on VDD, 1.36% on VSS at 134.7 mW                             1.44% on VDD, 1.26% on VSS at 136.7 mW
current density, functional  LEF DC limits        at most 59% of a limit (Metal1, VSS)                               at most 63% of a limit (Metal1, VDD)
DRC with density             clean                clean                                                              clean
LVS                          clean                clean, 28 of 28 items                                              clean, 28 of 28 items
equivalence                  proved               proved                                                             proved
bench and gatesim            every run passes     every run passes                                                   every run but review case 2
coverage                     90% lines, branches  99.82% and 99.79%                                                  not run
mutants                      85% and 70%          27 of 30, 18 of 20                                                 not run
planted read-bit faults      each caught          12 of 12 RTL, 3 of 3 netlist                                       none planted
scan chains                  6, within 10%        1,299 to 1,300 stages, shift simulated                             1,293 to 1,294 stages
no unknown control output    after reset          pass on the final netlist                                          pass on the final netlist
BIST cycles                  under 15,000         5,126                                                              5,126
size                         62,000 cells         24,980 cells                                                       24,419 cells
die area                     7,500,000 um2        7,496,762 um2                                                      7,344,000 um2
============================ ==================== ================================================================== =============================================================================================

Exit criteria
-------------

Each criterion is shown by a named run of the bench, on the RTL and, through
sign-off's gatesim, on the synthesized and final netlists of route-4.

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
reproduces sign-off's figures (4.38 mV on VDD and 3.87 mV on VSS in route-3,
4.35 mV and 5.66 mV in route-4).

The BIST powers rest on three assumptions. Every macro does one BIST operation
a cycle at 118 MHz, half writes and half reads as in March C-, at its Liberty
energy (80.0 pJ a write and 68.9 pJ a read for a 512x64 macro), which gives
84.6 mW for the twelve. The BIST controller, the collars, the capture
registers and the logic between them take the power of every net toggling
once a cycle, 27.0 mW above their functional power, although March C- changes
its data only once per element. Every other instance keeps its power in the
functional workload, although the engine is held in reset during BIST. The
estimate is therefore high, and it rests on the typical corner's Liberty and
the typical extraction.

In route-4 the estimate gives 134.7 mW (84.6 mW of it in the macros) and a
worst static drop of 16.9 mV (1.40%) on VDD and 16.3 mV (1.36%) on VSS,
against 36 mV. One Metal1 rail segment on VSS carries 0.167 mA against its DC
limit of 0.160 mA (104%), and the next worst are a Metal1 rail on VDD at 95% and
Via4 cuts at 71%. The TopMetal straps carry a few percent of theirs. Because the
estimate is high by construction, the Metal1 rail may well be within its limit
in BIST, but the estimate does not show it, so it stays an open item. On
route-3's grid the same estimate gave 1.44% and 1.26% and no segment over its
limit.

Open items
----------

Each stands in the pending list of the sign-off configuration with its figure,
its cause and the attempts that missed it.

======================= ======================================================================
Item                    Cause
======================= ======================================================================
setup at slow           The BIST collars' 64-bit compare into bist_fail, the egress word
                        fetch and egress FIFO slot writes are too long for one cycle at the
                        slow corner. Calibrated wire estimates, a placement region for the
                        egress FIFOs and an ECO setup repair did not close them. A pipeline
                        stage in the compare and a word select inside each FIFO are RTL
                        changes for the next release.
in_clav                 The port skew rule keeps its register within 0.5 ns of clk_in's
                        mean, and its 16 mA pad takes 4.5 ns into the SAR's 7 pF, which
                        leaves no window on this outline. A larger clk_in mux gains 0.34 ns
                        in the ECO, and a 30 mA pad would close it.
hold, port skew in      The ECO stage, which repairs hold, slew and load on the extracted
shift mode, slew and    parasitics, stopped at legalization in route-4, so these are the
load                    routed database's own figures. The ECO now frees the routed cells
                        near its new ones when legalization fails, but its incremental
                        global route then met the congestion round the ingress FIFO.
BIST current density    Under the BIST estimate one Metal1 rail segment on VSS carries 104%
                        of its DC limit (see The BIST estimate).
routing top layer       A fault of the sign-off command, which counts the kit's bond-pad
                        pins on TopMetal2 as signal routing. Our own check finds no signal
                        wire above Metal5.
======================= ======================================================================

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
layers of the routed design, and the supply current density against the
technology LEF's DC limits.

The sign-off run leaves these out:

- The SRAM macros, the pads, the bond pads, the corners and the I/O fillers
  are black boxes to DRC, and the kit's 949 Pad.fR markers inside its own pads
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
