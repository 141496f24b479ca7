// Zamora-TM chip top: the 72-pad ring in the old part's pinout, around the core
module zamora_chip (
    input  logic        clk_core,
    input  logic        in_clk,
    input  logic        eg_osc,
    input  logic        spi_sclk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    output logic        in_clav,
    input  logic        in_enb_n,
    input  logic        in_soc,
    input  logic [15:0] in_data,

    input  logic [1:0]  eg_clav,
    output logic [1:0]  eg_enb_n,
    output logic        eg_soc,
    output logic [15:0] eg_data,
    output logic        eg_clk,

    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq_n
);

    logic        core_clk_core;
    logic        core_in_clk;
    logic        core_eg_osc;
    logic        core_spi_sclk;
    logic        core_rst_n;
    logic        core_test_mode;
    logic        core_scan_en;
    logic        core_in_clav;
    logic        core_in_enb_n;
    logic        core_in_soc;
    logic [15:0] core_in_data;
    logic [1:0]  core_eg_clav;
    logic [1:0]  core_eg_enb_n;
    logic        core_eg_soc;
    logic [15:0] core_eg_data;
    logic        core_eg_clk;
    logic        core_spi_cs_n;
    logic        core_spi_mosi;
    logic        core_spi_miso;
    logic        core_irq_n;

    zamora_core u_core (
        .clk_core  (core_clk_core),
        .in_clk    (core_in_clk),
        .eg_osc    (core_eg_osc),
        .spi_sclk  (core_spi_sclk),
        .rst_n     (core_rst_n),
        .test_mode (core_test_mode),
        .scan_en   (core_scan_en),
        .in_clav   (core_in_clav),
        .in_enb_n  (core_in_enb_n),
        .in_soc    (core_in_soc),
        .in_data   (core_in_data),
        .eg_clav   (core_eg_clav),
        .eg_enb_n  (core_eg_enb_n),
        .eg_soc    (core_eg_soc),
        .eg_data   (core_eg_data),
        .eg_clk    (core_eg_clk),
        .spi_cs_n  (core_spi_cs_n),
        .spi_mosi  (core_spi_mosi),
        .spi_miso  (core_spi_miso),
        .irq_n     (core_irq_n)
    );

    // west side
    sg13g2_IOPadOut16mA pad_in_clav (
        .pad(in_clav),
        .c2p(core_in_clav)
    );
    sg13g2_IOPadIn pad_in_enb_n (
        .pad(in_enb_n),
        .p2c(core_in_enb_n)
    );
    sg13g2_IOPadIn pad_in_soc (
        .pad(in_soc),
        .p2c(core_in_soc)
    );
    sg13g2_IOPadIn pad_in_data_15 (
        .pad(in_data[15]),
        .p2c(core_in_data[15])
    );
    sg13g2_IOPadIn pad_in_data_14 (
        .pad(in_data[14]),
        .p2c(core_in_data[14])
    );
    sg13g2_IOPadIn pad_in_data_13 (
        .pad(in_data[13]),
        .p2c(core_in_data[13])
    );
    sg13g2_IOPadIn pad_in_data_12 (
        .pad(in_data[12]),
        .p2c(core_in_data[12])
    );
    sg13g2_IOPadIn pad_in_data_11 (
        .pad(in_data[11]),
        .p2c(core_in_data[11])
    );
    sg13g2_IOPadIn pad_in_data_10 (
        .pad(in_data[10]),
        .p2c(core_in_data[10])
    );
    sg13g2_IOPadIn pad_in_data_9 (
        .pad(in_data[9]),
        .p2c(core_in_data[9])
    );
    sg13g2_IOPadIn pad_in_data_8 (
        .pad(in_data[8]),
        .p2c(core_in_data[8])
    );
    (* keep *)
    sg13g2_IOPadIOVdd pad_iovdd_w0 ();
    sg13g2_IOPadIn pad_in_clk (
        .pad(in_clk),
        .p2c(core_in_clk)
    );
    (* keep *)
    sg13g2_IOPadIOVss pad_iovss_w0 ();
    sg13g2_IOPadIn pad_in_data_7 (
        .pad(in_data[7]),
        .p2c(core_in_data[7])
    );
    sg13g2_IOPadIn pad_in_data_6 (
        .pad(in_data[6]),
        .p2c(core_in_data[6])
    );
    sg13g2_IOPadIn pad_in_data_5 (
        .pad(in_data[5]),
        .p2c(core_in_data[5])
    );
    sg13g2_IOPadIn pad_in_data_4 (
        .pad(in_data[4]),
        .p2c(core_in_data[4])
    );
    sg13g2_IOPadIn pad_in_data_3 (
        .pad(in_data[3]),
        .p2c(core_in_data[3])
    );
    sg13g2_IOPadIn pad_in_data_2 (
        .pad(in_data[2]),
        .p2c(core_in_data[2])
    );
    sg13g2_IOPadIn pad_in_data_1 (
        .pad(in_data[1]),
        .p2c(core_in_data[1])
    );
    sg13g2_IOPadIn pad_in_data_0 (
        .pad(in_data[0]),
        .p2c(core_in_data[0])
    );

    // east side
    sg13g2_IOPadIn pad_eg_clav_1 (
        .pad(eg_clav[1]),
        .p2c(core_eg_clav[1])
    );
    sg13g2_IOPadIn pad_eg_clav_0 (
        .pad(eg_clav[0]),
        .p2c(core_eg_clav[0])
    );
    sg13g2_IOPadOut30mA pad_eg_enb_n_1 (
        .pad(eg_enb_n[1]),
        .c2p(core_eg_enb_n[1])
    );
    sg13g2_IOPadOut30mA pad_eg_enb_n_0 (
        .pad(eg_enb_n[0]),
        .c2p(core_eg_enb_n[0])
    );
    sg13g2_IOPadOut30mA pad_eg_soc (
        .pad(eg_soc),
        .c2p(core_eg_soc)
    );
    (* keep *)
    sg13g2_IOPadIOVdd pad_iovdd_e0 ();
    (* keep *)
    sg13g2_IOPadIOVss pad_iovss_e0 ();
    sg13g2_IOPadOut30mA pad_eg_data_15 (
        .pad(eg_data[15]),
        .c2p(core_eg_data[15])
    );
    sg13g2_IOPadOut30mA pad_eg_data_14 (
        .pad(eg_data[14]),
        .c2p(core_eg_data[14])
    );
    sg13g2_IOPadOut30mA pad_eg_data_13 (
        .pad(eg_data[13]),
        .c2p(core_eg_data[13])
    );
    sg13g2_IOPadOut30mA pad_eg_data_12 (
        .pad(eg_data[12]),
        .c2p(core_eg_data[12])
    );
    sg13g2_IOPadOut30mA pad_eg_data_11 (
        .pad(eg_data[11]),
        .c2p(core_eg_data[11])
    );
    sg13g2_IOPadOut30mA pad_eg_data_10 (
        .pad(eg_data[10]),
        .c2p(core_eg_data[10])
    );
    sg13g2_IOPadOut30mA pad_eg_data_9 (
        .pad(eg_data[9]),
        .c2p(core_eg_data[9])
    );
    sg13g2_IOPadOut30mA pad_eg_data_8 (
        .pad(eg_data[8]),
        .c2p(core_eg_data[8])
    );
    (* keep *)
    sg13g2_IOPadIOVdd pad_iovdd_e1 ();
    sg13g2_IOPadOut30mA pad_eg_clk (
        .pad(eg_clk),
        .c2p(core_eg_clk)
    );
    (* keep *)
    sg13g2_IOPadIOVss pad_iovss_e1 ();
    sg13g2_IOPadOut30mA pad_eg_data_7 (
        .pad(eg_data[7]),
        .c2p(core_eg_data[7])
    );
    sg13g2_IOPadOut30mA pad_eg_data_6 (
        .pad(eg_data[6]),
        .c2p(core_eg_data[6])
    );
    sg13g2_IOPadOut30mA pad_eg_data_5 (
        .pad(eg_data[5]),
        .c2p(core_eg_data[5])
    );
    sg13g2_IOPadOut30mA pad_eg_data_4 (
        .pad(eg_data[4]),
        .c2p(core_eg_data[4])
    );
    sg13g2_IOPadOut30mA pad_eg_data_3 (
        .pad(eg_data[3]),
        .c2p(core_eg_data[3])
    );
    sg13g2_IOPadOut30mA pad_eg_data_2 (
        .pad(eg_data[2]),
        .c2p(core_eg_data[2])
    );
    sg13g2_IOPadOut30mA pad_eg_data_1 (
        .pad(eg_data[1]),
        .c2p(core_eg_data[1])
    );
    sg13g2_IOPadOut30mA pad_eg_data_0 (
        .pad(eg_data[0]),
        .c2p(core_eg_data[0])
    );

    // north side
    (* keep *)
    sg13g2_IOPadVdd pad_vdd_n0 ();
    (* keep *)
    sg13g2_IOPadVss pad_vss_n0 ();
    sg13g2_IOPadIn pad_spi_sclk (
        .pad(spi_sclk),
        .p2c(core_spi_sclk)
    );
    sg13g2_IOPadIn pad_spi_cs_n (
        .pad(spi_cs_n),
        .p2c(core_spi_cs_n)
    );
    sg13g2_IOPadIn pad_spi_mosi (
        .pad(spi_mosi),
        .p2c(core_spi_mosi)
    );
    sg13g2_IOPadOut4mA pad_spi_miso (
        .pad(spi_miso),
        .c2p(core_spi_miso)
    );
    sg13g2_IOPadOut4mA pad_irq_n (
        .pad(irq_n),
        .c2p(core_irq_n)
    );
    sg13g2_IOPadIn pad_rst_n (
        .pad(rst_n),
        .p2c(core_rst_n)
    );
    sg13g2_IOPadIn pad_scan_en (
        .pad(scan_en),
        .p2c(core_scan_en)
    );
    sg13g2_IOPadIn pad_test_mode (
        .pad(test_mode),
        .p2c(core_test_mode)
    );
    (* keep *)
    sg13g2_IOPadVdd pad_vdd_n1 ();
    (* keep *)
    sg13g2_IOPadVss pad_vss_n1 ();

    // south side
    (* keep *)
    sg13g2_IOPadIOVdd pad_iovdd_s0 ();
    (* keep *)
    sg13g2_IOPadIOVss pad_iovss_s0 ();
    (* keep *)
    sg13g2_IOPadVdd pad_vdd_s0 ();
    (* keep *)
    sg13g2_IOPadVss pad_vss_s0 ();
    (* keep *)
    sg13g2_IOPadIOVdd pad_iovdd_s1 ();
    sg13g2_IOPadIn pad_clk_core (
        .pad(clk_core),
        .p2c(core_clk_core)
    );
    sg13g2_IOPadIn pad_eg_osc (
        .pad(eg_osc),
        .p2c(core_eg_osc)
    );
    (* keep *)
    sg13g2_IOPadIOVss pad_iovss_s1 ();
    (* keep *)
    sg13g2_IOPadVdd pad_vdd_s1 ();
    (* keep *)
    sg13g2_IOPadVss pad_vss_s1 ();
    (* keep *)
    sg13g2_IOPadIOVdd pad_iovdd_s2 ();
    (* keep *)
    sg13g2_IOPadIOVss pad_iovss_s2 ();

endmodule
