Zamora-TM pinout
================

Zamora-TM sits in the 72-pin package of the part that it replaces, and every
signal keeps that part's place. The ring has 72 cells of the kit's
sg13g2_IOPad family, each with a 70 um bond pad outside it. Eight pads supply
the core (VDD and VSS, 1.2 V), only on the north and south sides, and twelve
supply the I/O ring (IOVDD and IOVSS, 3.3 V). The die is 2,423 by 3,094 um,
long from south to north.

Each side is numbered as the package drawing lists it, west and east from
north to south and north and south from west to east. The bond pad column
gives each bond pad's centre in um from the die's lower left corner, and the
drive is the output cell's rating. The table and the die size above are
written by flow/scripts/pinout.tcl from the floorplan database of run route-9,
since the pads do not move after the floorplan.

===== ===== =========== =================== ====== == ============= ==========================================
Side  Order Pin         Pad cell            Dir    mA Bond pad (um) Function
===== ===== =========== =================== ====== == ============= ==========================================
west  1     in_clav     sg13g2_IOPadOut16mA out    16 105, 2700     room for one whole cell
west  2     in_enb_n    sg13g2_IOPadIn      in        105, 2590     SAR write enable, active low
west  3     in_soc      sg13g2_IOPadIn      in        105, 2480     start of cell
west  4     in_data[15] sg13g2_IOPadIn      in        105, 2370     ingress data bit 15
west  5     in_data[14] sg13g2_IOPadIn      in        105, 2260     ingress data bit 14
west  6     in_data[13] sg13g2_IOPadIn      in        105, 2150     ingress data bit 13
west  7     in_data[12] sg13g2_IOPadIn      in        105, 2040     ingress data bit 12
west  8     in_data[11] sg13g2_IOPadIn      in        105, 1930     ingress data bit 11
west  9     in_data[10] sg13g2_IOPadIn      in        105, 1820     ingress data bit 10
west  10    in_data[9]  sg13g2_IOPadIn      in        105, 1710     ingress data bit 9
west  11    in_data[8]  sg13g2_IOPadIn      in        105, 1600     ingress data bit 8
west  12    IOVDD       sg13g2_IOPadIOVdd   supply    105, 1490     I/O supply IOVDD, 3.3 V
west  13    in_clk      sg13g2_IOPadIn      in        105, 1380     ingress clock from the SAR, 100 MHz
west  14    IOVSS       sg13g2_IOPadIOVss   supply    105, 1270     I/O ground IOVSS
west  15    in_data[7]  sg13g2_IOPadIn      in        105, 1160     ingress data bit 7
west  16    in_data[6]  sg13g2_IOPadIn      in        105, 1050     ingress data bit 6
west  17    in_data[5]  sg13g2_IOPadIn      in        105, 940      ingress data bit 5, scan in 5
west  18    in_data[4]  sg13g2_IOPadIn      in        105, 830      ingress data bit 4, scan in 4
west  19    in_data[3]  sg13g2_IOPadIn      in        105, 720      ingress data bit 3, scan in 3
west  20    in_data[2]  sg13g2_IOPadIn      in        105, 610      ingress data bit 2, scan in 2
west  21    in_data[1]  sg13g2_IOPadIn      in        105, 500      ingress data bit 1, scan in 1
west  22    in_data[0]  sg13g2_IOPadIn      in        105, 390      ingress data bit 0, scan in 0
north 1     VDD         sg13g2_IOPadVdd     supply    423, 2989     core supply VDD, 1.2 V
north 2     VSS         sg13g2_IOPadVss     supply    566, 2989     core ground VSS
north 3     spi_sclk    sg13g2_IOPadIn      in        709, 2989     SPI clock, up to 25 MHz
north 4     spi_cs_n    sg13g2_IOPadIn      in        852, 2989     SPI chip select, active low
north 5     spi_mosi    sg13g2_IOPadIn      in        995, 2989     SPI data in
north 6     spi_miso    sg13g2_IOPadOut4mA  out    4  1138, 2989    SPI data out
north 7     irq_n       sg13g2_IOPadOut4mA  out    4  1281, 2989    interrupt, active low
north 8     rst_n       sg13g2_IOPadIn      in        1424, 2989    chip reset, active low
north 9     scan_en     sg13g2_IOPadIn      in        1567, 2989    scan enable, low in operation
north 10    test_mode   sg13g2_IOPadIn      in        1710, 2989    test mode, low in operation
north 11    VDD         sg13g2_IOPadVdd     supply    1853, 2989    core supply VDD, 1.2 V
north 12    VSS         sg13g2_IOPadVss     supply    1996, 2989    core ground VSS
east  1     eg_clav[1]  sg13g2_IOPadIn      in        2318, 2698    framer 1 can take a cell
east  2     eg_clav[0]  sg13g2_IOPadIn      in        2318, 2605    framer 0 can take a cell
east  3     eg_enb_n[1] sg13g2_IOPadOut30mA out    30 2318, 2512    word to framer 1, active low
east  4     eg_enb_n[0] sg13g2_IOPadOut30mA out    30 2318, 2419    word to framer 0, active low
east  5     eg_soc      sg13g2_IOPadOut30mA out    30 2318, 2326    start of cell
east  6     IOVDD       sg13g2_IOPadIOVdd   supply    2318, 2233    I/O supply IOVDD, 3.3 V
east  7     IOVSS       sg13g2_IOPadIOVss   supply    2318, 2140    I/O ground IOVSS
east  8     eg_data[15] sg13g2_IOPadOut30mA out    30 2318, 2047    egress data bit 15
east  9     eg_data[14] sg13g2_IOPadOut30mA out    30 2318, 1954    egress data bit 14
east  10    eg_data[13] sg13g2_IOPadOut30mA out    30 2318, 1861    egress data bit 13
east  11    eg_data[12] sg13g2_IOPadOut30mA out    30 2318, 1768    egress data bit 12
east  12    eg_data[11] sg13g2_IOPadOut30mA out    30 2318, 1675    egress data bit 11
east  13    eg_data[10] sg13g2_IOPadOut30mA out    30 2318, 1582    egress data bit 10
east  14    eg_data[9]  sg13g2_IOPadOut30mA out    30 2318, 1489    egress data bit 9
east  15    eg_data[8]  sg13g2_IOPadOut30mA out    30 2318, 1396    egress data bit 8
east  16    IOVDD       sg13g2_IOPadIOVdd   supply    2318, 1303    I/O supply IOVDD, 3.3 V
east  17    eg_clk      sg13g2_IOPadOut30mA out    30 2318, 1210    forwarded egress clock to the framers
east  18    IOVSS       sg13g2_IOPadIOVss   supply    2318, 1117    I/O ground IOVSS
east  19    eg_data[7]  sg13g2_IOPadOut30mA out    30 2318, 1024    egress data bit 7
east  20    eg_data[6]  sg13g2_IOPadOut30mA out    30 2318, 931     egress data bit 6
east  21    eg_data[5]  sg13g2_IOPadOut30mA out    30 2318, 838     egress data bit 5, scan out 5
east  22    eg_data[4]  sg13g2_IOPadOut30mA out    30 2318, 745     egress data bit 4, scan out 4
east  23    eg_data[3]  sg13g2_IOPadOut30mA out    30 2318, 652     egress data bit 3, scan out 3
east  24    eg_data[2]  sg13g2_IOPadOut30mA out    30 2318, 559     egress data bit 2, scan out 2
east  25    eg_data[1]  sg13g2_IOPadOut30mA out    30 2318, 466     egress data bit 1, scan out 1
east  26    eg_data[0]  sg13g2_IOPadOut30mA out    30 2318, 373     egress data bit 0, scan out 0
south 1     IOVDD       sg13g2_IOPadIOVdd   supply    423, 105      I/O supply IOVDD, 3.3 V
south 2     IOVSS       sg13g2_IOPadIOVss   supply    566, 105      I/O ground IOVSS
south 3     VDD         sg13g2_IOPadVdd     supply    709, 105      core supply VDD, 1.2 V
south 4     VSS         sg13g2_IOPadVss     supply    852, 105      core ground VSS
south 5     IOVDD       sg13g2_IOPadIOVdd   supply    995, 105      I/O supply IOVDD, 3.3 V
south 6     clk_core    sg13g2_IOPadIn      in        1138, 105     core clock, 118 MHz (20 MHz in scan shift)
south 7     eg_osc      sg13g2_IOPadIn      in        1281, 105     egress oscillator, 100 MHz
south 8     IOVSS       sg13g2_IOPadIOVss   supply    1424, 105     I/O ground IOVSS
south 9     VDD         sg13g2_IOPadVdd     supply    1567, 105     core supply VDD, 1.2 V
south 10    VSS         sg13g2_IOPadVss     supply    1710, 105     core ground VSS
south 11    IOVDD       sg13g2_IOPadIOVdd   supply    1853, 105     I/O supply IOVDD, 3.3 V
south 12    IOVSS       sg13g2_IOPadIOVss   supply    1996, 105     I/O ground IOVSS
===== ===== =========== =================== ====== == ============= ==========================================

