Zamora-TM interface
===================

Zamora-TM takes ATM cells from a SAR on a 16-bit UTOPIA Level 2 style bus, keeps
them in a shared buffer of 512 cells, and sends them to two OC-12c framers on a
16-bit multi-PHY bus in the order that each port's calendar sets. A host reaches
the registers and the configuration tables over SPI. This page gives everything
that can be seen at the pins and in the registers. It is the reference for the
testbench and the reference model.

Pins
----

=============== ===== ========== ===============================================
Pin             Dir   Clock      Function
=============== ===== ========== ===============================================
clk_core        in               core clock, 118 MHz (20 MHz in scan shift)
in_clk          in               ingress clock from the SAR, 100 MHz
eg_osc          in               egress oscillator, 100 MHz
eg_clk          out              forwarded egress clock to the framers
spi_sclk        in               SPI clock, up to 25 MHz, runs only in a transfer
rst_n           in    async      chip reset, active low
in_enb_n        in    in_clk     SAR write enable, active low
in_soc          in    in_clk     start of cell, high with the first word
in_data[15:0]   in    in_clk     ingress data
in_clav         out   in_clk     room for one whole cell
eg_clav[1:0]    in    async      framer k can take one whole cell
eg_enb_n[1:0]   out   eg_clk     word to framer k, active low
eg_soc          out   eg_clk     start of cell, high with the first word
eg_data[15:0]   out   eg_clk     egress data
spi_cs_n        in    spi_sclk   SPI chip select, active low
spi_mosi        in    spi_sclk   SPI data in
spi_miso        out   spi_sclk   SPI data out
irq_n           out   async      interrupt, active low
scan_en         in               scan enable, low in operation
test_mode       in               test mode, low in operation
=============== ===== ========== ===============================================

In test mode, in_data[5:0] are the scan inputs and eg_data[5:0] the scan outputs.

Cell format
-----------

A cell is 27 words on both buses. The first byte of each pair is in bits 15:8.

====== ===================================================
Word   Content
====== ===================================================
0      GFC[3:0], VPI[7:0], VCI[15:12]
1      VCI[11:0], PTI[2:0], CLP
2      HEC in bits 15:8, UDF in bits 7:0
3..26  payload bytes 1 to 48
====== ===================================================

On ingress the HEC and UDF are ignored. On egress GFC, VPI and VCI come from the
VC's header entry, PTI and CLP are the cell's own as received, the HEC is computed
by ITU-T I.432 (CRC-8 with generator x^8 + x^2 + x + 1 over the four header
bytes, then XOR with 0x55), and the UDF is 0x00. An idle cell has the header
bytes 00 00 00 01, HEC 0x52, UDF 0x00 and 48 payload bytes of 0x6A.

Ingress port
------------

Every ingress input is sampled on the rising edge of in_clk, and in_clav changes
after a rising edge. At the pins it changes no sooner than 1.66 ns after the
edge (fast corner) and settles no later than 5.43 ns after it (slow corner,
7 pF), so the SAR gets 4.5 ns of setup before its next edge and 1.66 ns of
hold after it (route-11, sign-off at both corners). A word is taken on each rising edge at which in_enb_n
is low. The SAR starts a cell with in_soc high on word 0, and it may start a cell
only when it sampled in_clav high on the edge before word 0. The SAR may pause
inside a cell by raising in_enb_n. in_clav high means that the chip has room for
one more whole cell besides any cell in transfer, so the SAR may send cells back
to back while in_clav stays high.

The ingress counts an error (INGRESS_ERRORS, interrupt INGRESS_ERROR) and
discards the cell in these cases:

- in_soc is high on any of words 1 to 26 of a cell. The partial cell is
  discarded, and the word starts a new cell if in_clav was high on the edge
  before it, and otherwise it starts a cell that is discarded and counted as
  well.
- a cell starts while in_clav was low on the edge before word 0.

Words with in_enb_n low outside a cell and without in_soc are ignored. A cell
lost to an ingress reset is not counted. INGRESS_ERRORS counts the discarded
cells at one every two in_clk cycles, and a discard that would make more than
three wait is not counted.

in_clav is low while the ingress, the engine or the chip is in reset, while the
memories are initialized or tested, while a cell FIFO is being flushed after a
reset, and while CONTROL.TRAFFIC_ENABLE is 0. Because these conditions cross into
the in_clk domain, in_clav falls within four in_clk cycles of them. A cell that
started while in_clav was high is taken even if TRAFFIC_ENABLE is cleared during
its transfer.

