Runs
====

Every run of the full design that decided something, in order. Timing is the
slow corner, functional mode, unless the column says otherwise. The flow's own
figures come from its multi-corner session, and the sign-off figures from
``signoff`` reading the routed database one corner at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow (GRT)
     - Router markers
     - DRC
     - Utilization
   * - grt-6
     - global route
     - n/a
     - n/a
     - n/a
     - 3
     - n/a
     - n/a
     - n/a
   * - grt-7
     - global route
     - -0.318
     - -3.3
     - -0.457
     - 0
     - n/a
     - n/a
     - 59.7%
   * - route-1
     - detailed route
     - +0.84
     - 0.0
     - -0.69
     - 0
     - 0
     - n/a
     - 59.7%
   * - eco-1 to eco-4
     - failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-1
     - sign-off on route-1
     - -4.544 (in_clav)
     - -76.0
     - -0.223 (fast)
     - n/a
     - 0
     - 2 (density)
     - 59.7%
   * - grt-9
     - global route
     - -0.02
     - -0.02
     - -1.00
     - 0
     - n/a
     - n/a
     - 59.7%
   * - grt-10
     - global route (stopped)
     - -2.58 (in_clav)
     - -5.2
     - n/a
     - 0
     - n/a
     - n/a
     - 61%
   * - grt-11
     - global route (stopped)
     - -0.018
     - 0.0
     - n/a
     - 0
     - n/a
     - n/a
     - 61%
   * - grt-12
     - global route
     - +0.160
     - 0.0
     - +0.070
     - 0
     - n/a
     - n/a
     - 61.5%
   * - route-2
     - detailed route, ECO
     - -10.92 (signoff)
     - -1,111
     - -0.038 (fast), -1.05 (shift)
     - 0
     - 0
     - n/a
     - 61.5%
   * - grt-13
     - global route
     - -0.126
     - -1.3
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - route-3
     - sign-off
     - -2.88 (signoff)
     - -57.4
     - +0.040 (fast), -2.24 (shift)
     - 0
     - 0
     - 0
     - 62.0%
   * - grt-14
     - global route (stopped)
     - n/a
     - n/a
     - n/a
     - 9 after 30 rounds
     - n/a
     - n/a
     - n/a
   * - grt-15
     - global route (stopped)
     - -1.378 (in_clav)
     - -1.9
     - -1.37 (unrepaired)
     - 0, then a loop in the repair's reroute
     - n/a
     - n/a
     - n/a
   * - route-4
     - sign-off, without the ECO
     - -3.27 (signoff)
     - -52.3
     - -0.47 (fast), -1.04 (slow)
     - 0
     - 0
     - 0
     - 59.1%
   * - eco-r4
     - ECO on route-4 (stopped in detailed route)
     - +0.06 (estimate)
     - 0.0 (estimate)
     - +0.07 (estimate)
     - 0 (incremental)
     - 5,749 after 4 iterations
     - n/a
     - n/a
   * - grt-16
     - global route (stopped)
     - -1.61 (in_clav)
     - -2.2
     - -0.87 (stalled)
     - 0
     - n/a
     - n/a
     - n/a
   * - cts-c
     - clock tree
     - -0.55
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-5
     - global route (stopped)
     - -1.79 (in_clav)
     - n/a
     - -1.68 (stopped)
     - 0
     - n/a
     - n/a
     - n/a
   * - route-6
     - sign-off, without the ECO (stopped at DRC)
     - -0.345 (signoff)
     - -1.6
     - -0.027 (fast), -0.480 (shift)
     - 0
     - 0
     - n/a
     - n/a
   * - route-7
     - detailed route (stopped in the ECO)
     - -0.486 (ECO session)
     - -3.0
     - -0.262 (fast), -0.371 (shift)
     - 0
     - 0
     - n/a
     - n/a
   * - route-6 ECO
     - sign-off with the ECO (release 1.1)
     - -0.058 (signoff)
     - -0.15
     - +0.002 (fast)
     - 0
     - 0
     - 1 (Metal5 density)
     - 59.5%
   * - eco-7
     - ECO on route-6 (stopped in its second pass)
     - -0.273 (ECO session, after pass 1)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - route-6 ECO3
     - sign-off with three ECO passes (release 1.2)
     - +0.081 (signoff)
     - 0.0
     - +0.002 (fast)
     - 0
     - 0
     - 0
     - 59.5%
   * - route-6 ECO3, clean checkout
     - make signoff from a clean checkout of release 1.2
     - +0.081 (signoff)
     - 0.0
     - +0.002 (fast)
     - 0
     - 0
     - 0
     - 59.5%
   * - route-8
     - sign-off, clean checkout of branch route-8 (FAIL)
     - -0.304 (signoff)
     - -0.55
     - -0.003 (fast)
     - 0
     - 0
     - 0
     - 59.0%
   * - cts-9
     - global route (trial on route-8's placement)
     - -0.021 (flow estimate)
     - -0.1
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - cts-10
     - global route (trial on route-8's placement)
     - not read
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - route-9 ECO3
     - sign-off, clean checkout (FAIL, release 1.3)
     - -2.018 on in_clav, -0.150 on core paths (signoff)
     - -2.2
     - +0.044 (fast)
     - 0
     - 0
     - 0
     - 59.9%
   * - route-9 fix-1
     - sign-off stopped after timing (not released)
     - +in_clav met; -0.236 on the BIST compares (signoff)
     - -0.4
     - -0.222 (fast), -0.804 in shift
     - n/a
     - 0
     - not run
     - n/a
   * - route-9 fix-2
     - sign-off without its fault check and verdict (the session ended)
     - in_clav +0.203; -0.232 on the BIST compares (signoff)
     - -0.4
     - -0.117 (fast)
     - n/a
     - 0
     - 0
     - n/a
   * - route-9 fix-3
     - fix stage, stopped in the final stage for fix-4
     - -0.282 on payload 3's BIST compare (flow)
     - -0.4
     - +0.038 (fast)
     - n/a
     - 0
     - not run
     - n/a
   * - route-9 fix-4
     - fix stage, stopped in the final stage for fix-5
     - -2.545 on payload 2's BIST compare, detoured nets (flow)
     - -2.9
     - +0.011 (fast)
     - n/a
     - 0
     - not run
     - n/a
   * - route-9 fix-5
     - sign-off (FAIL, release 1.4)
     - in_clav +0.230; -0.0906 on prefetch[4], -0.027 on payload 2's compare (signoff)
     - -0.1
     - +0.032 (fast)
     - n/a
     - 0
     - 0
     - n/a
   * - route-10
     - sign-off (FAIL, release 1.5)
     - in_clav +0.232; -0.1731 on payload 2's compare, -0.089 on prefetch[7] (signoff)
     - -0.3
     - +0.017 (fast)
     - n/a
     - 0
     - 0
     - 59.9%
   * - route-11
     - sign-off (FAIL, release 1.6)
     - +0.1224; in_clav +0.271 (signoff)
     - 0.0
     - +0.055 (fast)
     - 0
     - 0
     - 0
     - 59.7%

grt-6 and grt-7 are the flow's first global routes of the whole design, and
route-1 took grt-7 through detailed routing. grt-10 to grt-12 and route-2 carry
the timing fixes of route-1's sign-off and a flow whose wire estimates follow
sign-off's extraction; route-2 had the egress output stage that was later
replaced. route-3 is the frozen RTL from a clean clone through ``make signoff``
in one run, and the README's figures come from it. Flow figures are the
flow's own (both corners in one session); sign-off figures are ``signoff``'s,
one corner at a time.

grt-14, grt-15 and route-4 are the RTL with the rebuilt calendar on the 52%
outline (records in ``route-4.rst``).

eco-r4, grt-16, cts-c, route-5 and route-6 are the trials that followed
route-4's sign-off, with the tree built without its spacing rule and the
global route repairing again (records in ``route-6.rst``), and route-7 a
trial beside route-6's rebuild (``route-7.rst``). route-6 ECO is route-6's
routed database through the ECO stage, release 1.1's sign-off run. eco-7 was
a trial of other ECO margins on the same database, and route-6 ECO3 is the
same database through three ECO passes, release 1.2's sign-off run. Its
clean-checkout row is the same files rebuilt from an empty build folder
(record in ``route-6.rst``). route-8 is branch route-8's RTL, with a clock
gate for every four words of an egress FIFO slot and the 16 mA in_clav cell,
and cts-9 and cts-10 trials of its tree stage (``route-8.rst``; branches
route-8 and cts-10 were not carried into this checkout). route-9 is the RTL
of release 1.2 with the engine held in reset through BIST, in_clav timed
against 4.0 ns and on its 16 mA cell, on release 1.2's flow (``route-9.rst``).
route-9 fix-1 to fix-5 are route-9 ECO3's routed database through the fix
stage, with in_clav's register on a clock mux of its own
(``route-9-fix.rst``); fix-3 to fix-5 were built from an empty build
folder.
route-10 is route-9 fix-5's files with the core ring's TopMetal2 segments
5 um apart (TM2.bR), built from an empty build folder through the fix stage
(``route-10.rst``).
route-11 is route-10's files with the gated trees re-branched and the
early leaves delayed in the tree stage, and the fix stage in three passes
with two more edits, built from an empty build folder through the fix stage
(``route-11.rst``).

Records: ``route-1.rst`` (route-1, the failed ECO runs and signoff-1),
``route-2.rst`` (grt-10 to grt-12, route-2 and its ECO), ``route-3.rst``
(grt-13, route-3 and its sign-off).
