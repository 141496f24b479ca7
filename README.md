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

**Not signed off.** The frozen RTL has been taken from a clean clone through synthesis, the
ECO stage, fill and seal (route-3), and its one complete `make signoff` run is
still going. Until it lands, the layout figures below come from route-2, the
same flow on the RTL before the last egress change, and the function figures
from the bench on the frozen RTL. Records are in runs/. The picture is route-3
after routing.

Two things stand between the design and sign-off. The calendar's three visits
per slot can starve a CBR VC when many wrapped VCs share its slots (review case
2, a failing bench run), and the global router sends some nets the long way
round, where the flow's estimate cannot see them, so setup at the slow corner
misses.

**RTL freeze.** The RTL is frozen at commit 60e7d6b. A later RTL change needs a
reason from a report, a review or a failing test. The one known reason is review
case 2 below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at slow | 8.474 ns (118 MHz) | -10.92 ns (664 endpoints), -2.76 ns at typical | route-2 |
| hold, all modes and corners | 0 ns | -0.038 ns func at fast (1 endpoint), -1.05 ns in shift mode | route-2 |
| cycles per cell in (capacity run) | 40 | 40.0 | bench workload |
| cycles per cell out (capacity run) | 40 | 40.0 | bench workload |
| reinsert and merge latency | 40 core cycles | 10 | bench workload |
| first egress word on an idle bus | 100.84 ns | 65.42 ns | bench workload |
| BIST, all 12 macros | 14,999 cycles | 5,126 | bench bist |
| utilization at start | 52% | 61.5% routed | route-2 |
| static IR drop per rail | 3% | 0.37% (4.4 mV) at 67.6 mW | route-2 |
| static IR drop in BIST (estimate, set powers) | 3% | 1.73% VDD, 1.57% VSS at 125 mW | route-2 grid |
| coverage | 90% lines and branches | 99.81% and 99.77%, review case 2 left out | lead-nocase2b |
| mutants | 85% and 70% caught | 27 of 30 and 18 of 20, review case 2 left out | lead-nocase2b |

### Closed

- Second design review: cases 1 and 4 fixed in the engine (ageing of queued
  VCs, TATs restarted on a port move), cases 3 and 5 already handled by the
  design, each shown by a directed run of the bench (`+test=review`).
- The ECO stage routes cleanly: it repairs hold with extracted parasitics and
  antennas after the reroute (route-2, route-3).
- The tiled fill gives the densities and end caps that the decks ask for
  (checked on a rebuilt route-1 GDS; route-3's DRC is in its sign-off run).

### Open

Each open item stands in `signoff/pending` with its figure and cause.

- Review case 2: with three wrapped VCs in each of 166 neighbouring slots, a
  CBR VC due every 4 slots gets 38 to 53 cells per turn instead of 64. The
  bench run `+test=review +case=2` fails, and coverage and mutants do not run
  while it fails. The fix (a due and a wrapped list per slot) is not built.
- Setup at slow: detoured nets that the global-route estimate reads at a
  fraction of their load. The ECO stage repairs hold only.
- Hold in shift mode, two ingress port registers off clk_in's mean, 14 clock
  pins over 150 ps of slew, and the slew and capacitance limits on the detoured
  nets.
- routing top_layer: `signoff` counts the kit's bond-pad pins on TopMetal2 as
  signal routing (again with 1.6d). Our own check finds no signal wire above
  Metal5.
- The top-level bench's framer model does not hold the chip to the four-cycle
  eg_clav rule; the unit bench does, and it caught an output stage that broke
  it.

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
| `make signoff` | everything from a clean checkout, then `signoff` and the own checks (`make own-checks`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `bash .ci/run` | the test command, as CI runs it: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement with its floorplan, scan and constraint checks, and `signoff --early` on the placed database |

`build/` is a scratch folder and is not committed. Each flow stage is redone when
the content of its inputs changes.
