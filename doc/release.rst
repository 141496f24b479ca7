Zamora-TM release 1.1
=====================

Zamora-TM is a dual OC-12c ATM traffic shaper on one flat IHP SG13G2 die,
with twelve SRAM macros, memory BIST, full scan and a 72-pad ring in the
pinout of the part that it replaces. Release 1.1 hands the chip to
integration. It is not signed off: its sign-off run misses setup at the slow
corner by 0.058 ns on five endpoints, and the other open items are listed
below. Every figure names the run that made it.

============ ===================================================================
Final run    route-6 ECO: route-6 through the ECO stage, ``make signoff`` with
             FINAL_VARIANT=eco, built this session from an empty build folder
Commit       the commit of this document (flow, RTL and configuration of the run: d7c03c3)
RTL          b8639e3 (release 1.0's RTL with a 30 mA cell on in_clav)
Verdict      SIGNOFF FAIL: DRC failed on one Metal5 density window (M5Fil.h), setup at slow and the routing top layer open, every other finished check passed, and the fault check still running when this release landed
============ ===================================================================

Changes since release 1.0
-------------------------

- The clock tree is built without its wide spacing rule, and each gated tree's
  root buffer stands beside its clock gate; the global route repairs setup,
  hold, slew and load again; repair aims 20% inside the slew and load limits;
  placement density 0.55 in place of 0.62 (route-6).
- The ECO stage runs through on this floorplan and is the default: two passes
  of repair on the extracted parasitics, a size up for drivers still over a
  limit, a macro clock a delay step earlier where its read path misses, and
  every new cell legalized with the routed cells locked (route-6 ECO).
- in_clav has a 30 mA output cell, which gains nothing over the 16 mA cell in
  the kit's tables (doc/pinout.rst, Outputs).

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

The route-6 ECO column is the release's sign-off run, and route-4 that of
release 1.0 (records in runs/). The BIST rows come from ``make reports`` on
each run's database and sign-off output.

============================ ==================== =========================================================== ==================================================================
Check                        Limit                route-6 ECO (release 1.1)                                   route-4 (release 1.0)
============================ ==================== =========================================================== ==================================================================
sign-off verdict             SIGNOFF PASS         FAIL: drc failed, slack and routing open, faults unfinished FAIL: slack, clocks and faults failed, routing and electrical open
setup, slow corner           0 ns                 -0.058 ns, 5 endpoints                                      -3.27 ns, 92 endpoints
setup, typical and fast      0 ns                 +2.19 ns and +2.64 ns                                       +1.33 ns and +1.29 ns
in_clav output               1.0 ns budget        +0.98 ns                                                    -0.13 ns
hold, every mode             0 ns                 +0.002 ns (fast)                                            -1.04 ns (slow), -0.47 ns (fast), no ECO
port skew                    0.5 ns, 1.5 in shift met in every mode                                           0.63 ns (clk_in), 2.19 ns (shift)
clock slew at typical        150 ps               met                                                         met
slew and capacitance         Liberty limits       no pin over                                                 145 and 55 pins over at slow, no ECO
power, functional workload                        68.7 mW, 40.4 mW of it in the pads                          69.2 mW, 40.3 mW of it in the pads
static drop, functional      3%                   0.37% (4.5 mV)                                              0.47% (5.7 mV)
static drop, BIST (estimate) 3%                   1.39% on VDD, 1.28% on VSS at 134.4 mW                      1.40% on VDD, 1.36% on VSS at 134.7 mW
current density, functional  LEF DC limits        at most 93% of a limit (Metal1, VSS)                        at most 59% of a limit (Metal1, VSS)
current density, BIST        LEF DC limits        126% (Metal1, VSS), an estimate                             104% (Metal1, VSS), an estimate
DRC with density             clean                one Metal5 density window under 25%                         clean
LVS                          clean                clean, 27 of 27 items                                       clean, 28 of 28 items
equivalence                  proved               proved                                                      proved
bench and gatesim            every run passes     every run passes                                            every run passes
coverage                     90% lines, branches  above both (3 of 3 items)                                   99.82% and 99.79%
mutants                      85% and 70%          27 of 30, 18 of 20                                          27 of 30, 18 of 20
planted read-bit faults      each caught          unfinished at landing                                       12 of 12 RTL, 3 of 3 netlist
scan chains                  6, within 10%        1,299 to 1,300 stages, shift simulated                      1,299 to 1,300 stages, shift simulated
no unknown control output    after reset          pass on the final netlist                                   pass on the final netlist
BIST cycles                  under 15,000         5,126                                                       5,126
size                         62,000 cells         24,980 cells                                                24,980 cells
die area                     7,500,000 um2        7,496,762 um2                                               7,496,762 um2
============================ ==================== =========================================================== ==================================================================

Exit criteria
-------------

Each criterion is shown by a named run of the bench, on the RTL and, through
sign-off's gatesim, on the synthesized and final netlists of route-6 ECO.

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
4.35 mV and 5.66 mV in route-4, 4.47 mV and 3.94 mV in route-6 ECO).

