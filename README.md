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

**Not signed off.** Release 1.6 comes from route-11 fix: release 1.5's files
with the gated clock trees re-branched and the early leaves delayed in the
tree stage, the fix stage in three ECO passes (the later two on routed
loads), the egress port's prefetch registers clocked 0.5 ns later, and the
capture registers released from FIRM for the fix stage's legalization,
built from an empty build folder at commits 88219de (through the ECO stage)
and 0d8f925 (the fix stage on), on 8 flow threads, and signed off with 14
threads (records in runs/route-11.rst, release notes in doc/release.rst).
Its sign-off verdict is SIGNOFF FAIL: 28 passed; failed: electrical; open:
routing. Setup passes at every corner (+0.1224 ns at slow, where release 1.5
missed by 0.1731 ns), hold at every corner (+0.055 ns at fast), port skew in
every mode (shift: 1.260 ns against 1.5 ns, where release 1.5 read 1.888 ns),
and slew everywhere. One driver is still over its load limit at slow in each
mode: hold22572, a delay cell in the hold chain on payload 4's rdata[30],
at 307 fF against 300 fF; its three rows were not on the pending list, so
the electrical check failed, and they stand there now. LVS passes (28 of 28
items), DRC with density is clean (3 of 3 items), the fault check passes
(15 of 15 items), the antenna check passes, TM2.bR holds, and in_clav meets
the framers' 4.0 ns budget (+0.271 ns at slow). Routing's top-layer check
stays open as a fault of the command (`tool:` row, tried again). The own
checks and the hand-off reports that `make signoff` runs after the command
passed. CI passed at commit eb0dfbc, the release 1.6 commit (4 of 4 steps,
471 s, empty HOME, in a fresh clone on CPUs 8 to 14). The picture is route-11
after the fix stage's detailed routing.

Release 1.5 (route-10 fix, commit f9d4bcc) missed setup at slow by
0.1731 ns, slew and load on the fix stage's BIST taps and port skew in shift
mode (1.888 ns). Release 1.4 (route-9 fix-5, commit 147e395) read
-0.0906 ns of setup at slow, had the same kinds of misses, and broke TM2.bR
on the core ring. Release 1.3 (route-9 ECO3, commit c4917ec,
FINAL_VARIANT=eco) missed in_clav by 2.018 ns, and release 1.2 (route-6
ECO3, commit 2d1194b) met it only against a 1.0 ns budget that no board
figure supports, with an RTL that starts the engine on the memories under
test when ENGINE_RESET is cleared during BIST. Release 1.6 is therefore the
one to hand off, and its one load miss is the next work.

