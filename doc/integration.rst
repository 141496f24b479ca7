Integration notes
=================

Zamora-TM drops into the socket of the part that it replaces. The pinout, the
supply pins and the board's clocks are unchanged, so these notes cover what the
line card's hardware and software need to know. The pads and their places are
listed in the Zamora-TM pinout, and the tester's procedures in the Zamora-TM
production test notes.

Clocks and supplies
-------------------

The core supply is 1.2 V on the eight VDD and VSS pads of the north and south
sides, and the I/O supply is 3.3 V on the twelve IOVDD and IOVSS pads. All four
clocks are independent of each other.

=========== =========== ======== ======================================================
Pin         Clock       Rate     Source
=========== =========== ======== ======================================================
clk_core    clk_core    118 MHz  its own oscillator (20 MHz in scan shift)
in_clk      clk_in      100 MHz  forwarded by the SAR with the ingress data
eg_osc      clk_eg      100 MHz  the egress oscillator
spi_sclk    clk_spi     25 MHz   the host, at most 25 MHz and only during a transfer
eg_clk      clk_eg_fwd  100 MHz  output, clk_eg inverted and delayed, to the framers
=========== =========== ======== ======================================================

Timing sets aside 3% of each period for clock jitter on setup (0.255 ns on
clk_core, 0.3 ns on in_clk and eg_osc, 1.2 ns on spi_sclk) and 50 ps on hold,
so a board clock must stay within that.

Board timing
------------

Every budget is taken at the pins, against the rising edge of the clock named.
Outputs are timed into the loads in the last column.

===================================== ========== =============================================== ======
Pins                                  Clock      Budget                                          Load
===================================== ========== =============================================== ======
in_data[15:0], in_soc, in_enb_n       in_clk     change 0.5 to 5.0 ns after the edge, sampled
                                                 on the next one
in_clav                               in_clk     4.0 ns setup and 1.0 ns hold at the SAR         7 pF
eg_data[15:0], eg_soc, eg_enb_n[1:0]  eg_clk     4.0 ns setup and 1.0 ns hold at the framer      8 pF
eg_clk                                           the framers' sampling clock                     8 pF
spi_mosi, spi_cs_n                    spi_sclk   change 0 to 15 ns after the edge
spi_miso                              spi_sclk   valid 15 ns before the next edge                7 pF
irq_n                                            asynchronous, one core cycle after IRQ_STATUS   7 pF
rst_n, eg_clav[1:0]                              asynchronous
===================================== ========== =============================================== ======

in_clav leaves a register on a clock mux of its own beside the in_clk pad,
ahead of the in_clk tree, since its pad alone takes 4.01 ns into 7 pF at the
slow corner. In route-11 in_clav is valid 5.43 ns after the in_clk edge
at the slow corner, 0.27 ns inside the 4.0 ns setup budget with the 0.3 ns
uncertainty, and changes no sooner than 1.66 ns after the edge at the fast
corner, clear of the 1.0 ns hold (sign-off at both corners). Data on the egress
bus leaves on the rising edge of clk_eg, and eg_clk is that clock inverted
with a delay chain, so the framers sample near the middle of the data eye.

In route-9 ECO3 the egress outputs meet the framers' setup with at least
2.03 ns to spare at the slow corner and 1.33 ns at the fast corner, and their
hold with 0.40 ns and 2.14 ns. The ingress inputs meet setup with 1.89 ns and
hold with 0.27 ns (slow) and 0.36 ns (fast), and the SPI pins have more than
13 ns of setup and 0.4 ns of hold everywhere. These margins come from one
openroad session a corner on sign-off's extraction of route-9 ECO3, and the
timing reports of ``make reports`` give every port's path.

eg_clav[k] goes through a two-flop synchronizer on clk_eg. A framer that cannot
take another cell after the one in transfer must lower eg_clav[k] at least 4
eg_clk cycles before that cell's last word. spi_cs_n must stay high for at
least 80 ns between transfers.

Reset
-----

rst_n is asynchronous. It resets every domain at once, and each domain leaves
reset on its own clock within three of its cycles after rst_n rises, so each
clock must run for its domain to come out of reset. The SPI logic is held in
reset while rst_n is low or spi_cs_n is high, which lets the host start a
transfer at any time after rst_n rises.

While the chip is in reset, in_clav is low, both eg_enb_n are high with
eg_data and eg_soc at 0, irq_n is high and spi_miso is low. After rst_n the
engine initializes its memories in 512 core cycles and sets
STATUS.ENGINE_READY 513 cycles after the release. in_clav stays low until
CONTROL.TRAFFIC_ENABLE is set.

The three soft resets in CONTROL (INGRESS_RESET, EGRESS_RESET, ENGINE_RESET)
restart one domain each for as long as the bit is 1. ENGINE_RESET loses every
queued cell and keeps the descriptors and headers. The interface specification
(section Resets and initialization) gives what each one does to a cell in
transfer.

Bring-up
--------

A typical start is:

1. Hold rst_n low with clk_core, in_clk and eg_osc running, then release it.
2. Read ID and expect 0x5A4D0100.
3. Poll STATUS until ENGINE_READY is 1.
4. Write INGRESS_BASE with the VPI and the upper VCI bits that the SAR uses.
5. Write each VC's header (0x2000 + n), then its descriptor, low word
   (0x1000 + 2n) before high word (0x1001 + 2n).
6. Set IRQ_ENABLE for the events that the software handles.
7. Set CONTROL.TRAFFIC_ENABLE.

As an example, a CBR VC 37 on port 1 at 10 Mb/s needs an increment of
599.04 / 10 = 59.9 slots, which is 958 units (e = 0, m = 958, word 0x03BE). With a
CDVT of 4 slots and an allocation of 32 cells, its descriptor is 0x20000025 in the
high word (class 1, port 1, CDVT 4, allocation 32) and 0x000003BE in the low word.
Use a VBR entry for a contract with a sustained rate and a burst tolerance, and a
UBR entry for best-effort traffic. A descriptor that changes the class or the port
of a VC must wait until the VC holds no cells, which COUNT in its VC state shows.

Memory BIST can be run from the line card's software as on the tester, with
traffic stopped. It clears every table, so the software must configure them
again afterwards.

Hand-off views
--------------

``make gds views`` builds every view from the checkout, and ``make views``
writes them from the same finished database (``6_final.odb`` of the final
variant) that ``make signoff`` judges. They land in ``build/flow/views/``.

====================== =================================================================
File                   Content
====================== =================================================================
zamora_chip.gds        the chip with seal ring and metal fill
zamora_chip.lef        the chip's abstract, pads and outline
zamora_chip_slow.lib   timing model at 1.08 V and 125 C, each corner written in a session
zamora_chip_typ.lib    of its own
zamora_chip_fast.lib
zamora_chip.v          the final netlist with scan and the clock tree
zamora_chip.spef       extracted parasitics, nominal
zamora_chip_func.sdc   constraints of the functional, scan shift and BIST modes
zamora_chip_shift.sdc
zamora_chip_bist.sdc
====================== =================================================================

The SPEF is the nominal extraction. Sign-off times the slow and the fast
corner with its capacitance scaled by about 12% up and down.

``make reports`` writes the timing reports of every mode at the slow and fast
corners and the IR reports under ``build/reports/``. It reads the sign-off
run's parasitics and power table, so it follows ``make signoff``.
