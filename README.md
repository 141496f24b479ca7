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

**Not signed off.** The figures below come from route-3, the last run with a
complete `make signoff` (commit 647fcde, RTL of commit 60e7d6b), unless the
last column says otherwise, and the picture is route-3 after routing. Since
then the calendar was rebuilt (review case 2 passes on the RTL), the outline
was derived for 52% starting utilization, and the flow and the ECO stage
changed as runs/route-4.rst describes. route-4, the first run of all of that,
is running and has no sign-off figures yet.

**RTL freeze.** The RTL was frozen at commit 60e7d6b. The calendar change after
it (commits 931aa94 to f3f2388 and the RTL commits of the rtl branch merged
before them) has its reason in the failing review case 2 and the calendar
review in doc/design_review.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at slow | 8.474 ns (118 MHz) | -2.88 ns (126 endpoints) | route-3 |
| hold, all modes and corners | 0 ns | met in func and bist; -2.24 ns in shift mode | route-3 |
| cycles per cell in (capacity run) | 40 | 40.0 | route-3 bench workload |
| cycles per cell out (capacity run) | 40 | 40.0 | route-3 bench workload |
| reinsert and merge latency | 40 core cycles | 10 | route-3 bench workload |
| first egress word on an idle bus | 100.84 ns | 65.42 ns | route-3 bench workload |
| BIST, all 12 macros | 14,999 cycles | 5,126 | route-3 bench bist |
| size (planned 31,000 cells) | 62,000 | 24,419 cells, buffers and ties aside | route-3 |
| utilization at start | 52% | 62.0% routed | route-3 |
| supply current density | technology LEF DC limits | at most 63% of a layer's limit | route-3, own check |
| static IR drop per rail | 3% | 0.37% (4.4 mV) at 68.9 mW | route-3 |
| static IR drop in BIST (estimate, set powers) | 3% | 1.73% VDD, 1.57% VSS at 125 mW | route-2 grid (same as route-3) |
| scan chains | 6, within 10% | 1,293 to 1,294 stages, shift simulated through all six | route-3, own check |
| no control output unknown after reset | four-state simulation | pass on the final netlist | route-3, own check |
| coverage | 90% lines and branches | 99.82% and 99.79% | CI run at commit 51fd9d2 |
| mutants | 85% and 70% caught | 27 of 30 and 18 of 20 | CI run at commit 51fd9d2 |
| LVS | clean | clean (28 of 28 items) | route-3 |
| DRC with density | clean | clean, density included (the kit's 949 Pad.fR markers inside its pads are not counted) | route-3 |

### Closed

- The calendar: due lists and half-turn lists per port replace the wrap-count
  visits, after a review of the changed plan (doc/design_review.rst, Calendar
  review). Review case 2 and the review's cases pass on the RTL (bench runs
  `review` and `calendar`, unit bench `slot_wrap`), and the rest of the bench
  still passes.
- Coverage and mutants run again, in CI and in sign-off.
- The top-level bench's framer model holds the chip to the four-edge eg_clav
  rule, and sign-off's fault check plants a stuck read bit in each of the
  twelve macros, in the RTL and the final netlist, which BIST must report.
- The outline is derived for 52% starting utilization (die 2,423 x 3,094 um,
  7.497 mm2), and CI holds the floorplan to 52 +- 0.5%.
- Every macro's capture registers stand at its data pins, within 146 um, and CI
  checks it.
- Earlier: the second design review's cases, equivalence, RTL, structure and
  crossings, constraints, corners and parasitics, placement, macros, grid,
  antenna, power, IR drop, LVS and DRC with density on route-3.

### Open

Each open item stands in `signoff/pending` with its figure and cause. The
route-3 figures stand until route-4's sign-off replaces them.

- Setup at slow: the egress word fetch, the BIST collars' compare and in_clav.
  in_clav's register must stay within 0.5 ns of clk_in's mean for the port skew
  rule, and on the larger outline that mean leaves its 16 mA pad too little of
  the 1.0 ns output budget (runs/route-4.rst).
- routing top_layer: `signoff` counts the kit's bond-pad pins on TopMetal2 as
  signal routing. Our own check finds no signal wire above Metal5.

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
| `make gds views` | synthesis, scan, floorplan, placement, clock tree, routing, the hold ECO, GDS with seal ring and fill, and the hand-off views under build/ (`FINAL_VARIANT=base` finishes without the ECO stage) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make unit` | the unit benches |
| `make signoff` | everything from a clean checkout, then `signoff`, the own checks (`make own-checks`) and the hand-off reports (`make reports`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make signoff-release` | `signoff --release` on the built database: all 24 planted faults, and no item may stand open |
| `make reports` | timing of every mode at the slow and fast corners from the extracted parasitics, static drop per rail and supply current density in the functional workload and with all twelve macros in BIST, under build/reports |
| `bash .ci/run` | the test command, as CI runs it: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement with its floorplan, scan and constraint checks, and `signoff --early` on the placed database |

`build/` is a scratch folder and is not committed. Each flow stage is redone when
the content of its inputs changes.