Cell acceptance
---------------

The VC number is VCI[8:0]. The engine takes each received cell in turn and
checks it in this order:

1. VPI or VCI[15:9] differ from INGRESS_BASE, or the VC's class is off: the cell
   is dropped and counted in DROP_UNKNOWN.
2. The VC holds as many cells as its allocation: dropped, DROP_ALLOCATION.
3. No buffer is free: dropped, DROP_NO_BUFFER.
4. Otherwise the cell is stored at the tail of the VC's queue and counted in
   CELLS_IN.

Each drop also sets its interrupt bit. Cells of one VC leave in the order in
which they were accepted.

Egress port
-----------

The egress outputs change after the rising edge of the internal egress clock,
and eg_clk is that clock inverted and delayed, so the framer samples on the
rising edge of eg_clk. The chip sends a cell to framer k as 27 consecutive words
with eg_enb_n[k] low, eg_soc high on word 0 and the other enable high. At least
one cycle with both enables high separates two cells. eg_data and eg_soc are 0
while both enables are high.

eg_clav[k] is synchronized inside the chip. A cell to framer k starts only when
eg_clav[k] is high and port k has a cell waiting. When both ports can start, they
take turns. A framer that cannot take another cell after the one in transfer must
hold eg_clav[k] low from the rising edge of eg_clk that samples word 23 of that
cell, four edges before its last word. Because eg_clav[k] is synchronized, a cell
may still start after eg_clav[k] falls: counting the rising edges of eg_clk at
which eg_clav[k] is low, the first being one, word 0 of a new cell to framer k is
sampled on the fourth at the latest.

Every cell slot of a port sends a cell: a shaped cell, a UBR cell or an idle
cell. A port's slots therefore run at the rate at which its framer takes cells.

SPI
---

The chip is an SPI mode 0 target. SCLK is low between transfers, MOSI is sampled
on rising edges, most significant bit first. Number the rising SCLK edges of a
transfer from 0 after spi_cs_n falls.

========= ================= =================================================
Edges     MOSI              MISO
========= ================= =================================================
0         read (1), write 0
1..15     address[14:0]
16..47    write data
16..23    ignored           turnaround (read)
24..55                      read data bit 31 down to bit 0 (read)
========= ================= =================================================

MISO changes just after each rising edge, so the host samples read data bit
31 - j on edge 24 + j, and the chip drives it from edge 23 + j. MISO is low
outside the read data. A write takes effect only when all 48 bits were received
before spi_cs_n rises, and a shorter write is ignored. Edges after 47 of a write
are ignored. spi_cs_n may rise as soon as SCLK has fallen after edge 47, because
the received write is kept until the core has taken it, and it is done exactly
once. A read is taken at edge 15, so a table read cut short after its address
still sets MEMORY_BUSY while the memories are busy. A read changes nothing else,
whatever its length. spi_cs_n must stay high for at least 80 ns between
transfers. The SPI logic is held in reset while spi_cs_n is high, so every
transfer starts afresh.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read 0. Writes to
read-only registers and to unused addresses are ignored, and unused addresses
read 0.

======= ================== ====== =========== =========================================
Address Name               Access Reset       Content
======= ================== ====== =========== =========================================
0x0000  ID                 RO     0x5A4D0100  chip identifier
0x0001  CONTROL            RW     0           see below
0x0002  STATUS             RO     0           see below
0x0003  IRQ_STATUS         W1C    0           sticky event bits, write 1 to clear
0x0004  IRQ_ENABLE         RW     0           irq_n is low while IRQ_STATUS & IRQ_ENABLE is not 0
0x0005  INGRESS_BASE       RW     0           [7:0] VPI, [14:8] VCI[15:9]
0x0006  BIST_CONTROL       WO     0           write 1 to bit 0 to start BIST, reads 0
0x0007  BIST_FAIL          RO     0           [11:0] one bit per macro that failed
0x0008  BIST_CYCLES        RO     0           [15:0] core cycles of the last BIST run
0x0009  LATENCY            RO/W   0           worst latencies, any write clears
0x000A  SLOT               RO     0           [14:0] slot of port 0, [30:16] slot of port 1
0x0010  CELLS_IN           RO/W   0           cells accepted
0x0011  DROP_ALLOCATION    RO/W   0           cells over their VC's allocation
0x0012  DROP_UNKNOWN       RO/W   0           cells of an unknown or switched-off VC
0x0013  DROP_NO_BUFFER     RO/W   0           cells that found no free buffer
0x0014  INGRESS_ERRORS     RO/W   0           cells discarded by the ingress port
0x0015  CELLS_OUT_0        RO/W   0           shaped and UBR cells sent on port 0
0x0016  CELLS_OUT_1        RO/W   0           shaped and UBR cells sent on port 1
0x0017  IDLE_OUT_0         RO/W   0           idle cells sent on port 0
0x0018  IDLE_OUT_1         RO/W   0           idle cells sent on port 1
0x0019  REFUSED_WRITES     RO/W   0           descriptor writes refused
======= ================== ====== =========== =========================================

