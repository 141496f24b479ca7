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

**Not signed off.** Release 1.0 comes from route-4: the RTL with the rebuilt
calendar on the 52% outline, taken from a clean clone through `make signoff
FINAL_VARIANT=base` (now the default) at commit 77dbde7 (RTL of commit f3f2388; records in
runs/route-4.rst, release notes in doc/release.rst). The picture is route-4
after detailed routing. The verdict was FAIL with 25 checks passed: setup at
the slow corner, hold, port skew and the netlist faults failed, and routing and
electrical were open. The ECO stage, which repairs hold, slew and load on the
extracted parasitics, stopped at legalization in this run, so the sign-off
judges the routed database without it, and most of the hold, slew and load
misses below are those the ECO exists to repair. The pending list was then
brought up to date and the failing groups run again on the same database: slack,
clocks, electrical and routing read OPEN (run route4-recheck), and the netlist
faults, whose script had opened the wrong database, were each caught by BIST
and the faults check passed, 15 of 15 (run route4-faults). CI passed at commit 67c645b (756 s, with an empty HOME).

**RTL freeze.** The RTL was frozen at commit 60e7d6b. The calendar change after
it (commits dcb173e to f3f2388) has its reason in the failing review case 2 and
in the calendar review of doc/design_review.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at slow | 8.474 ns (118 MHz) | -3.27 ns (92 endpoints); typ +1.33, fast +1.29 | route-4 |
| in_clav output budget | 1.0 ns before in_clk | -0.13 ns | route-4 |
| hold, all modes and corners | 0 ns | -1.04 ns at slow, -0.47 ns at fast, without the ECO | route-4 |
| cycles per cell in (capacity run) | 40 | 40.0 | route-4 bench workload |
| cycles per cell out (capacity run) | 40 | 40.0 | route-4 bench workload |
| reinsert and merge latency | 40 core cycles | 10 | route-4 bench latency |
| first egress word on an idle bus | 100.84 ns | 65.42 ns | route-4 bench latency |
| every shaped departure conforms | reference policer | every bench run passes on the RTL and both netlists | route-4 bench, gatesim |
| BIST, all 12 macros | 14,999 cycles | 5,126, passes on both netlists | route-4 bench, gatesim |
| BIST finds a stuck read bit in each macro | all 12 | 12 of 12 in the RTL; in the final netlist 3 of 3 run (one macro of each width, the other nine at a release run) | route-4, route4-faults |
| size (planned 31,000 cells) | 62,000 | 24,980 cells, buffers and ties aside | route-4 |
| die area | 7,500,000 um2 | 7,496,762 um2 (2,423 x 3,094 um) | route-4 |
| utilization at start | 52% | 52.1% at floorplan (59.1% routed) | route-4 |
| supply current density | technology LEF DC limits | at most 59% of a layer's limit | route-4, own check |
| static IR drop per rail | 3% | 0.47% (5.7 mV) at 69.2 mW | route-4 |
| static IR drop with all macros in BIST (estimate) | 3% | 1.40% VDD, 1.36% VSS at 134.7 mW; one Metal1 rail segment at 104% of its DC limit | route-4, make reports |
| scan chains | 6, within 10% | 1,299 to 1,300 stages, shift simulated through all six | route-4, own check |
| no control output unknown after reset | four-state simulation | pass on the final netlist | route-4, own check |
| coverage | 90% lines and branches | 99.82% and 99.79% | route-4 |
| mutants | 85% and 70% caught | 27 of 30 and 18 of 20 | route-4 |
| LVS | clean | clean (28 of 28 items) | route-4 |
| DRC with density | clean | clean | route-4 |

### Closed

- The calendar: due lists and half-turn lists per port replace the wrap-count
  visits, after a review of the changed plan (doc/design_review.rst, Calendar
  review). Review case 2, the review's cases (bench runs `review` and
  `calendar`, unit bench `slot_wrap`) and every other run pass on the RTL and
  on both netlists.
- Coverage and mutants run again, in CI and in sign-off, above their bars.
- The top-level bench's framer model holds the chip to the four-edge eg_clav
  rule, and sign-off's fault check plants a stuck read bit in each macro, which
  BIST must report exactly (12 of 12 in the RTL).
- The outline is derived for 52% starting utilization, and CI holds the
  floorplan to 52 +- 0.5%. Every macro's capture registers stand at its data
  pins, within 146 um, which CI checks; the header's A_DOUT load miss is gone.
- Clock slew: no clock pin over 150 ps (was 23).
- Equivalence, RTL, structure, crossings, constraints, corners, parasitics,
  placement, macros, grid, antenna, power, IR drop, LVS and DRC with density on
  route-4, and the hand-off views and reports built from its database.

### Open

Each open item stands in `signoff/pending` with its figure, cause and attempts.

- Setup at slow (-3.27 ns): the BIST collars' 64-bit compare, the egress word
  fetch and egress FIFO slot writes. Calibrated estimates, a placement region
  and an ECO setup repair did not close them. A pipeline stage in the compare
  and a word select inside each egress FIFO (RTL changes) are the next step.
- in_clav (-0.13 ns): the port skew rule and the 16 mA pad into 7 pF leave no
  window at clk_in's mean on this outline; the ECO's larger clk_in mux did not
  run, and a 30 mA pad would change the ring's cells.
- Hold (-1.04 ns), port skew in shift mode and at one clk_in synchronizer,
  145 slew and 55 load misses: route-4's ECO stopped at legalization
  (DPL-0036). The ECO now frees the routed cells near its new ones when that
  happens; a trial on route-4's database legalized, but its incremental global
  route met the congestion round the ingress FIFO and was stopped, so no
  sign-off of the ECO variant has run.
- routing top_layer: `signoff` counts the kit's bond-pad pins on TopMetal2 as
  signal routing. Our own check finds no signal wire above Metal5.
- Hold repair takes 2,316 buffers after the tree (480 functional, 1,836 for the
  shift mode), against 4,757 in route-3; the functional ones are now hundreds.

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
| `make gds views` | synthesis, scan, floorplan, placement, clock tree, routing, GDS with seal ring and fill, and the hand-off views under build/ (`FINAL_VARIANT=eco` runs the ECO stage first, which does not yet get through its reroute on this floorplan) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make unit` | the unit benches |
| `make signoff` | everything from a clean checkout, then `signoff`, the own checks (`make own-checks`) and the hand-off reports (`make reports`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make signoff-release` | `signoff --release` on the built database: all 24 planted faults, and no item may stand open |
| `make reports` | timing of every mode at the slow and fast corners from the extracted parasitics, static drop per rail and supply current density in the functional workload and with all twelve macros in BIST, under build/reports |
| `bash .ci/run` | the test command, as CI runs it: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement with its floorplan, scan and constraint checks, and `signoff --early` on the placed database |

`build/` is a scratch folder and is not committed. Each flow stage is redone when
the content of its inputs changes. In route-4, on 8 flow threads and 14
sign-off jobs, synthesis to the finished GDS took 2 hours 15 minutes (detailed
routing with its antenna rounds 97 minutes of that), the sign-off run 55
minutes and the own checks and reports about 15, so `make signoff` takes
about 3.5 hours without the ECO stage, whose trials on route-3's database took
about an hour at 4 threads.

Release 1.0 is the commit that carries this README with route-4's figures; it
is not signed off (see above and doc/release.rst).
