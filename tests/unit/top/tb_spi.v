`timescale 1ns/1ps
module tb;

    localparam real CORE_HALF = 4.1665;
    localparam real SPI_HALF = 50.0;

    reg         clk = 1'b0;
    reg         cnv_clk = 1'b0;
    reg         spi_sclk = 1'b0;
    reg         spi_cs_n = 1'b0;
    reg         spi_mosi = 1'b0;
    reg         rst_n = 1'b1;
    reg         test_mode = 1'b0;
    wire        spi_miso;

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
    wire [3:0]  blk_rst;

    wire         cfg_corr_en;
    wire         cfg_trk_en;
    wire [15:0]  cfg_doppler_step;
    wire [13:0]  cfg_window_len;
    wire [13:0]  cfg_blanking;
    wire [7:0]   cfg_thr;
    wire [3:0]   cfg_nshift;
    wire [15:0]  cfg_noise_min;
    wire [3:0]   cfg_hold;
    wire [7:0]   cfg_xfrac;
    wire [7:0]   cfg_sfrac;
    wire [13:0]  cfg_turn;
    wire [3:0]   cfg_groups;
    wire [63:0]  cfg_code_en;
    wire [127:0] cfg_trk;
    wire         irq;

    wire         tmpl_req;
    wire         tmpl_we;
    wire [7:0]   tmpl_addr;
    wire [63:0]  tmpl_wdata;
    reg          tmpl_ack = 1'b0;
    reg          tmpl_refused = 1'b0;
    reg  [63:0]  tmpl_rdata = 64'd0;
    wire         trk_req;
    wire [9:0]   trk_addr;
    reg          trk_ack = 1'b0;
    reg  [63:0]  trk_rdata = 64'd0;

    reg          st_window = 1'b0;
    reg          st_tracking = 1'b0;
    reg          st_hist_ready = 1'b0;
    reg  [6:0]   ev_tb = 7'd0;
    reg  [15:0]  lag_cycles = 16'd0;
    reg  [31:0]  track_cycles = 32'd0;
    reg          clear_done = 1'b0;

    reg  [63:0]  tmpl_mem [0:255];
    reg          tmpl_refuse_all = 1'b0;
    integer      tmpl_count = 0;
    integer      trk_count = 0;
    integer      trk_delay = 10;

    integer      errors = 0;
    integer      i;
    reg  [15:0]  index;
    reg  [15:0]  rd;
    reg  [15:0]  value;
    reg  [31:0]  ts_before;
    reg  [31:0]  ts_after;
    reg  [31:0]  ts_read;
    realtime     last_rise = 0.0;
    realtime     code_en_change = 0.0;

    always #(CORE_HALF) clk = ~clk;
    always #62.5 cnv_clk = ~cnv_clk;

    clk_rst u_clk_rst (
        .clk         (clk),
        .cnv_clk     (cnv_clk),
        .spi_sclk    (spi_sclk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (1'b0),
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

    // an event that meets the clear of its own bit
    wire clear_hit = dut.do_write && dut.cmd_addr == 7'h04 && dut.cmd_wdata[3];

    spi_regs #(.LANES(8)) dut (
        .clk_spi          (clk_spi),
        .rst_spi_n        (rst_spi_n),
        .spi_mosi         (spi_mosi),
        .spi_miso         (spi_miso),
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .scan_en          (1'b0),
        .cfg_corr_en      (cfg_corr_en),
        .cfg_trk_en       (cfg_trk_en),
        .cfg_doppler_step (cfg_doppler_step),
        .cfg_window_len   (cfg_window_len),
        .cfg_blanking     (cfg_blanking),
        .cfg_thr          (cfg_thr),
        .cfg_nshift       (cfg_nshift),
        .cfg_noise_min    (cfg_noise_min),
        .cfg_hold         (cfg_hold),
        .cfg_xfrac        (cfg_xfrac),
        .cfg_sfrac        (cfg_sfrac),
        .cfg_turn         (cfg_turn),
        .cfg_groups       (cfg_groups),
        .cfg_code_en      (cfg_code_en),
        .cfg_trk          (cfg_trk),
        .blk_rst          (blk_rst),
        .irq              (irq),
        .spi_tmpl_req     (tmpl_req),
        .spi_tmpl_we      (tmpl_we),
        .spi_tmpl_addr    (tmpl_addr),
        .spi_tmpl_wdata   (tmpl_wdata),
        .spi_tmpl_ack     (tmpl_ack),
        .spi_tmpl_refused (tmpl_refused),
        .spi_tmpl_rdata   (tmpl_rdata),
        .spi_trk_req      (trk_req),
        .spi_trk_addr     (trk_addr),
        .spi_trk_ack      (trk_ack),
        .spi_trk_rdata    (trk_rdata),
        .st_window        (st_window),
        .st_tracking      (st_tracking),
        .st_hist_ready    (st_hist_ready),
        .ev_ping_done     (ev_tb[0]),
        .ev_detection     (ev_tb[1]),
        .ev_tag_error     (ev_tb[2]),
        .ev_overrun       (ev_tb[3] | clear_hit),
        .ev_rpt_overflow  (ev_tb[4]),
        .ev_cand_overflow (ev_tb[5]),
        .ev_meas_overflow (ev_tb[6]),
        .ts               (ts),
        .lag_cycles       (lag_cycles),
        .track_cycles     (track_cycles),
        .clear_done_det   (clear_done),
        .clear_done_meas  (clear_done),
        .clear_done_trk   (clear_done)
    );

    // template port of the scheduler
    always @(posedge clk_core) begin
        tmpl_ack <= 1'b0;
        tmpl_refused <= 1'b0;
        if (!tmpl_req) begin
            tmpl_count <= 0;
        end else begin
            tmpl_count <= tmpl_count + 1;
            if (tmpl_count == 3) begin
                if (tmpl_refuse_all) begin
                    tmpl_refused <= 1'b1;
                end else begin
                    tmpl_ack <= 1'b1;
                    if (tmpl_we)
                        tmpl_mem[tmpl_addr] <= tmpl_wdata;
                    else
                        tmpl_rdata <= tmpl_mem[tmpl_addr];
                end
            end
        end
    end

    // track port of the tracker
    always @(posedge clk_core) begin
        trk_ack <= 1'b0;
        if (!trk_req) begin
            trk_count <= 0;
        end else begin
            trk_count <= trk_count + 1;
            if (trk_count == trk_delay) begin
                trk_ack <= 1'b1;
                trk_rdata <= {6'd0, trk_addr ^ 10'h3C0, 6'd0, trk_addr ^ 10'h280, 6'd0, trk_addr ^ 10'h140, 6'd0, trk_addr};
            end
        end
    end

    task spi_frame;
        input  [7:0]  command;
        input  [15:0] wdata;
        input  integer bits;
        output [15:0] rdata;
        integer       n;
        reg    [31:0] out_bits;
        begin
            rdata = 16'd0;
            if (command[7])
                out_bits = {command, 24'd0};
            else
                out_bits = {command, wdata, 8'd0};
            repeat (20 + $urandom % 40) #1;
            spi_cs_n = 1'b0;
            for (n = 1; n <= bits; n = n + 1) begin
                spi_mosi = out_bits[32 - n];
                #(SPI_HALF);
                // the host samples miso at the rising edge
                if (command[7] && n >= 17 && n <= 32)
                    rdata[32 - n] = spi_miso;
                else if (spi_miso !== 1'b0) begin
                    errors = errors + 1;
                    $display("%0t: miso %b outside the data bits at edge %0d", $time, spi_miso, n);
                end
                spi_sclk = 1'b1;
                last_rise = $realtime;
                #(SPI_HALF);
                spi_sclk = 1'b0;
            end
            #(SPI_HALF);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            repeat (60 + $urandom % 100) #1;
            if (spi_miso !== 1'b0) begin
                errors = errors + 1;
                $display("%0t: miso %b after the frame", $time, spi_miso);
            end
        end
    endtask

    task spi_write;
        input [6:0]  address;
        input [15:0] data;
        reg   [15:0] unused;
        begin
            spi_frame({1'b0, address}, data, 24, unused);
        end
    endtask

    task spi_read;
        input  [6:0]  address;
        output [15:0] data;
        begin
            spi_frame({1'b1, address}, 16'd0, 32, data);
        end
    endtask

    task expect_read;
        input [6:0]  address;
        input [15:0] expected;
        reg   [15:0] data;
        begin
            spi_read(address, data);
            if (data !== expected) begin
                errors = errors + 1;
                $display("%0t: register %h read %h, expected %h", $time, address, data, expected);
            end
        end
    endtask

    reg  [63:0]  code_en_seen = {64{1'b1}};

    // sampled at the falling edge, so the register changed at the rising edge before it
    always @(negedge clk_core) begin
        if (cfg_code_en !== code_en_seen)
            code_en_change = $realtime - CORE_HALF;
        code_en_seen = cfg_code_en;
    end

    task check;
        input        condition;
        input [127:0] label;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("%0t: check failed: %s", $time, label);
            end
        end
    endtask


    // a frame cut by rst_n: k edges of the first frame, the reset with chip select held low, then the
    // edges of a second frame, none of which may be taken
    task cut_by_reset;
        input integer       cut_edges;
        input [31:0]        before_bits;
        input [31:0]        after_bits;
        input integer       after_edges;
        integer             n;
        reg [15:0]          ctrl_read;
        reg [15:0]          events_read;
        reg [15:0]          mask_read;
        begin
            repeat (20 + $urandom % 40) #1;
            spi_cs_n = 1'b0;
            for (n = 1; n <= cut_edges; n = n + 1) begin
                spi_mosi = before_bits[32 - n];
                #(SPI_HALF);
                spi_sclk = 1'b1;
                #(SPI_HALF);
                spi_sclk = 1'b0;
            end
            spi_mosi = 1'b0;
            #(SPI_HALF);
            rst_n = 1'b0;
            #500;
            rst_n = 1'b1;
            #6000;

            for (n = 1; n <= after_edges; n = n + 1) begin
                spi_mosi = after_bits[32 - n];
                #(SPI_HALF);
                if (spi_miso !== 1'b0) begin
                    errors = errors + 1;
                    $display("%0t: reset after edge %0d: miso %b at edge %0d of the cut frame", $time, cut_edges, spi_miso, n);
                end
                spi_sclk = 1'b1;
                #(SPI_HALF);
                spi_sclk = 1'b0;
            end
            #(SPI_HALF);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #200;
            if (spi_miso !== 1'b0) begin
                errors = errors + 1;
                $display("%0t: reset after edge %0d: miso %b after the cut frame", $time, cut_edges, spi_miso);
            end

            spi_read(7'h02, ctrl_read);
            spi_read(7'h04, events_read);
            spi_read(7'h05, mask_read);
            if (ctrl_read != 16'h0000 || events_read != 16'h0000 || mask_read != 16'h0000) begin
                errors = errors + 1;
                $display("%0t: reset after edge %0d: the cut frame changed CTRL %h EVENTS %h IRQ_MASK %h, expected all 0",
                         $time, cut_edges, ctrl_read, events_read, mask_read);
            end
        end
    endtask

    initial begin
        for (i = 0; i < 256; i = i + 1)
            tmpl_mem[i] = 64'd0;

        // reset, with an edge on every asynchronous reset net
        #2;
        spi_cs_n = 1'b1;
        #3;
        rst_n = 1'b0;
        repeat (500 + $urandom % 20) #1;
        rst_n = 1'b1;
        #300;

        // not ready: reads are zero and writes discarded, unflagged
        check(blk_rst[0] == 1'b1, "cnv held");
        expect_read(7'h00, 16'h0000);
        spi_write(7'h07, 16'h1234);
        spi_write(7'h00, 16'hFFFF);
        spi_write(7'h7F, 16'hFFFF);
        expect_read(7'h03, 16'h0000);
        clear_done = 1'b1;
        #100;
        check(blk_rst == 4'b0000, "blk_rst 0");
        expect_read(7'h03, 16'h0001);

        // identity and reset values
        expect_read(7'h00, 16'h4D54);
        expect_read(7'h01, 16'h0308);
        expect_read(7'h02, 16'h0000);
        expect_read(7'h04, 16'h0000);
        expect_read(7'h05, 16'h0000);
        expect_read(7'h06, 16'h0000);
        expect_read(7'h07, 16'h0800);
        expect_read(7'h08, 16'h0010);
        expect_read(7'h09, 16'h0830);
        expect_read(7'h0A, 16'h0100);
        expect_read(7'h0B, 16'h0002);
        expect_read(7'h0C, 16'h4040);
        expect_read(7'h0D, 16'h0000);
        expect_read(7'h0E, 16'h0008);
        expect_read(7'h11, 16'h0000);
        expect_read(7'h20, 16'h0000);
        expect_read(7'h28, 16'h0000);
        expect_read(7'h18, 16'h0040);
        expect_read(7'h19, 16'h1900);
        expect_read(7'h1A, 16'h0100);
        expect_read(7'h1B, 16'h0666);
        expect_read(7'h1C, 16'h0100);
        expect_read(7'h1D, 16'h0100);
        expect_read(7'h1E, 16'h0004);
        expect_read(7'h1F, 16'h09C4);
        for (index = 16'h14; index <= 16'h17; index = index + 16'd1)
            expect_read(index[6:0], 16'hFFFF);
        check(cfg_code_en == {64{1'b1}}, "enables reset");

        // writable bits
        spi_write(7'h05, 16'hFFFF);
        expect_read(7'h05, 16'h00FF);
        spi_write(7'h06, 16'hA5C3);
        expect_read(7'h06, 16'hA5C3);
        spi_write(7'h07, 16'hFFFF);
        expect_read(7'h07, 16'h3FFF);
        spi_write(7'h08, 16'hC001);
        expect_read(7'h08, 16'h0001);
        spi_write(7'h09, 16'hF7E5);
        expect_read(7'h09, 16'h07E5);
        spi_write(7'h0A, 16'h8001);
        expect_read(7'h0A, 16'h8001);
        spi_write(7'h0B, 16'hFFF5);
        expect_read(7'h0B, 16'h0005);
        spi_write(7'h0C, 16'h1280);
        expect_read(7'h0C, 16'h1280);
        spi_write(7'h0D, 16'hFFFF);
        expect_read(7'h0D, 16'h3FFF);
        spi_write(7'h0E, 16'hFFF3);
        expect_read(7'h0E, 16'h0003);
        for (index = 16'h18; index <= 16'h1F; index = index + 16'd1)
            spi_write(index[6:0], 16'h1100 * (index - 16'h17) + index);
        for (index = 16'h18; index <= 16'h1F; index = index + 16'd1)
            expect_read(index[6:0], 16'h1100 * (index - 16'h17) + index);
        check(cfg_doppler_step == 16'hA5C3 && cfg_window_len == 14'h3FFF && cfg_blanking == 14'h0001, "cfg a");
        check(cfg_thr == 8'hE5 && cfg_nshift == 4'h7 && cfg_noise_min == 16'h8001 && cfg_hold == 4'h5, "cfg b");
        check(cfg_xfrac == 8'h80 && cfg_sfrac == 8'h12 && cfg_turn == 14'h3FFF && cfg_groups == 4'h3, "cfg c");
        check(cfg_trk[15:0] == 16'h1118 && cfg_trk[127:112] == 16'h881F, "cfg trk");

        // code enables, bit n of CODE_EN k for code 16 k + n
        spi_write(7'h14, 16'hFFFE);
        spi_write(7'h15, 16'h7FFF);
        spi_write(7'h16, 16'h0000);
        spi_write(7'h17, 16'hA5C3);
        expect_read(7'h14, 16'hFFFE);
        expect_read(7'h15, 16'h7FFF);
        expect_read(7'h16, 16'h0000);
        expect_read(7'h17, 16'hA5C3);
        check(cfg_code_en == 64'hA5C3_0000_7FFF_FFFE, "code enables");
        check(!cfg_code_en[0] && cfg_code_en[1] && !cfg_code_en[31] && !cfg_code_en[32] && cfg_code_en[63], "code enable bits");
        spi_write(7'h16, 16'h8001);
        #200;
        check(code_en_change > last_rise && code_en_change - last_rise < 6.0 * 2.0 * CORE_HALF, "code_en latency");
        $display("code enable write: register changed %0.1f ns (%0.2f core cycles) after the 24th rising edge",
                 code_en_change - last_rise, (code_en_change - last_rise) / (2.0 * CORE_HALF));
        check(cfg_code_en == 64'hA5C3_8001_7FFF_FFFE, "code enables 2");

        // unmapped addresses read zero and flag a write
        expect_read(7'h25, 16'h0000);
        expect_read(7'h30, 16'h0000);
        expect_read(7'h7F, 16'h0000);
        expect_read(7'h04, 16'h0000);
        spi_write(7'h25, 16'hFFFF);
        expect_read(7'h04, 16'h0080);
        spi_write(7'h04, 16'h0080);
        spi_write(7'h7F, 16'hFFFF);
        expect_read(7'h04, 16'h0080);
        spi_write(7'h04, 16'h0080);
        expect_read(7'h25, 16'h0000);
        expect_read(7'h7F, 16'h0000);
        expect_read(7'h06, 16'hA5C3);

        // read-only registers and the unmapped addresses next to the map flag a write
        for (index = 16'h00; index < 16'h80; index = index + 16'd1) begin
            if (index <= 16'h01 || index == 16'h03 || (index >= 16'h0F && index <= 16'h13)
                || (index >= 16'h25 && index <= 16'h27) || (index >= 16'h29 && index <= 16'h30) || index == 16'h40) begin
                spi_write(index[6:0], 16'h0000);
                expect_read(7'h04, 16'h0080);
                spi_write(7'h04, 16'h0080);
            end
        end
        expect_read(7'h00, 16'h4D54);
        expect_read(7'h01, 16'h0308);

        // a cut write frame writes nothing and flags nothing
        spi_frame({1'b0, 7'h06}, 16'h0000, 23, rd);
        expect_read(7'h06, 16'hA5C3);
        spi_frame({1'b0, 7'h7F}, 16'hFFFF, 23, rd);
        expect_read(7'h04, 16'h0000);

        // status inputs
        st_window = 1'b1;
        st_hist_ready = 1'b1;
        expect_read(7'h03, 16'h000B);
        st_tracking = 1'b1;
        st_window = 1'b0;
        clear_done = 1'b0;
        expect_read(7'h03, 16'h001D);
        clear_done = 1'b1;
        st_tracking = 1'b0;
        st_hist_ready = 1'b0;

        // values that the core side changes
        lag_cycles = 16'd6168;
        track_cycles = 32'h0001_A8C0;
        expect_read(7'h11, 16'd6168);
        expect_read(7'h12, 16'h0001);
        expect_read(7'h13, 16'hA8C0);
        lag_cycles = 16'd5400;
        expect_read(7'h11, 16'd5400);
        fork
            begin
                spi_read(7'h11, rd);
            end
            begin
                // change it while the command byte is shifted in
                #(SPI_HALF * 10.0);
                lag_cycles = 16'd8472;
            end
        join
        check(rd == 16'd8472, "lag change");

        // timestamp pair
        ts_before = ts;
        spi_read(7'h10, rd);
        ts_after = ts;
        ts_read[15:0] = rd;
        spi_read(7'h0F, rd);
        ts_read[31:16] = rd;
        check(ts_read > ts_before && ts_read < ts_after, "timestamp");

        // events, mask and interrupt
        spi_write(7'h05, 16'h0000);
        @(posedge clk_core);
        #0.5;
        ev_tb = 7'b0000010;
        @(posedge clk_core);
        #0.5;
        ev_tb = 7'b0000000;
        #50;
        check(irq == 1'b0, "irq masked");
        spi_write(7'h05, 16'h0002);
        #50;
        check(irq == 1'b1, "irq set");
        @(posedge clk_core);
        #0.5;
        ev_tb = 7'b1111101;
        @(posedge clk_core);
        #0.5;
        ev_tb = 7'b0000000;
        expect_read(7'h04, 16'h007F);
        spi_write(7'h04, 16'h0002);
        #50;
        check(irq == 1'b0, "irq cleared");
        expect_read(7'h04, 16'h007D);
        // the overrun event meets its own clear and stays set
        spi_write(7'h04, 16'h00FF);
        expect_read(7'h04, 16'h0008);
        spi_write(7'h04, 16'h0000);
        expect_read(7'h04, 16'h0008);

        // template write and read back
        spi_write(7'h20, 16'h00FE);
        for (index = 16'd0; index < 16'd3; index = index + 16'd1) begin
            spi_write(7'h21, 16'h1000 + index);
            spi_write(7'h22, 16'h2000 + index);
            spi_write(7'h23, 16'h3000 + index);
            spi_write(7'h24, 16'h4000 + index);
        end
        expect_read(7'h20, 16'h0001);
        check(tmpl_mem[254] == 64'h4000_3000_2000_1000 && tmpl_mem[255] == 64'h4001_3001_2001_1001 && tmpl_mem[0] == 64'h4002_3002_2002_1002, "tmpl mem");
        spi_write(7'h20, 16'h00FF);
        spi_write(7'h21, 16'h0000);
        spi_write(7'h22, 16'h0000);
        spi_write(7'h23, 16'h0000);
        expect_read(7'h21, 16'h1001);
        expect_read(7'h22, 16'h2001);
        expect_read(7'h23, 16'h3001);
        expect_read(7'h24, 16'h4001);
        expect_read(7'h20, 16'h0000);
        expect_read(7'h21, 16'h1002);
        expect_read(7'h04, 16'h0008);

        // refused while CORR_EN is set or by the scheduler
        spi_write(7'h02, 16'h0003);
        check(cfg_corr_en && cfg_trk_en, "ctrl en");
        expect_read(7'h21, 16'h0000);
        expect_read(7'h22, 16'h2002);
        expect_read(7'h04, 16'h0088);
        spi_write(7'h04, 16'h0080);
        spi_write(7'h24, 16'h7777);
        expect_read(7'h04, 16'h0088);
        check(tmpl_mem[0] == 64'h4002_3002_2002_1002, "tmpl kept");
        expect_read(7'h20, 16'h0000);
        spi_write(7'h02, 16'h0000);
        spi_write(7'h04, 16'h0080);
        tmpl_refuse_all = 1'b1;
        expect_read(7'h21, 16'h0000);
        expect_read(7'h04, 16'h0088);
        spi_write(7'h04, 16'h0080);
        spi_write(7'h24, 16'h7777);
        expect_read(7'h04, 16'h0088);
        expect_read(7'h20, 16'h0000);
        tmpl_refuse_all = 1'b0;
        spi_write(7'h04, 16'h00FF);

        // track read, also with the longest wait for the tracker
        spi_write(7'h28, 16'hFFFE);
        expect_read(7'h28, 16'h03FE);
        trk_delay = 64;
        expect_read(7'h29, 16'h03FE);
        expect_read(7'h2A, 16'h02BE);
        expect_read(7'h2B, 16'h017E);
        expect_read(7'h2C, 16'h003E);
        expect_read(7'h28, 16'h03FF);
        trk_delay = 3;
        expect_read(7'h29, 16'h03FF);
        expect_read(7'h2C, 16'h003F);
        expect_read(7'h29, 16'h0000);
        expect_read(7'h2A, 16'h0140);
        // a tracker that misses the turnaround gives zero and no hang
        trk_delay = 200;
        expect_read(7'h29, 16'h0000);
        trk_delay = 3;
        expect_read(7'h2A, 16'h0140);
        expect_read(7'h00, 16'h4D54);

        // block resets
        spi_write(7'h02, 16'h00F0);
        expect_read(7'h02, 16'h00F0);
        #100;
        check(rst_cnvc_n == 1'b0 && rst_corr_n == 1'b0 && rst_trk_n == 1'b0 && rst_rpt_n == 1'b0, "blk rst on");
        check(rst_cnv_n == 1'b0 && rst_core_n == 1'b1, "cnv rst on");
        spi_write(7'h02, 16'h0020);
        #400;
        check(rst_cnvc_n == 1'b1 && rst_corr_n == 1'b0 && rst_trk_n == 1'b1 && rst_rpt_n == 1'b1, "blk rst corr");
        check(rst_cnv_n == 1'b1, "cnv rst off");
        spi_write(7'h02, 16'h0000);
        #100;
        check(rst_corr_n == 1'b1, "blk rst off");
        expect_read(7'h06, 16'hA5C3);
        expect_read(7'h16, 16'h8001);
        check(cfg_code_en == 64'hA5C3_8001_7FFF_FFFE, "enables kept");

        // rst_n in the middle of a frame: a write, a write to a read-only register and a read after the reset
        cut_by_reset(0, {8'h05, 16'h00FF, 8'h00}, {8'h05, 16'h00FF, 8'h00}, 24);
        cut_by_reset(7, {8'h8C, 24'h000000}, {8'h00, 16'h0000, 8'h00}, 24);
        cut_by_reset(12, {8'h02, 16'h0003, 8'h00}, {8'h80, 24'h000000}, 32);
        cut_by_reset(23, {8'h02, 16'h0003, 8'h00}, {8'h02, 16'h0003, 8'h00}, 24);

        if (errors != 0)
            $error("spi: %0d errors", errors);
        else
            $display("spi: pass");
        $finish;
    end

endmodule