The counters wrap at 2^32, and any write to a counter clears it. A count that
falls in the cycle of a clear is lost. SLOT, CELLS_OUT and IDLE_OUT count slots
as the engine serves them, so they run ahead of the bus by the cells that wait in
the egress FIFOs.

CONTROL

=== ================ ====================================================
Bit Name             Meaning
=== ================ ====================================================
0   TRAFFIC_ENABLE   opens the ingress
1   INGRESS_RESET    holds the ingress domain in reset while 1
2   EGRESS_RESET     holds the egress domain in reset while 1
3   ENGINE_RESET     holds the cell engine in reset while 1
=== ================ ====================================================

STATUS

=== ============= ==============================================================
Bit Name          Meaning
=== ============= ==============================================================
0   ENGINE_READY  the engine is out of reset and its memories are initialized
1   INIT_BUSY     the memories are being initialized
2   BIST_BUSY     BIST is running
3   BIST_DONE     BIST has finished since it was last started
4   BIST_PASS     BIST has finished with no failing macro
5   WRITE_HELD    a table write waits until the memories are free
=== ============= ==============================================================

BIST_DONE and BIST_PASS clear when BIST starts, and BIST_CYCLES counts from 0
while it runs.

IRQ_STATUS and IRQ_ENABLE

=== ================ ===========================================================
Bit Name             Set when
=== ================ ===========================================================
0   DROP_ALLOCATION  a cell is dropped over its allocation
1   DROP_UNKNOWN     a cell of an unknown or switched-off VC is dropped
2   DROP_NO_BUFFER   a cell finds no free buffer
3   INGRESS_ERROR    the ingress port discards a cell
4   WRITE_REFUSED    a descriptor write is refused
5   MEMORY_BUSY      a table access meets the memories in reset, initialization
                     or BIST
6   BIST_DONE        BIST finishes
7   BIST_REFUSED     a 1 is written to BIST_CONTROL bit 0 while BIST may not
                     start
=== ================ ===========================================================

A bit that is set and cleared in the same cycle stays set. irq_n follows
IRQ_STATUS and IRQ_ENABLE one core cycle later.

LATENCY

======= ============== ==========================================================
Bits    Name           Worst case since the last clear
======= ============== ==========================================================
7:0     REINSERT_MAX   core cycles from a departure decision to the end of its
                       reinsert and merge
15:8    WRITE_MAX      core cycles from a departure decision to the egress FIFO
                       write of its cell
23:16   LAUNCH_MAX     egress cycles from a cell's arrival in an empty egress FIFO,
                       as seen after the two-stage synchronizer, to its first word,
                       counted only for a cell that arrives while no cell is on
                       the bus and starts before any other cell
======= ============== ==========================================================

The engine's schedule is fixed, so a departure that reinserts its VC reads
REINSERT_MAX 10 and every departure reads WRITE_MAX 3.
REINSERT_MAX ends at the last calendar, slot-list or UBR queue update that the
departure causes, and the decision is the cycle in which the slot's choice of VC,
UBR or idle cell is known. LAUNCH_MAX includes any wait for eg_clav, so it is
read for the first-word latency with both framers ready. Each field stops at 255.
LAUNCH_MAX is kept in the egress domain and is read without a handshake, so it
must be read while no traffic flows. The first-word latency is WRITE_MAX core
cycles plus LAUNCH_MAX plus two egress cycles for the synchronizer.

Tables
------

The host reaches three tables through the same address space.

=============== ======== ==================================================
Address         Access   Content
=============== ======== ==================================================
0x1000 + 2n     RW       descriptor of VC n, bits 31:0
0x1001 + 2n     RW       descriptor of VC n, bits 63:32
0x2000 + n      RW       header of VC n
0x3000 + 2n     RO       state of VC n, bits 31:0
0x3001 + 2n     RO       state of VC n, bits 63:32
=============== ======== ==================================================

