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

**Not signed off.** Release 1.4 comes from route-9 fix-5, built from an
empty build folder at commit 147e395 on 8 flow threads and signed off with
14 threads (records in runs/route-9-fix.rst, release notes in
doc/release.rst). The flow to the routed database and the ECO stage came out
as route-9's (the ECO stage's slack after each pass equal to route-9
ECO3's), and the fix stage ran one more ECO pass with the netlist edits of
flow/scripts/eco_fix.tcl: in_clav's register on a clock mux of its own beside
the in_clk pad, buffers at pad_test_mode's core side and on
u_core.eg_cell[344], scan chain 1 started at the in_data[1] capture
register, and, new since fix-2, a delay cell at the old head of chain 1, an
antenna diode at in_clav's register RESET_B, the payload BIST compares
taking each read bit from its capture register ahead of the read data's hold
delay cells (326 taps), and four buffers on payload 3's compare. Its
sign-off verdict is SIGNOFF FAIL: 25 passed; failed: antenna, slack,
electrical; open: routing, clocks. LVS passes (28 of 28 items), DRC with
density is clean (3 of 3 items), and the fault check passes (15 of 15
items). Hold now passes at every corner, and so does the
antenna check; the three hold rows and the antenna row of signoff/pending
fail as stale rows, since nothing fails under them. in_clav meets the
framers' 4.0 ns budget (+0.230 ns at slow). Still missed: setup at slow by
0.0906 ns on two endpoints (the egress port's prefetch[4] on clk_eg, and
payload 2's BIST compare at -0.0268 ns), slew and load on the taps' nets (9
drivers over 300 fF and 12 pins over their slew limit at slow; fix-2 had
none), and port skew in shift mode (1.857 ns against 1.5 ns), which has no
edit. Routing's top-layer check stays open as a fault of the command
(`tool:` row, tried again). Lock, design, size, structure, placement, grid,
bench, equivalence, crossings, parasitics, corners, coverage, macros,
constraints, exceptions, sdc, gate-level simulation, power, IR drop, mutants
and faults passed, and so did the own checks and the hand-off reports that
`make signoff` runs after the command. CI passed at commit 0a0d5ce (4 of 4
steps, 591 s, empty HOME, on CPUs 8 to 14). The picture is route-9 fix-5 after the fix stage's
detailed routing.

Before it, route-9 fix-2 met in_clav (+0.203 ns), slew and load, and missed
the BIST compares at slow (-0.232 ns), hold at fast on the old head of chain 1
(-0.117 ns), port skew in shift mode (1.842 ns) and one antenna ratio on
in_clav's reset net (374.8); its run ended with its session before the fault
check. Trials fix-3 and fix-4 are recorded and not released: fix-3 (edits 1
to 7) met hold and read -0.282 ns on payload 3's compare, and fix-4
buffered every long net of the compares and came back at -2.545 ns on
detoured nets.

Release 1.3 (route-9 ECO3, commit c4917ec, FINAL_VARIANT=eco) missed in_clav
by 2.018 ns, and release 1.2 (route-6 ECO3, commit 2d1194b) met it only
against a 1.0 ns budget that no board figure supports, with an RTL that
starts the engine on the memories under test when ENGINE_RESET is cleared
during BIST. Release 1.4 is therefore the one to hand off, and its misses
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
| core clock, setup at slow | 8.474 ns (118 MHz) | -0.0906 ns, missed (prefetch[4] on clk_eg, payload 2's BIST compare -0.0268; 2 of 25,313 endpoints, TNS -0.1174); typical +1.620, fast +1.339 | route-9 fix-5 |
| in_clav output budget | 4.0 ns before the next in_clk edge | +0.230 ns: valid 5.47 ns after the edge at slow, changes no sooner than 1.73 ns at fast (1.0 ns hold) | route-9 fix-5; fast figure from our own session on sign-off's fast extraction |
| ingress input budget | 0.5 to 5.0 ns after in_clk | setup +1.89 ns, hold +0.27 ns (slow), +0.36 ns (fast) | route-9 ECO3, own session on sign-off's extraction |
| egress output budget | 4.0 ns setup, 1.0 ns hold at the framers, 8 pF | setup +2.03 ns (slow), +1.33 ns (fast); hold +0.40 ns (slow), +2.14 ns (fast) | route-9 ECO3, own session on sign-off's extraction |
| SPI budget | 15 ns in and out | setup above +13.8 ns, hold above +0.4 ns at both corners | route-9 ECO3, own session on sign-off's extraction |
| hold, all modes and corners | 0 ns | +0.032 ns (fast), +0.061 ns (typical), +0.064 ns (slow) | route-9 fix-5 |
| port skew | 0.5 ns, 1.5 ns in shift | met in the func and bist modes; clk_core in shift 1.857 ns at slow, missed (28 of 7,797 port registers) | route-9 fix-5 |
| slew and load | Liberty limits | missed: 9 drivers over 300 fF (up to 732.9 fF, payload 3's rdata[23]) and 12 pins over their slew limit (up to 4.83 ns) at slow, on the BIST taps' nets and six other nets | route-9 fix-5 (fix-2: met) |
| antenna | kit rule, ratio 200 | met | route-9 fix-5 |
| cycles per cell in (capacity run) | 40 | 40.0 | route-9 ECO3 bench workload |
| cycles per cell out (capacity run) | 40 | 40.0 | route-9 ECO3 bench workload |
| reinsert and merge latency | 40 core cycles | 10 | route-9 ECO3 bench latency |
| first egress word on an idle bus | 100.84 ns | 65.42 ns | route-9 ECO3 bench latency |
| every shaped departure conforms | reference policer | every bench run passes on the RTL and both netlists | route-9 ECO3 bench, gatesim |
| BIST, all 12 macros | 14,999 cycles | 5,126, passes on both netlists | route-9 ECO3 bench, gatesim |
| BIST finds a stuck read bit in each macro | all 12 | 12 of 12 in the RTL, 3 of 3 run in the final netlist (15 of 15 items) | route-9 ECO3 faults |
| size (planned 31,000 cells) | 62,000 | 24,984 cells, buffers and ties aside | route-9 ECO3 |
| die area | 7,500,000 um2 | 7,496,762 um2 (2,423 x 3,094 um) | route-9 ECO3 |
| utilization at start | 52% | 52.1% at floorplan (59.9% routed) | route-9 ECO3 |
| supply current density, functional | technology LEF DC limits | at most 32.7% of a limit (a Metal1 rail on VSS) | route-9 fix-5, own check |
| supply current density, all macros in BIST (estimate) | technology LEF DC limits | at most 85.2% of a limit (a Metal1 rail on VSS) | route-9 fix-5, make reports |
| static IR drop per rail | 3% | 0.37% (4.4 mV) on VDD, 0.38% on VSS | route-9 fix-5 |
| static IR drop with all macros in BIST (estimate) | 3% | 1.37% VDD, 1.27% VSS at 134.0 mW | route-9 fix-5, make reports |
| scan chains | 6, within 10% | 1,298 to 1,301 stages, shift simulated through all six (and failing, as it must, on the stale stitching report) | route-9 fix-5, own check |
| no control output unknown after reset | four-state simulation | pass on the final netlist | route-9 fix-5, own check |
| coverage | 90% lines and branches | above both bars (3 of 3 items) | route-9 fix-5 |
| mutants | 85% and 70% caught | 27 of 30 and 18 of 20 | route-9 fix-5 |
| LVS | clean | clean (28 of 28 items) | route-9 fix-5 |
| DRC with density | clean | clean (3 of 3 items) | route-9 fix-5 |

### Closed

- in_clav meets the framers' 4.0 ns budget: valid 5.47 ns after the in_clk
  edge at slow (+0.230 ns) and changing no sooner than 1.73 ns after it at
  fast, on route-9 fix-5 (fix-2: +0.203 ns). Its register runs on a clock mux of its own beside
  the in_clk pad and is listed under `[[timing.offset]]` (doc/pinout.rst,
  Outputs). Before, it was missed in route-1 (4.54 ns), route-2 (2.8 to
  3.2 ns) and route-9 ECO3 (2.018 ns).
- Hold in every mode at every corner on route-9 fix-5 (+0.032 ns at fast),
  with a delay cell at the old head of chain 1 (fix-2: -0.117 ns there).
- Antenna on route-9 fix-5, with a diode at in_clav's register RESET_B
  (fix-2: ratio 374.8 there).
- clk_in's port skew in the func and bist modes, with scan chain 1 started at
  the in_data[1] capture register (release 1.3: 0.731 ns at slow).
- The engine stays in reset while BIST runs, whatever CONTROL holds, and
  initializes its memories after BIST (commit 7cfe185). The bench run
  `bist_release` clears ENGINE_RESET at 300, 1,000 and 4,000 cycles into
  BIST, with and without TRAFFIC_ENABLE. It fails on release 1.2's register
  file (STATUS 0x06 while BIST runs) and passes on the RTL and on both
  netlists of route-9 fix-5.
- The calendar: due lists and half-turn lists per port replace the wrap-count
  visits, after a review of the changed plan (doc/design_review.rst, Calendar
  review). Review case 2, the review's cases (bench runs `review` and
  `calendar`, unit bench `slot_wrap`) and every other run pass on the RTL and
  on both netlists.
- Coverage and mutants run in CI and in sign-off, above their bars.
- The top-level bench's framer model holds the chip to the four-edge eg_clav
  rule, and sign-off's fault check plants a stuck read bit in each macro,
  which BIST reports exactly (15 of 15 items on route-9 ECO3; on route-9
  fix-5 likewise, 15 of 15 items).
- The outline is derived for 52% starting utilization, and CI holds the
  floorplan to 52 +- 0.5%. Every macro's capture registers stand at its data
  pins, which CI checks.
- No clock pin over 150 ps of slew on route-9 fix-5.
- Lock, design, size, structure, placement, grid, equivalence, parasitics,
  macros, crossings, corners, exceptions, constraints, gate-level simulation
  power, IR drop, mutants, LVS (28 of 28 items) and DRC with density (3 of
  3 items) on route-9 fix-5; the own checks on route-9 fix-5, run by
  `make own-checks` beside its sign-off run (four-state reset, scan shift
  through all six chains and failing on the stale stitching report, signal
  layers, current density), and `make reports` likewise.
- A `make signoff` from a clean checkout reproduced release 1.2's routed
  database byte for byte (runs/route-6.rst, Clean-checkout make signoff).

### Open

Each open item of the sign-off command stands in `signoff/pending` with its
figure and cause (runs/route-9-fix.rst, Sign-off of fix-2 and Sign-off of
fix-5).

- Setup at slow, -0.0906 ns in the func and bist modes on two endpoints:
  the egress port's prefetch[4] on clk_eg, from egress FIFO 0's head_slot[3]
  through fanout buffers that the fix stage's repair made, and payload 2's
  BIST compare (-0.0268 ns), whose tap, an inv_1, drives 535.6 fF. fix-2
  met both and missed the compares of payloads 3 and 4 (-0.232 ns), which
  fix-5 meets.
- Slew and load on route-9 fix-5: at slow, 9 drivers over 300 fF and 12
  pins over their slew limit, in every mode. Among them are the BIST taps
  (inv_1 and buf_1) and the capture registers whose Q nets they joined
  (payload 3's rdata[23] at 732.9 fF, and payload 4's rdata[20] scan input
  behind it at 4.83 ns of slew); the others are five inv_1 and one buf_1 on
  nets of 400 to 930 um. The fix stage's repair read the changed nets on the
  placement estimate. The next step is an ECO pass on fix-5's routed
  database that sizes or buffers these drivers on the routed extraction.
- Port skew in shift mode, 1.857 ns against 1.5 ns at slow on route-9 fix-5
  (28 of 7,797 port registers; fix-2 1.842 ns): two gated branches of
  egress FIFO 1 (slots 0 and 1) up to 1.86 ns after clk_core's mean. Each
  egress FIFO slot's 424 registers hang on one clock gate, whose level-5
  buffers drive leaves up to 1.4 mm away (runs/route-9-fix.rst, Trial
  fix-3); no edit was made for it.
- fix-5's sign-off ran with fix-2's pending list, whose three hold rows
  and antenna row failed as stale rows (nothing failed under them), and
  whose list had no row for the electrical items. The list now holds fix-5's
  open items: setup, electrical, shift skew and the top-layer tool row.
- routing top_layer: `signoff` counts the kit's bond-pad pins on TopMetal2 as
  signal routing, again with 1.6d on route-9 fix-2 and fix-5. Our own check
  finds no signal wire above Metal5.
- The fix stage is tuned to route-9's database: its edits name instances of
  that netlist (in_clav's output buffer is found by its net, and the BIST
  edits work from the compares' cones, but the chain 1 head, the NOR2 and
  the egress FIFO loads are named), so a new layout needs the edits checked
  again.
- Hold repair still takes thousands of cells: 5,035 hold cells after the tree
  and 5,762 after the global route in route-9, against route-6's 4,344 and
  4,987 (runs/route-9.rst). The attempts on it, route-8 and trials cts-9 and
  cts-10, are recorded in runs/route-8.rst. Their branches, route-8 and
  cts-10, were not carried into this checkout, so their commits named there
  can no longer be checked out.
- A two-stage BIST compare (route-7, an RTL change with 5,127 BIST cycles)
  routed worse with density 0.48 and is not in this release.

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
| `make gds views` | synthesis, scan, floorplan, placement, clock tree, routing, the ECO stage, the fix stage, GDS with seal ring and fill, and the hand-off views under build/ (`FINAL_VARIANT=eco` leaves the fix stage out, `FINAL_VARIANT=base` both) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make unit` | the unit benches |
| `make signoff` | everything from a clean checkout, then `signoff`, the own checks (`make own-checks`) and the hand-off reports (`make reports`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make signoff-release` | `signoff --release` on the built database: all 24 planted faults, and no item may stand open |
| `make reports` | timing of every mode at the slow and fast corners from the extracted parasitics, static drop per rail and supply current density in the functional workload and with all twelve macros in BIST, under build/reports |
| `bash .ci/run` | the test command, as CI runs it: lock, design, bench, coverage and mutants through `signoff`, the own checks on their bad inputs (`make own-check-cases`), the flow through global placement with its floorplan, scan and constraint checks, and `signoff --early` on the placed database |

`build/` is a scratch folder and is not committed. Each flow stage is redone when
the content of its inputs changes. For route-9 fix-5, from an empty build
folder on 8 flow threads, synthesis to the global route took 22 minutes,
detailed routing with its antenna rounds 50, the ECO stage's three passes 51
and the fix stage 32 (build/flow/stage_times.txt). In route-9 the finished
GDS took 19 minutes and the views a few more, the sign-off run 112 (DRC 84
minutes in, then the fault check 24), and the own checks and reports about 6
more, so `make signoff` takes about 5 hours. The ECO stage's scripts
(flow/scripts/eco.tcl, eco_in_clav.tcl and eco_macro_clock.tcl) and the fix
stage's (eco.tcl with eco_fix.tcl) all run in `make`.

Release 1.4 is the commit that carries this README with route-9 fix-5's
sign-off figures; it is not signed off (see above and doc/release.rst).
runs/signoff.csv is the record of the last finished sign-off
(`SIGNOFF_FLAGS=--record`): route-9 fix-5's.