The BIST powers rest on three assumptions. Every macro does one BIST operation
a cycle at 118 MHz, half writes and half reads as in March C-, at its Liberty
energy (80.0 pJ a write and 68.9 pJ a read for a 512x64 macro), which gives
84.6 mW for the twelve. The BIST controller, the collars, the capture
registers and the logic between them take the power of every net toggling
once a cycle, 25.0 mW above their functional power in route-6 ECO, although March C- changes
its data only once per element. Every other instance keeps its power in the
functional workload, although the engine is held in reset during BIST. The
estimate is therefore high, and it rests on the typical corner's Liberty and
the typical extraction.

In route-6 ECO the estimate gives 134.4 mW (84.6 mW of it in the macros, and
25.0 mW for the BIST logic of 4,022 cells) and a worst static drop of 16.7 mV
(1.39%) on VDD and 15.3 mV (1.28%) on VSS, against 36 mV. One Metal1 rail
segment on VSS carries 0.202 mA against its DC limit of 0.160 mA (126%), one on
VDD 0.190 mA (118%), and the next worst are Via4 cuts at 68%. In the functional
workload the worst Metal1 rail is at 93% of its limit (route-4: 59%). In route-4
the BIST estimate gave 134.7 mW, 1.40% and 1.36%, and one Metal1 rail at 104%.
Because the estimate is high by construction, the rails may well be within
their limits in BIST, but the estimate does not show it, so it stays an open
item; Metal1 rails tied to the straps at a shorter pitch would lower it.

Open items
----------

Each stands in the pending list of the sign-off configuration with its figure,
its cause and the attempts that missed it.

======================= ======================================================================
Item                    Cause
======================= ======================================================================
setup at slow           Five A_DIN paths of payloads 0 and 1 miss by up to 0.058 ns. The
                        ingress FIFO's head-slot select reaches them through a ten-buffer
                        fan-out, and the ECO's first pass put hold delay cells on them that
                        cost more once routed than its estimate said. A smaller hold margin,
                        a larger setup margin and later macro clocks halved the first
                        pass's miss in trial eco-7, which then stopped on fillers that
                        overlapped decap cells. A registered one-hot head-slot select is
                        the RTL change that removes the fan-out.
BIST current density    Under the BIST estimate one Metal1 rail segment on VSS carries 126%
                        of its DC limit and one on VDD 118% (see The BIST estimate).
Metal5 density          One 800 x 800 um window has under 25% Metal5 with its fill (M5Fil.h),
                        where route-4's GDS was clean. The cause is not yet analysed.
routing top layer       A fault of the sign-off command, which counts the kit's bond-pad
                        pins on TopMetal2 as signal routing. Our own check finds no signal
                        wire above Metal5.
======================= ======================================================================

Known weaknesses that are not sign-off items:

- Hold repair still takes thousands of buffers (2,270 functional and 2,072 for
  the shift mode after the tree in route-6, 51 more in the ECO).
- in_clav's 30 mA cell gains nothing over the 16 mA cell of release 1.0 in
  the kit's tables and switches more current (doc/pinout.rst, Outputs).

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
