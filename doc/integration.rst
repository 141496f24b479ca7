Integration notes
=================

Zamora-TM drops into the socket of the part that it replaces. The pinout, the
supply pins and the board's clocks are unchanged, so these notes cover what the
line card's software and the test floor need to know.

Hand-off views
--------------

``make gds views`` builds every view from the checkout. They land under
``build/handoff/``.

=============== ==================================================================
View            Content
=============== ==================================================================
GDS             the chip with seal ring and metal fill
LEF             the chip's abstract, pads and outline
Liberty         one file per corner (slow, typical, fast), written one corner a
                session
netlist         the final Verilog netlist with scan and the clock tree
SPEF            extracted parasitics, one file per corner
SDC             the three mode files (func, shift, bist)
=============== ==================================================================

Board clocks and supplies
-------------------------

The core supply is 1.2 V on the eight VDD/VSS pads of the north and south sides,
and the I/O supply is 3.3 V on the twelve IOVDD/IOVSS pads. clk_core is 118 MHz
from its own oscillator, eg_osc is the 100 MHz egress oscillator, and in_clk is
the SAR's forwarded 100 MHz clock. All three are independent. eg_clk drives the
framers' transmit clock with the data, and the board's 8 pF per pin is the load
that timing closes with.

in_clav, irq_n and spi_miso are closed into 7 pF. in_clav leaves a register on
the in_clk tree, and its pad alone takes 3.9 ns into that load at the slow
corner, so in_clav is valid at most 9.0 ns and at least 1.0 ns after a rising
in_clk edge at the pins. The SAR then has 1.0 ns for the trace and its own setup
before it samples in_clav on the next edge.

Bring-up
--------

After rst_n rises, the chip initializes its memories in 512 core cycles and then
sets STATUS.ENGINE_READY. A typical start is:

1. Read ID and expect 0x5A4D0100.
2. Poll STATUS until ENGINE_READY is 1.
3. Write INGRESS_BASE with the VPI and the upper VCI bits that the SAR uses.
4. Write each VC's header (0x2000 + n), then its descriptor, low word
   (0x1000 + 2n) before high word (0x1001 + 2n).
5. Set IRQ_ENABLE for the events that the software handles.
6. Set CONTROL.TRAFFIC_ENABLE.

As an example, a CBR VC 37 on port 1 at 10 Mb/s needs an increment of
599.04 / 10 = 59.9 slots, which is 958 units (e = 0, m = 958, word 0x03BE). With a
CDVT of 4 slots and an allocation of 32 cells, its descriptor is 0x20000025 in the
high word (class 1, port 1, CDVT 4, allocation 32) and 0x000003BE in the low word.
Use a VBR entry for a contract with a sustained rate and a burst tolerance, and a
UBR entry for best-effort traffic. A descriptor that changes the class or the port
of a VC must wait until the VC holds no cells, which COUNT in its VC state shows.

Memory BIST on the tester
-------------------------

BIST is started over SPI, so the tester needs only the SPI pins, clk_core and
rst_n:

1. Pulse rst_n low, run clk_core at 118 MHz, and wait for ENGINE_READY.
2. Write CONTROL = 0x8 (ENGINE_RESET, traffic off).
3. Write BIST_CONTROL = 0x1.
4. Poll STATUS until BIST_DONE is 1. BIST_PASS is then 1 for a good part, and
   BIST_FAIL names any failing macro.
5. Write CONTROL = 0x0. The tables are cleared, so software must configure them
   again.

Scan on the tester
------------------

Hold test_mode high for the whole test. Every register is then clocked from
clk_core and every asynchronous reset follows rst_n. Shift with scan_en high at
up to 20 MHz, in on in_data[5:0] and out on eg_data[5:0], and capture with
scan_en low. The timing assumes that the tester changes its inputs 10 ns after
each rising edge of clk_core and strobes the outputs at least 10 ns before the
next one. The chain lengths and the order of the registers in each chain come
with each netlist (``build/flow/reports/.../scan_chains.txt``).
