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

**Not signed off.** Release 1.3 comes from route-9 ECO3: release 1.2's RTL
with the engine held in reset through BIST and the 16 mA cell on in_clav,
in_clav timed against the framers' 4.0 ns again, laid out by `make signoff`
from a clean checkout on release 1.2's flow (flow and RTL files of commit
7cfe185, sign-off at commit fa02886, 8 flow threads; records in
runs/route-9.rst, release notes in doc/release.rst). Its sign-off verdict is
SIGNOFF FAIL: 26 checks passed, and slack, clocks and electrical failed.
in_clav misses its budget by 2.018 ns, two BIST compare paths miss setup at
slow by up to 0.150 ns, one pad output's slew and one NOR2's load are over
their limits, and port skew is over on one ingress FIFO register that scan
made a port register and on shift-mode registers at a chain's end. Routing's
top-layer check stays open as a fault of the command (`tool:` row). Each miss
stands in `signoff/pending` with its figure. DRC with density is clean, LVS
passes, BIST finds each of the 15 planted faults, and the own checks
passed. CI passed at commit fa02886 (1,166 s, empty HOME, on 7 CPUs beside
route-9) and at commit ee29ba5 (827 s, empty HOME). The picture is route-9 ECO3 after the ECO's detailed routing.

**Fix stage, not yet signed off.** The flow now ends with a fix stage
(flow/scripts/eco_fix.tcl, record in runs/route-9-fix.rst): one more ECO
pass on route-9 ECO3's routed database, which puts in_clav's register on a
clock mux of its own beside the in_clk pad, buffers pad_test_mode's core
side and u_core.eg_cell[344], and starts scan chain 1 at the in_data[1]
capture register. Its first trial, fix-1, met in_clav's 4.0 ns budget at
sign-off (+0.24 ns at slow in our own session on its extraction) but missed
hold at one scan input and at the ingress synchronizers in shift mode, and
one load. Its sign-off was stopped after the timing checks, and fix-1 is not
released. The second trial, fix-2, has not been signed off at this commit.
`make gds views` and `make signoff` now build the fix stage's layout
(FINAL_VARIANT=fix); release 1.3's figures below come from commit c4917ec
with FINAL_VARIANT=eco. CI passed at commit b184cc3 (4 of 4 steps, about
19 minutes, empty HOME, on 7 CPUs beside the fix-2 run).

Release 1.2 (route-6 ECO3, commit 2d1194b) met every timing check that
route-9 ECO3 misses except in_clav, which it met only against a 1.0 ns budget
that no board figure supports, and its RTL starts the engine on the memories
under test when ENGINE_RESET is cleared during BIST. Release 1.3 is therefore
the one to hand off, and its misses are the next work.

**RTL freeze.** The RTL was frozen at commit 60e7d6b. The calendar change after
it (commits dcb173e to f3f2388) has its reason in the failing review case 2 and
in the calendar review of doc/design_review.rst. The engine's reset through
BIST (commit 7cfe185) mends a fault, and the bench run `bist_release` shows it
failing on the old register file. The pad cell of in_clav changed twice after
the freeze (commits b8639e3 and 7cfe185), with no gain either way
(doc/pinout.rst, Outputs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at slow | 8.474 ns (118 MHz) | -0.150 ns, missed (payload 3's BIST compare, payload 4's -0.062; 2 of 25,313 endpoints); typ +0.937, fast +1.339 | route-9 ECO3 |
| in_clav output budget | 4.0 ns before the next in_clk edge | -2.018 ns, missed: valid 7.72 ns after the edge at slow, changes no sooner than 2.62 ns at fast | route-9 ECO3 |
| ingress input budget | 0.5 to 5.0 ns after in_clk | setup +1.89 ns, hold +0.27 ns (slow), +0.36 ns (fast) | route-9 ECO3, own session on sign-off's extraction |
| egress output budget | 4.0 ns setup, 1.0 ns hold at the framers, 8 pF | setup +2.03 ns (slow), +1.33 ns (fast); hold +0.40 ns (slow), +2.14 ns (fast) | route-9 ECO3, own session on sign-off's extraction |
| SPI budget | 15 ns in and out | setup above +13.8 ns, hold above +0.4 ns at both corners | route-9 ECO3, own session on sign-off's extraction |
| hold, all modes and corners | 0 ns | +0.044 ns (fast), met in every mode at every corner | route-9 ECO3 |
| port skew | 0.5 ns, 1.5 ns in shift | missed on 5 items: clk_in 0.731 ns (slow), 0.521 ns (typ), clk_core in shift 1.852 ns | route-9 ECO3 |
| slew and load | Liberty limits | missed: pad_test_mode/p2c 1.27 ns (1.2), one NOR2 301.7 fF (300) | route-9 ECO3 |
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
| supply current density, functional | technology LEF DC limits | at most 32.6% of a limit (a Metal1 rail on VSS) | route-9 ECO3, own check |
| supply current density, all macros in BIST (estimate) | technology LEF DC limits | at most 85.6% of a limit (a Metal1 rail on VSS) | route-9 ECO3, make reports |
| static IR drop per rail | 3% | 0.37% (4.4 mV) on VDD, 0.38% on VSS | route-9 ECO3 |
| static IR drop with all macros in BIST (estimate) | 3% | 1.38% VDD, 1.29% VSS at 135.1 mW | route-9 ECO3, make reports |
| scan chains | 6, within 10% | 1,299 to 1,300 stages, shift simulated through all six | route-9 ECO3, own check |
| no control output unknown after reset | four-state simulation | pass on the final netlist | route-9 ECO3, own check |
| coverage | 90% lines and branches | above both bars (3 of 3 items) | route-9 ECO3 |
| mutants | 85% and 70% caught | 27 of 30 and 18 of 20 | route-9 ECO3 |
| LVS | clean | clean (28 of 28 items) | route-9 ECO3 |
| DRC with density | clean | clean (3 of 3 items) | route-9 ECO3 |

### Closed

- The engine stays in reset while BIST runs, whatever CONTROL holds, and
  initializes its memories after BIST (commit 7cfe185). The bench run
  `bist_release` clears ENGINE_RESET at 300, 1,000 and 4,000 cycles into
  BIST, with and without TRAFFIC_ENABLE. It fails on release 1.2's register
  file (STATUS 0x06 while BIST runs) and passes on the RTL and on both
  netlists of route-9 ECO3.
- The calendar: due lists and half-turn lists per port replace the wrap-count
  visits, after a review of the changed plan (doc/design_review.rst, Calendar
  review). Review case 2, the review's cases (bench runs `review` and
  `calendar`, unit bench `slot_wrap`) and every other run pass on the RTL and
  on both netlists.
