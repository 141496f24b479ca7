Zamora-TM specification
=======================

Zamora-TM is a dual OC-12c ATM traffic shaper on one flat IHP SG13G2 die. Cells
come in from a SAR on a 16-bit UTOPIA Level 2 style bus, wait in a shared buffer
of 512 cells, and leave for two OC-12c framers in the order that a calendar of
cell slots per port sets. The core runs at 118 MHz (8.474 ns) and takes one
arrival and one departure in every frame of 40 cycles. The chip replaces an
end-of-life part on boards that are not being respun, so it keeps that part's
72-pin package and pinout.

This page is the plan: units, memories, the frame, clocks, floorplan, power and
test. What the pins and registers do is in the interface specification
(``interface.rst``), and the integration notes (``integration.rst``) say how the
chip is brought up on a board.

Units
-----

============================= ========== ================================================
Unit                          Clock      Job
============================= ========== ================================================
ingress_port                  clk_in     UTOPIA receive, word count and SOC check, in_clav
ingress_fifo                  both       whole cells from clk_in to clk_core
cell_engine                   clk_core   frame sequencer, arrival, scheduler, egress
                                         assembly, memory initialization
egress_fifo (two)             both       whole cells from clk_core to clk_eg
egress_port                   clk_eg     UTOPIA transmit master for two PHYs
spi_target                    clk_spi    SPI mode 0 target
register_file                 clk_core   registers, counters, interrupt, table access
mbist_controller              clk_core   March C- on all twelve macros
clock_reset                   all        test-mode clock muxes, reset synchronizers,
                                         forwarded egress clock
sram_sp, mbist_collar         clk_core   macro wrapper, capture register, BIST collar
============================= ========== ================================================

Every macro, clock gate and synchronizer is instantiated behind a wrapper
(``sram_sp``, ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``clock_mux``).

Memories
--------

All twelve memories are single-port 512-word macros with a BIST port
(RM_IHPSG13_1P_512xW_c2_bm_bist). Each has a capture register on its read data,
clocked through a clock gate, so that nothing sits between A_DOUT and the
register. A_DLY is tied high as the datasheet asks.

================= ====== =========================================== ========
Memory            Macro  Word                                        Size um
================= ====== =========================================== ========
payload 0 to 5    512x64 8 payload bytes of buffer n                 784 x 191
VC state          512x64 peak TAT, sustained TAT, queue head, tail,   784 x 191
                         count
VC descriptor     512x64 class, port, increments, CDVT, tolerance,    784 x 191
                         allocation
calendar          512x32 due list of slot s and half-turn list s of   417 x 191
                         port p
header            512x32 GFC, VPI, VCI of VC n                       417 x 191
slot-list links   512x16 next VC, slot within the half-turn           237 x 191
buffer links      512x16 next buffer, the cell's PTI and CLP         237 x 191
================= ====== =========================================== ========

The macros cover 1.451 mm2. A read takes two cycles, because the 512x64
clock-to-output is about 6.5 ns at the slow corner and leaves the capture
register nothing else to do in that cycle.

The frame
---------

Two OC-12c ports each take one cell per 707.8 ns (53 bytes at 599.04 Mb/s), which
is one departure each 41.8 core cycles for both together. A frame of 40 cycles
therefore leaves 4% in hand. Each frame is a fixed schedule, so no two units touch
one memory in the same cycle and an arrival always sees what the departure of the
same frame wrote.

