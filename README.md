# Zamora-TM

Zamora-TM is a dual OC-12c ATM traffic shaper with per-VC calendar scheduling,
built as one flat IHP SG13G2 chip at 118 MHz. Cells arrive from a SAR on a 16-bit
UTOPIA Level 2 style bus, wait in a shared buffer of 512 cells, and leave for two
OC-12c framers in the order that a calendar of cell slots per port sets, with one
GCRA for CBR and a peak and a sustained GCRA for VBR. UBR fills the slots left
over, and an idle cell goes out when nothing is due. The chip has twelve
single-port SRAM macros, memory BIST, full scan and a 72-pad ring in the pinout of
the part that it replaces.

![layout](runs/layout.png)

**Not signed off.** Release 1.2 comes from route-6 ECO3: the RTL of release
1.0 with a 30 mA cell on in_clav, placed at density 0.55, its tree built
without the wide spacing rule, its global route repairing again, and three
passes of the ECO stage on the routed database, taken through `make signoff`
at commit 2d1194b (records in runs/route-6.rst, release notes in
doc/release.rst). The synthesis to routing stages came from the build folder
of route-6, whose stage hashes match that commit's files; the ECO stage, the
GDS, the views, sign-off, the own checks and the reports ran in this run. Its
sign-off verdict is SIGNOFF OPEN: 29 checks passed, and the only open item is
the routing top-layer check, a fault of the command that counts the bond
pads' pins as signal routing (pending row with reason `tool:`). The own checks
and the hand-off reports passed. CI passed at commit 2d1194b (876 s), at
commit 4675d10 (875 s) and at commit d6648f3 (1,093 s, beside a sign-off
run), each with an empty HOME. The picture is route-6 ECO3
after the ECO's detailed routing; at its resolution it is the same image as
route-6 ECO's.

**After release 1.2.** This commit's RTL and constraints are not release
1.2's. The engine is held in reset while BIST runs, whatever CONTROL holds
(commit 7cfe185): before, clearing ENGINE_RESET during BIST started the engine
on the memories under test. in_clav is timed against the framers' 4.0 ns
before the next edge again, in func.sdc and in the sign-off port table, and it
has the 16 mA cell again. Release 1.2 missed that budget (see the table), and
the miss stands in `signoff/pending`. Run route-9 lays the chip out from these
files (`make signoff` from a clean checkout, 8 flow threads, sign-off with
`--record`). Its detailed route is clean, and the ECO stage ran its three
passes (runs/route-9.rst). Its sign-off has not finished at this commit. These
checks have passed: lock, design, size, structure, bench (17 of 17, with
`bist_release`), crossings, placement, antenna, coverage, equivalence, grid,
parasitics, corners, constraints, exceptions, sdc, macros, gatesim (22 of
22), power, IR drop, mutants, RTL, LVS (28 of 28), DRC with density (3 of 3)
and goals. slack fails at slow in
the functional and BIST modes: in_clav by 2.018 ns, and the BIST compares of
payloads 3 and 4 by 0.150 and 0.062 ns. electrical fails on pad_test_mode's
core-side slew (1.27 ns against 1.2 ns), one NOR2's load (301.7 fF against
300 fF) and a clock buffer's fanout of 9. clocks fails on 5 of its 27 items.
routing is open on its `tool:` row. The fault check and the record are
still running. Every figure in the table below is still release 1.2's. CI passed at
commit fa02886 (1,166 s, empty HOME, on 7 CPUs beside route-9).

**Clean checkout.** A `make signoff` from a clean checkout of release 1.2's
files (commit 72c3906, empty build folder, 8 flow threads) reproduced route-6
ECO3: the same routed database byte for byte, the same final DEF, all of the
sign-off report's figures but one run time, the same verdict (SIGNOFF OPEN,
30 checks passed, the record check included, and routing top-layer open),
and the own checks and reports passed again (runs/route-6.rst, Clean-checkout
make signoff).

