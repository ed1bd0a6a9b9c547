`timescale 1ns/1ps
module tb;

    localparam real CORE_HALF = 4.1665;

    reg         clk = 1'b0;
    reg         cnv_clk = 1'b0;
    reg         spi_sclk = 1'b0;
    reg         rst_n = 1'b1;
    reg         test_mode = 1'b0;
    reg         spi_cs_n = 1'b0;
    reg  [3:0]  blk_rst = 4'b0000;

    wire        clk_core;
    wire        clk_cnv;
    wire        clk_spi;
    wire        clk_rpt;
    wire        rpt_phase;
    wire        rpt_clk_out;
    wire [31:0] ts;
    wire        rst_core_n;
    wire        rst_cnv_n;
    wire        rst_cnvc_n;
    wire        rst_corr_n;
    wire        rst_trk_n;
    wire        rst_rpt_n;
    wire        rst_spi_n;

    integer     errors = 0;
    integer     i;
    integer     rpt_rises = 0;
    integer     out_rises = 0;
    real        last_clk_fall = 0.0;
    real        last_rpt_rise = -100.0;
    reg  [31:0] ts_mark;
    reg         phase_checks = 1'b0;

    always #(CORE_HALF) clk = ~clk;
    always #62.5 cnv_clk = ~cnv_clk;
    always #50 spi_sclk = ~spi_sclk;

    clk_rst dut (
        .clk         (clk),
        .cnv_clk     (cnv_clk),
        .spi_sclk    (spi_sclk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (test_mode),
        .spi_cs_n    (spi_cs_n),
        .blk_rst     (blk_rst),
        .clk_core    (clk_core),
        .clk_cnv     (clk_cnv),
        .clk_spi     (clk_spi),
        .clk_rpt     (clk_rpt),
        .rpt_phase   (rpt_phase),
        .rpt_clk_out (rpt_clk_out),
        .ts          (ts),
        .rst_core_n  (rst_core_n),
        .rst_cnv_n   (rst_cnv_n),
        .rst_cnvc_n  (rst_cnvc_n),
        .rst_corr_n  (rst_corr_n),
        .rst_trk_n   (rst_trk_n),
        .rst_rpt_n   (rst_rpt_n),
        .rst_spi_n   (rst_spi_n)
    );

    task check;
        input         condition;
        input [127:0] label;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("%0t: check failed: %s", $time, label);
            end
        end
    endtask

    // report clock phase
    always @(negedge clk)
        last_clk_fall = $realtime;

    always @(posedge clk_rpt) begin
        last_rpt_rise = $realtime;
        if (phase_checks && !test_mode) begin
            rpt_rises = rpt_rises + 1;
            check(clk == 1'b1 && $realtime - last_clk_fall > CORE_HALF - 0.01 && $realtime - last_clk_fall < CORE_HALF + 0.01, "rpt edge");
            #0.5;
            check(ts[0] == 1'b1, "rpt odd ts");
        end
    end

    always @(posedge rpt_clk_out) begin
        if (phase_checks && !test_mode) begin
            out_rises = out_rises + 1;
            if ($realtime - last_rpt_rise < 12.49 || $realtime - last_rpt_rise > 12.51) begin
                errors = errors + 1;
                $display("%0t: rpt_clk %f ns after clk_rpt", $time, $realtime - last_rpt_rise);
            end
        end
    end

    // clk_rpt is high in the first half of every cycle with an odd timestamp
    always @(posedge clk) begin
        if (phase_checks && !test_mode) begin
            #0.5;
            check(rpt_phase == ts[0] && clk_rpt == ts[0], "phase is ts0");
        end
    end

    always @(negedge clk) begin
        if (phase_checks && !test_mode) begin
            #0.5;
            check(rpt_phase == ts[0] && clk_rpt == 1'b0, "rpt low");
        end
    end

    initial begin
        // power-up reset, released at a random point of the core cycle
        #3;
        spi_cs_n = 1'b1;
        rst_n = 1'b0;
        #1;
        check(rst_core_n == 1'b0 && rst_cnvc_n == 1'b0 && rst_corr_n == 1'b0 && rst_trk_n == 1'b0, "por a");
        check(rst_rpt_n == 1'b0 && rst_cnv_n == 1'b0 && rst_spi_n == 1'b0, "por b");
        repeat (5000 + $urandom % 90) #0.1;
        check(ts == 32'd0 && rpt_phase == 1'b0 && clk_rpt == 1'b0 && rpt_clk_out == 1'b0, "in reset");
        rst_n = 1'b1;
        @(posedge clk);
        #0.5;
        check(rst_core_n == 1'b0 && ts == 32'd0, "first edge");
        @(posedge clk);
        #0.5;
        check(rst_core_n == 1'b1 && ts == 32'd0, "ts zero");
        check(rst_corr_n == 1'b0, "blk after core");
        @(posedge clk);
        #0.5;
        check(ts == 32'd1 && rpt_phase == 1'b1, "ts one");
        check(rst_cnvc_n && rst_corr_n && rst_trk_n && rst_rpt_n, "blk released");
        check(rst_cnv_n == 1'b0, "cnv waits");
        @(posedge cnv_clk);
        @(posedge cnv_clk);
        #0.5;
        check(rst_cnv_n == 1'b1, "cnv released");

        // divider phase
        phase_checks = 1'b1;
        repeat (200) @(posedge clk);
        check(rpt_rises >= 99 && out_rises >= 99, "rpt clocks run");

        // core-domain block resets, one at a time
        for (i = 1; i < 4; i = i + 1) begin
            @(posedge clk);
            #0.5;
            ts_mark = ts;
            blk_rst[i] = 1'b1;
            @(posedge clk);
            #0.5;
            check({rst_rpt_n, rst_trk_n, rst_corr_n, rst_cnvc_n} == ~(4'b0001 << i), "blk one");
            check(rst_core_n == 1'b1 && rst_cnv_n == 1'b1, "blk others");
            repeat (20) @(posedge clk);
            #0.5;
            blk_rst[i] = 1'b0;
            @(posedge clk);
            #0.5;
            check({rst_rpt_n, rst_trk_n, rst_corr_n, rst_cnvc_n} == 4'b1111, "blk off");
            check(ts == ts_mark + 32'd22, "ts runs");
        end

        // converter block reset, released in the converter domain
        @(posedge clk);
        #0.5;
        blk_rst[0] = 1'b1;
        @(posedge clk);
        #0.5;
        check(rst_cnvc_n == 1'b0 && rst_cnv_n == 1'b0, "cnv on");
        repeat (40) @(posedge clk);
        #0.5;
        blk_rst[0] = 1'b0;
        @(posedge clk);
        #0.5;
        check(rst_cnvc_n == 1'b1 && rst_cnv_n == 1'b0, "cnv hold");
        @(posedge cnv_clk);
        #0.5;
        check(rst_cnv_n == 1'b0, "cnv one edge");
        @(posedge cnv_clk);
        #0.5;
        check(rst_cnv_n == 1'b1, "cnv two edges");

        // spi shift reset
        spi_cs_n = 1'b1;
        #1;
        check(rst_spi_n == 1'b0, "cs high");
        spi_cs_n = 1'b0;
        #1;
        check(rst_spi_n == 1'b1, "cs low");

        // rst_n in the middle of a cycle
        @(posedge clk);
        #2;
        rst_n = 1'b0;
        #0.5;
        check(!rst_core_n && !rst_cnvc_n && !rst_corr_n && !rst_trk_n && !rst_rpt_n, "async a");
        check(!rst_cnv_n && !rst_spi_n && ts == 32'd0 && !rpt_phase, "async b");
        phase_checks = 1'b0;
        #500;
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
        phase_checks = 1'b1;
        repeat (20) @(posedge clk);

        // test mode
        phase_checks = 1'b0;
        test_mode = 1'b1;
        spi_cs_n = 1'b1;
        #1;
        check(rst_spi_n == 1'b1, "tm cs ignored");
        @(posedge clk);
        for (i = 0; i < 12; i = i + 1) begin
            #3.1;
            check(clk_cnv == clk && clk_spi == clk && clk_rpt == clk, "tm clocks");
        end
        blk_rst = 4'b1111;
        repeat (3) @(posedge clk);
        #0.5;
        check(rst_cnvc_n && rst_corr_n && rst_trk_n && rst_rpt_n && rst_cnv_n, "tm blk");
        rst_n = 1'b0;
        #0.5;
        check(!rst_core_n && !rst_cnvc_n && !rst_corr_n && !rst_cnv_n && !rst_spi_n, "tm rst low");
        #20;
        rst_n = 1'b1;
        #0.5;
        check(rst_core_n && rst_cnvc_n && rst_corr_n && rst_trk_n && rst_rpt_n && rst_cnv_n && rst_spi_n, "tm bypass");

        if (errors != 0)
            $error("clk_rst: %0d errors", errors);
        else
            $display("clk_rst: pass");
        $finish;
    end

endmodule
