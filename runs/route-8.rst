route-8: a clock gate for every four words of an egress FIFO slot
===================================================================

route-6's tree stage inserted 2,270 functional and 2,072 shift-mode hold
buffers. Its record (runs/route-6.rst, Hold buffers at the tree) traced 1,271
of the functional ones to the eight egress FIFO slot gates, each of which
clocked 424 registers (432 in the RTL, less a half word that synthesis
finds constant) spread over about 1,280 x 1,400 um through about 1.0 ns
of tree, and most of the shift-mode ones to the payload macros' late clocks
against the ingress FIFO's registers.

route-8 is commit 35e7dd7 (branch route-8), built by ``make signoff`` from a
clean checkout with an empty build folder on 8 flow threads. It has two RTL
changes and no flow change:

- Each egress FIFO slot has a clock gate for every four words (64
  registers), seven for each slot and 56 in all, in place of one. The gates
  of a slot share their enable, so a cell is still written in one cycle.
  Synthesis gives 194 sg13g2_slgcp_1 cells against 146.
- in_clav is back on the 16 mA output cell (doc/pinout.rst, Outputs).

Tree and global route
---------------------

============================================ ============ ============
Figure (flow's estimates)                    route-6      route-8
============================================ ============ ============
functional hold endpoints at the tree        3,261        1,426
hold buffers at the tree, functional         2,270        1,468
shift-mode hold endpoints at the tree        591          607
hold buffers at the tree, shift mode         2,072        2,239
hold buffers at the tree, in all             4,344        3,711
hold endpoints at the global route           453          910
hold buffers after the global route          4,987        4,268
overflow                                     0            0
setup after the global route's repair        +0.023 ns    +0.074 ns
============================================ ============ ============

The hold buffer counts in all are the hold cells (instances named holdN) in
4_cts.odb and 5_1_grt.odb. The global route's log reports only its repair's
last pass (16 buffers in route-6, 381 in route-8), while the databases show
643 and 557 added in that stage.

The functional repair at the tree took 35% fewer buffers, but the global
route found 910 hold misses where route-6's found 453, most of them on the
egress FIFO registers of word groups 4 and 5. In all, route-8 had 4,268 hold
buffers after the global route against route-6's 4,987, 14% fewer.

The word groups are not compact on the die. At route-8's tree stage group 4
of egress FIFO 0, slot 0 spans 974 x 465 um, with 0.44 ns between its
earliest and latest register clock at the fast corner (placement estimates).
A slot's registers lie in two columns beside the payload macros' west and
east edges (x 600 to 800 um and 1,600 to 1,800 um) and in the channels
between the macros, since each bit sits between its payload capture register
and the egress port's word select. We tried regrouping each slot's registers
among its seven gates by location on route-8's placement, as a calculation
only: recursive bisection into seven equal parts left the mean distance from
a register to its group's centre at 243 um against 254 um for the RTL's
groups, and a k-means grouping with at most 25% above the mean group size
brought it to about 190 um. Neither makes a group as compact as an ingress
FIFO word, whose gate has 0.12 to 0.27 ns of tree below it, and the
regrouping was not tried in a tree stage.

The shift mode
--------------

The shift-mode repair still spends most of its buffers on the payload
macros' A_DIN pins, 394 of the 500 endpoints that the repair saw (fast
corner, shift-mode buffers bypassed on 4_cts.odb). The worst path reads::

    u_core.u_ingress_fifo.g_slot[0].g_word[6].word_data[9] CLK    1.89 ns
    ... a22oi_1, nand3_1, A_DIN[57] of payload 0                  2.14 ns
    payload 0 A_CLK, after 5 delay steps and a buffer             2.75 ns
    library hold time                                             0.35 ns
    slack                                                         -0.97 ns

In the shift mode the ingress FIFO's registers run on clk_core through the
ingress clock mux at about clk_core's mean, while each payload macro's clock
comes after the delay steps with which the tree stage brings it to its
capture registers' mean arrival. A what-if on the same database added delay
cells on the ingress clock mux's test input, one at a time:

============================= ================ ================
Delay cells added             hold endpoints   of them A_DIN
============================= ================ ================
0                             500 (215.6 ns)   394
4 (0.30 ns)                   427 (105.7 ns)   323
8 (0.60 ns)                   283 (35.2 ns)    176
14 (0.98 ns)                  128 (9.7 ns)     21
============================= ================ ================

The other endpoints stayed at about 107 throughout. The test input also
clocks the ingress port registers, which the port skew rule holds within
1.5 ns of clk_core's mean in the shift mode at every corner, and the same
cells take about twice as long at the slow corner, so that change would break
the rule.

Detailed route and ECO
----------------------

The router cleared every marker (27,612 at the first iteration, 0 at the
fourteenth) and its antenna rounds routed clean; the stage took 89 minutes
beside another 8-thread run. The ECO stage's three passes, each repaired on
estimates and then routed and extracted, did not close setup at the slow
corner:

=================================== ========== ========== ========== ==========
func slow setup WNS (ns)            routed     pass 1     pass 2     pass 3
=================================== ========== ========== ========== ==========
after the repair (estimates)                   +0.059     -0.125     -0.211
extracted after routing             -0.838     -1.591     -0.407     -0.304
=================================== ========== ========== ========== ==========