**RTL freeze.** The RTL was frozen at commit 60e7d6b. The calendar change after
it (commits dcb173e to f3f2388) has its reason in the failing review case 2 and
in the calendar review of doc/design_review.rst. The engine's reset through
BIST (commit 7cfe185) mends a fault, and the bench run `bist_release` shows it
failing on the old register file. The pad cell of in_clav changed twice after
the freeze (commits b8639e3 and 7cfe185), with no gain either way
(doc/pinout.rst, Outputs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at slow | 8.474 ns (118 MHz) | +0.1224 ns (ingress FIFO head_slot[1] to payload 1's A_DIN[4]); typical +1.641, fast +1.350 | route-11 |
| in_clav output budget | 4.0 ns before the next in_clk edge | +0.271 ns at slow; hold against the SAR's 1.0 ns +0.665 ns at fast | route-11 |
| ingress input budget | 0.5 to 5.0 ns after in_clk | setup +1.89 ns, hold +0.27 ns (slow), +0.36 ns (fast) | route-9 ECO3, own session on sign-off's extraction |
| egress output budget | 4.0 ns setup, 1.0 ns hold at the framers, 8 pF | setup +2.03 ns (slow), +1.33 ns (fast); hold +0.40 ns (slow), +2.14 ns (fast) | route-9 ECO3, own session on sign-off's extraction |
| SPI budget | 15 ns in and out | setup above +13.8 ns, hold above +0.4 ns at both corners | route-9 ECO3, own session on sign-off's extraction |
| hold, all modes and corners | 0 ns | +0.055 ns (fast), +0.076 ns (typical), +0.067 ns (slow) | route-11 |
| port skew | 0.5 ns, 1.5 ns in shift | met in every mode: clk_core in shift 1.260 ns at slow (0 of 7,797 port registers over), clk_in 0.169 ns, clk_eg 0.152 ns | route-11 |
| slew and load | Liberty limits | slew met at every corner; load met at typical and fast; at slow one driver over, hold22572 at 307 fF against 300 fF, missed | route-11 |
| antenna | kit rule, ratio 200 | met | route-11 |
| cycles per cell in (capacity run) | 40 | 40.0 | route-9 ECO3 bench workload |
| cycles per cell out (capacity run) | 40 | 40.0 | route-9 ECO3 bench workload |
| reinsert and merge latency | 40 core cycles | 10 | route-9 ECO3 bench latency |
| first egress word on an idle bus | 100.84 ns | 65.42 ns | route-9 ECO3 bench latency |
| every shaped departure conforms | reference policer | every bench run passes on the RTL and both netlists | route-9 ECO3 bench, gatesim |
| BIST, all 12 macros | 14,999 cycles | 5,126, passes on both netlists | route-9 ECO3 bench, gatesim |
| BIST finds a stuck read bit in each macro | all 12 | 12 of 12 in the RTL, 3 of 3 run in the final netlist (15 of 15 items) | route-9 ECO3 faults; route-11 faults, 15 of 15 items |
| size (planned 31,000 cells) | 62,000 | 24,984 cells, buffers and ties aside | route-9 ECO3 |
| die area | 7,500,000 um2 | 7,496,762 um2 (2,423 x 3,094 um) | route-9 ECO3 |
| utilization at start | 52% | 52.1% at floorplan (59.9% routed) | route-9 ECO3 |
| supply current density, functional | technology LEF DC limits | at most 32.3% of a limit (a Metal1 rail on VSS) | route-11, own check |
| supply current density, all macros in BIST (estimate) | technology LEF DC limits | at most 85.4% of a limit (a Metal1 rail on VSS) | route-11, make reports |
| static IR drop per rail | 3% | 0.38% (4.6 mV) on VDD, 0.44% (5.3 mV) on VSS | route-11 |
| static IR drop with all macros in BIST (estimate) | 3% | 1.38% VDD, 1.32% VSS at 133.7 mW | route-11, make reports |
| scan chains | 6, within 10% | 1,298 to 1,301 stages, shift simulated through all six (and failing, as it must, on the stale stitching report) | route-11, own check |
| no control output unknown after reset | four-state simulation | pass on the final netlist | route-11, own check |
| coverage | 90% lines and branches | 99.8% and 99.8% (3 of 3 items) | route-11 |
| mutants | 85% and 70% caught | 27 of 30 and 18 of 20 | route-11 |
| LVS | clean | clean (28 of 28 items) | route-11 |
| DRC with density | clean | clean (3 of 3 items) | route-11 |
| TopMetal2 beside wide lines (kit rule TM2.bR, recommended) | 5.0 um beside a line wider than 5.0 um over more than 50 um | met, no miss (release 1.4: 2, the core ring, 2.0 um) | route-11, own check |

### Closed

- Setup at slow, closed on route-11: +0.1224 ns in the func and bist modes
  (release 1.5: -0.1731 ns on payload 2's BIST compare and the egress port's
  prefetch[7] and prefetch[4]). The fix stage runs three ECO passes, and the
  second and third size and buffer the nets that the first pass's edits
  change on their routed loads; the BIST taps start at size 2 or 4. The
  prefetch registers hang on a leaf of their own, about 0.5 ns later at
  slow (fix stage, edit 8), since three ECO passes on routed loads left the
  word select into them at -0.16 ns (runs/route-11.rst).
- Port skew in shift mode, closed on route-11: 1.260 ns against 1.5 ns at
  slow (release 1.5: 1.888 ns). In each gated tree, a buffer that the tree
  builder hung on a branch over 200 um away moves to a nearer buffer at the
  same depth below the same clock gate (428 in route-11), and each leaf
  whose registers lead clk_core's mean by over 1.2 ns at slow takes a delay
  cell at its input (57 leaves) (flow/scripts/clock_reparent.tcl,
  post_cts.tcl).
- Slew at every corner, and load at the typical and fast corners, on
  route-11 (release 1.5: 13 pins over slew and 10 drivers over 300 fF at
  slow, up to 539.0 fF at a BIST tap).
- The fix stage's edits find their cells by the RTL's register names or by
  tracing the netlist, never by a name that synthesis or repair gave. The
  edit that named the synthesized NOR2 _21480_ on eg_cell[344] is no longer
  in the build: it stands in flow/retired/eco_fix_eg_cell_344.tcl, outside
  the build and CI, and ran in the fix stage at commit 9ab0844 (release
  1.5).
- zamora:drc:rule/TM2.bR, the kit's recommended rule for TopMetal2 beside
  lines wider than 5.0 um: the core ring's north and south segments, 10 um
  wide on TopMetal2, stand 5 um apart. The sign-off command's DRC run does
  not report this rule, so tests/check_tm2_wide_space.py measures it in
  `make own-checks`: no miss on route-11's final GDS. It reads the two
  misses on release 1.4's ring and fails on the bad layouts of
  tests/cases/tm2_spacing.py, which CI runs (runs/route-10.rst, TM2.bR on
  the core ring).
- in_clav meets the framers' 4.0 ns budget: +0.271 ns at slow, and +0.665 ns
  of hold against the SAR's 1.0 ns at fast, on route-11. Its register runs
  on a clock mux of its own beside the in_clk pad and is listed under
  `[[timing.offset]]` (doc/pinout.rst, Outputs).
- Hold in every mode at every corner on route-11 (+0.055 ns at fast).
- Antenna on route-11, with a diode at in_clav's register RESET_B.
- clk_in's port skew in the func and bist modes (0.169 ns at slow on
  route-11), with scan chain 1 started at the in_data[1] capture register.
- The engine stays in reset while BIST runs, whatever CONTROL holds, and
  initializes its memories after BIST (commit 7cfe185). The bench run
  `bist_release` clears ENGINE_RESET at 300, 1,000 and 4,000 cycles into
  BIST, with and without TRAFFIC_ENABLE. It fails on release 1.2's register
  file (STATUS 0x06 while BIST runs) and passes on the RTL and on both
  netlists of route-11.
- The calendar: due lists and half-turn lists per port replace the wrap-count
  visits, after a review of the changed plan (doc/design_review.rst, Calendar
  review). Review case 2, the review's cases (bench runs `review` and
  `calendar`, unit bench `slot_wrap`) and every other run pass on the RTL and
  on both netlists.
