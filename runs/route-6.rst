route-6: the tree without its spacing rule, and the global route repairing again
=================================================================================

route-4's misses had three causes that we found in its routed database and in
the trials that followed it. The worst setup paths were not deep logic but
weak drivers on long nets (a sdfrbpq_1 driving 339 fF at 1.75 ns of slew, an
inv_1 driving 393 fF at 2.49 ns) and hold delay cells that the tree stage had
put on shared nets. The global route could not repair them, because its
incremental reroutes looped on the clock tree's spacing rule. And 42 of the
146 clock gates drove their tree's root buffer over 100 to 470 um, so one
ingress FIFO word clock came out 1.4 to 1.6 ns later after routing than at
the tree, which broke hold and the shift mode's port skew::

    1    0.209    1.318    1.041    5.058 ^ u_core.u_ingress_fifo.g_slot[2].g_word[16].u_gate.u_icg/GCLK (sg13g2_slgcp_1)
    4    0.310    0.169    0.575    5.632 ^ clkbuf_0_u_core.u_ingress_fifo.g_slot[2].g_word[16].u_gate.gated_clk/X (sg13g2_buf_16)

route-6 is the calendar RTL with one change, a 30 mA pad on in_clav, and this
flow:

- The tree is built without a spacing rule (CTS_ARGS with -apply_ndr none).
- After the tree, each gated tree's root buffer moves beside its clock gate
  (65 roots in route-6), so that the strong buffer drives the long wire.
- The global route repairs setup, hold, slew and load on its own estimate
  again, as the kit's flow does by default.
- Repair aims 20% inside the slew and load limits (SLEW_MARGIN, CAP_MARGIN).
- Placement density 0.55 in place of 0.62.

Trials
------

grt-16 took route-4's placement through the tree without the spacing rule and
through the global route with its repair. The reroutes no longer looped (no
GRT-0273 line). Setup repair ended at -1.61 ns on in_clav alone (TNS -2.2 ns),
and hold repair then stalled at -0.87 ns on a scan input behind the late word
clock above, so we stopped it. A second tree on the same placement with the
root buffers moved (cts-c) inserted 462 functional and 1,895 shift-mode hold
buffers, against 480 and 1,836, and its setup at the tree was -0.55 ns against
-0.76 ns.

route-5 had the whole new flow at density 0.62 with the 16 mA pad. Its tree
stage inserted 2,726 functional and 1,973 shift-mode hold buffers, the
functional repair spending most of its 3,800 passes on the ingress data inputs
(-2.47 ns, the port registers stand on the ingress branch at clk_in's mean).
Its global route's setup repair stopped at -1.79 ns on in_clav, and its hold
repair found 3,125 endpoints and stood at -1.68 ns after 1,430 passes. We
stopped it in favour of route-6, which had reached the same stage by then.

eco-r4 ran the ECO on route-4's routed database with the setup repair on
(ECO_SETUP=1). On its estimates, 85 upsized cells, 3 buffers and 27 pin swaps
took setup from -3.27 ns to +0.06 ns, and hold from -1.05 ns to +0.07 ns. With
every routed cell locked, 29 new cells found no site; with the cells within 10
um free, 5 did not; with those within 30 um free (37,549 cells) it legalized,
and 3,043 nets were routed again without a loop in the global route. The
detailed router then started from 36,000 markers and stood at 5,749 after four
iterations, about ten minutes each, and we stopped it for route-6. The density
maps explain the failed legalizations: at density 0.62 the placer filled the
middle of the core and left the outer 250 um of the west and east bands empty,
and the tree, hold and repair cells then took the channels between the payload
macros and their flanks to 85 to 100% of their rows::

    route-4, 5_route, cell area per row area in 100 um bins (x 300 to 2,000 um)
    y=1300:    0   0   0  40  86  62  89  96 106  98  93  93  76  96  87  78   8   5
    y=1200:    0   0   1  47  88  73  88  98 102  98  92  88  76  98  88  81   1   1

Global route
------------

============================================ ============ ============
Figure                                       route-5      route-6
============================================ ============ ============
hold buffers at the tree, functional         2,726        2,270
hold buffers at the tree, shift mode         1,973        2,072
overflow                                     0            0
setup after the stage's repair (estimate)    -1.79 ns     +0.02 ns
hold after the stage's repair (estimate)     stopped      +0.03 ns
============================================ ============ ============

route-6's global route used 13.8% of the tracks with no overflow. Its repair
took setup from -1.39 ns (a payload macro's A_DIN and the egress word fetch)
to +0.023 ns with 49 upsized cells and 4 buffers, and hold from -0.77 ns on
453 endpoints to +0.031 ns.

Detailed route
--------------

The router cleared every marker in six iterations, and the two antenna rounds
that followed (55 and then 2 nets) routed clean again, in 39 minutes on 8
threads against 97 for route-4::

    [INFO DRT-0199]   Number of violations = 27755.
    [INFO DRT-0199]   Number of violations = 10285.
    [INFO DRT-0199]   Number of violations = 9256.
    [INFO DRT-0199]   Number of violations = 371.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