The first pass routed 1,257 nets again (route-6's first pass: 585) and put in
247 hold buffers against the shift mode's -0.709 ns at slow. Its extraction
then read -1.591 ns with a TNS of -127 ns. The repair sessions of the later
passes named the egress port's prefetch registers (clk_eg) as their worst
endpoints, which sign-off, one corner at a time, reads at +1.46 ns; the
-0.304 ns that the ECO's last extraction and sign-off both read is payload
3's BIST compare (below). route-6's ECO passes read -0.345, -0.542,
-0.058 and +0.081 ns in the same row.

runs/route-8.png is route-8 after the ECO's detailed routing.

Sign-off of route-8
-------------------

The sign-off command ran on route-8's ECO database as the last step of the
clean-checkout ``make signoff`` (8 threads). The RTL change passed every
function check: bench (16 of 16), gate-level simulation (20 of 20),
equivalence (6 of 6, the clock gates proved as enables), RTL match,
crossings (14 of 14, with the renamed FIFO registers), coverage and mutants
(the same five survivors as release 1.2), and LVS (28 of 28). Four checks
failed:

- slack: setup -0.304 ns at slow in the functional and BIST modes, on payload
  3's BIST compare (rdata[62] to the collar's bist_fail), 4 endpoints, TNS
  -0.554 ns; hold -0.003 ns at fast on one endpoint, payload 5's rdata[14]
  into an egress FIFO register of word group 5.
- electrical: payload 3's A_DIN[15] at 0.604 ns of slew at slow against
  0.595 ns.
- clocks: port skew in the shift mode at slow, an egress FIFO register of
  word group 5 at a scan chain's end clocked 1.90 ns after clk_core's mean
  against 1.5 ns (8 of 7,798 port registers over).
- routing top layer, the ``tool:`` row, as on release 1.2.

DRC with density (3 of 3) and the fault check (15 of 15) passed. The record
check failed on four figures against release 1.2's record: setup, wire
length (4,060,312 um against 3,920,457 um), cell area (980,112 um2 against
1,001,692 um2) and the count of excepted endpoints (43,260 against 43,124,
not traced further). The verdict was SIGNOFF FAIL: 26
checks passed; slack, clocks, electrical and record failed; routing open.
The design has 25,093 cells (24,980 in release 1.2), 69.5 mW and a static
drop of 0.38% on VDD. The own checks that finished (crossing, scan, placement
and current density) passed; the reports step was cut off with the machine
and did not finish.

Trial cts-9: delay below the ingress FIFO's word gates
------------------------------------------------------

cts-9 ran the tree stage again on route-8's placement (3_place.odb, one
thread) with one addition to the tree stage's script, not in the flow: after
the shift mode's clock balancing, each ingress FIFO word gate whose registers
reach a payload macro's A_DIN gets sg13g2_dlygate4sd3_1 cells between the
gate and its tree, as many as bring its registers to that macro's clock
(fast corner, shift mode) plus 0.35 ns, at 0.238 ns a cell. The port
registers keep their branch, so the port skew rule is not touched. 96 of the
104 word gates took 209 cells in all, and the ingress FIFO's registers moved
from 2.16 ns to 2.63 ns on average at the fast corner.

============================================ ============ ============
Figure (flow's estimates)                    route-8      cts-9
============================================ ============ ============
hold buffers at the tree, functional         1,468        1,468
shift-mode hold endpoints at the tree        607          776
hold buffers at the tree, shift mode         2,239        749
hold buffers after the shift mode            4            4
delay cells below the word gates             0            209
setup at the end of the tree stage           +0.202 ns    +0.202 ns
hold endpoints at the global route           910          1,321
hold buffers after the global route          4,268        2,955
setup after the global route's repair        +0.074 ns    -0.021 ns
============================================ ============ ============

With its 209 delay cells, cts-9 had 3,164 hold and delay cells after the
global route against route-8's 4,268 and route-6's 4,987. Its global route
again found most of its hold misses on the egress FIFO's word groups 4 and
5, and its setup repair ended 0.021 ns short on the egress port's prefetch
registers (estimate).

The functional repair that follows the shift mode found 4 endpoints in both,
so the later clock of the ingress FIFO's registers made no functional hold
miss on the port's write data. In the functional mode those registers launch
only into the ingress crossing, which is bounded with
``set_max_delay -ignore_clock_latency`` at one core period, and that bound
does not see their later clock. The write pointer moves on the same clk_in
edge that writes a cell's last word, and the read side uses the word only
once the pointer has passed the two-flop synchronizer, so the later clock
(0.5 ns at the fast corner, about twice that at the slow corner) should come
out of the second core period's margin. That argument has not been checked
against the crossing check or in simulation, and it has to stand in the
crossing's written reason before the change goes into the flow. cts-9 was
not taken through detailed routing.

Trial cts-10: cts-9's delay in the tree stage's script
------------------------------------------------------

cts-10 (branch cts-10, commit 340fe85, on route-8's RTL) put cts-9's delay
cells into the tree stage's script and added ``make storage-check``, which
fails when an ingress storage register's clock trails the write pointer's by
more than the slack that the crossing's bound leaves on its path. Its bad
input cut the bound to 2.0 ns and had to fail. The branch was not carried
into this checkout, so neither the script nor the check is in the
repository, and the figures below come from the run's logs as they were read
at the time.

============================================ ============ ============
Figure (flow's estimates)                    route-8      cts-10
============================================ ============ ============
delay cells below the word gates             0            211 (90 gates)
hold buffers at the tree, functional         1,468        1,468
hold buffers at the tree, shift mode         2,239        721
hold buffers after the shift mode            4            4
hold cells after the global route            4,268        3,045
overflow                                     0            0
============================================ ============ ============

The tree stage took 3,005 s and the global route 1,590 s. The storage check
on the tree database (slow corner, placement estimates) passed: the storage
registers' clocks trailed the write pointer's by up to 3.124 ns, and the
worst slack less that lag was +2.226 ns. Its bad input failed with 1,587
misses. Setup after the global route was not read, and cts-10 was not routed.
