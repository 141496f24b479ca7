route-1: first routed database and its sign-off
=================================================

route-1 is the grt-7 database taken through detailed routing, filling and the
finishing stage, with the flow's scripts of that time (the header macro still
lay flat at the east band). It is the only routed database so far, and every
sign-off figure in the README comes from it. The flow was later changed (grt-9,
header macro on end), and that state has not been routed.

Routing
-------

Global routing of grt-7 had no overflow at 15% average use, with Metal2 at 20.9%
and Metal3 at 22.8%. The detailed router converged in eight iterations on 12
threads and left no marker, and antenna repair found nothing::

    [INFO DRT-0199]   Number of violations = 9018.
    [INFO DRT-0199]   Number of violations = 8168.
    [INFO DRT-0199]   Number of violations = 490.
    [INFO DRT-0199]   Number of violations = 67.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The flow's own multi-corner timing of the routed database read +0.84 ns of setup
slack and -0.69 ns of hold slack, with 1,381 endpoints below the 0.05 ns hold
margin.

The ECO stage
-------------

The scripted ECO on the routed database failed four times, so route-1 went to
finishing without it.

.. list-table::
   :header-rows: 1

   * - Run
     - What stopped it
     - Change that followed
   * - eco-1
     - incremental global route, GRT-0116 (congestion beside the macros after 1,381 hold endpoints were repaired)
     - end the incremental route with -allow_congestion and let the detailed router decide
   * - eco-2
     - detailed router, DRT-1010 on 69 nets ("Unsupported non-orthogonal wire")
     - compare orientation too when finding moved cells
   * - eco-3
     - DRT-1010 on 70 nets
     - repair hold only, and also reroute the nets of removed cells
   * - eco-4
     - DRT-1010 on the same kind of nets
     - open

The nets named in DRT-1010 are new nets (``netNNNN``) whose wires end on pins
that moved during legalization. We have not found which cells carry them, so
the ECO stays open and the hold misses below stand.

That reading was wrong. The named nets were never touched by the repair. The
stage extracted parasitics in the session that then routed, and extraction
writes every wire of the database back in a form that this router release
reads as diagonal segments (1,498 nets after extraction, none before). The
stage now extracts in a session of its own (see route-2).

Sign-off (signoff-1)
--------------------

``signoff`` ran on route-1 in groups, each with its own output folder. The seal
ring and fill step and the decks ran last (see below).

============ ======== =================================================================
Group        Result   Failing items
============ ======== =================================================================
function     pass     design, bench, coverage, mutants, gatesim all pass
logic        pass     size, equiv, rtl, structure, crossings pass, frozen N/A
layout       fail     routing: top_layer (52 nets have pins of the kit's bond pads on
                      TopMetal2). placement, macros, grid, antenna, power and ir
                      pass: 63.3 mW on the workload, 0.27% (3.2 mV) worst drop
timing       fail     slack, clocks, electrical. sdc, constrained, exceptions, corners
                      and parasitics pass
============ ======== =================================================================

Slack, from the report::

    fail setup/func/slow_1p08V_125C: -2.9144 ns, u_core.g_egress_fifo[0].u_egress_fifo.u_reader.head_slot[3] to u_core.u_egress_port.eg_data[3]; 128 of 24453 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -4.5443 ns, u_core.u_ingress_port.in_clav to in_clav
    fail hold/func/fast_1p32V_m40C: -0.22245 ns, u_core.u_ingress_fifo.u_reader.head_slot[3] to u_core.u_engine.u_payload_5.g_512x64.u_macro/A_DIN[10]; 83 of 16671 endpoints miss
    fail hold/shift/slow_1p08V_125C: -2.9217 ns, u_core.u_ingress_fifo.u_reader.read_ack to u_core.u_ingress_fifo.u_writer.u_ack_sync.meta/D

Causes, as far as we have read the paths:

- The egress port selects the word of the head cell from a 4-to-1 slot select
  and a 27-to-1 word select in one clk_eg cycle. At the slow corner that mux
  tree and its wiring take 12.9 ns against 10. It needs a register between the
  two selects in egress_port, which costs one egress cycle of first-word latency
  (the budget has about 3.5 cycles left).
- in_clav comes out of a 4 mA pad into the 7 pF that the configuration gives it.
  A 16 mA pad, as the egress pins have, fixes it without changing the pinout.
- The ingress FIFO's cell words reach the payload macros' data pins with less
  than the macros' hold time at the fast corner. This is what the ECO was for.
- In shift mode every domain runs on clk_core, so the FIFO handshake paths
  between domains become single-clock paths with up to 4 ns of skew between the
  branches. The flow repairs hold in the functional mode only.
- Clock slew at the typical corner reaches 730 ps (limit 150 ps) at the flops
  behind the egress FIFO's clock gates, where one gate drives a 432-bit slot, and
  the ingress port registers spread 1.5 ns around their mean, against 0.5 ns.
- Electrical: 133 pins over their slew limit at the slow corner (the worst on the
  test_mode tree), 28 over capacitance (the worst a hold buffer and the payload
  capture registers that drive the 2.3 mm path to the egress FIFOs).

The shift-mode input hold misses at the first flops (-4.18 ns on eg_clav[0])
went away once the tester's input change was set to 10 ns after the edge
(signoff-1 was run a second time on the timing group for that).

Our own checks on route-1 all pass: the scan shift simulation moves a pattern
through all six chains (1,253 and 1,254 stages), the four-state simulation finds
no unknown control output after reset, no signal wire or via lies above Metal5,
and the supply grid in the core stays within half of every layer's DC limit.

The seal ring and fill took about 10 minutes, and drc and lvs then ran on the
sealed GDS. lvs passes (27 of 27 items). drc finds the kit's Pad.fR markers
where its bond pads meet its I/O cells, which signoff notes and does not count,
and two density misses from the fill::

    AFil.g: Min. global Activ density [%]: 35.00.    layer_area_um2 : 2485815.2 of 7344000 (33.8%)
    GFil.g: Min. global GatPoly density [%]: 15.00.  layer_area_um2 : 1023881.4 of 7344000 (13.9%)

and 3,798 GFil.j markers ("Min. GatPoly:filler extension over Activ:filler
(end cap) = 0.18") in fill tiles outside the core. The tiled Activ and GatPoly
fill of seal_fill.py needs to be denser and to give its GatPoly tiles the end
cap. drc took 48 minutes on 10 threads, lvs 34. The project group passes lock. Its goals need the bench figures of
the same run, which only a whole run gives, and record has no runs/signoff.csv
yet.