- Coverage and mutants run in CI and in sign-off, above their bars.
- The top-level bench's framer model holds the chip to the four-edge eg_clav
  rule, and sign-off's fault check plants a stuck read bit in each macro,
  which BIST reports exactly (15 of 15 items on route-11).
- The outline is derived for 52% starting utilization, and CI holds the
  floorplan to 52 +- 0.5%. Every macro's capture registers stand at its data
  pins, which CI checks.
- No clock pin over 150 ps of slew on route-11 (105 ps at most).
- Lock, design, size, structure, placement, grid, equivalence, parasitics,
  macros, crossings, corners, slack, clocks, exceptions, constraints,
  gate-level simulation, power, IR drop, mutants, rtl, LVS (28 of 28
  items), DRC with density (3 of 3 items) and faults (15 of 15 items) on
  route-11; the own checks on route-11, run by `make own-checks` beside its
  sign-off run (four-state reset, scan shift through all six chains and
  failing on the stale stitching report, signal layers, current density,
  TM2.bR), and `make reports` likewise.
- A `make signoff` from a clean checkout reproduced release 1.2's routed
  database byte for byte (runs/route-6.rst, Clean-checkout make signoff).

### Open

Each open item of the sign-off command stands in `signoff/pending` with its
figure and cause (runs/route-11.rst, Sign-off).

- Load at slow in the func, shift and bist modes: hold22572, a
  dlygate4sd3_1 in the hold chain on payload 4's rdata[30], drives the next
  delay cell of its chain 432 um away at 307 fF against 300 fF, the only
  driver over a load limit. It read so from the fix stage's first pass on:
  the later passes' repair (10% margin) did not buffer it, and eco.tcl's
  step up of a driver over its limit finds no larger delay cell. The next
  step is an ECO on the routed database that buffers such a net, or an
  eco.tcl that buffers where no larger cell exists; either changes the ECO
  stage's script and so reruns the ECO stage. route-11's sign-off ran with
  only the top-layer row pending, so these rows failed the electrical check;
  a run of the electrical and routing checks alone with the list as it is
  now (`--only`, on route-11's database) read SIGNOFF PARTIAL with both
  open and no stale row.
- routing top_layer: `signoff` counts the kit's bond-pad pins on TopMetal2 as
  signal routing, again with 1.6d on route-11. Our own check finds no signal
  wire above Metal5.
- The shift mode's port skew has 0.24 ns left at its early end: clk_core's
  earliest register (target_slot[4] of the GCRA) is 1.260 ns ahead of the
  mean at slow. The tree stage aims 1.2 ns on its placement estimate, and an
  openroad session on the routed database with the ECO stage's first
  extraction read the mean 0.22 ns later than that estimate and the earliest
  register only 0.09 ns later (runs/route-11.rst).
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
the content of its inputs changes. For route-11, from an empty build folder
on 8 flow threads, synthesis to the global route took 23 minutes, detailed
routing 33, the ECO stage's three passes 44, the fix stage's three passes
30 and the finished GDS 9 (build/flow/stage_times.txt); the views took a
few more, the sign-off run on 14 threads about 75 (DRC 43 minutes in, then
the fault check 27), and the own checks and reports about 8, so `make
signoff` takes about 4 hours. The ECO stage's scripts (flow/scripts/eco.tcl,
eco_in_clav.tcl and eco_macro_clock.tcl) and the fix stage's (eco.tcl with
eco_fix.tcl) all run in `make`; flow/retired/ holds an edit that no longer
runs, with the commit at which it ran.

Release 1.6 is the commit that carries this README with route-11's sign-off
figures, which come from the flow files of commit 0d8f925 (later commits
change records and documents only); it is not signed off (see above and
doc/release.rst). runs/signoff.csv is the record of the last finished
sign-off (`SIGNOFF_FLAGS=--record`): route-11's.