A write to the low word of a descriptor only loads a holding register, and it is
never held or dropped. A write to the high word writes the whole entry, the high
word with the held low word, once the checks below pass. One holding register
serves every descriptor, so a high-word write takes the last low word written,
whatever its VC. A held high-word write keeps the low word that was held when it
was written. A read of either word reads the memory. Writes to VC state are
ignored, and they are never held. VC state is a snapshot taken in the SPI slot
of the frame, so its two words can come from different frames while traffic
flows.

Descriptor

======= ===================== ==================================================
Bits    Field                 Meaning
======= ===================== ==================================================
15:0    PEAK_INCREMENT        peak emission interval, increment format
31:16   SUSTAINED_INCREMENT   sustained emission interval (VBR), increment format
33:32   CLASS                 0 off, 1 CBR, 2 VBR, 3 UBR
34      PORT                  egress port
43:35   CDVT                  peak tolerance in whole slots
55:44   BURST_TOLERANCE       sustained tolerance, tolerance format
63:56   ALLOCATION            most cells the VC may hold, 0 to 255
======= ===================== ==================================================

Time is counted in cell slots of the VC's port with four fraction bits, so 16
units are one slot. An increment has a 4-bit exponent e in bits 15:12 and a
12-bit mantissa m. Its value is m units when e is 0 and (4096 + m) * 2^(e-1)
units otherwise. For example, a VC at a quarter of the line rate has an increment
of 4 slots, which is 64 units (e = 0, m = 64), and one at 1/1000 of the line rate
has 16,000 units (e = 2, m = 3904). The burst tolerance has a 4-bit exponent e in
bits 11:8 and an 8-bit mantissa m. Its value is m slots when e is 0 and
(256 + m) * 2^(e-1) slots otherwise, and the host rounds it down.

A write to the high word is refused, and the entry is left as it was, when the
new class is CBR or VBR and any of these holds:

- the peak increment is less than 16 units
- the peak increment plus 16 * CDVT exceeds 458,752 units (28,672 slots)
- for VBR, the sustained increment is less than the peak increment
- for VBR, the sustained increment plus 16 * BURST_TOLERANCE exceeds 458,752

A write is also refused for any class when it changes CLASS or PORT while the VC
holds cells. A refused write sets WRITE_REFUSED and counts in REFUSED_WRITES.
When an accepted write changes PORT, both theoretical arrival times of the VC are
set to 16 times the current slot of the new port, because the old times count
the slots of the other port.

To switch off a VC that holds cells, the host stops its cells at the SAR, waits
until COUNT in the VC's state reads 0 and then writes CLASS as off. The queued
cells leave at the contract meanwhile, and a higher rate written first (the class
and port unchanged) drains them sooner.

Header

======= ====== ==================
Bits    Field  Egress header field
======= ====== ==================
15:0    VCI    VCI
23:16   VPI    VPI
27:24   GFC    GFC
31:28          written as 0
======= ====== ==================

VC state

======= ================ ================================================
Bits    Field            Meaning
======= ================ ================================================
18:0    PEAK_TAT         peak theoretical arrival time, units, modulo 2^19
37:19   SUSTAINED_TAT    sustained theoretical arrival time
46:38   QUEUE_HEAD       buffer of the oldest cell
55:47   QUEUE_TAIL       buffer of the newest cell
63:56   COUNT            cells held
======= ================ ================================================

Shaping
-------

Each port p has a slot counter S_p of 15 bits, which is 0 after the engine is
initialized and counts up by one each time the port sends a cell. Cell slot s of
port p is the cell that the port sends while S_p is s. The engine serves one slot
in each frame of 40 core cycles.

A CBR or VBR VC that holds cells is on exactly one list of its port's calendar:
the due list of one of the 256 wheel slots, or one of the 256 half-turn lists. A
UBR VC that holds cells is in its port's UBR queue. A VC that holds no cells is
on none of them. Half-turn h of port p is the 128 slots with S_p div 128 = h.

A port is due when its egress FIFO has room for a whole cell and half-turn list
(S_p div 128) mod 256 is empty. The second condition holds back a port only
when the spreading below has fallen behind. When both ports are due, the one not
served last goes first.

Serving slot s of port p:

1. If the due list of slot s mod 256 holds VCs, its head departs.
2. The VCs after the head are appended, in their order, behind the VCs already on
   the due list of slot s + 1.
3. If no VC departed from the calendar, the VC at the head of the UBR queue
   departs, and goes to the back of the queue if it still holds cells.
