`timescale 1ns/1ps

module tb_fourstate;

    reg         clk;
    reg         cnv_clk;
    reg         rst_n;
    reg  [11:0] cnv_data;
    reg  [1:0]  cnv_chan;
    reg         cnv_iq;
    reg         cnv_frame;
    reg         cnv_ping;
    wire        rpt_clk;
    wire [15:0] rpt_data;
    wire        rpt_valid;
    wire        spi_miso;
    wire        irq;
    integer     cycle;
    integer     errors;

    merano_chip dut (
        .cnv_clk   (cnv_clk),
        .cnv_data  (cnv_data),
        .cnv_chan  (cnv_chan),
        .cnv_iq    (cnv_iq),
        .cnv_frame (cnv_frame),
        .cnv_ping  (cnv_ping),
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .spi_sclk  (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .rpt_clk   (rpt_clk),
        .rpt_data  (rpt_data),
        .rpt_valid (rpt_valid),
        .spi_miso  (spi_miso),
        .irq       (irq)
    );

    // clocks
    initial clk = 1'b0;
    always #4.1665 clk = ~clk;
    initial cnv_clk = 1'b0;
    always #62.5 cnv_clk = ~cnv_clk;

    // quiet converter
    initial begin
        cnv_data = 12'd0;
        cnv_chan = 2'd0;
        cnv_iq = 1'b0;
        cnv_frame = 1'b0;
        cnv_ping = 1'b0;
    end

    // reset at its minimum length, from an unknown start
    initial begin
        errors = 0;
        rst_n = 1'b1;
        #1;
        rst_n = 1'b0;
        #500;
        @(posedge clk);
        #2;
        rst_n = 1'b1;
    end

    // outputs in reset: the port presents nothing
    initial begin
        #20;
        while (rst_n === 1'b0) begin
            if (rpt_valid !== 1'b0 || irq !== 1'b0) begin
                $error("in reset: rpt_valid %b irq %b", rpt_valid, irq);
                errors = errors + 1;
            end
            #10;
        end
    end

    // outputs after reset: every bit known
    initial begin
        wait (rst_n === 1'b1);
        for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle > 4) begin
                if (^{rpt_clk, rpt_valid, irq, spi_miso} === 1'bx) begin
                    $error("cycle %0d after reset: control output unknown: rpt_clk %b rpt_valid %b irq %b spi_miso %b", cycle, rpt_clk, rpt_valid, irq, spi_miso);
                    errors = errors + 1;
                end
                if (^rpt_data === 1'bx) begin
                    $error("cycle %0d after reset: rpt_data unknown: %b", cycle, rpt_data);
                    errors = errors + 1;
                end
            end
        end
        if (errors == 0)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL: %0d errors", errors);
        $finish;
    end

endmodule
