route-4: the rebuilt calendar on the 52% outline
================================================

route-4 is the RTL with the rebuilt calendar (due lists and half-turn lists)
taken through the flow from a clean clone at 8 threads, on the outline derived
for 52% starting utilization (die 2,423 x 3,094 um). Besides the RTL and the
outline, the flow changed in these ways since route-3:

- Every macro's capture registers are fixed at the free sites nearest their
  A_DOUT pins before global placement.
- After the tree, the scan chains are reordered by clock leaf, so that a scan
  hop rarely joins two branches of different latency.
- The tree stage also repairs hold with the shift constraints, where scan_en is
  now free so that the capture cycle is timed too.
- The wire estimate gives Metal5 the capacitance that extraction gives it.
- The ECO stage repairs slew, capacitance, setup and hold in the functional and
  shift modes at both corners on the extracted parasitics.

Trials before the run
---------------------

Two trials of the new capture placement stopped early. In the first, the
resizer widened a capture register that stood at the end of its row during the
tree's repair, and a FIRM cell is never legalized back::

    [WARNING DPL-0004] Placed in rows check failed (1).
     u_core.u_engine.u_header.rdata\[25\]$_DFF_P_
    [ERROR DPL-0033] detailed placement checks failed.

Keeping the registers from the resizer then stopped global placement, because
scan_en could no longer be buffered (RSZ-3006). Each register now keeps room
for the widest scan flop on its right.

grt-14 had the Metal3 reserve at 0.2. Its first global route ended 30 rounds
with 9 gcells one horizontal track short, all in the middle payload channel
(capacity 24 to 25), and the router then began to drop the clock nets' spacing
rule one net at a time. We stopped it and lowered the reserves of the two
horizontal layers to 0.15 (Metal3) and 0.05 (Metal5).

grt-15 routed with no overflow. The stage's own repair then took setup from
-2.38 ns to -1.378 ns (in_clav) on the global-route estimate and left hold at
-1.37 ns on 2,567 endpoints, and the incremental reroute after it went into
the same loop, dropping the spacing rule of the ingress FIFO's word clocks::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_core.u_ingress_fifo...

We stopped it after five such rounds. The stage now routes without its own
repair (SKIP_INCREMENTAL_REPAIR), and the ECO repairs on extracted parasitics.

Clock tree
----------

============================================ ============ ============
Figure                                       route-3      route-4
============================================ ============ ============
hold buffers, functional repair              4,757        480
hold buffers, shift-mode repair              none         1,836
ingress port registers, latency against mean 3.72 / 3.82  4.33 / 4.32
scan hops between clock nets                 n/a          6,947 -> 2,628
============================================ ============ ============

in_clav
-------

in_clav's register is on the ingress port branch, which follows clk_in's mean
for the port skew rule, and its 16 mA pad takes 4.5 ns into the SAR's 7 pF at
the slow corner. On the larger outline clk_in's mean rose from 3.82 ns to
4.32 ns, and in_clav missed its 1.0 ns output budget by 0.81 ns on the placement
estimate::

    4.36 ^ u_core.u_ingress_port.in_clav$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    4.80 ^ u_core.u_ingress_port.in_clav$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
    9.51 ^ pad_in_clav/pad (sg13g2_IOPadOut16mA)
   -0.81   slack (VIOLATED)

The port skew rule allows the register 0.5 ns before the mean, and the pad
needs it about 0.8 ns before, so the two rules leave no window at this mean.
A mux2_2 in place of clk_in's mux2_1 test mux takes 0.34 ns off every clk_in
register alike, and the ECO makes that swap. A leaf buffer of its own for the
register gained nothing, because the wire from the south clock pads to the
north end of the west side stays. A 30 mA pad, as the egress outputs have,
would close it, but it changes the pad ring's cells.

Global route
------------

With the repair left to the ECO, the stage routed with no overflow at 14.6% use
(Metal2 23%, Metal3 20%, Metal4 11%, Metal5 8%). One corner at a time on the
global-route estimate (``make flow-timing``, which now routes in its own
session), the worst paths were these:

========================================== ============ ============
Path                                       slow         fast
========================================== ============ ============
setup, payload 0 collar's bist_fail        -2.37 ns     met
setup, egress word fetch (prefetch)        -2.35 ns     met
setup, in_clav                             -1.51 ns     met
hold, ingress FIFO word 16 data            n/a          -1.75 ns
hold, egress FIFO slot data and collars    n/a          -1.04 ns
========================================== ============ ============

The hold misses on the ingress FIFO's word registers come from their gated word
clocks, which the estimate reads 1.7 ns later than at the tree, where hold was
met with its 0.08 ns margin. Those clock nets lie in the part of the west band
that the router found most crowded.

Detailed route
--------------

The detailed router reached no marker in 16 iterations (67 minutes on 8
threads). It stalled for nine iterations on a few spacing markers, the last a
Metal2 spacing between a signal net and a clk_core leaf, before it cleared
them::

    [INFO DRT-0199]   Number of violations = 36093.
    [INFO DRT-0199]   Number of violations = 13967.
    [INFO DRT-0199]   Number of violations = 12861.
    [INFO DRT-0199]   Number of violations = 1090.
    ...
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The antenna check then found 10 nets over the ratio, and the flow repaired them
and routed again.

ECO
---

Read with its own extraction, scaled as sign-off scales it, the routed
database stood as follows before the ECO, and the repair on the estimates
then gave the second table::

    before the ECO
    scene        setup WNS  setup TNS   hold WNS   hold TNS
    func_slow       -3.269    -52.272     -1.045    -25.275
    func_fast        2.511      0.000     -0.467    -36.363
    shift_slow      12.075      0.000     -1.045    -25.131
    shift_fast      18.555      0.000     -0.467    -37.492
    slew, capacitance and fanout violations: 165 55 83
    pass 1, repaired on the estimates
    func_slow       -3.186    -42.245      0.067      0.000
    func_fast        2.176      0.000      0.050      0.000
    slew, capacitance and fanout violations: 92 35 2

The worst setup paths were the BIST collars' compare into bist_fail (-3.27 ns on
payload 3's collar), the egress word fetch into prefetch (-2.70 ns) and egress
FIFO slot writes (-1.40 ns).

The legalization of the repair's 92 buffers and 73 hold buffers then failed::

    [INFO DPL-0034] Detailed placement failed on the following 29 instances:
    [ERROR DPL-0036] Detailed placement failed.

Every routed cell was locked, so that none would move, and the fillers and
decap cells had been taken out, so the 29 buffers found no free site within
the placer's reach in the crowded parts around their sinks. The ECO now tries
a failed legalization again with the routed cells within 30 um of a new or
resized cell left free, and routes their nets again. That fix came too late for
this run's sign-off, which therefore judges the routed database without the
ECO (``make signoff FINAL_VARIANT=base``). A trial of it on route-4's database
legalized, freeing 28,441 cells and leaving 2,733 nets to route again, and its
incremental global route then went into the same loop of dropped clock
spacing rules as grt-15. We stopped it. The ECO must touch fewer nets, and the
crowding round the ingress FIFO must go down (its depth of 4 cells may be 3 by
requirement 3), before the ECO can serve this floorplan.

Sign-off
--------

``make signoff FINAL_VARIANT=base SIGNOFF_FLAGS=--record`` finished the routed
database (seal ring and fill for the new die), wrote the hand-off views and ran
every check in about 55 minutes at 14 jobs, ``drc`` the longest at 46 minutes::

    SIGNOFF FAIL zamora (not signed off): 25 passed; failed: slack, clocks,
    faults; open: routing, electrical

============ ======== ================================================================
Group        Result   What failed or is open
============ ======== ================================================================
function     pass     bench (16 items, review case 2 and the calendar run included),
                      coverage 99.82% and 99.79%, mutants 27 of 30 and 18 of 20,
                      gatesim on both netlists from all four starts
