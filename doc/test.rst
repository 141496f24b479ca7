Zamora-TM production test
=========================

Zamora-TM is tested in two ways. Memory BIST runs March C- on all twelve SRAM
macros at once at the core clock, and it is started and read over SPI. Full
scan covers the standard-cell logic in six chains that enter on in_data[5:0]
and leave on eg_data[5:0].

Memory BIST
-----------

BIST runs on the functional clocks with test_mode and scan_en low. The
tester drives clk_core at 118 MHz and talks to the chip as an SPI host (mode 0,
up to 25 MHz). The testbench runs the procedure with in_clk and eg_osc
running at 100 MHz as well, and the tester should run them too, since no run
has been made with those clocks stopped.

An SPI write is 48 SCLK edges: a 0, the 15-bit address and the 32 data bits,
most significant bit first. A read sends a 1 and the address, then 8 edges of
turnaround, and the 32 data bits come back on spi_miso on the following 32
edges. As an example, the write of 0x00000008 to CONTROL is the 48-bit word
0x0001_0000_0008, and a read of STATUS starts with the 16 bits 0x8002.

========= =================================== =============== =======================
Step      Access                              Value           Expected
========= =================================== =============== =======================
1         pulse rst_n low
2         read ID (0x0000)                                    0x5A4D0100
3         read STATUS (0x0002) until bit 0                    bit 0 set
          (ENGINE_READY) is set
4         write IRQ_ENABLE (0x0004)           0x00000040      irq_n will follow
                                                              BIST_DONE
5         write CONTROL (0x0001)              0x00000008      engine in reset,
                                                              traffic off
6         write BIST_CONTROL (0x0006)         0x00000001
7         read STATUS (0x0002)                                bit 2 (BIST_BUSY) set,
                                                              bits 0 and 3 clear
8         wait for irq_n low, or read STATUS                  bit 3 (BIST_DONE) set
          until bit 3 is set
9         read STATUS, BIST_FAIL (0x0007)                     see below
          and BIST_CYCLES (0x0008)
10        write IRQ_STATUS (0x0003)           0x00000040      irq_n high again
11        write CONTROL (0x0001)              0x00000000      the memories are
                                                              initialized again
========= =================================== =============== =======================

BIST_CONTROL is refused (IRQ_STATUS bit 7, BIST_REFUSED) unless CONTROL holds
ENGINE_RESET with TRAFFIC_ENABLE clear, and while BIST runs. A table read
during BIST returns 0xFFFFFFFF and sets MEMORY_BUSY. After step 11 the
memories are initialized again (512 core cycles) before ENGINE_READY is set,
and the descriptors and headers read as cleared, because BIST has overwritten
every word.

BIST takes 5,126 core cycles from the start to BIST_DONE (43.4 us at
118 MHz). They are the 5,120 operations of March C-, 10 on each of the 512
addresses at one a cycle, and six cycles to start and drain the compare
pipeline.
BIST_CYCLES reads that count, and the testbench read 5,126 in run route-9 ECO3.
The count does not depend on the result, so a tester may simply wait 50 us
after step 6.

=============== =============================== =================================
Register        Good part                       Failing part
=============== =============================== =================================
STATUS[5:0]     0x18 (BIST_DONE, BIST_PASS)     0x08 (BIST_DONE alone)
BIST_FAIL       0x000                           one bit set for each failing macro
BIST_CYCLES     5,126                           5,126
=============== =============================== =================================

A macro fails when any bit of any word that BIST reads back differs from the
pattern that March C- wrote. Its collar compares the macro's capture register,
which is the one that the functional read uses, so a fault in that register or
its clock gate reads as a failing macro too. The bit stays set until BIST is
started again.

