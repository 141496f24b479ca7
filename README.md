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

**Not signed off.** Release 1.1 comes from route-6 ECO: the RTL of release
1.0 with a 30 mA cell on in_clav, placed at density 0.55, its tree built
without the wide spacing rule, its global route repairing again, and the ECO
stage on the routed database, taken through `make signoff` (FINAL_VARIANT=eco,
now the default) from an empty build folder, at commit d7c03c3 (flow, RTL and configuration), with the pending list of commit 7fbde50 (records in
runs/route-6.rst, release notes in doc/release.rst). The picture is route-6
ECO after detailed routing. Its sign-off run (rel) fails: DRC failed on one Metal5 density window, setup at slow (-0.058 ns on five endpoints) and the routing top-layer item (a fault of the command) stood open in the pending list, and every other finished check passed; its fault check (planted read-bit faults) was still running when this release landed. The DRC item now has a pending row too. CI passed at commit 7fbde50 (914 s, with an
empty HOME).

**RTL freeze.** The RTL was frozen at commit 60e7d6b. The calendar change after
it (commits dcb173e to f3f2388) has its reason in the failing review case 2 and
in the calendar review of doc/design_review.rst. The pad cell of in_clav changed
after it (commit b8639e3), with no gain (doc/pinout.rst, Outputs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at slow | 8.474 ns (118 MHz) | -0.058 ns (5 endpoints, 0.150 ns in all, payload 0 and 1 A_DIN); typ +2.19, fast +2.64 | route-6 ECO |
| in_clav output budget | 1.0 ns before in_clk | +0.98 ns | route-6 ECO |
| hold, all modes and corners | 0 ns | +0.002 ns (fast), met in every mode at every corner | route-6 ECO |
| cycles per cell in (capacity run) | 40 | 40.0 | route-6 ECO bench workload |
| cycles per cell out (capacity run) | 40 | 40.0 | route-6 ECO bench workload |
| reinsert and merge latency | 40 core cycles | 10 | route-6 ECO bench latency |
| first egress word on an idle bus | 100.84 ns | 65.42 ns | route-6 ECO bench latency |
| every shaped departure conforms | reference policer | every bench run passes on the RTL and both netlists | route-6 ECO bench, gatesim |
| BIST, all 12 macros | 14,999 cycles | 5,126, passes on both netlists | route-6 ECO bench, gatesim |
| BIST finds a stuck read bit in each macro | all 12 | still running in route-6 ECO's sign-off when this release landed; route-4: 12 of 12 in the RTL, 3 of 3 run in the final netlist | route-6 ECO |
| size (planned 31,000 cells) | 62,000 | 24,980 cells, buffers and ties aside | route-6 ECO |
| die area | 7,500,000 um2 | 7,496,762 um2 (2,423 x 3,094 um) | route-6 ECO |
| utilization at start | 52% | 52.1% at floorplan (59.5% routed) | route-6 ECO |
| supply current density | technology LEF DC limits | at most 93% of a limit (a Metal1 rail on VSS), functional workload | route-6 ECO, own check |
| static IR drop per rail | 3% | 0.37% (4.5 mV) on VDD, 0.33% on VSS | route-6 ECO |
| static IR drop with all macros in BIST (estimate) | 3% | 1.39% VDD, 1.28% VSS at 134.4 mW; Metal1 rail segments at 126% (VSS) and 118% (VDD) of their DC limit | route-6 ECO, make reports |
| scan chains | 6, within 10% | 1,299 to 1,300 stages, shift simulated through all six | route-6 ECO, own check |
| no control output unknown after reset | four-state simulation | pass on the final netlist | route-6 ECO, own check |
| coverage | 90% lines and branches | above both bars (3 of 3 items) | route-6 ECO |
| mutants | 85% and 70% caught | 27 of 30 and 18 of 20 | route-6 ECO |
| LVS | clean | clean (27 of 27 items) | route-6 ECO |
| DRC with density | clean | one Metal5 density window (M5Fil.h) under 25%, otherwise clean | route-6 ECO |

### Closed

- The calendar: due lists and half-turn lists per port replace the wrap-count
  visits, after a review of the changed plan (doc/design_review.rst, Calendar
  review). Review case 2, the review's cases (bench runs `review` and
  `calendar`, unit bench `slot_wrap`) and every other run pass on the RTL and
  on both netlists.
