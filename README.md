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

**Not signed off.** Release 1.5 comes from route-10 fix: release 1.4's
files (route-9 fix-5) with the core ring's TopMetal2 segments 5 um apart,
for the kit's recommended rule TM2.bR, built from an empty build folder at
commit 9ab0844 on 8 flow threads through the ECO and fix stages and signed
off with 14 threads (records in runs/route-10.rst, release notes in
doc/release.rst). TM2.bR is met: our own check finds no TopMetal2 space
under 5.0 um beside a line wider than 5.0 um on the final GDS, where release
1.4 had two, at (1211.76, 336.54) and (1211.76, 2759.28). The routed
database is not route-9's (the ECO stage read -0.562 ns after its third
pass against route-9 ECO3's -0.569 ns), and the fix stage's edits applied
as in fix-5. Its sign-off verdict is SIGNOFF FAIL: 26 passed; failed:
electrical; open: routing, slack, clocks. LVS passes (28 of 28 items), DRC
with density is clean (3 of 3 items), and the fault check passes (15 of 15
items). Hold passes at every corner (+0.017 ns at fast), and so does the
antenna check; in_clav meets the framers' 4.0 ns budget (+0.232 ns at
slow). Still missed: setup at slow by 0.1731 ns on three endpoints (payload
2's BIST compare, whose tap drives 539.0 fF, and the egress port's
prefetch[7] and prefetch[4] on clk_eg at -0.0890 and -0.0218 ns), slew at
slow and load at every corner on the taps' nets and a few other long nets,
and port skew in shift mode (1.888 ns against 1.5 ns). These stand in
signoff/pending; the electrical check failed because three of that list's
rows, slew at the typical corner, had nothing left under them, and they are
gone now. Routing's top-layer check stays open as a fault of the command
(`tool:` row, tried again). The own checks and the hand-off reports that
`make signoff` runs after the command passed, the TM2.bR check among them.
CI passed at commit a9365f1 (4 of 4 steps, 537 s, empty HOME, on CPUs 8 to
14). The picture is route-10 after the fix stage's detailed routing.

Release 1.4 (route-9 fix-5, commit 147e395) read -0.0906 ns of setup at
slow, had the same kinds of misses, and broke TM2.bR on the core ring.
Before it, route-9 fix-2 met in_clav (+0.203 ns), slew and load, and missed
the BIST compares at slow (-0.232 ns), hold at fast on the old head of chain
1 (-0.117 ns), port skew in shift mode (1.842 ns) and one antenna ratio on
in_clav's reset net (374.8). Trials fix-3 and fix-4 are recorded and not
released (runs/route-9-fix.rst).

Release 1.3 (route-9 ECO3, commit c4917ec, FINAL_VARIANT=eco) missed in_clav
by 2.018 ns, and release 1.2 (route-6 ECO3, commit 2d1194b) met it only
against a 1.0 ns budget that no board figure supports, with an RTL that
starts the engine on the memories under test when ENGINE_RESET is cleared
during BIST. Release 1.5 is therefore the one to hand off, and its misses
are the next work.

