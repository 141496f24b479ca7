Design review
=============

The plan was reviewed once, by reading, before any design work. The reviewers had
only the requirements and the plan, and each one worked concrete cases through it
to find faults that could be shown. Every row below is one fault with the case
that showed it, and the change that the plan took. The last column names the
testbench run (``+test=...``) or the sign-off check that covers the row.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A three-cell AAL5 frame (PTI 000, 000, 001) left with the header table's
       single PTI, so the end of frame, F5 OAM cells and CLP tags were lost.
     - high
     - The header table holds GFC, VPI and VCI only. Each cell's PTI and CLP are
       kept in its buffer-link word and read back when the cell leaves.
     - bench ``vbr`` (AAL5 and OAM cells)
   * - PCR 20 Mb/s, SCR 2 Mb/s, MBS 32 needs a burst tolerance of 8,357 slots,
       above a 12-bit field. With 53,375 slots the sustained TAT aliased
       modulo 2^15 and a burst left 38 ms early.
     - high
     - The burst tolerance is floating point. TATs are read as at most 4,096
       slots behind and 28,672 ahead, and a descriptor whose tolerance plus
       sustained increment exceeds 28,672 slots is refused.
     - bench ``vbr`` (largest tolerance, refused writes)
   * - CBR with increment 4 and CDVT 2, delayed 3 slots by a 4-way collision,
       sent its next cell 1 slot after the previous one, which GCRA(4, 2)
       rejects.
     - high
     - Each TAT becomes max(TAT, departure slot) plus its increment, and the VC
       is inserted at max(peak TAT - CDVT, sustained TAT - BT), so recovery
       stops at the tolerance.
     - bench ``paced`` and ``workload`` (reference policer on every shaped
       departure, 4-way and 5-way collisions)
   * - Two framers at the OC-12c cell rate ask for one cell each 41.8 core cycles,
       so a line-rate run measures 41.8 against the bound of 40.
     - medium
     - The throughput figures come from a capacity run with Clav held high. A
       second run paces the framers and checks for underrun and conformance.
     - bench ``workload`` (figures), ``paced``
   * - Ingress data is stable 5.0 to 10.5 ns after the rising edge, so capture
       on the falling edge had about -1.4 ns of setup slack on all 18 inputs.
     - high
     - Capture on the rising edge in registers beside the west pads, on a clock
       branch of their own. The branch is delayed to clk_in's mean arrival,
       where port skew counts from, and delay cells on the data make up the
       hold at the pins.
     - sign-off timing, port budgets of ``in_*`` at both corners
   * - A core soft reset moved an egress FIFO pointer under a cell at word 12,
       and an ingress soft reset left the Johnson-coded pointer reading five
       phantom cells.
     - high
     - Each FIFO half resets only with its own domain. A reset on the other side
       is a flush request taken at a cell boundary, and both ready flags stay low
       until both sides have acknowledged.
     - bench ``resets``
   * - SCLK runs only during a transfer, so a synchronized SPI reset used the
       first two SCLK edges and the first access after rst_n was two bits late.
     - high
     - The SPI logic is held in asynchronous reset while rst_n is low or
       spi_cs_n is high.
     - bench ``spi`` (first transfer after rst_n, aborted transfers)
   * - A cell on VCI 517 was taken as VC 5 and sent under VC 5's header.
     - high
     - Cells whose VPI and upper VCI bits differ from INGRESS_BASE, or whose VC
       is off, are dropped and counted.
     - bench ``drops``
   * - BIST started during traffic met macro accesses around the change of
       A_BIST_EN, and after BIST every link word was 0, so every cell went into
       buffer 0.
     - medium
     - BIST starts only with the engine in soft reset and the ingress closed,
       and the engine stays in reset until BIST ends, whatever CONTROL holds.
       MEN is low one cycle on each side of the change, and initialization runs
       after BIST and also clears descriptors and headers.
     - bench ``bist`` (refused start, traffic after BIST), bench
       ``bist_release`` (ENGINE_RESET cleared during BIST)
   * - A descriptor read during initialization or BIST returned a stale value
       with no sign.
     - medium
     - SPI slots keep running. During initialization and BIST a table read
       returns a fixed pattern and sets a sticky error bit, and one write is
       held.
     - bench ``spi``
   * - MISO launched on the falling edge had 3.8 ns for clock-to-output and the
       pad, -0.6 ns at 7 pF.
     - medium
     - MISO is launched on the rising edge on which the host samples the
       previous bit, which leaves 23.8 ns against the 15 ns output delay.
     - sign-off timing, ``spi_miso`` at both corners
   * - North-south supply straps on TopMetal2 ran against the kit's preferred
       direction, since TopMetal1 is vertical here.
     - medium
     - TopMetal1 carries the north-south straps, at least 28 um per net, and
       TopMetal2 the east-west ones.
     - sign-off ``grid`` and ``ir``, own current-density check
   * - The north macro row at y 2,169 ended above the last row, and the payload
       column at x 458 ended off the 0.48 um site grid.
     - medium
     - The north row is at y 2,167.38 and the column at x 457.44, and the
       floorplan script snaps every macro to the site grid inside the rows.
     - CI floorplan check, sign-off ``placement`` and ``macros``

Second review
-------------

