route-9: the engine held in reset through BIST, and in_clav against 4.0 ns
=========================================================================

route-9 lays the chip out again after two changes to the RTL and the
constraints, so that the chip is laid out once for both. Its flow and RTL
files are commit 7cfe185's, built by ``make signoff`` from a clean checkout
with an empty build folder on 8 flow threads, and its sign-off ran at commit
fa02886, which adds the bench run ``bist_release`` and documents. The flow
is release 1.2's, unchanged.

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

in_clav's path
--------------

Sign-off reads the path on route-9 ECO3 at the slow corner with its own
extraction (timing/func/slow_1p08V_125C/setup.rpt)::

    in_clk pin to pad_in_clk/p2c (sg13g2_IOPadIn)          0.433 ns
    clk_in mux (mux2_2)                                    1.064 ns
    5 delay steps clk_ingress_port_delay_0 to _4           2.453 ns
    trunk buf_16, leaf buf_8                               3.109 ns  register clock
    in_clav register CLK to Q (sdfrbpq_2)                  3.534 ns
    buffer place18435 (buf_16)                             3.703 ns
    pad_in_clav (sg13g2_IOPadOut16mA) into 7 pF            7.718 ns
    required: 10 - 0.3 uncertainty - 4.0 output delay      5.700 ns
    slack                                                 -2.018 ns

The five delay steps are the flow's own. Sign-off's clock check holds every
register on a port path within 0.5 ns of its clock's mean arrival (a design
with macros), and the tree stage delays the ingress port's branch to clk_in's
mean, which the ingress FIFO's gated registers set. Even without that rule,
with the register hung straight on the mux, the same cells take 1.064 + 0.43
+ 0.17 + 4.01 = 5.67 ns before any wire, which would leave 0.03 ns for the
wires between the mux, the register and the pad.
The pad takes 4.01 ns of it with the 5% late derate, although its input edge
is only 0.07 ns.

At the fast corner in_clav changes no sooner than 2.618 ns after the edge,
1.568 ns after the SAR's 1.0 ns hold (our own openroad session on sign-off's
fast extraction). The ECO sessions, with both corners loaded, read in_clav
at -0.52 to -0.58 ns. Sign-off, one corner at a time, reads -2.018 ns, the
same as release 1.2's -2.02 ns.

Detailed route and ECO
----------------------

The router cleared every marker and its antenna rounds routed clean. The
stage took 6,176 s. The ECO stage's three passes took 5,737 s in all and
routed 853, 65 and 20 nets again. The figures are the ECO sessions' own
(both corners in one session, on each pass's extraction):

================================= ============== ============== ============== ==============
Scene, WNS / TNS (ns)             routed         after pass 1   after pass 2   after pass 3
================================= ============== ============== ============== ==============
func slow, setup                  -1.132 / -3.9  -0.575 / -2.9  -0.569 / -0.9  -0.569 / -0.8
func slow, hold                   -0.193         +0.086         +0.086         +0.086
func fast, hold                   -0.148         +0.041         +0.045         +0.044
shift slow, hold                  -0.242         -0.050         +0.063         +0.063
shift fast, hold                  -0.148         +0.041         +0.045         +0.044
================================= ============== ============== ============== ==============

in_clav is the worst setup endpoint in every column, and each pass's repair
on the estimates left it alone among the failing endpoints (-0.516, -0.575
and -0.569 ns). The extraction after each pass found other endpoints again,
-0.2 ns in all after the third. These sessions' in_clav figures are not
sign-off's (above).

Sign-off of route-9 ECO3
------------------------

The sign-off command ran with ``--record`` on the ECO database (8 threads,
about 112 minutes: DRC was done 84 minutes in, and the fault check took 24
minutes more). Its verdict was SIGNOFF FAIL: 26 checks
passed, slack, clocks and electrical failed, and routing stayed open on its
``tool:`` row. The record check wrote runs/signoff.csv and compared nothing.
Two pending rows, written before the run as ``setup/func/slow`` and
``setup/bist/slow``, named no item, and the check said so; the pending list
now names each miss as sign-off does.

======================================== ==================== ====================
Check                                    route-6 ECO3         route-9 ECO3
======================================== ==================== ====================
setup at slow, core paths                +0.081 ns            -0.150 ns
in_clav against 4.0 ns                   -2.02 ns (derived)   -2.018 ns
setup at typical and fast                +1.53, +1.28 ns      +0.937, +1.339 ns
hold, every mode and corner              +0.002 ns            +0.044 ns
port skew                                met                  5 items over
slew and load                            met                  2 pins over
DRC with density                         clean                clean
LVS                                      27 of 27             28 of 28
planted faults                           15 of 15             15 of 15
wire length                              3,920,457 um         3,997,350 um
cell area                                1,001,692 um2        1,016,800 um2
power, functional workload               68.6 mW              68.8 mW
static drop, VDD and VSS                 0.37%, 0.33%         0.37%, 0.38%
======================================== ==================== ====================

The misses, from sign-off's report::

    fail output_setup/func/slow_1p08V_125C: -2.0175 ns, in_clav$_DFF_PN0_/Q to in_clav
    fail setup/func/slow_1p08V_125C: -0.15016 ns, u_payload_3.rdata[6] to
         u_payload_3.u_collar.bist_fail; 2 of 25313 endpoints miss, by 0.212 ns in all
    fail slew/func/slow_1p08V_125C: worst pad_test_mode/p2c 1.27 ns (at most 1.2)
    fail capacitance/func/slow_1p08V_125C: worst _21480_/Y 301.7 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/clk_in: 0.7314 ns (at most 0.5),
         u_ingress_fifo.g_slot[0].g_word[25].word_data[1] at 3.876, mean 3.145
    fail port_skew/shift/slow_1p08V_125C/clk_core: 1.8522 ns (at most 1.5),
         egress FIFO 1 slot 1 slot_data[421] at 6.968, mean 5.116; 24 of 7798 over

The same setup, slew and load misses stand in the BIST mode, the slew and
load misses in the shift mode too, and clk_in's port skew also at typical
(0.521 ns). The BIST compares are the path that route-6 needed its ECO for and
that route-8 missed by 0.304 ns. The ECO session after the third pass read
the same two endpoints (TNS -0.781 ns with in_clav), so a fourth pass would
repair them on the same terms, with the usual risk that its routing moves
others. The ingress FIFO register is a port register only because scan
stitching made it the first stage of chain 1, fed from in_data[1], and it
sits on the FIFO's gated tree, 0.73 ns after clk_in's mean. The shift-mode
skew is route-8's, at a chain's end on the egress FIFO. pad_test_mode's slew
needs a buffer after the pad, which the ECO stage does not insert, and the
NOR2's load is 0.6% over.

The own checks passed on the final netlist and database: no control output
unknown after reset, a shift through all six chains (1,299 to 1,300 stages),
no signal wire above Metal5, and supply current density at most 32.6% of a
limit (a Metal1 rail on VSS) in the functional workload. The bench's
``bist_release`` run passed in sign-off, on the RTL and in both gate-level
simulations.

What was not done: the misses above were not repaired, and route-9 ECO3 was
not taken through a fourth ECO pass, because a further sign-off did not fit
in the time left.