Outputs
-------

The egress bus, its enables and eg_clk drive their 8 pF through 30 mA cells,
and in_clav drives the SAR's 7 pF through a 16 mA cell. The kit's Liberty
tables give the 30 mA cell no faster edge into 7 pF (3.88 ns rising and
3.65 ns falling at the slow corner with 0.3 ns of slew at its input, against
3.85 and 3.58 ns for the 16 mA cell), and it switches more current. What sets
the pad's delay is the slew at its input (the 30 mA cell takes 4.49 ns rising
with 1.5 ns), which the flow's repair keeps low. spi_miso and irq_n use 4 mA
cells. Timing is checked with 7 pF on in_clav, spi_miso and irq_n. These loads
lie above the output cells' Liberty limits but inside their tables.

in_clav's pad takes 4.0 ns into 7 pF at the slow corner, so its register
cannot wait for clk_in's tree, which reaches the ingress registers about
3.1 ns after the in_clk pin. The register stands beside the in_clk pad on a
clock mux of its own, the same cell with the same inputs as clk_in's test mux
(eco_fix_in_clav_mux, added by the fix stage, flow/scripts/eco_fix.tcl), and
its buffer drives the in_clav pad alone. The core clock and test_mode reach
the new mux through a buffer each beside the test mux. clav_sampled and the
register's next scan stage read it through four delay cells. In test mode
both muxes select the core clock. Sign-off lists the register as clocked apart from the tree for
pin timing ([[timing.offset]] in the sign-off configuration).

Test pins
---------

test_mode and scan_en must be tied low on the line card. In test mode the six
scan chains enter on in_data[5:0] and leave on eg_data[5:0], and eg_clk
carries clk_core.