4. If no VC departed, an idle cell is sent.

The merge of step 2 comes before the departing VC is put back on the calendar.

The departing VC sends its oldest cell. A departing CBR or VBR VC at slot t then
updates its theoretical arrival times, in units:

    PEAK_TAT = min(max(PEAK_TAT, 16 t) + peak increment, 16 t + 458,752)
    SUSTAINED_TAT = min(max(SUSTAINED_TAT, 16 t) + sustained increment, 16 t + 458,752) (VBR only)

The limit matters only after the host has changed a contract while the VC ran
ahead on its old tolerance. It keeps every stored time within 28,672 slots ahead,
where it is still read as ahead.

If it still holds cells, it is put on the calendar for slot T, where

    E = PEAK_TAT - 16 CDVT (CBR)
    E = max(PEAK_TAT - 16 CDVT, SUSTAINED_TAT - 16 BURST_TOLERANCE) (VBR)
    T = max(ceil(E / 16), t + 1)

A cell that arrives for a CBR or VBR VC with no cells puts the VC on the calendar
for slot T = max(ceil(E / 16), S_p), with E from its stored times. A cell that
arrives for a UBR VC with no cells puts the VC at the back of its port's UBR
queue.

A VC is put on the calendar for slot T as follows, with S_p the port's slot
counter at that moment (t + 1 after a departure in slot t). T - S_p is never more
than 28,672. Let d = (T div 128 - S_p div 128) mod 256, with T and S_p taken
modulo 2^15, so d is at most 225.

- If d is at most 1, the VC goes on the due list of slot T mod 256. A VC whose
  peak increment is less than 4,096 units (faster than the wheel) goes to the
  head of that list, and any other VC to its tail.
- Otherwise it goes to the head of half-turn list (T div 128) mod 256, and its
  link word keeps T mod 128.

In each frame the engine spreads one half-turn list. For port p the list is
(S_p div 128) mod 256 while that list holds VCs, and (S_p div 128 + 1) mod 256
otherwise. Up to three VCs are taken from the head of the list, in its order,
and each goes in turn to the tail of the due list of slot 128 k + (T mod 128),
taken mod 256, where k is the list's number. A list that the engine has found empty stays
empty until its port enters the next half-turn, because no VC is put on it in the
meantime. The frame goes to a port whose list to be spread is not known to be
empty, and when both ports have one, to the port not spread last. The spreading
comes after the arrival in the frame, and a spread VC may join a due list before
or after any other VC put there, directly or by a merge, so the order of a spread
VC against the others in a due list is free.

The theoretical arrival times are kept modulo 2^19 units. A stored time that is
at most 4,096 slots behind the current slot is taken as behind it, and any other
as ahead of it. E and T then follow from these signed distances, the increments
and the tolerances without a further modulo, because E can lie further behind
than 4,096 slots when the burst tolerance is large. Every fourth frame the engine visits one VC, in turn from VC 0 in the first frame
after initialization, and sets each of its times that is behind the current slot
of its port to that slot. This is done whether or not the VC holds cells. For a
queued VC it changes no departure, because the next departure takes
max(TAT, 16 t) anyway, but it keeps the peak time of a slow VBR VC from falling
out of the window while the VC waits on the calendar. So no stored time falls far
enough behind to be read as ahead.

Every update of a calendar word writes only the fields of one list, through the
macro's bit mask, and a read of a word comes after every earlier write to it in
the frame. A departure's clear of slot s and a reinsert onto the same due list
(T = s + 256) are therefore taken in that order.

A descriptor write that changes a VC's increments or tolerances applies from the
VC's next departure. The cell that leaves at a slot T computed before the write
conforms to the old contract, and every later cell to the new one.

With these rules every departure of a CBR or VBR VC conforms to GCRA(peak
increment, 16 CDVT) and, for VBR, to GCRA(sustained increment, 16
BURST_TOLERANCE), taken on the slot numbers of its port. A VC that was delayed by
a collision recovers the delay only up to its tolerance. Because one slot carries
one cell, a VC at the line rate (increment 16) gets every slot of its port that
it can win.

Within a frame the departure comes first, then the arrival, then the SPI access
(an access served in cycle 15 falls between the departure and the arrival).
A cell that arrives for a VC whose last cell departs in the same frame therefore
finds the VC empty and inserts it anew.

Resets and initialization
-------------------------

