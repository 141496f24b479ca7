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
| coverage | 90% lines and branches | 99.81% and 99.77%, review case 2 left out | nocase2 |
| mutants | 85% and 70% caught | 27 of 30 and 18 of 20, review case 2 left out | nocase2 |
| LVS | clean | clean (28 of 28 items) | route-3 |
| DRC with density | clean | clean, density included (the kit's 949 Pad.fR markers inside its pads are not counted) | route-3 |

### Closed

- Second design review: cases 1 and 4 fixed in the engine (ageing of queued
  VCs, TATs restarted on a port move), cases 3 and 5 already handled by the
  design, each shown by a directed run of the bench (`+test=review`).
- Bench, gatesim on both netlists, equivalence, RTL, structure and every
  clock-domain crossing, apart from review case 2.
- Hold in the functional and BIST modes at every corner, after the ECO stage,
  which now routes cleanly and repairs antennas after its reroute.
- Constraints (sdc, constrained, exceptions), corners and parasitics.
- Placement, macros, grid, antenna, power, IR drop and LVS of the sealed and
  filled GDS, and DRC with density.
- The hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC)
  from the finished database.

### Open

Each open item stands in `signoff/pending` with its figure and cause.

- Review case 2: with three wrapped VCs in each of 166 neighbouring slots, a
  CBR VC due every 4 slots gets 38 to 53 cells per turn instead of 64. The
  bench run `+test=review +case=2` fails on the RTL and both netlists, and
  coverage and mutants do not run while it fails. The fix (a due and a
  wrapped list per slot) is not built.
- Setup at slow (-2.88 ns): the egress word fetch and other long nets driven by
  small gates. The global-route estimate reads such nets far below their
  extracted load, and the ECO stage repairs hold only.
- Hold in shift mode (-2.24 ns on the FIFO handshakes), two ingress port
  registers off clk_in's mean, 23 clock pins over 150 ps of slew, and 83 slew
  and 49 capacitance misses.
- routing top_layer: `signoff` counts the kit's bond-pad pins on TopMetal2 as
  signal routing (again with 1.6d). Our own check finds no signal wire above
  Metal5.
- The current density with all macros in BIST is not estimated.
- The top-level bench's framer model does not hold the chip to the four-cycle
  eg_clav rule; the unit bench does, and it caught an egress output stage that
  broke it.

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
| `make reports` | timing of every mode at the slow and fast corners from the extracted parasitics, static drop per rail and supply current density in the functional workload and with all twelve macros in BIST, under build/reports |
| `bash .ci/run` | the test command, as CI runs it: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement with its floorplan, scan and constraint checks, and `signoff --early` on the placed database |

`build/` is a scratch folder and is not committed. Each flow stage is redone when
the content of its inputs changes.
