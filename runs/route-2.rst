route-2: the timing fixes of route-1's sign-off, routed
=======================================================

route-2 is the second routed database. It carries the RTL changes that
route-1's sign-off asked for and a flow whose wire estimates follow sign-off's
extraction. Three global-route runs (grt-10 to grt-12) led to it.

What route-1's sign-off showed
------------------------------

Reading route-1's reports again, most misses had one of three causes.

- Synthesis had merged the twelve BIST collars' equal registers into one set,
  so one flop drove every macro's BIST address and compare across the die
  (-2.28 ns on the compare, 1.17 ns slew at A_BIST_ADDR).
- Paths from a one-hot slot select to a far register took 2 to 3 ns more than
  the flow thought. The egress word select (-2.91 ns), the arrival's FIFO head
  to the state macro's address (-2.06 ns) and the ingress FIFO's word gate
  enables (-1.30 ns) all end in a small gate that drives 200 to 300 fF.
- The flow's wire estimate read those nets at a third to a half of their
  extracted load. Over all 40,000 nets sign-off's extraction is 10 to 14% above
  the platform's layer values (median per size class), and it counts 20 ohm for
  each via cut, where the platform has 2.

::

    net                                  placement estimate   extracted
    u_core.u_egress_port.data_next[3]    0.075 pF             0.235 pF
    ingress FIFO gate enable (_13888_)   0.116 pF             0.270 pF
    arrival state address (_10471_)     0.086 pF             0.215 pF

Two earlier readings in route-1's record were wrong. The 730 ps clock slew is
not one clock gate driving a whole egress FIFO slot: the tree builder hung some
registers straight on upper nets of the gated trees, which span up to 0.9 mm.
And the ingress port registers failed port skew because their short branch put
them 1.5 ns ahead of clk_in's mean arrival, which the check counts from.

Changes
-------

============================== ===================================================
Change                         Reason
============================== ===================================================
egress word stage              the slot and word selects and the wire to the pads
                               get a cycle each (first word 65.42 to 75.42 ns)
arrival header register        the header is held in cycle 15, ahead of the take
collar registers kept          twelve collars, twelve sets of BIST registers
rc.tcl                         layer capacitance +15%, 20 ohm per via cut, read by
                               placement, tree, post-tree repair and global route
port register branch delayed   6 delay steps bring the ingress port registers to
                               3.69 ns against clk_in's mean of 3.65 ns
far clock sinks                558 buffers for registers 50 um or more from the
                               driver of a long tree net
test_mode tree                 repaired after the tree with its case lifted
in_clav window                 output delay 1.0 ns: with its register at the mean
                               and 3.9 ns in the pad, in_clav is due 9.0 ns after
                               the edge
repair margins                 setup 0.2 ns; hold 0.15 ns (grt-10, grt-11), then
                               0.08 ns and 0.3 ns at the macro clock pins (grt-12)
============================== ===================================================

Global route runs
-----------------

grt-10 failed first on a Tcl error in the new far-sink step and ran again. After
the tree, repair met setup except in_clav, still with its 4.0 ns window, which
no repair can reach::

    0* | ... |   -3.175 | ... | in_clav
    final | ... | -2.835 | ... | in_clav

It was stopped at global route once the window was settled, since the SDC is an
input of every stage.

grt-11 met setup after the tree and repaired hold with a margin of 0.15 ns, which
took 6,575 hold buffers (6,452 endpoints, utilization 61%). Global routing had no
overflow, and repair at global route took setup from -0.626 to -0.018 ns. Its
legalization then moved cells by 300,000 um in all (HPWL +8%), and the
incremental global route was still dropping clock non-default rules to relieve
congestion after 20 minutes, where route-1's had taken 14 seconds. It was
stopped.

grt-12 lowers the hold margin to 0.08 ns and gives the macro clock pins 0.3 ns
of hold uncertainty in the repair session only. The tree's repair then met
setup and hold on the flow's estimates. Global routing had no overflow at 15.9%
use, repair at global route took setup from -0.679 to +0.160 ns (in_clav, inside
the 0.2 ns margin), and the incremental routes took 28 and 181 s. Timed one
corner at a time on the global route's parasitics (``make flow-timing``), the
worst setup was -0.25 ns (a BIST compare) and the worst hold -0.68 ns (slow)
and -0.33 ns (fast) at macro data pins, which the ECO stage is for.

Routing and ECO
---------------

The detailed router took grt-12 to no marker in twelve iterations (44 minutes
on 8 threads), and a second pass cleared two antenna violations::

    [INFO DRT-0199]   Number of violations = 32815.
    [INFO DRT-0199]   Number of violations = 11458.
    [INFO DRT-0199]   Number of violations = 820.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The ECO stage repaired hold with extracted parasitics and rerouted 472 nets
with no marker::

    before the ECO
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow       -9.307   -695.514     -0.727     -8.716
    fast        1.142      0.000     -0.918    -24.716
    after the ECO
    slow       -9.309   -698.990      0.084      0.000
    fast        1.140      0.000     -0.134     -0.134

Setup is far off once the wires are extracted. The worst paths each run
through one small gate that drives a net the global router sent the long way
round. The BIST compare of payload_2 has an o21ai_1 driving 702 fF into a
nand2 457 um away, on a net with 108 guide boxes, and the global-route
estimate read that net's wire as 0 fF. A buffer driving four ingress FIFO gate
enables reads 0.44 pF from the global route and 0.96 pF extracted. The repair
at global route cannot see either, and the ECO stage repairs hold only.

route-2 carried the egress output stage that was later replaced (see the RTL
changes above), so its egress figures do not stand for the final RTL.