**RTL freeze.** The RTL was frozen at commit 60e7d6b. The calendar change after
it (commits dcb173e to f3f2388) has its reason in the failing review case 2 and
in the calendar review of doc/design_review.rst. The engine's reset through
BIST (commit 7cfe185) mends a fault, and the bench run `bist_release` shows it
failing on the old register file. The pad cell of in_clav changed twice after
the freeze (commits b8639e3 and 7cfe185), with no gain either way
(doc/pinout.rst, Outputs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at slow | 8.474 ns (118 MHz) | -0.1731 ns, missed (payload 2's BIST compare; prefetch[7] -0.0890 and prefetch[4] -0.0218 on clk_eg; 3 of 25,313 endpoints, TNS -0.2838); typical +1.620, fast +1.339 | route-10 |
| in_clav output budget | 4.0 ns before the next in_clk edge | +0.232 ns at slow; hold against the SAR's 1.0 ns +0.673 ns at fast | route-10 |
| ingress input budget | 0.5 to 5.0 ns after in_clk | setup +1.89 ns, hold +0.27 ns (slow), +0.36 ns (fast) | route-9 ECO3, own session on sign-off's extraction |
| egress output budget | 4.0 ns setup, 1.0 ns hold at the framers, 8 pF | setup +2.03 ns (slow), +1.33 ns (fast); hold +0.40 ns (slow), +2.14 ns (fast) | route-9 ECO3, own session on sign-off's extraction |
| SPI budget | 15 ns in and out | setup above +13.8 ns, hold above +0.4 ns at both corners | route-9 ECO3, own session on sign-off's extraction |
| hold, all modes and corners | 0 ns | +0.017 ns (fast), +0.068 ns (typical), +0.066 ns (slow) | route-10 |
| port skew | 0.5 ns, 1.5 ns in shift | met in the func and bist modes; clk_core in shift 1.888 ns at slow, missed (28 of 7,797 port registers) | route-10 |
| slew and load | Liberty limits | missed: at slow 10 drivers over 300 fF (up to 539.0 fF, the tap eco_fix_bist_tap134) and 13 pins over their slew limit (up to 3.624 ns); 8 drivers at typical and 5 at fast over 300 fF; slew met at typical and fast | route-10 (fix-2: met) |
| antenna | kit rule, ratio 200 | met | route-10 |
| cycles per cell in (capacity run) | 40 | 40.0 | route-9 ECO3 bench workload |
| cycles per cell out (capacity run) | 40 | 40.0 | route-9 ECO3 bench workload |
| reinsert and merge latency | 40 core cycles | 10 | route-9 ECO3 bench latency |
| first egress word on an idle bus | 100.84 ns | 65.42 ns | route-9 ECO3 bench latency |
| every shaped departure conforms | reference policer | every bench run passes on the RTL and both netlists | route-9 ECO3 bench, gatesim |
| BIST, all 12 macros | 14,999 cycles | 5,126, passes on both netlists | route-9 ECO3 bench, gatesim |
| BIST finds a stuck read bit in each macro | all 12 | 12 of 12 in the RTL, 3 of 3 run in the final netlist (15 of 15 items) | route-9 ECO3 faults; route-10 faults, 15 of 15 items |
| size (planned 31,000 cells) | 62,000 | 24,984 cells, buffers and ties aside | route-9 ECO3 |
| die area | 7,500,000 um2 | 7,496,762 um2 (2,423 x 3,094 um) | route-9 ECO3 |
| utilization at start | 52% | 52.1% at floorplan (59.9% routed) | route-9 ECO3 |
| supply current density, functional | technology LEF DC limits | at most 32.7% of a limit (a Metal1 rail on VSS) | route-10, own check |
| supply current density, all macros in BIST (estimate) | technology LEF DC limits | at most 85.2% of a limit (a Metal1 rail on VSS) | route-10, make reports |
| static IR drop per rail | 3% | 0.37% (4.4 mV) on VDD, 0.38% (4.6 mV) on VSS | route-10 |
| static IR drop with all macros in BIST (estimate) | 3% | 1.38% VDD, 1.28% VSS at 133.9 mW | route-10, make reports |
| scan chains | 6, within 10% | 1,298 to 1,301 stages, shift simulated through all six (and failing, as it must, on the stale stitching report) | route-10, own check |
| no control output unknown after reset | four-state simulation | pass on the final netlist | route-10, own check |
| coverage | 90% lines and branches | 99.8% and 99.8% (3 of 3 items) | route-10 |
| mutants | 85% and 70% caught | 27 of 30 and 18 of 20 | route-10 |
| LVS | clean | clean (28 of 28 items) | route-10 |
| DRC with density | clean | clean (3 of 3 items) | route-10 |
| TopMetal2 beside wide lines (kit rule TM2.bR, recommended) | 5.0 um beside a line wider than 5.0 um over more than 50 um | met, no miss (release 1.4: 2, the core ring, 2.0 um) | route-10, own check |

### Closed

- zamora:drc:rule/TM2.bR, the kit's recommended rule for TopMetal2 beside
  lines wider than 5.0 um: the core ring's north and south segments, 10 um wide on
  TopMetal2, stand 5 um apart (2 um in release 1.4, which broke the rule at
  (1211.76, 336.54) and (1211.76, 2759.28)). The sign-off command's DRC run
  does not report this rule, so tests/check_tm2_wide_space.py measures it
  in `make own-checks`: no miss on route-10's final GDS. It reads the two
  misses on release 1.4's ring and fails on the bad layouts of
  tests/cases/tm2_spacing.py, which CI runs (runs/route-10.rst, TM2.bR on
  the core ring).
- in_clav meets the framers' 4.0 ns budget: +0.232 ns at slow, and +0.673 ns
  of hold against the SAR's 1.0 ns at fast, on route-10 (route-9 fix-5:
  +0.230 ns). Its register runs on a clock mux of its own beside the in_clk
  pad and is listed under `[[timing.offset]]` (doc/pinout.rst, Outputs).
  Before, it was missed in route-1 (4.54 ns), route-2 (2.8 to 3.2 ns) and
  route-9 ECO3 (2.018 ns).
- Hold in every mode at every corner on route-10 (+0.017 ns at fast), with
  a delay cell at the old head of chain 1 (route-9 fix-2: -0.117 ns there).
- Antenna on route-10, with a diode at in_clav's register RESET_B (route-9
  fix-2: ratio 374.8 there).
