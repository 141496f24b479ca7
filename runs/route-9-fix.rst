route-9 fix: one more ECO pass on route-9 ECO3, with netlist edits
==================================================================

The fix stage (``fix`` in flow/flow.mk) runs one pass of the ECO script on
the ECO stage's routed result, with the netlist edits of
flow/scripts/eco_fix.tcl ahead of its repair. It answers route-9 ECO3's
sign-off misses (runs/route-9.rst):

- in_clav's register on a clock mux of its own beside the in_clk pad, the
  same cell with the same inputs as clk_in's test mux, with the register and
  its pad buffer beside it and the buffer driving the pad alone. The
  register is listed under ``[[timing.offset]]`` in the sign-off
  configuration, as clocked apart from the tree for pin timing.
- A buffer at pad_test_mode's core-side output (slew 1.27 ns against 1.2).
- A buffer for three of the four loads of u_core.eg_cell[344] (301.7 fF
  against 300).
- fifo_word[1], the in_data[1] capture register on the ingress port's clock
  branch, moved from chain 0 to the head of chain 1, ahead of the ingress
  FIFO register whose gated clock is 0.73 ns from clk_in's mean. The stage
  writes the chain report again beside its database (chain 0 of 1,298
  stages, chain 1 of 1,301), and the shift check reads it.

The stage begins from the ECO stage's result of route-9, which was not built
again: flow/flow.mk and eco.tcl gained the fix stage and its two hooks
(ECO_START, ECO_EDITS), which change nothing while they are unset, and the
ECO stage's stamp in the build folder was written again by hand from its new
inputs. A ``make`` from an empty build folder runs the ECO stage again.

Placement estimate
------------------

An openroad session on route-9 ECO3's routed database with sign-off's slow
extraction, the edits applied and the changed nets estimated from placement,
read in_clav at +0.36 ns against the 4.0 ns budget (arrival 5.34 ns against
5.70 ns required): in_clk pin to pad 0.43 ns, the new mux 0.30 ns, the
register 0.42 ns, its buffer 0.17 ns and the pad into 7 pF 4.01 ns.

Trial fix-1
-----------

The first trial hung the new mux straight on the test mux's three input
nets and left the register's other loads (clav_sampled and the next scan
stage, soc_pin) on the pad's buffer. Its hold repair put a delay cell ahead
of the pad's buffer (in_clav -0.38 ns on the estimate), so the run was
stopped and the edits changed: the pad's buffer drives the pad alone, and
the other loads hang on the register's Q behind a delay cell. The second
start of fix-1 routed clean in 2,729 s (three antenna rounds). The ECO
script's closing session, both corners loaded, on its own extraction:

=========== ========== ========== ========== ==========
scene       setup WNS  setup TNS  hold WNS   hold TNS
=========== ========== ========== ========== ==========
func_slow   -0.236     -0.357     -0.170     -0.170
func_fast   +2.684     0          -0.222     -0.222
shift_slow  +11.359    0          -0.804     -3.906
shift_fast  +18.115    0          -0.105     -0.358
=========== ========== ========== ========== ==========

Read one corner at a time (slow, functional and shift modes, our own
openroad session on that extraction):

- in_clav +0.24 ns against 4.0 ns.
- The BIST compares of payloads 3 and 4 at -0.24 and -0.12 ns, worse than
  route-9 ECO3's -0.150 and -0.062 ns: the repair on the estimates swapped
  pins on them, and the routed result lost what the estimate showed.
- Hold at soc_pin's scan input -0.17 ns (functional mode, slow): one delay
  cell and the repair on the estimates were not enough once routed.
- Hold in shift mode at the ingress synchronizers' first stages, down to
  -0.80 ns: the new mux's 0.9 mm of wire on the test mux's core-clock input
  made clk_in's tree later in shift mode, where the core clock feeds it.

Sign-off of fix-1
-----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on fix-1 at commit
d3932cc and was stopped after its timing, clock, electrical and gate-level
simulation checks, once fix-2 was under way, so DRC, LVS and the fault
check did not run on fix-1 and its record was not kept. What it read:

- in_clav passes its 4.0 ns budget in the functional and BIST modes (the
  pending rows for it had nothing left to hold), and no pin is over its slew
  limit. The port skew of clk_in passes at every corner.
- hold fails at soc_pin's scan input from in_clav's register: -0.170 ns
  (slow), -0.224 ns (typical), -0.222 ns (fast), in the functional and BIST
  modes.
- hold fails in shift mode at the ingress synchronizers' first stages:
  -0.804 ns at slow (8 endpoints, accept_enable to u_accept_sync.meta),
  -0.344 ns at typical and -0.105 ns at fast.
- port skew in shift mode: 2.153 ns against 1.5 ns, with 704 of 7,797 port
  registers over, since clk_in's tree came later in shift mode.
- capacitance: fifo_word[1]'s Q has 380.1 fF at slow (340.1 fF at typical)
  against 300 fF, from the 1.7 mm of wire to the old head of chain 1.
  u_core.eg_cell[344] is within its limit.
- setup at slow: the BIST compares of payloads 3 and 4 at -0.236 ns (two
  endpoints, TNS -0.357 ns).
- routing top_layer: the same `tool:` row as route-9 ECO3.
- gate-level simulation passed 22 of 22 items, and the lock, design, size,
  structure, bench, equivalence, placement, coverage, crossings, antenna,
  parasitics, grid, corners, exceptions, constrained and sdc checks passed.

Trial fix-2
-----------

fix-2 takes the core clock and test_mode to the new mux through a buffer
each beside clk_in's test mux, and puts four delay cells (about 2.8 ns at
slow, 1.2 ns at fast) ahead of in_clav's other loads, which have over 8 ns
of setup to spare. On the placement estimate soc_pin's scan input then holds
by 1.40 ns at slow, and in_clav reads +0.37 ns. A buffer beside fifo_word[1]
drives the wire to the old head of chain 1. The first start of fix-2 stopped
at once, because its build folder lacked the stitching report, and the
buffer went in before the second.

fix-2 routed clean in the fix stage (3 antenna rounds). The ECO script's
closing session, both corners loaded, on its own extraction:

=========== ========== ========== ========== ==========
scene       setup WNS  setup TNS  hold WNS   hold TNS
=========== ========== ========== ========== ==========
func_slow   -0.232     -0.372     +0.085     0
func_fast   +2.684     0          -0.117     -0.117
shift_slow  +11.357    0          +0.063     0
shift_fast  +18.113    0          -0.117     -0.117
=========== ========== ========== ========== ==========

Our own openroad session at the fast corner alone, on the same extraction,
finds the one hold miss at the old head of chain 1: fifo_word[1], on the
ingress port's branch, to word_data[1]'s scan input through the new
buffer, -0.117 ns, since word_data[1]'s gated clock is 0.39 ns later at
fast. The repair on the placement estimate had read it as met. The slow
setup misses are the two BIST compares, as in fix-1.