- Coverage and mutants run in CI and in sign-off, above their bars.
- The top-level bench's framer model holds the chip to the four-edge eg_clav
  rule, and sign-off's fault check plants a stuck read bit in each macro,
  which BIST reports exactly (15 of 15 items on route-9 ECO3).
- The outline is derived for 52% starting utilization, and CI holds the
  floorplan to 52 +- 0.5%. Every macro's capture registers stand at its data
  pins, which CI checks.
- Hold in every mode at every corner (worst +0.044 ns at fast), and no clock
  pin over 150 ps of slew, on route-9 ECO3.
- DRC with density, LVS, equivalence, RTL, structure, crossings, constraints,
  corners, parasitics, placement, macros, grid, antenna, power and IR drop on
  route-9 ECO3, and the own checks and the hand-off reports built from its
  database.
- A `make signoff` from a clean checkout reproduced release 1.2's routed
  database byte for byte (runs/route-6.rst, Clean-checkout make signoff).

### Open

Each open item of the sign-off command stands in `signoff/pending` with its
figure and cause (runs/route-9.rst, Sign-off of route-9 ECO3).

- in_clav misses the framers' 4.0 ns output budget by 2.018 ns: it is valid
  7.72 ns after the in_clk edge at slow, and the SAR gets 2.28 ns of setup.
  Its 16 mA pad takes 4.01 ns into 7 pF, and sign-off's clock rule keeps its
  register at clk_in's mean arrival (3.11 ns at slow), behind the input pad,
  the test clock mux, five delay steps and the port branch. Hung straight on
  the mux, the register would leave 0.03 ns for wire, so meeting 4.0 ns needs
  a faster output path than this pad and clock structure give, or a figure
  for the SAR's own input. The interface specification states the window that
  the chip keeps. This target was missed in route-1 (4.54 ns), route-2 (2.8
  to 3.2 ns) and route-9 (2.018 ns).
- Setup at slow on the BIST compares of payloads 3 and 4 (-0.150 and
  -0.062 ns), in the functional and BIST modes. The ECO's third pass repaired
  them on its estimates and its routing brought them back. The next step is a
  fourth ECO pass on route-9's routed database.
- Slew and load: pad_test_mode's core-side output has 1.27 ns of slew against
  1.2 ns, because the ECO stage sizes cells and does not buffer a pad's net,
  and one NOR2 drives 301.7 fF against 300 fF.
- Port skew: an ingress FIFO register that scan stitching made the first
  stage of chain 1 (fed from in_data[1]) is clocked 0.731 ns from clk_in's
  mean at slow and 0.521 ns at typical, against 0.5 ns, and in shift mode an
  egress FIFO register at a chain's end is 1.852 ns from clk_core's mean,
  against 1.5 ns (route-8 had 1.90 ns there).
- routing top_layer: `signoff` counts the kit's bond-pad pins on TopMetal2 as
  signal routing, again with 1.6d on route-9 ECO3. Our own check finds no
  signal wire above Metal5.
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
the content of its inputs changes. In route-9, on 8 flow threads, synthesis
to the global route took 47 minutes, detailed routing with its antenna rounds
103, the ECO stage's three passes 96, the finished GDS 19 and the views a
few more,
the sign-off run 112 (DRC 84 minutes in, then the fault check 24), and the
own checks and reports about 6 more, so `make signoff` takes about 6.5 hours.
The ECO stage's scripts (flow/scripts/eco.tcl, eco_in_clav.tcl and
eco_macro_clock.tcl) all run in route-9. The fix stage (eco.tcl with
eco_fix.tcl) takes about 45 minutes more. The fix trials began from
route-9's ECO result in the build folder: the ECO stage's stamp was written
again by hand when flow/flow.mk and eco.tcl gained the fix stage's hooks,
which change nothing while unset (runs/route-9-fix.rst), so that stage was
not run again. A `make` from an empty build folder runs it.

Release 1.3 is the commit that carries this README with route-9 ECO3's
figures; it is not signed off (see above and doc/release.rst).
runs/signoff.csv is route-9 ECO3's record (`SIGNOFF_FLAGS=--record`).
