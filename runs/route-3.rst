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

The sign-off run is in progress.

Our own checks
--------------

Not run yet.