**RTL freeze.** The RTL was frozen at commit 60e7d6b. The calendar change after
it (commits dcb173e to f3f2388) has its reason in the failing review case 2 and
in the calendar review of doc/design_review.rst. The pad cell of in_clav changed
after it (commit b8639e3), with no gain (doc/pinout.rst, Outputs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at slow | 8.474 ns (118 MHz) | +0.081 ns (an ingress FIFO clock gate's enable; payload 0's A_DIN +0.090); typ +1.53, fast +1.28 | route-6 ECO3 |
| in_clav output budget | 4.0 ns before the next in_clk edge | -2.02 ns, missed: valid 7.72 ns after the edge at slow (+0.98 ns against the 1.0 ns that its constraints gave) | route-6 ECO3 |
| hold, all modes and corners | 0 ns | +0.002 ns (fast), met in every mode at every corner | route-6 ECO3 |
| cycles per cell in (capacity run) | 40 | 40.0 | route-6 ECO3 bench workload |
| cycles per cell out (capacity run) | 40 | 40.0 | route-6 ECO3 bench workload |
| reinsert and merge latency | 40 core cycles | 10 | route-6 ECO3 bench latency |
| first egress word on an idle bus | 100.84 ns | 65.42 ns | route-6 ECO3 bench latency |
| every shaped departure conforms | reference policer | every bench run passes on the RTL and both netlists | route-6 ECO3 bench, gatesim |
| BIST, all 12 macros | 14,999 cycles | 5,126, passes on both netlists | route-6 ECO3 bench, gatesim |
| BIST finds a stuck read bit in each macro | all 12 | 12 of 12 in the RTL, 3 of 3 run in the final netlist (15 of 15 items) | route-6 ECO3 faults |
| size (planned 31,000 cells) | 62,000 | 24,980 cells, buffers and ties aside | route-6 ECO3 |
| die area | 7,500,000 um2 | 7,496,762 um2 (2,423 x 3,094 um) | route-6 ECO3 |
| utilization at start | 52% | 52.1% at floorplan (59.5% routed) | route-6 ECO3 |
| supply current density, functional | technology LEF DC limits | at most 26% of a limit (a Metal1 rail on VSS) | route-6 ECO3, own check |
| supply current density, all macros in BIST (estimate) | technology LEF DC limits | at most 84% of a limit (a Metal1 rail on VSS) | route-6 ECO3, make reports |
| static IR drop per rail | 3% | 0.37% (4.5 mV) on VDD, 0.33% on VSS | route-6 ECO3 |
| static IR drop with all macros in BIST (estimate) | 3% | 1.39% VDD, 1.28% VSS at 134.4 mW | route-6 ECO3, make reports |
| scan chains | 6, within 10% | 1,299 to 1,300 stages, shift simulated through all six | route-6 ECO3, own check |
| no control output unknown after reset | four-state simulation | pass on the final netlist | route-6 ECO3, own check |
| coverage | 90% lines and branches | above both bars (3 of 3 items) | route-6 ECO3 |
| mutants | 85% and 70% caught | 27 of 30 and 18 of 20 | route-6 ECO3 |
| LVS | clean | clean (27 of 27 items) | route-6 ECO3 |
| DRC with density | clean | clean (3 of 3 items) | route-6 ECO3 |

### Closed

- A `make signoff` from a clean checkout reproduces release 1.2 (see above):
  the global route's database differs from route-6's in 1,037 bytes, but
  the routed database is the same byte for byte.
- The calendar: due lists and half-turn lists per port replace the wrap-count
  visits, after a review of the changed plan (doc/design_review.rst, Calendar
  review). Review case 2, the review's cases (bench runs `review` and
  `calendar`, unit bench `slot_wrap`) and every other run pass on the RTL and
  on both netlists.
- Coverage and mutants run again, in CI and in sign-off, above their bars.
- The top-level bench's framer model holds the chip to the four-edge eg_clav
  rule, and sign-off's fault check plants a stuck read bit in each macro,
  which BIST reports exactly (15 of 15 items on route-6 ECO3).
- The outline is derived for 52% starting utilization, and CI holds the
  floorplan to 52 +- 0.5%. Every macro's capture registers stand at its data
  pins, within 146 um, which CI checks; the header's A_DOUT load miss is gone.