========== =========================================================================
Cycles     Work
========== =========================================================================
0 to 4     TAT ageing in every fourth frame (VC state read in cycle 0, write in
           cycle 4, between the departure's accesses)
0 to 15    departure for the due port: slot reads, the due list head's link
           and state reads, descriptor, header, buffer link and payload reads,
           merge into the next slot, GCRA, buffer release, state write
           (dequeue), reinsert
16 to 29   arrival: state and descriptor read, allocation check, free-list pop,
           payload write to the six banks, queue append, first insertion
27 to 39   calendar spreading: up to three VCs move from a half-turn list to
           their due lists (the arrival is done with the calendar and the
           slot-list links by cycle 26)
30 to 39   SPI access. SPI also has a slot at cycle 15.
========== =========================================================================

The cell engine's own notes give the exact cycle of every access. The head of a
due list has its link and state words read with the slot's visit, before the
decision, so the payload read starts in the decision cycle and the cell is in the
egress FIFO three cycles after it.

The calendar
------------

Each port has a wheel of 256 slots and, beside it, 256 half-turn lists. Every
calendar word holds both: word 256p + s has the due list of slot s of port p
(valid, head, tail) and half-turn list s of port p (valid, head).

============ ================ ====================================================
Bits         Field            Meaning
============ ================ ====================================================
8:0          DUE_HEAD         first VC due in slot s
17:9         DUE_TAIL         last VC due in slot s
18           DUE_VALID        the due list is not empty
27:19        HALF_HEAD        first VC of half-turn list s
28           HALF_VALID       the half-turn list is not empty
31:29                         0
============ ================ ====================================================

The slot-list link word of a VC holds NEXT in bits 8:0 and, while the VC is on a
half-turn list, its slot within the half-turn (T mod 128) in bits 15:9. A due
list ends at its tail. A half-turn list is pushed at its head and its last VC
points at itself, so it needs no tail.

A due list only ever holds VCs that are due in the slot, so serving a slot takes
one visit: the head departs, and the rest of the list is appended to the next
slot's list in one step. A VC faster than the wheel (peak increment under 256
slots) joins its due list at the head and any other VC at the tail, so a CBR VC
at a quarter of the line rate is not held behind a run of late slow VCs. Late VCs
recover their delay within their own tolerance (CDVT, burst tolerance), which is
how we read requirement 1's recovery of accumulated skew: every departure still
conforms to its contract. The host must keep each port's contracted load under
its line rate, because on an oversubscribed port the fast VCs keep their slots
and the late slow ones wait. A VC whose target slot T lies beyond the next half-turn
waits instead on half-turn list (T div 128) mod 256. The list's number stands in
for the wrap count of requirement 1, which no VC carries as a field any more. While port p is in half-turn h (h = S_p div 128), the engine spreads
list h + 1 onto the due lists, in frames of its own, at up to three VCs a frame.
Each VC is therefore touched once when it is put on a half-turn list and once
when it is spread, however far ahead it waits.

The budget is ample. A half-turn is 128 of the port's slots. With both ports at
line rate that is about 267 frames, and 801 spreading steps against at most 512
VCs on both ports' lists together. A port sending every frame (the other idle)
gets 384 steps per half-turn, which covers 384 VCs due in one half-turn. Should a
list still hold VCs when its port reaches the half-turn, the port is not served
until the list is spread. Its slots are then simply sent later, so no departure
moves earlier than its contract allows.

Clocks
------

============ =========== ========== ===================================================
Clock        Source      Period     Notes
============ =========== ========== ===================================================
clk_core     clk_core    8.474 ns   engine, memories, registers, BIST (50 ns in shift)
clk_in       in_clk      10 ns      forwarded by the SAR, captured on the rising edge
clk_eg       eg_osc      10 ns      egress oscillator
clk_eg_fwd   eg_clk      10 ns      clk_eg inverted and delayed, generated on the port
clk_spi      spi_sclk    40 ns      runs only during a transfer
============ =========== ========== ===================================================

All clocks are asynchronous to each other. The crossings are the three cell FIFOs
(Johnson-coded cell pointers through two-flop synchronizers, data held while a
pointer crosses), a toggle handshake from SPI to the core, and two-flop
synchronizers for status and resets. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps. Timing closes at the slow corner (1.08 V, 125 C) with 5%
OCV, and hold at the fast corner too.