- clk_in's port skew in the func and bist modes, with scan chain 1 started at
  the in_data[1] capture register (release 1.3: 0.731 ns at slow).
- Slew at the typical and fast corners on route-10 (route-9 fix-5 had pins
  over at typical).
- The engine stays in reset while BIST runs, whatever CONTROL holds, and
  initializes its memories after BIST (commit 7cfe185). The bench run
  `bist_release` clears ENGINE_RESET at 300, 1,000 and 4,000 cycles into
  BIST, with and without TRAFFIC_ENABLE. It fails on release 1.2's register
  file (STATUS 0x06 while BIST runs) and passes on the RTL and on both
  netlists of route-10.
- The calendar: due lists and half-turn lists per port replace the wrap-count
  visits, after a review of the changed plan (doc/design_review.rst, Calendar
  review). Review case 2, the review's cases (bench runs `review` and
  `calendar`, unit bench `slot_wrap`) and every other run pass on the RTL and
  on both netlists.
- Coverage and mutants run in CI and in sign-off, above their bars.
- The top-level bench's framer model holds the chip to the four-edge eg_clav
  rule, and sign-off's fault check plants a stuck read bit in each macro,
  which BIST reports exactly (15 of 15 items on route-10, as on route-9 ECO3
  and route-9 fix-5).
- The outline is derived for 52% starting utilization, and CI holds the
  floorplan to 52 +- 0.5%. Every macro's capture registers stand at its data
  pins, which CI checks.
- No clock pin over 150 ps of slew on route-10 (105 ps at most).
- Lock, design, size, structure, placement, grid, equivalence, parasitics,
  macros, crossings, corners, exceptions, constraints, gate-level simulation,
  power, IR drop, mutants, rtl, LVS (28 of 28 items), DRC with density (3 of
  3 items) and faults (15 of 15 items) on route-10; the own checks on
  route-10, run by `make own-checks` beside its sign-off run (four-state
  reset, scan shift through all six chains and failing on the stale
  stitching report, signal layers, current density, TM2.bR), and `make
  reports` likewise.
- A `make signoff` from a clean checkout reproduced release 1.2's routed
  database byte for byte (runs/route-6.rst, Clean-checkout make signoff).

### Open

Each open item of the sign-off command stands in `signoff/pending` with its
figure and cause (runs/route-10.rst, Sign-off).

- Setup at slow, -0.1731 ns in the func and bist modes on three endpoints
  (TNS -0.2838 ns): payload 2's BIST compare, from rdata[8] through its tap
  eco_fix_bist_tap134, an inv_1 that drives 539.0 fF (1.99 ns), and the
  egress port's prefetch[7] (-0.0890 ns) and prefetch[4] (-0.0218 ns) on
  clk_eg, from the egress FIFOs' head_slot registers. route-9 fix-5 missed
  by 0.0906 ns on prefetch[4] and on payload 2's compare behind the same
  tap (535.6 fF).
- Slew and load on route-10, in every mode: at slow 10 drivers over 300 fF
  (up to 539.0 fF at the tap eco_fix_bist_tap134, 468.2 fF at the inv_1
  _21376_) and 13 pins over their slew limit (up to 3.624 ns at _35760_/B
  behind that tap); at typical 8 and at fast 5 drivers over 300 fF. Among
  them are the BIST taps of size 1 and the capture registers whose Q nets
  they joined; the fix stage's repair read the changed nets on the placement
  estimate. The next step is an ECO pass on the routed database that sizes
  or buffers these drivers on the routed extraction.
- Port skew in shift mode, 1.888 ns against 1.5 ns at slow on route-10 (28
  of 7,797 port registers; route-9 fix-5 1.857 ns): two gated branches of
  egress FIFO 1 (slots 0 and 1), slot_data[421] of slot 1 at 7.032 ns
  against a mean of 5.144 ns. Each egress FIFO slot's 424 registers hang on
  one clock gate, whose level-5 buffers drive leaves up to 1.4 mm away
  (runs/route-9-fix.rst, Trial fix-3); no edit was made for it.
