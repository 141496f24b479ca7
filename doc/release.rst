Zamora-TM release 1.0
=====================

Zamora-TM is a dual OC-12c ATM traffic shaper on one flat IHP SG13G2 die,
with twelve SRAM macros, memory BIST, full scan and a 72-pad ring in the
pinout of the part that it replaces. Release 1.0 hands the chip to
integration. Cells marked *figure* are filled from the final sign-off run,
and every other figure names the run that made it.

============ ==============================
Final run    *figure*
Commit       *figure*
RTL          *figure*
Verdict      *figure*
============ ==============================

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

The route-3 column is the run of the frozen RTL from a clean clone through
``make signoff`` (records in runs/). Its BIST rows come from ``make reports``
on route-3's database and sign-off output.

============================== ===================== ========== ==========================================
Check                          Limit                 Final run  route-3
============================== ===================== ========== ==========================================
sign-off verdict               SIGNOFF PASS          *figure*   FAIL: gatesim and slack failed, bench,
                                                                coverage, mutants, routing, clocks and
                                                                electrical open
setup, slow corner             0 ns                  *figure*   -2.88 ns, 126 endpoints
setup, fast corner             0 ns                  *figure*   +1.30 ns
hold, func and bist            0 ns                  *figure*   +0.040 ns (fast), +0.082 ns (slow)
hold, shift                    0 ns                  *figure*   -2.24 ns, 41 endpoints (slow)
clock slew at typical          150 ps                *figure*   569 ps on 23 of 7,765 clock pins
slew and capacitance           Liberty limits        *figure*   83 and 49 pins over at slow
power, functional workload                           *figure*   68.9 mW, 40.3 mW of it in the pads
static drop, functional        3%                    *figure*   0.37% (4.38 mV)
static drop, BIST (estimate)   3%                    *figure*   1.44% on VDD, 1.26% on VSS at 136.7 mW
current density, functional    LEF DC limits         *figure*   at most 63% of a limit (Metal1, VDD)
current density, BIST          LEF DC limits         *figure*   at most 80% of a limit (Metal1, VSS)
(estimate)
DRC with density               clean                 *figure*   clean
LVS                            clean                 *figure*   clean, 28 of 28 items
equivalence                    proved                *figure*   proved
bench and gatesim              every run passes      *figure*   every run but review case 2
coverage                       90% lines, branches   *figure*   not run (99.81% and 99.77% in nocase2)
mutants                        85% and 70%           *figure*   not run (27 of 30, 18 of 20 in nocase2)
scan chains                    6, within 10%         *figure*   1,293 to 1,294 stages, shift simulated
no unknown control output      after reset           *figure*   pass on the final netlist
BIST cycles                    under 15,000          *figure*   5,126
size                           62,000 cells          *figure*   24,419 cells
============================== ===================== ========== ==========================================

The BIST estimate
-----------------

Sign-off analyses the static drop for the functional workload only. With all
twelve macros in BIST the drop and the supply currents are estimated on the
final grid by ``make reports``, which feeds each rail at its four supply bond
pads with the technology LEF's resistances and leaves the pads' own current
out, as sign-off does. On sign-off's functional power table the same estimate
reproduces sign-off's figures exactly (4.38 mV on VDD and 3.87 mV on VSS in
route-3).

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

At 136.7 mW the worst static drop is 17.3 mV (1.44%) on VDD and 15.1 mV
(1.26%) on VSS, against 36 mV. No supply segment is over its DC limit. The
TopMetal1 and TopMetal2 straps carry at most 4% and 7% of theirs, the macros'
Metal4 supply pins 11%, and the worst segments are Metal1 rails at 80% and
Via4 cuts at 73%, both on VSS.

Open items
----------

Each stands in the pending list of the sign-off configuration with its figure,
its cause and the attempts that missed it. The final run's list is given in its
record in runs/.

*figure*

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
