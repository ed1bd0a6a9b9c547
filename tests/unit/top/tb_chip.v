`timescale 1ns/1ps
module tb;

    localparam real SPI_HALF = 50.0;

    reg         clk = 1'b0;
    reg         cnv_clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg  [11:0] cnv_data = 12'd0;
    reg  [1:0]  cnv_chan = 2'd0;
    reg         cnv_iq = 1'b0;
    reg         cnv_frame = 1'b0;
    reg         cnv_ping = 1'b0;
    reg         spi_sclk = 1'b0;
    reg         spi_cs_n = 1'b0;
    reg         spi_mosi = 1'b0;
    wire        rpt_clk;
    wire [15:0] rpt_data;
    wire        rpt_valid;
    wire        spi_miso;
    wire        irq;

    integer     errors = 0;
    integer     polls;
    integer     rpt_rises = 0;
    reg  [15:0] rd;
    real        last_rpt_rise = 0.0;
    reg         reset_seen = 1'b0;
    integer     trk_wait = -1;
    integer     trk_wait_max = 0;

    always #4.1665 clk = ~clk;
    always #62.5 cnv_clk = ~cnv_clk;

    merano_chip #(.LANES(8)) dut (
        .cnv_clk   (cnv_clk),
        .cnv_data  (cnv_data),
        .cnv_chan  (cnv_chan),
        .cnv_iq    (cnv_iq),
        .cnv_frame (cnv_frame),
        .cnv_ping  (cnv_ping),
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .rpt_clk   (rpt_clk),
        .rpt_data  (rpt_data),
        .rpt_valid (rpt_valid),
        .spi_miso  (spi_miso),
        .irq       (irq)
    );

    // report clock period
    always @(posedge rpt_clk) begin
        if (rst_n && !test_mode && rpt_rises > 0) begin
            if ($realtime - last_rpt_rise < 16.66 || $realtime - last_rpt_rise > 16.67) begin
                errors = errors + 1;
                $display("%0t: rpt_clk period %f", $time, $realtime - last_rpt_rise);
            end
        end
        rpt_rises = rpt_rises + 1;
        last_rpt_rise = $realtime;
    end

    always @(posedge clk) begin
        if (!test_mode && (rpt_valid !== 1'b0 || irq !== 1'b0) && reset_seen) begin
            errors = errors + 1;
            $display("%0t: rpt_valid %b irq %b while idle", $time, rpt_valid, irq);
        end
    end

    // the tracker must answer a track read within 64 cycles
    always @(posedge clk) begin
        if (dut.u_core.spi_trk_ack)
            trk_wait = -1;
        else if (dut.u_core.spi_trk_req)
            trk_wait = trk_wait + 1;
        if (trk_wait > trk_wait_max)
            trk_wait_max = trk_wait;
    end

    task spi_frame;
        input  [7:0]  command;
        input  [15:0] wdata;
        output [15:0] rdata;
        integer       n;
        integer       bits;
        reg    [31:0] out_bits;
        begin
            rdata = 16'd0;
            bits = command[7] ? 32 : 24;
            out_bits = command[7] ? {command, 24'd0} : {command, wdata, 8'd0};
            repeat (30 + $urandom % 40) #1;
            spi_cs_n = 1'b0;
            for (n = 1; n <= bits; n = n + 1) begin
                spi_mosi = out_bits[32 - n];
                #(SPI_HALF);
                if (command[7] && n >= 17)
                    rdata[32 - n] = spi_miso;
                spi_sclk = 1'b1;
                #(SPI_HALF);
                spi_sclk = 1'b0;
            end
            #(SPI_HALF);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #100;
        end
    endtask

    task expect_read;
        input [6:0]  address;
        input [15:0] expected;
        reg   [15:0] data;
        begin
            spi_frame({1'b1, address}, 16'd0, data);
            if (data !== expected) begin
                errors = errors + 1;
                $display("%0t: register %h read %h, expected %h", $time, address, data, expected);
            end
        end
    endtask

    initial begin
        #2;
        spi_cs_n = 1'b1;
        #3;
        rst_n = 1'b0;
        reset_seen = 1'b1;
        #600;
        rst_n = 1'b1;

        // wait for the clear sequences
        rd = 16'd0;
        polls = 0;
        while (rd[0] !== 1'b1 && polls < 200) begin
            spi_frame(8'h83, 16'd0, rd);
            polls = polls + 1;
        end
        if (rd[0] !== 1'b1) begin
            errors = errors + 1;
            $display("%0t: STATUS.READY not set", $time);
        end

        expect_read(7'h00, 16'h4D54);
        expect_read(7'h01, 16'h0308);
        spi_frame(8'h01, 16'hFFFF, rd);
        expect_read(7'h04, 16'h0080);
        spi_frame(8'h04, 16'h0080, rd);
        expect_read(7'h01, 16'h0308);
        expect_read(7'h0E, 16'h0008);
        spi_frame(8'h06, 16'h1234, rd);
        expect_read(7'h06, 16'h1234);

        // code enables reach the detector and meas_assoc and stay through the block resets
        expect_read(7'h14, 16'hFFFF);
        expect_read(7'h17, 16'hFFFF);
        spi_frame(8'h15, 16'h5A5A, rd);
        spi_frame(8'h02, 16'h0060, rd);
        spi_frame(8'h02, 16'h0000, rd);
        expect_read(7'h15, 16'h5A5A);
        if (dut.u_core.u_detector.cfg_code_en !== 64'hFFFF_FFFF_5A5A_FFFF || dut.u_core.u_meas_assoc.cfg_code_en !== 64'hFFFF_FFFF_5A5A_FFFF) begin
            errors = errors + 1;
            $display("%0t: code enables %h and %h", $time, dut.u_core.u_detector.cfg_code_en, dut.u_core.u_meas_assoc.cfg_code_en);
        end
        spi_frame(8'h15, 16'hFFFF, rd);

        // one template word through the scheduler
        spi_frame(8'h20, 16'h0005, rd);
        spi_frame(8'h21, 16'hAAAA, rd);
        spi_frame(8'h22, 16'hBBBB, rd);
        spi_frame(8'h23, 16'hCCCC, rd);
        spi_frame(8'h24, 16'hDDDD, rd);
        expect_read(7'h20, 16'h0006);
        spi_frame(8'h20, 16'h0005, rd);
        expect_read(7'h21, 16'hAAAA);
        expect_read(7'h22, 16'hBBBB);
        expect_read(7'h23, 16'hCCCC);
        expect_read(7'h24, 16'hDDDD);
        expect_read(7'h04, 16'h0000);

        // one track word through the tracker, which must answer in the turnaround
        spi_frame(8'h28, 16'h0000, rd);
        spi_frame(8'hA9, 16'h0000, rd);
        if (dut.u_core.u_spi_regs.state_q != 2'd0 || trk_wait_max > 64) begin
            errors = errors + 1;
            $display("%0t: track read waited %0d cycles", $time, trk_wait_max);
        end

        if (rpt_rises < 100) begin
            errors = errors + 1;
            $display("%0t: rpt_clk not running", $time);
        end

        // scan outputs on the report pads
        test_mode = 1'b1;
        scan_en = 1'b1;
        #100;
        if (rpt_data[7:0] !== 8'd0) begin
            errors = errors + 1;
            $display("%0t: rpt_data %h in test mode", $time, rpt_data);
        end

        if (errors != 0)
            $error("chip: %0d errors", errors);
        else
            $display("chip: pass");
        $finish;
    end

endmodule