- Setup at slow, +0.081 ns (route-6 ECO3). The ECO stage now runs three
  passes, each on the extraction of the pass before. The third took the five
  A_DIN endpoints of payloads 0 and 1 from -0.058 ns to +0.090 ns with 7
  upsized cells, 2 pin swaps and 2 buffers, and routed 22 nets again.
- The ECO's filler placement no longer lands on decap cells in a pass that
  needs no antenna diodes (the DPL-0033 stop of trial eco-7): a legalization
  with every cell locked refreshes the placer's site map ahead of it.
- Hold in every mode at every corner (worst +0.002 ns at fast), port skew in
  every mode, no pin over its slew or load limit
  and no clock pin over 150 ps of slew, on route-6 ECO3.
- DRC with density: the Metal5 density window that route-6 ECO missed (24.6%
  against 25%, M5Fil.h) is filled by Metal5 bars between the macro grid's
  straps, where the kit's fill squares seldom land. DRC is clean on route-6
  ECO3.
- Supply current density with all twelve macros in BIST (an estimate): the
  worst grid segment is a Metal1 rail on VSS at 84% of its DC limit. The
  126% and 118% of release 1.1 were segments inside decap cells' own supply
  pins, judged by our check at the layer's minimum width, whose currents in
  the analysis do not add up (0.202 mA between segments of 0.9 and 0.5 uA).
  The check now counts such segments and prints their worst reading without
  judging it (tests/check_current_density.py), and `make own-check-cases`
  shows each own check failing on its bad input, in CI too.
- Equivalence, RTL, structure, crossings, constraints, corners, parasitics,
  placement, macros, grid, antenna, power, IR drop, DRC and LVS on route-6
  ECO3, and the hand-off views and reports built from its database.

### Open

Each open item of the sign-off command stands in `signoff/pending` with its
figure and cause.

- routing top_layer: `signoff` counts the kit's bond-pad pins on TopMetal2 as
  signal routing, again with 1.6d on route-6 ECO3 and on its clean-checkout
  rebuild (2026-12-22). Our own check finds no
  signal wire above Metal5. This is the only item that keeps route-6 ECO3
  from SIGNOFF PASS.