=== ================ ============================================== =======
Bit Memory           Macro instance                                 Macro
=== ================ ============================================== =======
0   payload bank 0   u_core.u_engine.u_payload_0.g_512x64.u_macro   512x64
1   payload bank 1   u_core.u_engine.u_payload_1.g_512x64.u_macro   512x64
2   payload bank 2   u_core.u_engine.u_payload_2.g_512x64.u_macro   512x64
3   payload bank 3   u_core.u_engine.u_payload_3.g_512x64.u_macro   512x64
4   payload bank 4   u_core.u_engine.u_payload_4.g_512x64.u_macro   512x64
5   payload bank 5   u_core.u_engine.u_payload_5.g_512x64.u_macro   512x64
6   VC state         u_core.u_engine.u_state.g_512x64.u_macro       512x64
7   VC descriptor    u_core.u_engine.u_descriptor.g_512x64.u_macro  512x64
8   calendar         u_core.u_engine.u_calendar.g_512x32.u_macro    512x32
9   header           u_core.u_engine.u_header.g_512x32.u_macro      512x32
10  slot-list links  u_core.u_engine.u_slot_link.g_512x16.u_macro   512x16
11  buffer links     u_core.u_engine.u_buffer_link.g_512x16.u_macro 512x16
=== ================ ============================================== =======

Only the passing readings have been seen in simulation. The kit's macro models
take no fault from the pins, so no run has made a macro fail, and the failing
column follows from the RTL.

Scan
----

Every register is on one of six chains, and test_mode puts every clock domain
on clk_core and every asynchronous reset on rst_n. The chains are stitched by
the flow after synthesis, so their lengths come with each netlist. The
lengths below are route-11's, as route-10's (the flow's scan report at global
placement, with fifo_word[1] moved from chain 0 to the head of chain 1 by the
fix stage, which writes the report again), and the scan shift simulation of ``make own-checks`` takes its final netlist
through all six chains.

===== ============ ============= ======
Chain Scan in      Scan out      Length
===== ============ ============= ======
0     in_data[0]   eg_data[0]    1,298
1     in_data[1]   eg_data[1]    1,301
2     in_data[2]   eg_data[2]    1,300
3     in_data[3]   eg_data[3]    1,299
4     in_data[4]   eg_data[4]    1,300
5     in_data[5]   eg_data[5]    1,300
===== ============ ============= ======

Three lockup latches join chain segments on different clock branches. They
are transparent while clk_core is low and add no shift cycle. A load therefore
takes 1,301 shift cycles (65.05 us at 20 MHz), chain 0 takes three leading
filler bits, chain 3 two and chains 2, 4 and 5 one.

================= ============ ============ =============================
Pin               Shift        Capture      Note
================= ============ ============ =============================
test_mode         1            1            high for the whole test
scan_en           1            0            low for one clk_core cycle
rst_n             1            1            pulse low once before the first
                                            load
clk_core          20 MHz       one pulse    50 ns period, rising edge active
in_clk, eg_osc,   0            0
spi_sclk
in_data[5:0]      scan data    pattern
other inputs      pattern      pattern
================= ============ ============ =============================

The shift-mode constraints fix the tester's timing at 20 MHz. Inputs,
scan_en among them, change 10 ns after each rising edge of clk_core at the
pins and hold until 10 ns after the next one. Outputs are valid from 10 ns
before the next rising edge until that edge, so the tester strobes 40 to 50 ns
after the edge that launched the value (45 ns is the middle). The first bit
that leaves a chain is on its scan out before the first shift edge of the
unload. eg_clk carries clk_core in test mode and is not strobed.

A capture cycle is one rising edge of clk_core with scan_en low. scan_en must
reach every flop within 40 ns of its change at the pin. The scan flops' data
inputs are timed at the 50 ns period in the shift mode too, because their
checks do not depend on the scan select, so the shift-mode reports cover
capture.

Shift and capture timing
------------------------

Release 1.3 (run route-9 ECO3) meets setup and hold in the shift mode at
every corner. Setup has 10.220 ns to spare at the slow corner and 17.557 ns
at the fast corner, and hold 0.064 ns and 0.044 ns, so no bit needs a mask
for timing. Port skew in the shift mode is over its 1.5 ns at the slow
corner (1.852 ns, an egress FIFO register at a chain's end), which affects
the scan ports' budgets on the tester and not the shift itself.

The macros are not on the chains, so a load does not set what they put out. A
bit that a capture cycle takes from a macro's read data must therefore be
masked in the unload that follows.

No ATPG patterns come with this release, and the fault coverage of the chains
has not been measured.
