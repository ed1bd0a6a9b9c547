module merano_chip #(
    parameter LANES = 6,
    parameter UNIT_GATES_OPEN = 0
) (
    input  wire         cnv_clk,
    input  wire [11:0]  cnv_data,
    input  wire [1:0]   cnv_chan,
    input  wire         cnv_iq,
    input  wire         cnv_frame,
    input  wire         cnv_ping,
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         rpt_clk,
    output wire [15:0]  rpt_data,
    output wire         rpt_valid,
    output wire         spi_miso,
    output wire         irq
);

    wire         cnv_clk_in;
    wire [11:0]  cnv_data_in;
    wire [1:0]   cnv_chan_in;
    wire         cnv_iq_in;
    wire         cnv_frame_in;
    wire         cnv_ping_in;
    wire         clk_in;
    wire         rst_n_in;
    wire         test_mode_in;
    wire         scan_en_in;
    wire         spi_sclk_in;
    wire         spi_cs_n_in;
    wire         spi_mosi_in;
    wire         rpt_clk_out;
    wire [15:0]  rpt_data_out;
    wire         rpt_valid_out;
    wire         spi_miso_out;
    wire         irq_out;

    // west pads
    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_clk (
        .pad (cnv_clk),
        .p2c (cnv_clk_in)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_data_0 (
        .pad (cnv_data[0]),
        .p2c (cnv_data_in[0])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_data_1 (
        .pad (cnv_data[1]),
        .p2c (cnv_data_in[1])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_data_2 (
        .pad (cnv_data[2]),
        .p2c (cnv_data_in[2])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_data_3 (
        .pad (cnv_data[3]),
        .p2c (cnv_data_in[3])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_data_4 (
        .pad (cnv_data[4]),
        .p2c (cnv_data_in[4])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_data_5 (
        .pad (cnv_data[5]),
        .p2c (cnv_data_in[5])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_data_6 (
        .pad (cnv_data[6]),
        .p2c (cnv_data_in[6])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_data_7 (
        .pad (cnv_data[7]),
        .p2c (cnv_data_in[7])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_data_8 (
        .pad (cnv_data[8]),
        .p2c (cnv_data_in[8])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_data_9 (
        .pad (cnv_data[9]),
        .p2c (cnv_data_in[9])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_data_10 (
        .pad (cnv_data[10]),
        .p2c (cnv_data_in[10])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_data_11 (
        .pad (cnv_data[11]),
        .p2c (cnv_data_in[11])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_chan_0 (
        .pad (cnv_chan[0]),
        .p2c (cnv_chan_in[0])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_chan_1 (
        .pad (cnv_chan[1]),
        .p2c (cnv_chan_in[1])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_iq (
        .pad (cnv_iq),
        .p2c (cnv_iq_in)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_frame (
        .pad (cnv_frame),
        .p2c (cnv_frame_in)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_cnv_ping (
        .pad (cnv_ping),
        .p2c (cnv_ping_in)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_west ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_west ();

    // east pads
    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_clk (
        .pad (rpt_clk),
        .c2p (rpt_clk_out)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_0 (
        .pad (rpt_data[0]),
        .c2p (rpt_data_out[0])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_1 (
        .pad (rpt_data[1]),
        .c2p (rpt_data_out[1])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_2 (
        .pad (rpt_data[2]),
        .c2p (rpt_data_out[2])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_3 (
        .pad (rpt_data[3]),
        .c2p (rpt_data_out[3])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_4 (
        .pad (rpt_data[4]),
        .c2p (rpt_data_out[4])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_5 (
        .pad (rpt_data[5]),
        .c2p (rpt_data_out[5])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_6 (
        .pad (rpt_data[6]),
        .c2p (rpt_data_out[6])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_7 (
        .pad (rpt_data[7]),
        .c2p (rpt_data_out[7])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_8 (
        .pad (rpt_data[8]),
        .c2p (rpt_data_out[8])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_9 (
        .pad (rpt_data[9]),
        .c2p (rpt_data_out[9])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_10 (
        .pad (rpt_data[10]),
        .c2p (rpt_data_out[10])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_11 (
        .pad (rpt_data[11]),
        .c2p (rpt_data_out[11])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_12 (
        .pad (rpt_data[12]),
        .c2p (rpt_data_out[12])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_13 (
        .pad (rpt_data[13]),
        .c2p (rpt_data_out[13])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_14 (
        .pad (rpt_data[14]),
        .c2p (rpt_data_out[14])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_data_15 (
        .pad (rpt_data[15]),
        .c2p (rpt_data_out[15])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_rpt_valid (
        .pad (rpt_valid),
        .c2p (rpt_valid_out)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_east ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_east ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east ();

    // north pads
    (* keep *)
    sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (clk_in)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_in)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_in)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_in)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north ();

    // south pads
    (* keep *)
    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad (spi_sclk),
        .p2c (spi_sclk_in)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_in)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_in)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (spi_miso_out)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_irq (
        .pad (irq),
        .c2p (irq_out)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_south ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_south ();

    merano_core #(.LANES(LANES), .UNIT_GATES_OPEN(UNIT_GATES_OPEN)) u_core (
        .cnv_clk    (cnv_clk_in),
        .cnv_data   (cnv_data_in),
        .cnv_chan   (cnv_chan_in),
        .cnv_iq     (cnv_iq_in),
        .cnv_frame  (cnv_frame_in),
        .cnv_ping   (cnv_ping_in),
        .clk        (clk_in),
        .rst_n      (rst_n_in),
        .test_mode  (test_mode_in),
        .scan_en    (scan_en_in),
        .spi_sclk   (spi_sclk_in),
        .spi_cs_n   (spi_cs_n_in),
        .spi_mosi   (spi_mosi_in),
        .rpt_clk    (rpt_clk_out),
        .rpt_data   (rpt_data_out),
        .rpt_valid  (rpt_valid_out),
        .spi_miso   (spi_miso_out),
        .irq        (irq_out),
        .scan_in    (cnv_data_in[7:0]),
        .scan_out   ()
    );

endmodule