Ingress budget. The SAR's data is stable from 5.0 ns to 10.5 ns after its clock
edge at the pins. We capture on the next rising edge in registers beside the west
pads, on a short branch of clk_in, which leaves about 3.6 ns of setup slack after
the 0.82 ns input pad, 0.3 ns of setup and 0.3 ns of uncertainty. Hold (0.5 ns
minimum input delay) is made up by delay cells at the fast corner.

Egress budget. The framer needs 4.0 ns of setup and 1.0 ns of hold at its pins
against eg_clk. Data leaves on the rising edge of clk_eg, and eg_clk is clk_eg
inverted with a delay chain of about 2.5 ns at the slow corner, so the framer's
sampling edge falls near the middle of the data eye. The data and the clock both
drive 8 pF through 30 mA pads.

SPI budget. MISO is launched on the rising SCLK edge on which the host samples the
previous bit, which gives 40 ns minus 1.2 ns of uncertainty minus 15 ns of output
delay, 23.8 ns, for the clock-to-output and the pad.

Resets
------

rst_n asserts every domain's reset at once, and each domain leaves reset on its
own clock. The SPI logic is held in asynchronous reset while rst_n is low or
spi_cs_n is high, because SCLK runs only during a transfer. Soft resets in
CONTROL restart the ingress domain, the egress domain or the engine alone. Each
half of a cell FIFO resets only with its own domain, and a reset on the other side
reaches it as a flush request that it takes at a cell boundary.

Modes
-----

The func mode times traffic with all five clocks. The shift mode runs clk_core at 50 ns on every register through the test-mode
clock muxes, with test_mode high, and times scan shift and capture. The bist mode
has the functional clocks and times the BIST bus into the macros' BIST ports and
the compare, with the BIST enable held by case analysis.

Pads
----

The ring has 72 sg13g2_IOPad cells, each 80 um wide, with the bond pads outside.
The pads of a side are spread evenly along it, about 110 um apart on the west,
93 um on the east and 143 um on the north and south (run route-9).
The order is the old part's pinout, listed north to south on west and east and
west to east on north and south.

====== ==================================================================================
Side   Pads
====== ==================================================================================
west   in_clav, in_enb_n, in_soc, in_data[15:8], IOVDD, in_clk, IOVSS, in_data[7:0]
east   eg_clav[1], eg_clav[0], eg_enb_n[1], eg_enb_n[0], eg_soc, IOVDD, IOVSS,
       eg_data[15:8], IOVDD, eg_clk, IOVSS, eg_data[7:0]
north  VDD, VSS, spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq_n, rst_n, scan_en,
       test_mode, VDD, VSS
south  IOVDD, IOVSS, VDD, VSS, IOVDD, clk_core, eg_osc, IOVSS, VDD, VSS, IOVDD, IOVSS
====== ==================================================================================

The egress outputs and eg_clk use 30 mA pads for the board's 8 pF. That load is
above the pads' Liberty limit of 2.63 pF but inside their tables.

Floorplan
---------

The outline is set from the frozen RTL as the floorplan holds it, after scan
replacement and before any buffer. The twelve macros take 1,450,878 um2 and the
31,736 standard cells 692,466 um2, so 2,143,343 um2 in all (the flow inserts no
tap cells in this kit). At 52% starting utilization the core needs
2,143,343 / 0.52 = 4,121,813 um2. With the core 1.388 times as tall as it is
wide, long on the west and east, this gives 1,723 x 2,392 um. On the grid of
0.48 um sites and 3.78 um rows, counted from the die origin, that is 3,589 sites
by 633 rows, a core of 1,722.72 x 2,392.74 um (4,122,021 um2, 52.0%) from
(350.40, 351.54). Each side of the ring takes about 350 um: 70 um of seal ring,
70 um of bond pad, 180 um of pad and 30 um for the core ring. The die is
therefore 2,423 x 3,094 um, or 7,496,762 um2, within the 7.5 mm2 die-area goal.
The rebuilt calendar added 5,716 um2 after the freeze, so route-4 started at
52.1%.
The east side's 26 pads need 2,080 um of its 2,454 um.