rst_n resets the whole chip. Each clock domain leaves reset on its own clock,
within three of its cycles after rst_n rises. After rst_n the registers hold
their reset values and the engine initializes its memories, which takes 512 core
cycles (ENGINE_READY rises 513 cycles after the release), clears every table and
builds the free list. STATUS.ENGINE_READY then
rises, and the ingress opens once TRAFFIC_ENABLE is set.

The three bits of CONTROL reset one domain each, for as long as the bit is 1.
The engine is also held in reset while BIST runs (STATUS.BIST_BUSY).

============= ==================================================================
Bit           Effect
============= ==================================================================
INGRESS_RESET The ingress port stops at once and a cell in transfer is lost.
              Complete cells already in the ingress FIFO are discarded by the
              engine. in_clav stays low until both sides of the FIFO are back.
EGRESS_RESET  The egress port stops at once, so a cell in transfer is cut short.
              Cells waiting in the egress FIFOs are discarded, and the engine
              stops serving slots until the egress is back, so no VC loses a
              cell other than those.
ENGINE_RESET  Every queued cell is lost, and descriptors and headers are kept.
              A cell in transfer on either bus, or one that starts within four
              cycles of its bus clock after the bit is set, is finished. On the
              ingress that cell is then dropped without an error, and on the
              egress it is sent whole. The egress
              FIFOs and the ingress FIFO are emptied, and the memories are
              initialized again when the engine's reset ends, with the slot
              counters and times set to 0.
============= ==================================================================

The registers are reset only by rst_n, except that EGRESS_RESET clears
LAUNCH_MAX, and the engine's reset clears REINSERT_MAX, WRITE_MAX and SLOT.
WRITE_MAX reads 3 again once the engine has served a slot after the
initialization, since an idle cell counts as a departure. A register access may
come in any cycle after a reset ends.

While the engine is in reset, initializing or under BIST, a table read returns
0xFFFFFFFF and sets MEMORY_BUSY. A table write is then held, STATUS.WRITE_HELD is
set, and the write is done once the engine is ready. The held write does not set
MEMORY_BUSY. A second table write while one is held is dropped and sets
MEMORY_BUSY, and a table read while a write is held or still with the engine
returns 0xFFFFFFFF and sets MEMORY_BUSY too.

The engine serves table accesses in cycle 15 of the frame, after the departure
and before the arrival, and in cycles 30 to 39, after both. Descriptor writes,
which are checked against the VC's state, take only the later slots.

BIST
----

One controller runs March C- on all twelve macros at once through their BIST
ports. The procedure is:

1. Write CONTROL with ENGINE_RESET set and TRAFFIC_ENABLE clear.
2. Write BIST_CONTROL with bit 0 set. BIST starts only in this state and when it
   is not running. Otherwise BIST_REFUSED is set and nothing happens.
3. Wait for STATUS.BIST_DONE or the BIST_DONE interrupt. BIST_PASS, BIST_FAIL and
   BIST_CYCLES then give the result.
4. Clear ENGINE_RESET. The memories are initialized, and because BIST has
   overwritten them, descriptors and headers are cleared too and must be written
   again.

BIST runs to its end whatever is written to CONTROL meanwhile, and the engine
stays in reset until it has ended. BIST therefore clears REINSERT_MAX, WRITE_MAX
and SLOT as ENGINE_RESET does.

BIST_FAIL bits 0 to 5 are the payload banks, then VC state (6), VC descriptor
(7), calendar (8), header (9), slot-list links (10) and buffer links (11).

Scan
----

In test mode every register is clocked from clk_core and every asynchronous reset
follows rst_n directly. With scan_en high the six chains shift from in_data[k]
to eg_data[k] on each rising edge of clk_core, k from 0 to 5, at up to 20 MHz.
The chain lengths are given by the flow with each netlist.

Requests that meet
------------------

=========================================== =====================================
Case                                        Outcome
=========================================== =====================================
Both ports due in one frame                 the port not served last goes first
Departure and arrival for one VC            departure first, in the same frame
Table access and traffic on one VC          the access sees the frame's departure,
                                            and its arrival too when served in
                                            cycles 30 to 39, and a descriptor
                                            change applies from the next departure
Counter event and counter clear             the clear wins and the event is lost
IRQ bit set and cleared in one cycle        it stays set
Second table write while one is held        dropped, MEMORY_BUSY set
BIST start while BIST runs                  refused, BIST_REFUSED set
Cell on the bus when its domain resets      cut short
Cell on the bus when the other side resets  finished, then the FIFO is emptied
=========================================== =====================================