- Hold repair still takes thousands of buffers. Counted as hold cells in the
  databases, route-6 had 4,344 after the tree (2,270 functional, 2,072 for
  the shift mode, 2 after it) and 4,987 after the global route, whose log
  reports only its repair's last pass (16). The cause is traced in
  runs/route-6.rst (Hold buffers at the tree). Two attempts followed, on
  branch route-8 and not in this release (runs/route-8.rst):
  - route-8 (commit 35e7dd7) gives each egress FIFO slot a clock gate for
    every four words. The tree's functional repair fell to 1,468 buffers,
    but the shift mode took 2,239, the global route found more misses on
    two word groups whose registers spread over about 1 mm, and the count
    after the global route was 4,268. Its bench, gate-level simulation,
    equivalence, crossings, coverage, mutants and LVS passed, but its
    sign-off (SIGNOFF FAIL, DRC clean, 15 of 15 planted faults caught)
    misses setup by 0.304 ns at slow on payload 3's BIST compare, hold by
    0.003 ns on one path, one A_DIN's slew and the shift mode's port skew
    (1.90 ns against 1.5 ns on an egress FIFO register at a scan chain's
    end), so route-8 does not close.
  - Trial cts-9, the tree stage again on route-8's placement, delays the
    ingress FIFO's registers below their word gates towards the payload
    macros' clocks: 749 shift-mode buffers instead of 2,239, and 2,955 hold
    cells after the global route plus 209 delay cells. Its crossing
    argument is not checked yet and it was not routed.
  - Trial cts-10 (branch cts-10, on route-8's RTL) puts cts-9's delay into
    the tree stage's script and adds `make storage-check`, which fails when
    an ingress storage register's clock trails the write pointer's by more
    than the slack that the crossing's bound leaves on its path, and must
    fail on a bad input whose bound is cut to 2.0 ns
    (tests/cases/storage_tight.sdc). Its tree stage (commit 340fe85 of
    branch cts-10, clean checkout, 8 threads) put 211 delay cells below 90
    of the 104 word gates and then took 1,468 functional, 721 shift-mode and
    4 final hold buffers: 2,193 hold buffers and 211 delay cells after the
    tree, against route-8's 3,711 and route-6's 4,344 hold buffers (figures
    from the stage's log). `make storage-check TIMING_STAGE=cts` on its tree
    database (slow corner, placement estimates, not sign-off parasitics)
    passed: the storage clocks trail the write pointer's by up to 3.124 ns,
    and the worst slack less that difference is +2.226 ns; its bad input
    failed as it must (1,587 misses). Its global route (no overflow) added
    744 hold buffers: 3,045 hold cells and 211 delay cells in its database,
    against route-8's 4,268 and cts-9's 2,955 hold cells, so hold repair
    still takes thousands of cells. Its setup after the global route was
    not read, it was not routed, and the crossing argument is not yet in
    func.sdc's reason.
- in_clav misses the framers' 4.0 ns output budget. In release 1.2 it is
  valid 7.72 ns after the in_clk edge at the slow corner, against the 5.7 ns
  that the budget and the 0.3 ns of setup uncertainty allow. Its pad alone
  takes 4.06 ns into the SAR's 7 pF there (route-6's sign-off), and the
  in_clk input pad, the clock mux, the ingress port's clock branch and the
  register take the rest. Release 1.2 was constrained to 1.0 ns and met that with +0.98 ns,
  which no board figure supports. Commit 7cfe185 restores 4.0 ns, and the miss
  stands in `signoff/pending` with its figure.
- A two-stage BIST compare (route-7, an RTL change with 5,127 BIST cycles)
  routed worse with density 0.48 and is not in this release; the ECO closed
  the compare's path on route-6.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `zamora_chip` |
| tb/ | top-level testbench `zamora_tb` and the unit benches in tb/unit/ |
| model/ | reference model used by the testbench |
| flow/ | OpenROAD-flow-scripts configuration, Tcl hooks, floorplan generator |
| flow/constraints/ | SDC for the modes func, shift and bist |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification (plan.rst, interface.rst), integration notes, design review |
| runs/ | table of runs and a record of each run that decided something |
| tests/ | own checks: scan shift, four-state reset check, signal layers, supply current density, unit bench runner |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the
installed sign-off command `signoff`, which judges every result.

## Building

| Command | What it does |
|---|---|
| `make gds views` | synthesis, scan, floorplan, placement, clock tree, routing, the ECO stage, GDS with seal ring and fill, and the hand-off views under build/ (`FINAL_VARIANT=base` leaves the ECO stage out) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make unit` | the unit benches |
| `make signoff` | everything from a clean checkout, then `signoff`, the own checks (`make own-checks`) and the hand-off reports (`make reports`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make signoff-release` | `signoff --release` on the built database: all 24 planted faults, and no item may stand open |
| `make reports` | timing of every mode at the slow and fast corners from the extracted parasitics, static drop per rail and supply current density in the functional workload and with all twelve macros in BIST, under build/reports |
| `bash .ci/run` | the test command, as CI runs it: lock, design, bench, coverage and mutants through `signoff`, the own checks on their bad inputs (`make own-check-cases`), the flow through global placement with its floorplan, scan and constraint checks, and `signoff --early` on the placed database |

`build/` is a scratch folder and is not committed. Each flow stage is redone when
the content of its inputs changes. On 8 flow threads and beside other runs,
synthesis to the routed database took 96 minutes in route-6 (detailed
routing with its antenna rounds 65 of them). In route-6 ECO3 the ECO stage
took 74 minutes for its three passes, the finished GDS and views about 20,
the sign-off run 102 (DRC 76 of them, and the fault check 23 after it), and
the own checks and reports 7 more, so `make signoff` takes about 5 hours.

Release 1.2 is the commit that carries this README with route-6 ECO3's
figures; it is not signed off (see above and doc/release.rst).
runs/signoff.csv is route-6 ECO3's record (`SIGNOFF_FLAGS=--record`). The
commit after 2d1194b that corrects two comments on the number of ECO passes
(flow/flow.mk, flow/scripts/eco.tcl) changes the ECO stage's input hash, so a
build of a later commit runs the ECO stage again.