Coordinates are in um from the core's lower left corner. Each macro sits on the
0.48 um site grid inside the last full row. The macros' pins lie on one long edge,
so they stand in pairs whose pin edges face a shared channel of 150 um that holds
both capture registers and both BIST collars. The floorplan generator finds every
place from the core's size and the macros' sizes. The payload column is centred
and stands on the south strip, pairs and the link row stand 10 um apart, and the
north row is flush with the last row, so the engine channel takes the height
that is left.

============================================ ===============================================
Block                                        Place
============================================ ===============================================
payload banks 0 to 5                         a column at x 468.96 to 1,253.44, three facing
                                             pairs from y 110 to 1,728.04
calendar, slot-list links, buffer links      a row at y 1,738.04, pins up
VC state, VC descriptor                      the north row at y 2,201.40, pins down, flush
                                             with the west and east core edges
engine, scheduler, registers, SPI, BIST      the 272 um channel between the northern rows
header                                       the east band at mid height, on end (R270,
                                             pins west) with a 30 um lane to the edge
ingress port and FIFO, arrival staging       the west band, x 0 to 469
egress assembly, egress FIFOs, egress port   the east band, x 1,253 to 1,723
clock roots, reset synchronizers, test muxes the south strip, y 0 to 110
============================================ ===============================================

Every capture register is placed at the free site nearest its A_DOUT pin, in the
rows in front of the pin, before global placement. It is fixed there, and its
read data net is kept from the resizer, because nothing may be added between a
macro's read data and its capture register. A register must stand within 146 um
of its pin: a routed net of twice that length on Metal3 (0.21 fF/um) plus the
register's D pin (2.6 fF) stays within the pin's 64 fF. The header is turned
R270 so that its pins face west. Turned R90, they would face the lane, where no
register can stand.

Data moves west to east through the payload column, and the engine sits with its
five control memories at the north end. The longest single-cycle path runs from a
payload capture register to an egress FIFO, about 2.3 mm.

Placement density
-----------------

The standard cells take 43% of the rows at placement and 53% once routed
(route-4), so the placer's target density, which caps each bin, could be set
anywhere from 0.45 up. At 0.62 the placer filled the middle of the core and
left the outer 250 um of the west and east bands almost empty, and the tree,
hold and repair cells then took the channels between the payload macros and
their flanks to 85 to 100% of their rows, where the ECO's new cells found no
site (route-4). The flow therefore places at 0.55 (route-6). The ingress FIFO
does not keep to the west band of the table above: in route-4, 2,073 to 2,286
of its 3,459 cells stood in the channels between the payload macros, next to
the A_DIN pins that its read side drives. A trial at 0.48, together with an RTL
change, routed with worse setup and hold (route-7).

Power grid
----------

The core supply pads, four VDD and four VSS, sit on each of the north and south
edges and feed the pad ring's own supply rails, which run round all four sides.
A ring on TopMetal1 and TopMetal2 surrounds the core. In this kit TopMetal1 runs
vertically, so the ring's east and west segments are on TopMetal1 and its north
and south segments on TopMetal2, 10 um wide. The TopMetal2 segments stand 5 um
apart, as the kit's recommended rule TM2.bR asks beside lines wider than 5 um
over a run of more than 50 um; the ring then takes 29 of the 30 um between the
core and the pads. The ring takes its current from the pad ring's rails over
TopMetal2 straps on the east and west sides, which the grid generator draws
from the pads' TopMetal1 rails to the ring's TopMetal1 segments. On the north
and south sides the straps that it draws stop 2 um short of the ring and carry
nothing (runs/route-10.rst, Supply feed). TopMetal1 straps run the full height
between the north and south ring segments, TopMetal2 straps cross them and end
on the east and west ring segments, Metal5 straps over each macro reach its
Metal4 supply pins, and the standard cell rails are on Metal1. Signals use
Metal1 to Metal5.

