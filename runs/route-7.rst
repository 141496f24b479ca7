route-7: a two-stage BIST compare and placement density 0.48 (a trial)
======================================================================

route-7 took route-6's flow with two changes, each with a reason in
route-6's routed timing:

- The BIST collar's 64-bit compare in two stages, a mismatch flag for each
  byte beside the capture register and their OR into bist_fail one cycle
  later (BIST then takes 5,127 cycles; the bench and the unit benches passed
  on that RTL). route-6 missed setup at slow by 0.345 ns on this compare
  across payload 1's width. This is an RTL change, and it stays out of this
  release with the run.
- Placement density 0.48 in place of 0.55, since at 0.55 the outer part of the
  west and east bands still held few cells.

Both ran on 8 flow threads, side by side with route-6's rebuild.

================================================ ============ ============
Figure                                           route-6      route-7
================================================ ============ ============
hold buffers at the tree, functional             2,270        2,652
hold buffers at the tree, shift mode             2,072        1,373
global route: overflow, tracks used              0, 13.8%     0, 14.1%
setup after the global route's repair (estimate) +0.023 ns    -0.039 ns
hold after the global route's repair (estimate)  +0.031 ns    +0.080 ns
detailed route and antenna rounds                65 min       106 min
routed setup at slow (extracted, func)           -0.345 ns    -0.486 ns
routed hold at fast (extracted, func)            -0.027 ns    -0.262 ns
routed hold in shift mode, slow                  -0.480 ns    -0.371 ns
================================================ ============ ============

The routed figures are those of the ECO session's first timing, which reads
the same extraction as sign-off and gave route-6's sign-off figures to the
picosecond. route-7's worst setup paths after routing were the egress word
fetch (prefetch[7], -0.49 ns), payload 0's A_DIN (-0.31 ns) and payload 1's
read path (-0.09 ns): the compare was gone from the list, but the rest had
grown. Its ECO's first pass read -0.054 ns of setup on its estimates, as
route-6's did before the same step, and we stopped it, with route-7's own
sign-off, to give the processors to a second ECO on route-6, which was closer.
Detailed routing took 25,464 markers to none in five iterations, then four
antenna rounds (2,534, 572, 22 and 18 markers, each cleared).
