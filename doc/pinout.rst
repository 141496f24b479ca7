Zamora-TM pinout
================

Zamora-TM sits in the 72-pin package of the part that it replaces, and every
signal keeps that part's place. The ring has 72 cells of the kit's
sg13g2_IOPad family, each with a 70 um bond pad outside it. Eight pads supply
the core (VDD and VSS, 1.2 V), only on the north and south sides, and twelve
supply the I/O ring (IOVDD and IOVSS, 3.3 V). The die is 2,400 by 3,060 um,
long from south to north.

Each side is numbered as the package drawing lists it, west and east from
north to south and north and south from west to east. Bond pad positions are the
pad centres in um from the die's lower left corner, from the routed database
of run route-3. The drive is the output cell's rating.

===== ===== =========== =================== ====== == ============= ==========================================
Side  Order Pin         Pad cell            Dir    mA Bond pad (um) Function
===== ===== =========== =================== ====== == ============= ==========================================
west  1     in_clav     sg13g2_IOPadOut30mA out    30 105, 2656     room for one whole cell
west  2     in_enb_n    sg13g2_IOPadIn      in        105, 2548     SAR write enable, active low
west  3     in_soc      sg13g2_IOPadIn      in        105, 2440     start of cell
west  4     in_data[15] sg13g2_IOPadIn      in        105, 2332     ingress data bit 15
west  5     in_data[14] sg13g2_IOPadIn      in        105, 2224     ingress data bit 14
west  6     in_data[13] sg13g2_IOPadIn      in        105, 2116     ingress data bit 13
west  7     in_data[12] sg13g2_IOPadIn      in        105, 2008     ingress data bit 12
west  8     in_data[11] sg13g2_IOPadIn      in        105, 1900     ingress data bit 11
west  9     in_data[10] sg13g2_IOPadIn      in        105, 1792     ingress data bit 10
west  10    in_data[9]  sg13g2_IOPadIn      in        105, 1684     ingress data bit 9
west  11    in_data[8]  sg13g2_IOPadIn      in        105, 1576     ingress data bit 8
west  12    IOVDD       sg13g2_IOPadIOVdd   supply    105, 1468     I/O supply IOVDD, 3.3 V
west  13    in_clk      sg13g2_IOPadIn      in        105, 1360     ingress clock from the SAR, 100 MHz
west  14    IOVSS       sg13g2_IOPadIOVss   supply    105, 1252     I/O ground IOVSS
west  15    in_data[7]  sg13g2_IOPadIn      in        105, 1144     ingress data bit 7
west  16    in_data[6]  sg13g2_IOPadIn      in        105, 1036     ingress data bit 6
west  17    in_data[5]  sg13g2_IOPadIn      in        105, 928      ingress data bit 5, scan in 5
west  18    in_data[4]  sg13g2_IOPadIn      in        105, 820      ingress data bit 4, scan in 4
west  19    in_data[3]  sg13g2_IOPadIn      in        105, 712      ingress data bit 3, scan in 3
west  20    in_data[2]  sg13g2_IOPadIn      in        105, 604      ingress data bit 2, scan in 2
west  21    in_data[1]  sg13g2_IOPadIn      in        105, 496      ingress data bit 1, scan in 1
west  22    in_data[0]  sg13g2_IOPadIn      in        105, 388      ingress data bit 0, scan in 0
north 1     VDD         sg13g2_IOPadVdd     supply    421, 2955     core supply VDD, 1.2 V
north 2     VSS         sg13g2_IOPadVss     supply    562, 2955     core ground VSS
north 3     spi_sclk    sg13g2_IOPadIn      in        703, 2955     SPI clock, up to 25 MHz
north 4     spi_cs_n    sg13g2_IOPadIn      in        844, 2955     SPI chip select, active low
north 5     spi_mosi    sg13g2_IOPadIn      in        985, 2955     SPI data in
north 6     spi_miso    sg13g2_IOPadOut4mA  out    4  1126, 2955    SPI data out
north 7     irq_n       sg13g2_IOPadOut4mA  out    4  1267, 2955    interrupt, active low
north 8     rst_n       sg13g2_IOPadIn      in        1408, 2955    chip reset, active low
north 9     scan_en     sg13g2_IOPadIn      in        1549, 2955    scan enable, low in operation
north 10    test_mode   sg13g2_IOPadIn      in        1690, 2955    test mode, low in operation
north 11    VDD         sg13g2_IOPadVdd     supply    1831, 2955    core supply VDD, 1.2 V
north 12    VSS         sg13g2_IOPadVss     supply    1972, 2955    core ground VSS
east  1     eg_clav[1]  sg13g2_IOPadIn      in        2295, 2672    framer 1 can take a cell
east  2     eg_clav[0]  sg13g2_IOPadIn      in        2295, 2580    framer 0 can take a cell
east  3     eg_enb_n[1] sg13g2_IOPadOut30mA out    30 2295, 2488    word to framer 1, active low
east  4     eg_enb_n[0] sg13g2_IOPadOut30mA out    30 2295, 2396    word to framer 0, active low
east  5     eg_soc      sg13g2_IOPadOut30mA out    30 2295, 2304    start of cell
east  6     IOVDD       sg13g2_IOPadIOVdd   supply    2295, 2212    I/O supply IOVDD, 3.3 V
east  7     IOVSS       sg13g2_IOPadIOVss   supply    2295, 2120    I/O ground IOVSS
east  8     eg_data[15] sg13g2_IOPadOut30mA out    30 2295, 2028    egress data bit 15
east  9     eg_data[14] sg13g2_IOPadOut30mA out    30 2295, 1936    egress data bit 14
east  10    eg_data[13] sg13g2_IOPadOut30mA out    30 2295, 1844    egress data bit 13
east  11    eg_data[12] sg13g2_IOPadOut30mA out    30 2295, 1752    egress data bit 12
east  12    eg_data[11] sg13g2_IOPadOut30mA out    30 2295, 1660    egress data bit 11
east  13    eg_data[10] sg13g2_IOPadOut30mA out    30 2295, 1568    egress data bit 10
east  14    eg_data[9]  sg13g2_IOPadOut30mA out    30 2295, 1476    egress data bit 9
east  15    eg_data[8]  sg13g2_IOPadOut30mA out    30 2295, 1384    egress data bit 8
east  16    IOVDD       sg13g2_IOPadIOVdd   supply    2295, 1292    I/O supply IOVDD, 3.3 V
east  17    eg_clk      sg13g2_IOPadOut30mA out    30 2295, 1200    forwarded egress clock to the framers
east  18    IOVSS       sg13g2_IOPadIOVss   supply    2295, 1108    I/O ground IOVSS
east  19    eg_data[7]  sg13g2_IOPadOut30mA out    30 2295, 1016    egress data bit 7
east  20    eg_data[6]  sg13g2_IOPadOut30mA out    30 2295, 924     egress data bit 6
east  21    eg_data[5]  sg13g2_IOPadOut30mA out    30 2295, 832     egress data bit 5, scan out 5
east  22    eg_data[4]  sg13g2_IOPadOut30mA out    30 2295, 740     egress data bit 4, scan out 4
east  23    eg_data[3]  sg13g2_IOPadOut30mA out    30 2295, 648     egress data bit 3, scan out 3
east  24    eg_data[2]  sg13g2_IOPadOut30mA out    30 2295, 556     egress data bit 2, scan out 2
east  25    eg_data[1]  sg13g2_IOPadOut30mA out    30 2295, 464     egress data bit 1, scan out 1
east  26    eg_data[0]  sg13g2_IOPadOut30mA out    30 2295, 372     egress data bit 0, scan out 0
south 1     IOVDD       sg13g2_IOPadIOVdd   supply    421, 105      I/O supply IOVDD, 3.3 V
south 2     IOVSS       sg13g2_IOPadIOVss   supply    562, 105      I/O ground IOVSS
south 3     VDD         sg13g2_IOPadVdd     supply    703, 105      core supply VDD, 1.2 V
south 4     VSS         sg13g2_IOPadVss     supply    844, 105      core ground VSS
south 5     IOVDD       sg13g2_IOPadIOVdd   supply    985, 105      I/O supply IOVDD, 3.3 V
south 6     clk_core    sg13g2_IOPadIn      in        1126, 105     core clock, 118 MHz (20 MHz in scan shift)
south 7     eg_osc      sg13g2_IOPadIn      in        1267, 105     egress oscillator, 100 MHz
south 8     IOVSS       sg13g2_IOPadIOVss   supply    1408, 105     I/O ground IOVSS
south 9     VDD         sg13g2_IOPadVdd     supply    1549, 105     core supply VDD, 1.2 V
south 10    VSS         sg13g2_IOPadVss     supply    1690, 105     core ground VSS
south 11    IOVDD       sg13g2_IOPadIOVdd   supply    1831, 105     I/O supply IOVDD, 3.3 V
south 12    IOVSS       sg13g2_IOPadIOVss   supply    1972, 105     I/O ground IOVSS
===== ===== =========== =================== ====== == ============= ==========================================

Outputs
-------

The egress bus, its enables, eg_clk and in_clav drive their 8 pF and 7 pF
through 30 mA cells. in_clav had a 16 mA cell up to release 1.0, and it
missed its window by 0.13 ns in route-4, where the pad took 4.5 ns into the
SAR's 7 pF at the slow corner, because the port skew rule holds its register
near clk_in's mean. The 30 mA cell replaced it for route-6, but the kit's
Liberty tables give it no faster edge into 7 pF: 3.88 ns rising and 3.65 ns
falling at the slow corner with 0.3 ns of slew at its input, against 3.85 and
3.58 ns for the 16 mA cell. What sets the pad's delay is the slew at its
input (4.49 ns rising with 1.5 ns), which the flow's repair now keeps low.
The 16 mA cell should come back at the next netlist change, since the
stronger cell gains nothing and switches more current. spi_miso and irq_n use
4 mA cells. Timing closes with 7 pF on in_clav, spi_miso and irq_n.
These loads lie above the output cells' Liberty limits but inside their
tables.

Test pins
---------

test_mode and scan_en must be tied low on the line card. In test mode the six
scan chains enter on in_data[5:0] and leave on eg_data[5:0], and eg_clk
carries clk_core.