- route-10's sign-off ran with route-9 fix-5's pending list, whose three
  rows for slew at typical failed as stale rows (nothing failed under
  them); that is the electrical check's FAIL. The list now holds route-10's
  open items only, and a run of the electrical, slack, clocks and routing
  checks alone with it (`--only`, on route-10's database) read all four
  open, with no stale row.
- routing top_layer: `signoff` counts the kit's bond-pad pins on TopMetal2 as
  signal routing, again with 1.6d on route-10. Our own check finds no signal
  wire above Metal5.
- The fix stage is tuned to route-9's database: its edits name instances of
  that netlist (in_clav's output buffer is found by its net, and the BIST
  edits work from the compares' cones, but the chain 1 head, the NOR2 and
  the egress FIFO loads are named). On route-10 every edit found its
  instances and applied, but a layout with another netlist needs the edits
  checked again.
- Hold repair still takes thousands of cells: 5,035 hold cells after the tree
  and 5,762 after the global route in route-9, against route-6's 4,344 and
  4,987 (runs/route-9.rst). The attempts on it, route-8 and trials cts-9 and
  cts-10, are recorded in runs/route-8.rst. Their branches, route-8 and
  cts-10, were not carried into this checkout, so their commits named there
  can no longer be checked out.
- A two-stage BIST compare (route-7, an RTL change with 5,127 BIST cycles)
  routed worse with density 0.48 and is not in this release.

### Known issues outside the sign-off command

- The kit's KLayout deck does not report TM2.bR between two lines that are
  both wider than 5.0 um (its rule compares the drawn shapes with their own
  wide parts): on the bad layouts of tests/cases/tm2_spacing.py it reports
  no marker with its topmetal2 table and recommended rules on. Our own check
  is therefore the only one that measures TM2.bR here.
- The core ring takes its current over TopMetal2 straps from the east and
  west pads' supply rails, not on the north and south edges where the supply
  pads sit and where the plan had it enter. The straps that the grid
  generator draws from the north and south pads stop 2 um short of the
  ring's TopMetal2 segments and join nothing (release 1.4 had the same gap),
  and with those segments 5 um apart it draws none on the north side. The
  current from the supply pads therefore runs along the pad ring's rails
  first. OpenROAD's check_power_grid finds every shape of VDD and VSS
  connected, and sign-off's static drop is 0.37% and 0.38%; the pad ring's
  own rails are not in that analysis (runs/route-10.rst, Supply feed).
- The grid's sizing in doc/plan.rst assumed the north and south feed, so its
  6.0 mV is an estimate of a feed that the grid does not have.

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
| tests/ | own checks: scan shift, four-state reset check, signal layers, supply current density, TopMetal2 spacing beside wide lines (TM2.bR), unit bench runner |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the
installed sign-off command `signoff`, which judges every result.

## Building

| Command | What it does |
|---|---|
| `make gds views` | synthesis, scan, floorplan, placement, clock tree, routing, the ECO stage, the fix stage, GDS with seal ring and fill, and the hand-off views under build/ (`FINAL_VARIANT=eco` leaves the fix stage out, `FINAL_VARIANT=base` both) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make unit` | the unit benches |
| `make signoff` | everything from a clean checkout, then `signoff`, the own checks (`make own-checks`) and the hand-off reports (`make reports`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make signoff-release` | `signoff --release` on the built database: all 24 planted faults, and no item may stand open |
| `make reports` | timing of every mode at the slow and fast corners from the extracted parasitics, static drop per rail and supply current density in the functional workload and with all twelve macros in BIST, under build/reports |
| `bash .ci/run` | the test command, as CI runs it: lock, design, bench, coverage and mutants through `signoff`, the own checks on their bad inputs (`make own-check-cases`), the flow through global placement with its floorplan, scan and constraint checks, and `signoff --early` on the placed database |

`build/` is a scratch folder and is not committed. Each flow stage is redone when
the content of its inputs changes. For route-10, from an empty build folder
on 8 flow threads, synthesis to the global route took 21 minutes, detailed
routing with its antenna rounds 43, the ECO stage's three passes 47, the fix
stage 22 and the finished GDS 10 (build/flow/stage_times.txt); the views
took a few more, the sign-off run on 14 threads about 80 (DRC 46 minutes
in, then the fault check 34), and the own checks and reports about 8, so
`make signoff` took about 4 hours. The ECO stage's scripts
(flow/scripts/eco.tcl, eco_in_clav.tcl and eco_macro_clock.tcl) and the fix
stage's (eco.tcl with eco_fix.tcl) all run in `make`.

Release 1.5 is the commit that carries this README with route-10's sign-off
figures, which come from commit 9ab0844's flow files (later commits change
records and documents only); it is not signed off (see above and
doc/release.rst). runs/signoff.csv is the record of the last finished
sign-off (`SIGNOFF_FLAGS=--record`): route-10's.
