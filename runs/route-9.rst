route-9: the engine held in reset through BIST, and in_clav against 4.0 ns
=========================================================================

route-9 lays the chip out again after two changes to the RTL and the
constraints, so that the chip is laid out once for both. It is commit
7cfe185 (flow files) built by ``make signoff`` from a clean checkout with an
empty build folder on 8 flow threads. The flow is release 1.2's, unchanged.

- The engine's soft reset is CONTROL.ENGINE_RESET or BIST_BUSY, and the
  ingress enable follows that reset. Before, clearing ENGINE_RESET while BIST
  ran let the engine initialize its memories under March C- and then send
  cells that were never received (bench run ``bist_release``, which fails on
  the old register file with STATUS 0x06 while BIST runs).
- in_clav's output delay is the framers' 4.0 ns again, in func.sdc and in
  the sign-off port table. Release 1.2 had been constrained to 1.0 ns after
  route-1 and route-2 missed 4.0 ns, and no board figure supports 1.0 ns.
- in_clav has the 16 mA cell again (doc/pinout.rst, Outputs).

Tree and global route
---------------------

============================================ ============ ============
Figure (flow's estimates)                    route-6      route-9
============================================ ============ ============
functional hold endpoints at the tree        3,261        4,166
hold buffers at the tree, functional         2,270        3,021
shift-mode hold endpoints at the tree        591          576
hold buffers at the tree, shift mode         2,072        2,010
hold cells in 4_cts.odb                      4,344        5,035
hold cells in 5_1_grt.odb                    4,987        5,762
overflow                                     0            0
setup after the global route's repair        +0.023 ns    -2.740 ns
============================================ ============ ============

The tree stage took 1,408 s and the global route 961 s. After the tree's
repair in_clav was the only setup endpoint that failed (-2.92 ns on the
estimates), and after the global route's repair in_clav (-2.740 ns) and one
other endpoint within a few picoseconds of zero were left. The repair could
not move in_clav: it upsized the buffers between the register and the pad,
and the path is the in_clk input pad, the clock mux, the ingress port's
clock branch, the register and the output pad into 7 pF.

The functional hold repair at the tree took 3,021 buffers against route-6's
2,270, on the same flow and almost the same netlist. We have not traced the
difference. The hold-cell count was already an open weakness of release 1.2,
and this run does not work on it.
