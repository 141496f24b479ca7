route-3: the frozen RTL, routed and signed off in one run
=========================================================

route-3 is the RTL of the freeze (commit 60e7d6b) taken through the whole flow
from a clean clone, with ``make signoff SIGNOFF_FLAGS=--record``: synthesis to
GDS with the ECO stage, the hand-off views, every ``signoff`` check in one run,
and our own checks. The flow is that of route-2 with the ECO's antenna repair
added. Its global route is grt-13.

Flow
----

grt-13 is grt-12's flow on the frozen RTL. After the tree, 590 registers far
from their tree driver got a buffer, the ingress port registers' branch took six
delay steps (3.72 ns against clk_in's mean of 3.82 ns), and the repair met setup
and hold with 4,757 hold buffers (5,638 endpoints). Global routing had no
overflow at 16.1% use. Repair at global route took setup from -0.869 ns (the
egress word fetch) to -0.126 ns and repaired 1,792 hold endpoints.

The detailed router reached no marker in fourteen iterations (54 minutes on 8
threads), and one round of antenna repair and rerouting cleared four antenna
violations::

    [INFO DRT-0199]   Number of violations = 32675.
    [INFO DRT-0199]   Number of violations = 11369.
    [INFO DRT-0199]   Number of violations = 765.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The ECO stage repaired hold with extracted parasitics, rerouted 252 nets, and
added a diode for the one antenna violation that the reroute left; the router
then reported no marker and every net routed::

    before the ECO
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow       -1.736    -25.165     -0.218     -2.294
    fast        2.624      0.000     -0.180     -2.702
    after the ECO
    slow       -1.739    -25.072      0.083      0.000
    fast        2.624      0.000      0.026      0.000

route-3 came out far better than route-2, which read -9.31 ns before its ECO.

Sign-off
--------

``make signoff`` built the ECO variant, the sealed and filled GDS and the
hand-off views, then ran every check in one run (about an hour at 14 threads,
``drc`` the longest at 56 minutes). The verdict was FAIL::

    SIGNOFF FAIL zamora (not signed off): 21 passed; failed: gatesim, slack;
    open: bench, coverage, mutants, routing, clocks, electrical

============ ======== ================================================================
Group        Result   What failed or is open
============ ======== ================================================================
function     fail     bench, coverage, mutants open and gatesim failed on the review
                      case 2 run (the only failing run); design passes
logic        pass     size (24,419 cells), equiv, rtl, structure, crossings
layout       open     routing top_layer (the kit's bond-pad pins); placement, macros,
                      grid, antenna, power (68.9 mW) and ir (0.37%) pass
timing       fail     slack (see below), clocks and electrical open; sdc, constrained,
                      exceptions, corners and parasitics pass
decks        pass     drc (3 of 3, density included) and lvs (28 of 28)
project      pass     lock, goals; record wrote runs/signoff.csv
============ ======== ================================================================

Slack failed for two reasons besides its open items. Hold in the functional
and BIST modes now passes at every corner (+0.040 ns at fast, +0.082 ns at
slow), so their pending rows matched nothing, and gatesim had no row for review
case 2. With the pending list corrected, ``signoff --only slack,gatesim`` on
the same database (run route3-recheck) reads both checks OPEN.

Setup misses only at slow (-2.88 ns, 126 endpoints; +1.55 ns at typical and
+1.30 ns at fast). The worst paths run from the egress port's fetch counter
and from the egress FIFO slots into the word fetch register. Each passes a
small gate that drives a long net across the FIFOs::

     1  171.4010    2.3111    1.9583    3.4986 v _32169_/Y (sg13g2_nand3_1)
     2  214.8605    1.7234    2.3023    5.8009 ^ _32170_/Y (sg13g2_nand3b_1)
    ...
                                       -1.3187   slack (VIOLATED)

Shift-mode hold misses by 2.24 ns on the ingress FIFO's handshake, and clock
slew reaches 569 ps on 23 of 7,765 clock pins at typical.

Coverage and mutants cannot run while review case 2 fails. A copy of the
checkout with that one run taken out of the bench list (run nocase2, on the
frozen RTL) gives 99.81% of lines and 99.77% of branches, and catches 27 of 30
and 18 of 20 mutants. The survivors are a collar's compare enable stuck at 0
(no fault can be planted in a macro from the pins), two registers without
reset whose loss no run shows (egress FIFO drain flag, ingress word count), the
arrival's GCRA load condition stuck at 1, and the payload macro enable stuck at
1, which costs only power.

Our own checks
--------------

``make signoff`` stops when the command fails, so ``make own-checks`` ran on
its own, on the same final database::

    XCHECK PASS build/flow/results/ihp-sg13g2/zamora/eco/6_final.v
    SCAN PASS six chains of 1293 to 1294 stages
    CHECK PASS
    CURRENT PASS

The worst supply segment carries 63% of its layer's DC limit (Metal1, VDD).
The static drop with all twelve macros in BIST, from set powers (95 mW of
macros, 30 mW of logic) on route-2's grid, which route-3 shares, is an
estimate of 1.73% on VDD and 1.57% on VSS.