Sign-off of fix-2
-----------------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` at commit 0c96344 took
the fix stage's result through the final stage (seal ring and fill) and the
views, then ran the sign-off command on 14 threads. Its items (signoff
1.6d):

- output_setup passes in every mode and corner: in_clav is valid 5.497 ns
  after the in_clk edge at slow (+0.203 ns against 4.0 ns with 0.3 ns of
  uncertainty), 3.335 ns at typical and 2.295 ns at fast. Our own openroad
  session on sign-off's fast extraction reads its earliest change at
  1.735 ns (hold +0.685 ns against the SAR's 1.0 ns).
- electrical passes 28 of 28 items: no pin over a slew, load or fanout
  limit.
- slack fails on hold at fast, -0.117 ns in the func, bist and shift modes,
  fifo_word[1] to word_data[1]'s scan input (one endpoint each), and on
  setup at slow, -0.232 ns in the func and bist modes, the BIST compares of
  payloads 3 and 4 (TNS -0.3725 ns; payload 4 -0.141 ns).
- clocks: clk_in's port skew passes in the func and bist modes; in shift
  mode clk_core's is 1.842 ns against 1.5 ns at slow (25 of 7,797 port
  registers over: nine egress FIFO 1 registers of slots 0 and 1 up to
  6.970 ns against a mean of 5.127 ns, and sixteen GCRA target_slot and
  half_turn registers at 3.614 to 3.616 ns, at most 2 ps early).
- antenna fails on one net: net18182, in_clav's register's RESET_B, on
  Metal2, ratio 374.81 against 200.
- routing stays open on its `tool:` row (top_layer).
- LVS passes 28 of 28 items (3,329 s into the run), and DRC with density
  3 of 3 (5,614 s), with the 949 Pad.fR markers inside the kit's pads not
  counted.
- lock, design, size, structure, placement, bench (17 of 17), grid,
  coverage, equivalence (6 of 6), parasitics, macros, crossings, corners,
  exceptions, constrained, sdc, gate-level simulation (22 of 22), power, IR
  drop and mutants pass.

At 17:59 UTC, 7,860 s into the run, the fault check had not finished, so
this record has no verdict line, and the own checks and the hand-off reports
had not run on fix-2.

That run ended with the session before its fault check had finished, and
its build folder was not kept, so fix-2 has no verdict line and no record
in runs/signoff.csv, and its own checks and hand-off reports never ran.

Trial fix-3
-----------

fix-3 adds three edits to the fix stage, one for each miss of fix-2's
sign-off that an edit can reach (flow/scripts/eco_fix.tcl, edits 5 to 7):

- A delay cell (dlygate4sd3_1) at the old head of chain 1, between the
  buffer beside fifo_word[1] and word_data[1]'s scan input, for the hold
  miss of -0.117 ns at fast.
- An antenna diode (antennanp) beside in_clav's register, on its RESET_B
  net, for the ratio of 374.8 on Metal2 that three rounds of
  repair_antennas left.
- The payload macros' BIST compares take each read bit from its capture
  register. In route-9's tree database each payload's read data pass three
  to five hold delay cells (about 0.65 ns each at slow) before the
  datapath, put there for the egress FIFO registers whose gated clocks come
  late, and the compares read every bit behind them; payload 3's worst
  compare path carried 2.2 ns of them. Each compare input that a capture
  register of its own unit reaches through delay cells, buffers and
  inverters only now takes the bit through one new buffer or inverter beside
  the register (45 to 69 inputs a payload, 326 in all, in this build). The
  capture registers are clocked with the macro, about 1 ns after the
  bist_fail registers, so these paths have hold to spare.

An openroad session on route-9's tree database (4_cts.odb of this build,
placement estimate, slow corner, functional mode) with the edits applied
read payload 3's compare at +1.03 ns (+0.18 ns before), payload 4's at
+3.18 ns (+0.53 ns), and the least of the six at +1.03 ns; hold at the
bist_fail registers stayed at +0.71 ns or more. The old head of chain 1
held by +2.30 ns at slow there, with clk_in's branch as the tree stage
built it.

Port skew in shift mode has no edit. The same session in shift mode at slow
reads clk_core's register clocks from 3.548 ns to 6.701 ns about a mean of
5.034 ns. The late registers are the egress FIFO slots' far leaves: each
slot's 424 registers hang on one clock gate, whose tree of ten levels of
buf_16 reaches 5.2 to 5.5 ns, and its level-5 buffers drive leaves up to
1.4 mm away (egress FIFO 1 slot 1: from 1,658, 1,035 um to 772, 1,572 um,
about 0.65 ns of wire). Mending that means moving leaves between branches
of the tree on the routed database, with every path into and out of those
registers retimed, which this stage does not try.

fix-3 ran from an empty build folder: synthesis, the flow to the routed
database and the ECO stage's three passes ran again on 8 flow threads
(route 3,001 s, ECO stage 3,067 s), and the ECO stage's slack before and
after each pass came out as route-9's (func slow -1.132, -0.575, -0.569 and
-0.569 ns), so the ECO stage's result is route-9 ECO3's again. The fix stage
legalized the 326 new taps with every routed cell locked, and routed clean.

Its first start named each tap's net as its cell. The closing session's
SPEF reader then read the extraction's internal nodes of those nets
(NET:N) as pins of that cell and dropped their RC (STA-1652), so that start
was stopped and the nets renamed. The second start (1,615 s) closed with,
both corners loaded, on its own extraction:

=========== ========== ========== ========== ==========
scene       setup WNS  setup TNS  hold WNS   hold TNS
=========== ========== ========== ========== ==========
func_slow   -0.282     -0.391     +0.077     0
func_fast   +2.648     0          +0.038     0
shift_slow  +11.340    0          +0.066     0
shift_fast  +18.103    0          +0.038     0
=========== ========== ========== ========== ==========

Hold now passes at fast, the old head of chain 1 included. Payload 3's
compare still missed by 0.282 ns at slow, now on its gates' wires: read
from rdata[6], which has no delay cell, an o21ai_1 into 68 fF took 0.91 ns,
an a221oi_1 into 74 fF 1.21 ns and the a21oi_2 into the 480 um of wire to
bist_fail 1.59 ns. Two endpoints that fix-2 met missed by a little: slot
2's slot_data[332] of egress FIFO 1 (-0.06 ns, behind six delay cells) and
the egress port's prefetch[4] (-0.05 ns, clk_eg). fix-3 went no further
than the final stage's fill, and was stopped for fix-4.

Trial fix-4
-----------

fix-4 adds edit 8: every cell of a payload compare's cone, taps included,
that drives a load more than 150 um away and is not itself a buffer or an
inverter of size 4 or more gets a buf_4 beside its output, which takes the
whole net (149 buffers: 12 to 36 a payload). An openroad session on fix-3's
routed database with its slow extraction, the edit applied and the changed
nets estimated from placement, read the six payload compares at +1.44 ns or
more (payload 3 at +2.26 ns, its a21oi_2 now 0.35 ns and the new buffer
into the long wire 0.28 ns), and hold at the bist_fail registers at
+0.76 ns or more. fix-4 ran the fix stage with edits 1 to 8 on the same
ECO stage result (2,323 s). Its detailed routes needed three antenna
rounds, whose incremental global routes unmarked 434, 66 and 34 congested
guides, and it routed clean. Its closing session, both corners loaded:

=========== ========== ========== ========== ==========
scene       setup WNS  setup TNS  hold WNS   hold TNS
=========== ========== ========== ========== ==========
func_slow   -2.545     -2.884     +0.080     0
func_fast   +2.683     0          +0.011     0
shift_slow  +11.331    0          +0.064     0
shift_fast  +18.100    0          +0.011     0
=========== ========== ========== ========== ==========

Payload 2's compare, which fix-3 had met, missed by 2.545 ns: rdata[22]'s
Q net, whose loads lie within 213 um of the register, carried 0.73 pF at
slow (slew 4.6 ns), and a new buffer's net across 285 um to a nand4 carried
0.73 pF as well, 0.649 pF in the extraction over 476 nodes. The incremental
global route had detoured nets through the crowded channels round the
payload macros, where the 149 buffers went. fix-4 was stopped in the final
stage.

Trial fix-5
-----------

fix-5 keeps edits 1 to 7 and narrows edit 8 to the paths that need it:
while a payload compare's worst path reads under 0.5 ns of slack in the fix
session (the ECO result's extraction, changed nets estimated), each logic
gate on that path that drives a load over 150 um away gets a buf_4, for up
to four rounds. An openroad session on the ECO stage's result with its slow
extraction read payload 3's compare at -0.150 ns after the taps; four
buffers on its worst path took it to +2.24 ns, and no other compare was
touched (the least, payload 1, at +0.54 ns).

fix-5 routed clean in the fix stage (1,924 s, three antenna rounds with no
congested guide). Its closing session, both corners loaded, on its own
extraction:

=========== ========== ========== ========== ==========
scene       setup WNS  setup TNS  hold WNS   hold TNS
=========== ========== ========== ========== ==========
func_slow   -0.091     -0.117     +0.070     0
func_fast   +2.679     0          +0.032     0
shift_slow  +11.285    0          +0.064     0
shift_fast  +18.062    0          +0.032     0
=========== ========== ========== ========== ==========

Sign-off of fix-5
-----------------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` at commit 147e395 took
fix-5 through the final stage and the views and ran the sign-off command
(signoff 1.6d, 14 threads). Its items, as far as the run had come at this
commit:

- slack: hold passes in every mode at every corner (+0.070 ns at slow,
  +0.061 ns at typical, +0.032 ns at fast), so the three hold rows of the
  pending list had nothing left to hold and fail as stale rows. Setup fails
  at slow in the func and bist modes by 0.0906 ns on two endpoints (TNS
  -0.1174 ns): the egress port's prefetch[4] on clk_eg, from egress FIFO 0's
  head_slot[3] through a chain of fanout buffers that the fix stage's repair
  made (-0.0906 ns), and payload 2's BIST compare (-0.0268 ns), whose tap
  eco_fix_bist_tap134, an inv_1, drives 535.6 fF at slow (2.13 ns). Payload
  3's compare passes. Setup at typical +1.620 ns and at fast +1.339 ns.
- in_clav passes its 4.0 ns budget: valid 5.470 ns after the in_clk edge at
  slow (+0.230 ns). Our own openroad session on sign-off's fast extraction
  reads its earliest change at 1.728 ns (hold +0.678 ns against the SAR's
  1.0 ns).
- antenna passes: the diode mended in_clav's reset net, and the pending row
  for it fails as a stale row.
- electrical fails 15 of 28 items: at slow 9 drivers over 300 fF and 12
  pins over their slew limit, in every mode (fewer at typical and fast).
  fix-2 had none. Among them are the taps' nets: payload 3's
  rdata[23] Q at 732.9 fF (loads within 48 x 464 um: its tap, a delay
  cell, a nand3 and payload 4's rdata[20] scan input, which sees 4.83 ns of
  slew), payload 1's rdata[23] Q at 364.2 fF, the tap eco_fix_bist_tap134
  at 535.6 fF; the others are five inv_1, each with one load 400 to 744 um
  away (332 to 499 fF), and one buf_1 at 309.7 fF, whose link to the edits
  was not traced. The taps are of size 1, and the repair after the edits
  read the changed nets on the placement estimate.