logic        pass     size (24,980 cells), equiv, rtl, structure, crossings
layout       open     placement, macros, grid, antenna, power, ir (0.47%), drc and
                      lvs pass; routing top_layer counts the bond-pad pins again
timing       fail     setup -3.27 ns at slow (92 endpoints); in_clav -0.13 ns; hold
                      -1.04 ns at slow and -0.47 ns at fast in every mode; port skew
                      0.63 ns at a clk_in synchronizer and 2.19 ns in shift mode;
                      145 slew and 55 load misses; clock slew passes (no pin over
                      150 ps, against 23 in route-3)
faults       fail     the twelve RTL faults are caught, each with exactly its
                      macro's BIST_FAIL bit; the three netlist faults could not be
                      built, because their script opened the ECO variant's
                      database, which this run did not have
============ ======== ================================================================

The failures follow from the stopped ECO, apart from setup, in_clav and the
top-layer row. Two pending rows no longer matched (hold was listed for the
shift mode only, and clock slew now passes), so the list was brought up to
date, the netlist faults take the variant's database, and the failing groups
were run again on the same database (run route4-recheck).

Our own checks passed on the final netlist and DEF: the four-state reset check,
the scan shift through six chains of 1,299 to 1,300 stages, the signal layers,
and the supply current density (at most 59% of a limit, Metal1 on VSS).

Hand-off reports
----------------

``make reports`` on route-4's final database (no ECO) with sign-off's
extraction, one corner per session (build/reports/timing/summary.txt)::

    bist fast     setup worst    1.293 ns  total      0.000 ns  failing endpoints 0
    bist fast     hold  worst   -0.467 ns  total    -36.363 ns  failing endpoints 339
    bist slow     setup worst   -3.269 ns  total    -52.399 ns  failing endpoints 93
    bist slow     hold  worst   -1.045 ns  total    -25.275 ns  failing endpoints 145
    func fast     setup worst    1.293 ns  total      0.000 ns  failing endpoints 0
    func fast     hold  worst   -0.467 ns  total    -36.363 ns  failing endpoints 339
    func slow     setup worst   -3.269 ns  total    -52.399 ns  failing endpoints 93
    func slow     hold  worst   -1.045 ns  total    -25.275 ns  failing endpoints 145
    shift fast    setup worst   17.998 ns  total      0.000 ns  failing endpoints 0
    shift fast    hold  worst   -0.467 ns  total    -37.492 ns  failing endpoints 366
    shift slow    setup worst   10.938 ns  total      0.000 ns  failing endpoints 0
    shift slow    hold  worst   -1.045 ns  total    -25.131 ns  failing endpoints 143

Static drop and supply current density (build/reports/ir), the functional
workload on sign-off's power table and the BIST estimate (every macro doing one
BIST operation a cycle, the BIST logic toggling every cycle, pads left out)::

    functional  VDD 0.36% (4.35 mV), VSS 0.47% (5.66 mV) at 69.2 mW
    BIST        VDD 1.40% (16.9 mV), VSS 1.36% (16.3 mV) at 134.7 mW
    BIST        VSS Metal1  0.167 mA against 0.160 mA (104.3%) over
                VDD Metal1  0.152 mA against 0.160 mA ( 95.0%)
                VDD Via4    0.282 mA against 0.400 mA ( 70.6%)

Under the BIST estimate one Metal1 rail segment on VSS carries 4% more than
its DC limit. The estimate is high by construction (March C- changes its data
once per element, not every cycle), but it is not under the limit, so it stays
listed.

The netlist faults then failed at their build on the read-data nets' dont_touch
(ODB-0372), which the capture placement sets, and the script now clears it. In
run route4-faults each of the three was built and failed the bist run on the
final netlist with exactly its macro's bit::

    netlist_payload_0_read_bit     STATUS 00000008 and BIST_FAIL 001 after BIST
    netlist_calendar_read_bit      BIST_FAIL 100 after BIST
    netlist_buffer_link_read_bit   BIST_FAIL 800 after BIST

The faults check then passed, 15 of 15 items (35 minutes at 12 jobs)::

    PASS  faults       15 of 15 items passed, 2077 s
