module clk_rst (
    input  wire        clk,
    input  wire        cnv_clk,
    input  wire        spi_sclk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        spi_cs_n,
    input  wire [3:0]  blk_rst,
    output wire        clk_core,
    output wire        clk_cnv,
    output wire        clk_spi,
    output wire        clk_rpt,
    output wire        rpt_phase,
    output wire        rpt_clk_out,
    output wire [31:0] ts,
    output wire        rst_core_n,
    output wire        rst_cnv_n,
    output wire        rst_cnvc_n,
    output wire        rst_corr_n,
    output wire        rst_trk_n,
    output wire        rst_rpt_n,
    output wire        rst_spi_n
);

    reg        divider;
    reg        rpt_clk_q;
    reg [31:0] ts_q;
    reg [3:0]  blk_rst_n_q;
    reg        spi_armed_q;
    wire       select_high;

    assign clk_core = clk;

    // test clock selection
    clock_mux u_mux_cnv (
        .clk0    (cnv_clk),
        .clk1    (clk),
        .sel     (test_mode),
        .clk_out (clk_cnv)
    );

    clock_mux u_mux_spi (
        .clk0    (spi_sclk),
        .clk1    (clk),
        .sel     (test_mode),
        .clk_out (clk_spi)
    );

    // report clock as a gated core clock, so that its edges line up with clk_core in simulation
    // the gate stays open in reset so that the output registers of rpt_port see a clock there
    clock_gate u_gate_rpt (
        .clk     (clk_core),
        .en      (~divider | ~rst_core_n),
        .test_en (test_mode),
        .gclk    (clk_rpt)
    );

    // core reset
    sync_reset u_sync_core (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_core_n)
    );

    // timestamp and report clock divider
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ts_q <= 32'd0;
            divider <= 1'b0;
        end else begin
            ts_q <= ts_q + 32'd1;
            divider <= ~divider;
        end
    end

    assign ts = ts_q;
    assign rpt_phase = divider;

    // the pad clock is launched half a core cycle after the divider
    always @(negedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            rpt_clk_q <= 1'b0;
        else
            rpt_clk_q <= ~divider;
    end

    assign rpt_clk_out = rpt_clk_q;

    // block resets
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            blk_rst_n_q <= 4'b0000;
        else
            blk_rst_n_q <= ~blk_rst;
    end

    // rst_core_n also gates each block reset directly, so a block is in reset whenever the core
    // is, whatever state the register holds before its clear
    // in test mode every block reset follows the pad so that shifting never resets a block
    assign rst_cnvc_n = (blk_rst_n_q[0] | test_mode) & rst_core_n;
    assign rst_corr_n = (blk_rst_n_q[1] | test_mode) & rst_core_n;
    assign rst_trk_n = (blk_rst_n_q[2] | test_mode) & rst_core_n;
    assign rst_rpt_n = (blk_rst_n_q[3] | test_mode) & rst_core_n;

    sync_reset u_sync_cnv (
        .clk        (clk_cnv),
        .rst_n      (rst_cnvc_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_cnv_n)
    );

    // spi shift reset
    // after rst_n the SPI side waits for spi_cs_n to be seen high, so that a frame cut by the reset
    // is lost whole; the flag changes only while rst_n or spi_cs_n holds rst_spi_n low
    sync_bit u_sync_select (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (spi_cs_n),
        .q     (select_high)
    );

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            spi_armed_q <= 1'b0;
        else if (select_high)
            spi_armed_q <= 1'b1;
    end

    assign rst_spi_n = rst_n & (test_mode | (~spi_cs_n & spi_armed_q));

endmodule