- Coverage and mutants run again, in CI and in sign-off, above their bars.
- The top-level bench's framer model holds the chip to the four-edge eg_clav
  rule, and sign-off's fault check plants a stuck read bit in each macro, which
  BIST must report exactly.
- The outline is derived for 52% starting utilization, and CI holds the
  floorplan to 52 +- 0.5%. Every macro's capture registers stand at its data
  pins, within 146 um, which CI checks; the header's A_DOUT load miss is gone.
- The ECO stage now runs through on this floorplan: every new cell legalized
  with the routed cells locked, and the changed nets routed clean in both
  passes (route-6 ECO).
- Hold in every mode at every corner (worst +0.002 ns at fast), the shift
  mode's spi_rdata paths (-0.48 ns before the ECO) among them; port skew in
  every mode; in_clav's window (+0.98 ns); no pin over its slew or load limit
  (route-4: 145 and 55); no clock pin over 150 ps of slew. All on route-6 ECO.
- Equivalence, RTL, structure, crossings, constraints, corners, parasitics,
  placement, macros, grid, antenna, power, IR drop and LVS on route-6
  ECO, and the hand-off views built from its database. `make reports` wrote
  the timing and IR reports and then failed, as it should, on the BIST
  current estimate (see Open).

### Open

Each open item stands in `signoff/pending` with its figure, cause and attempts.

- Setup at slow, -0.058 ns on five A_DIN endpoints of payloads 0 and 1 (0.150
  ns in all). The ingress FIFO's head-slot select reaches them through a
  ten-buffer fan-out, and the ECO's first pass put hold delay cells on them,
  aiming at 0.05 ns of hold, which cost 0.5 ns more once routed than the
  estimate said; its second pass won most of it back. Before the ECO, route-6
  missed by -0.345 ns on the egress word fetch, the BIST compare and payload
  4's read path, which the ECO closed. A trial with a smaller hold margin, a
  larger setup margin and later macro clocks where the inputs miss (eco-7,
  commit 1e11c44, reverted) read -0.273 ns after its first pass, against -0.542 ns, and then stopped in its second pass, where 6,795 fillers overlapped decap cells (DPL-0033), a weakness of the ECO's filler handling that is still to be found. A registered one-hot head-slot select is
  the RTL change that would remove the fan-out.
- DRC: one 800 x 800 um window at (1,200, 2,000) um has under 25% Metal5 with
  its fill (rule M5Fil.h) in route-6 ECO's GDS, where route-4's was clean.
  The cause is not yet analysed; the row was added to the pending list after
  the sign-off run that found it.
- routing top_layer: `signoff` counts the kit's bond-pad pins on TopMetal2 as
  signal routing, again with 1.6d. Our own check finds no signal wire above
  Metal5.
- BIST current density (an estimate): with all twelve macros in BIST, one Metal1 rail segment on VSS carries 126% of its DC limit and one on VDD 118% (route-4: 104%), and the functional workload's worst Metal1 rail is at 93%; the static drop is 1.39% on VDD and 1.28% on VSS at 134.4 mW. `make reports` fails on it, as it should.
- Hold repair still takes thousands of buffers: 2,270 functional and 2,072 for
  the shift mode after the tree in route-6 (route-4: 480 and 1,836; route-3:
  4,757 in all), and 51 more in the ECO.
- in_clav has a 30 mA cell since route-6, which the kit's tables show to be no
  faster than the 16 mA cell into 7 pF; it should go back at the next netlist
  change (doc/pinout.rst).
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
| `bash .ci/run` | the test command, as CI runs it: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement with its floorplan, scan and constraint checks, and `signoff --early` on the placed database |

`build/` is a scratch folder and is not committed. Each flow stage is redone when
the content of its inputs changes. In route-6, on 8 flow threads and beside
other runs, synthesis to the routed database took 96 minutes (detailed routing
with its antenna rounds 65 of them), the ECO stage 92 minutes, the finished
GDS 21 minutes and the sign-off run about 100 (DRC 91 of them, beside a second sign-off run) minutes, and the own checks and
reports about 14 more, so `make signoff` takes about 5.5 hours.

Release 1.1 is the commit that carries this README with route-6 ECO's figures;
it is not signed off (see above and doc/release.rst). runs/signoff.csv is still
route-4's record, since route-6 ECO's recording run had not ended when it landed.