The grid is sized for 3% static drop per rail, 36 mV at 1.2 V, at about 110 mA
per rail, which is the functional estimate with all twelve macros in BIST on top.
The sizing assumed current entering on the north and south edges, which the
grid as drawn does not do, so its figure is an estimate of another feed: a
strap fed at both ends with an even load drops I R L / 8 W, so 23 TopMetal1
straps of 5 um at a 75.6 um pitch (W = 115 um) drop 0.11 A x 0.021 ohm/sq x
2,393 um / (8 x 115 um) = 6.0 mV. TopMetal2 straps of the same size cross them,
and twelve 2 um Metal5 straps over each macro carry up to 48 mA against a BIST
draw of under 10 mA. Sign-off analyses the functional workload on the routed
database, and ``make reports`` estimates the drop and the supply current density
with all twelve macros in BIST on the same grid (release notes, The BIST
estimate). The figures of each run are in runs/.

Clock tree
----------

clk_core enters at the south centre. Each macro's clock pin and its capture
register sit on one balanced leaf group, because the read path is the tightest
path of the design. The ingress capture registers have their own short branch of
clk_in beside the west pads.

In shift mode clk_core clocks every register, and scan_en reaches them all,
so sign-off holds every register's clock to within 1.5 ns of the mean. Two
steps of the tree stage keep that spread: a buffer of a gated tree that the
tree builder hung on a branch over 200 um away moves to a nearer buffer at
the same depth under the same clock gate, and a leaf buffer whose registers
lead the mean by over 1.2 ns at slow takes delay cells at its input. The
egress port's prefetch registers hang on a leaf of their own, about 0.5 ns
behind the rest of clk_eg at slow, since the word select into them spans the
egress FIFOs (fix stage, edit 8).

Scan and BIST
-------------

Full scan has six chains of equal length within 10%, with scan_in k on in_data[k]
and scan_out k on eg_data[k]. Clock gates are sg13g2_slgcp_1 cells with scan_en on
their test input. Lockup latches join chain segments on different clock branches,
and no chain ends on a synchronizer's first stage.

BIST runs March C- (10 operations per word, 5,120 cycles) on all twelve macros at
once. Each collar drives its macro's BIST pins from a registered 13-bit broadcast
bus and compares the capture register, so only that bus crosses the die.

Size
----

================================================ ==================
Part                                             Estimate (cells)
================================================ ==================
ingress FIFO, 3 cells                            3,000
egress FIFOs, 2 x 3 cells                        6,000
ingress port, arrival staging                    1,800
cell engine, scheduler, egress assembly          7,000
capture registers                                700
egress port                                      700
SPI, registers, counters                         2,500
BIST controller and 12 collars                   3,500
clock, reset, test                               400
total before buffers                             about 25,600
================================================ ==================

The requirements' 31,000 cells is an estimate, and the FIFO depth (FIFO_CELLS, 2
to 4, 3 planned) moves it most. Throughput holds from a depth of 2. The first
synthesis at a depth of 3 gave 23,086 cells, pads, macros and buffers included,
so the depth is 4, the bound that comes nearest the estimate. The design then synthesizes to 24,173
cells without buffers (26,030 with them, signoff run signoff-1), so the planned
size is about 24,000 cells and not 31,000. The clock gates in the FIFOs (one per
16-bit word of a cell slot) are the main reason: they replace an enable mux on
every storage flop.

Reference documents
-------------------

The per-stream buffer allocation and header table follow "Streamer: Smoothed
Video Transmission over ATM", sections 3.2.2 (ID Processor) and 3.2.3 (Buffer
Processor). The idle-cell fill and the time-slot scheduler follow "Design and
Implementation of ARM based Network SoC Processor", section 3.