- clocks: port skew in shift mode 1.857 ns against 1.5 ns at slow (28 of
  7,797 port registers over; slot_data[421] of egress FIFO 1 slot 1 at
  7.06 ns against a mean of 5.203 ns). No edit was made for it.
- routing stays open on its `tool:` row (top_layer, tried again, same
  result).
- lock, design, size, structure, placement, grid, bench (17 of 17),
  equivalence (6 of 6), crossings, parasitics, corners, coverage, macros,
  constrained, exceptions, sdc, gate-level simulation (22 of 22) and power
  pass.

- LVS passes 28 of 28 items (1,716 s into the run) and DRC with density 3
  of 3 (2,822 s), with the 949 Pad.fR markers inside the kit's pads not
  counted.
- ir, mutants (27 of 30 and 18 of 20 caught) and rtl pass.

``make own-checks`` and ``make reports`` ran beside the sign-off run, on
its parasitics, power and drop, and passed: no control output unknown
after reset, the scan shift through all six chains (1,298 to 1,301 stages)
on the rewritten chain report, and failing on the stitching report as it
must (chains 0 and 1 one cycle off), no signal wire above Metal5, supply
current density at most 32.7% of a limit, and with all macros in BIST
(estimate) 1.37% of drop on VDD and 1.27% on VSS at 134.0 mW, current
density at most 85.2%.

- faults passes 15 of 15 items (1,980 s): BIST reports a stuck read bit
  planted in each macro, 12 in the RTL and 3 in the final netlist.

Verdict: SIGNOFF FAIL zamora (not signed off): 25 passed; failed: antenna,
slack, electrical; open: routing, clocks; not applicable: frozen, rebuilt,
levels, record. The run wrote its figures to runs/signoff.csv (setup slack
-0.090611 ns, hold +0.03212 ns, power 68.84 mW). The make's own pass of
the own checks and the hand-off reports that followed passed with the same
figures as the pass beside the run (the scan shift failing on the stale
stitching report and passing on the rewritten one), and ``make signoff``
exited 1 on the command's verdict.