A second reading of the plan worked five more cases through it. Each was then
run as a directed case of the bench run ``review`` on the design as it stood,
and again after any change. Four of them held for the plan as written; the
third was already handled by the design.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A queued VBR VC (peak 100 slots, sustained 4,400 slots, no tolerance)
       was skipped by the ageing sweep, so its peak TAT fell more than 4,096
       slots behind between departures, read as far ahead, and its third cell
       did not leave when due.
     - high
     - The sweep pulls every time that is behind up to the port's slot,
       whether or not the VC holds cells. The departure's max(TAT, 16t) makes
       this harmless for a queued VC.
     - bench ``review`` case 1 (fails on the old sweep)
   * - Three VCs with wrap counts in each of 166 neighbouring wheel slots (498
       VCs at 64 kb/s) held back a CBR VC due every 4 slots. The review
       expected it to stay fourth in every slot; in fact it is moved ahead and
       leaves one slot late, but the slot where it leaves pushes its three
       wrapped VCs on unvisited, and that backlog grows by three at each of its
       departures. It got 38 to 53 cells per 256-slot turn instead of 64.
     - high
     - Three visits per slot cannot keep up with more than three VCs a slot.
       The calendar was rebuilt with due lists and half-turn lists (see the
       calendar review below), so a slot's visit never meets a VC that is not
       due.
     - bench ``review`` case 2
   * - Raising spi_cs_n 20 ns after the last SCLK edge of a write would clear
       the request toggle and the held command while the core still takes them.
     - high
     - Already handled: spi_cs_n resets only the bit counter and the shift
       state, and the toggle and the held fields are reset by rst_n alone. The
       specification now says that spi_cs_n may rise once SCLK has fallen.
     - bench ``review`` case 3 (spi_cs_n 20 ns and 1 ns after the last edge)
   * - A VC moved to port 1, whose slot count ran 770 slots behind port 0's,
       kept TATs counted in port 0's slots and waited 764 slots for its first
       cell.
     - high
     - An accepted descriptor write that changes PORT (only possible while the
       VC is empty) sets both TATs to the new port's slot. The first cell now
       leaves 3 slots after arrival.
     - bench ``review`` case 4 (fails on the old engine)
   * - The plan gave no rule for switching off a VC with queued cells, and one
       reading left it linked and unable to send again.
     - medium
     - The specification refuses a write that changes CLASS or PORT while the
       VC holds cells. The host drains the VC (a higher rate drains it sooner),
       waits for COUNT 0 and then switches it off.
     - bench ``review`` case 5 (refused, drained, accepted, switched on again)

Calendar review
---------------

The calendar with due lists and half-turn lists was reviewed in the same way
before its RTL was written, from the requirements and the plan alone. The
reviewer worked the cases on a slot-level model of the interface's rules and by
hand. Each finding became a directed case of the bench run ``calendar`` or of
the cell engine's unit bench. The bench cases use shorter periods than the
worked cases where the point survives, to keep the runs short.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A CBR VC at 4 slots (CDVT 2) on a port where 498 VCs at 9,360 slots
       fall due one per slot got 9 cells in its worst 256-slot window and left
       up to 29 slots late, because each reinsert landed behind the backlog
       that the merge kept moving ahead of the next slot.
     - high
     - A VC faster than the wheel joins its due list at the head, any other at
       the tail, and the rest of a served list is appended behind the next
       slot's list, as requirement 1 words it. The slow VCs then wait longer
       but conform.
     - bench ``calendar`` case 5 (slow VCs at 1,040 slots)
   * - A VC ran 101 slots ahead on CDVT 100, then the host wrote an increment
       of 458,752 units with CDVT 0. The next departure put PEAK_TAT 28,771
       slots ahead, which reads as 3,997 behind, so the next cell could leave
       at once.
     - medium
     - A departure limits each new time to 16 t + 458,752.
     - bench ``calendar`` case 6
   * - One calendar word holds a due list and a half-turn list, and a frame
       can touch a word twice (a reinsert onto the list being cleared, a push
       onto the half-turn list of the served slot, spreading list k onto due
       list k, three spreads to one due list). A whole-word write or a stale
       read loses a VC.
     - medium
     - Every update writes one list's fields through the bit mask, and a read
       comes after the frame's earlier writes to the word.
     - bench ``calendar`` case 7 (a to d)
   * - With S_p = 32,520 a VC at 348 slots gets T = 99 after the counter wraps.
       A plain comparison of half-turn numbers puts it on due list 99, a turn
       early.
     - medium
     - The rule is the modular difference (T div 128 - S_p div 128) mod 256.
     - unit bench ``slot_wrap``
   * - Requirement 1 asks for a wrap count, for the rest of a list to be
       appended, and for skew to be recovered.
     - medium
     - The half-turn list number stands in for the wrap count, the rest is
       appended, and skew is recovered within each VC's tolerance. The plan
       records this reading.
     - none (documented)
   * - The spreading's 13 cycles end at cycle 39 with none spare, and the plan
       let the arrival run to cycle 29.
     - low
     - The arrival is done with the calendar and the slot-list links by cycle
       26, as the plan now says.
     - bench ``calendar`` case 1, the engine's one-requester assertions
   * - WRITE_MAX 3 could not be derived from the plan's read timing.
     - low
     - The plan now says that the head's state is read with the visit, before
       the decision.
     - bench ``workload`` LATENCY check

Cases that held: 512 VCs due in one half-turn on a port served every frame stall
it once for 42 frames and never deadlock, because a held port's list is never
known to be empty and so gets the spreading frames. With both ports at line rate
nothing stalls. A VC on a half-turn list can be neither switched off nor moved,
because such writes are refused while it holds cells, and an engine reset clears
both lists of every word.

Budgets that held
-----------------

The reviewers recomputed these and found them within budget: the departure window
of the 40-cycle frame (about 13 cycles in the worst case), the first-word latency
(3 core cycles to the FIFO write and at most 5 egress cycles), an egress FIFO depth
of 2 cells for throughput, the SRAM read path (about 1.1 ns of slack at the slow
corner), the forwarded egress clock with an inverter and about 2.5 ns of delay
chain, BIST at about 5,200 cycles, the SPI turnaround, the pad counts and side
lengths, 52.1% starting utilization, and 3% static IR drop.
