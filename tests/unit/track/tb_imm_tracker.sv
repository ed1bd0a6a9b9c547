
module tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          trk_start = 1'b0;
    reg          window_close = 1'b0;
    reg  [127:0] cfg_trk = 128'd0;
    wire         assoc_req;
    wire [5:0]   assoc_target;
    wire         assoc_active;
    wire [23:0]  assoc_pred_x;
    wire [23:0]  assoc_pred_y;
    wire [23:0]  assoc_pred_z;
    wire [39:0]  assoc_gate_x;
    wire [39:0]  assoc_gate_y;
    wire [39:0]  assoc_gate_z;
    reg          assoc_done = 1'b0;
    reg          assoc_found = 1'b0;
    reg  [23:0]  assoc_x = 24'd0;
    reg  [23:0]  assoc_y = 24'd0;
    reg  [23:0]  assoc_z = 24'd0;
    wire         trk0_men;
    wire         trk0_wen;
    wire         trk0_ren;
    wire [8:0]   trk0_addr;
    wire [63:0]  trk0_din;
    reg  [63:0]  trk0_dout;
    wire         trk1_men;
    wire         trk1_wen;
    wire         trk1_ren;
    wire [8:0]   trk1_addr;
    wire [63:0]  trk1_din;
    reg  [63:0]  trk1_dout;
    reg          spi_trk_req = 1'b0;
    reg  [9:0]   spi_trk_addr = 10'd0;
    wire         spi_trk_ack;
    wire [63:0]  spi_trk_rdata;
    wire         trk_rpt_valid;
    wire [127:0] trk_rpt_words;
    reg          trk_rpt_ready = 1'b0;
    wire         trk_busy;
    wire         clear_done;
    wire [31:0]  track_cycles;
    wire         ev_ping_done;

    imm_tracker dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .trk_start     (trk_start),
        .window_close  (window_close),
        .cfg_trk       (cfg_trk),
        .assoc_req     (assoc_req),
        .assoc_target  (assoc_target),
        .assoc_active  (assoc_active),
        .assoc_pred_x  (assoc_pred_x),
        .assoc_pred_y  (assoc_pred_y),
        .assoc_pred_z  (assoc_pred_z),
        .assoc_gate_x  (assoc_gate_x),
        .assoc_gate_y  (assoc_gate_y),
        .assoc_gate_z  (assoc_gate_z),
        .assoc_done    (assoc_done),
        .assoc_found   (assoc_found),
        .assoc_x       (assoc_x),
        .assoc_y       (assoc_y),
        .assoc_z       (assoc_z),
        .trk0_men      (trk0_men),
        .trk0_wen      (trk0_wen),
        .trk0_ren      (trk0_ren),
        .trk0_addr     (trk0_addr),
        .trk0_din      (trk0_din),
        .trk0_dout     (trk0_dout),
        .trk1_men      (trk1_men),
        .trk1_wen      (trk1_wen),
        .trk1_ren      (trk1_ren),
        .trk1_addr     (trk1_addr),
        .trk1_din      (trk1_din),
        .trk1_dout     (trk1_dout),
        .spi_trk_req   (spi_trk_req),
        .spi_trk_addr  (spi_trk_addr),
        .spi_trk_ack   (spi_trk_ack),
        .spi_trk_rdata (spi_trk_rdata),
        .trk_rpt_valid (trk_rpt_valid),
        .trk_rpt_words (trk_rpt_words),
        .trk_rpt_ready (trk_rpt_ready),
        .trk_busy      (trk_busy),
        .clear_done    (clear_done),
        .track_cycles  (track_cycles),
        .ev_ping_done  (ev_ping_done)
    );

    always #4 clk = ~clk;

    // track memories: read data after the clock edge, held until the next read
    reg  [63:0] memory0 [0:511];
    reg  [63:0] memory1 [0:511];

    always @(posedge clk) begin
        if (trk0_men && trk0_wen) begin
            memory0[trk0_addr] <= trk0_din;
        end
        if (trk0_men && trk0_ren) begin
            trk0_dout <= memory0[trk0_addr];
        end
        if (trk1_men && trk1_wen) begin
            memory1[trk1_addr] <= trk1_din;
        end
        if (trk1_men && trk1_ren) begin
            trk1_dout <= memory1[trk1_addr];
        end
    end

    string  vectors;
    integer errors = 0;
    integer assoc_file;
    integer report_file;
    integer ping_file;
    integer memory_file;
    integer cfg_file;
    integer status;
    integer reports_seen = 0;
    integer reports_expected = 0;
    integer requests = 0;

    function automatic [63:0] read_word(input [5:0] target, input [3:0] word);
        begin
            if (word[3]) begin
                read_word = memory1[{target, word[2:0]}];
            end else begin
                read_word = memory0[{target, word[2:0]}];
            end
        end
    endfunction

    // meas_assoc stand-in: checks each request and answers after a random delay
    reg  [5:0]  expect_target;
    reg         expect_active;
    reg  [23:0] expect_pred [0:2];
    reg  [39:0] expect_gate [0:2];
    reg         answer_found;
    reg  [23:0] answer [0:2];
    integer     delay;
    reg         serving = 1'b0;

    always @(posedge clk) begin
        assoc_done <= 1'b0;
        if (assoc_req && !serving && !assoc_done) begin
            status = $fscanf(assoc_file, "%h %h %h %h %h %h %h %h %h %h %h %h\n", expect_target, expect_active,
                             expect_pred[0], expect_pred[1], expect_pred[2],
                             expect_gate[0], expect_gate[1], expect_gate[2],
                             answer_found, answer[0], answer[1], answer[2]);
            if (status != 12) begin
                $error("unexpected association request for target %0d", assoc_target);
                errors = errors + 1;
            end
            requests = requests + 1;
            if (assoc_target !== expect_target || assoc_active !== expect_active
                || assoc_pred_x !== expect_pred[0] || assoc_pred_y !== expect_pred[1] || assoc_pred_z !== expect_pred[2]
                || assoc_gate_x !== expect_gate[0] || assoc_gate_y !== expect_gate[1] || assoc_gate_z !== expect_gate[2]) begin
                $error("request %0d: target %0d active %0d pred %h %h %h gate %h %h %h, expected target %0d active %0d pred %h %h %h gate %h %h %h",
                       requests, assoc_target, assoc_active, assoc_pred_x, assoc_pred_y, assoc_pred_z,
                       assoc_gate_x, assoc_gate_y, assoc_gate_z, expect_target, expect_active,
                       expect_pred[0], expect_pred[1], expect_pred[2], expect_gate[0], expect_gate[1], expect_gate[2]);
                errors = errors + 1;
            end
            delay = 2 + ($urandom() % 300);
            serving <= 1'b1;
            // as meas_assoc, the result of the last request is gone once a new one is taken
            assoc_found <= 1'bx;
            assoc_x <= 24'hxxxxxx;
            assoc_y <= 24'hxxxxxx;
            assoc_z <= 24'hxxxxxx;
        end else if (serving) begin
            if (delay == 0) begin
                assoc_done <= 1'b1;
                assoc_found <= answer_found;
                assoc_x <= answer[0];
                assoc_y <= answer[1];
                assoc_z <= answer[2];
                serving <= 1'b0;
            end else begin
                delay = delay - 1;
            end
        end
    end

    // no control output is unknown after reset
    always @(posedge clk) begin
        if (rst_n && $isunknown({assoc_req, trk_rpt_valid, trk_busy, clear_done, ev_ping_done, spi_trk_ack,
                                 trk0_men, trk0_wen, trk0_ren, trk1_men, trk1_wen, trk1_ren})) begin
            $error("control output unknown");
            errors = errors + 1;
        end
        if ((trk0_men && $isunknown(trk0_addr)) || (trk1_men && $isunknown(trk1_addr))
            || (assoc_req && $isunknown({assoc_target, assoc_active}))) begin
            $error("address or request unknown");
            errors = errors + 1;
        end
    end

    // request must be held until done
    always @(posedge clk) begin
        if (serving && !assoc_req) begin
            $error("assoc_req dropped before assoc_done");
            errors = errors + 1;
        end
    end

    // report sink with random back pressure
    reg [15:0] expect_words [0:7];
    integer    index;

    always @(posedge clk) begin
        trk_rpt_ready <= ($urandom() % 4) != 0;
        if (trk_rpt_valid && trk_rpt_ready) begin
            status = $fscanf(report_file, "%h %h %h %h %h %h %h %h\n", expect_words[0], expect_words[1],
                             expect_words[2], expect_words[3], expect_words[4], expect_words[5],
                             expect_words[6], expect_words[7]);
            reports_seen = reports_seen + 1;
            for (index = 0; index < 8; index = index + 1) begin
                if (trk_rpt_words[127 - 16 * index -: 16] !== expect_words[index]) begin
                    $error("report %0d word %0d: %h, expected %h", reports_seen, index,
                           trk_rpt_words[127 - 16 * index -: 16], expect_words[index]);
                    errors = errors + 1;
                end
            end
        end
    end

    // SPI track reads at random times: acknowledged within 6 cycles, data checked while idle; a tracker
    // reset loses a read that it meets, so the count starts again at the release
    integer    spi_wait = 0;
    integer    spi_count = 0;
    reg        spi_check = 1'b0;
    reg [63:0] spi_expect;

    always @(posedge clk) begin
        if (!rst_n) begin
            spi_wait = 0;
        end else if (spi_trk_req) begin
            spi_wait = spi_wait + 1;
            if (trk_busy || !clear_done) begin
                spi_check = 1'b0;
            end
            if (spi_trk_ack) begin
                spi_count = spi_count + 1;
                spi_expect = read_word(spi_trk_addr[9:4], spi_trk_addr[3:0]);
                if (spi_check && !$isunknown(spi_expect) && spi_trk_rdata !== spi_expect) begin
                    $error("track read %h: %h, expected %h", spi_trk_addr, spi_trk_rdata, spi_expect);
                    errors = errors + 1;
                end
                spi_trk_req <= 1'b0;
            end else if (spi_wait > 6) begin
                $error("track read not acknowledged after %0d cycles", spi_wait);
                errors = errors + 1;
            end
        end else if (($urandom() % 50) == 0) begin
            spi_trk_addr <= {6'd3 + 6'($urandom() % 8), 4'($urandom() % 16)};
            spi_trk_req <= 1'b1;
            spi_check = !trk_busy && clear_done;
            spi_wait = 0;
        end
    end

    // main sequence
    integer ping;
    integer ping_reports;
    integer target;
    integer word;
    reg [63:0] expect_word;
    reg [63:0] actual_word;
    integer cycles;
    integer reset_after;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "build/track/vectors";
        end
        if (!$value$plusargs("reset_after=%d", reset_after)) begin
            reset_after = -1;
        end
        cfg_file = $fopen({vectors, "/cfg.hex"}, "r");
        assoc_file = $fopen({vectors, "/assoc.txt"}, "r");
        report_file = $fopen({vectors, "/reports.txt"}, "r");
        ping_file = $fopen({vectors, "/pings.txt"}, "r");
        memory_file = $fopen({vectors, "/memory.txt"}, "r");
        if (cfg_file == 0 || assoc_file == 0 || report_file == 0 || ping_file == 0 || memory_file == 0) begin
            $fatal(1, "vectors not found in %s", vectors);
        end
        status = $fscanf(cfg_file, "%h\n", cfg_trk);

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        cycles = 0;
        while (!clear_done) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        $display("clear done after %0d cycles", cycles);

        ping = 0;
        while ($fscanf(ping_file, "%d\n", ping_reports) == 1) begin
            reports_expected = reports_expected + ping_reports;
            @(posedge clk);
            window_close <= 1'b1;
            @(posedge clk);
            window_close <= 1'b0;
            repeat (200) @(posedge clk);
            trk_start <= 1'b1;
            @(posedge clk);
            trk_start <= 1'b0;
            while (!ev_ping_done) begin
                @(posedge clk);
            end
            @(posedge clk);
            while (trk_busy || trk_rpt_valid) begin
                @(posedge clk);
            end
            repeat (20) @(posedge clk);
            $display("ping %0d: %0d reports, track_cycles %0d", ping, ping_reports, track_cycles);
            if (reports_seen != reports_expected) begin
                $error("ping %0d: %0d reports, expected %0d", ping, reports_seen, reports_expected);
                errors = errors + 1;
            end
            if (ping == reset_after) begin
                rst_n <= 1'b0;
                repeat (3) @(posedge clk);
                rst_n <= 1'b1;
                @(posedge clk);
                if (clear_done !== 1'b0 || trk_busy !== 1'b0) begin
                    $error("tracker reset did not restart the clear sequence");
                    errors = errors + 1;
                end
                while (!clear_done) begin
                    @(posedge clk);
                end
                $display("tracker reset after ping %0d", ping);
            end
            ping = ping + 1;
        end

        while ($fscanf(memory_file, "%h %h %h\n", target, word, expect_word) == 3) begin
            actual_word = read_word(target[5:0], word[3:0]);
            if (actual_word !== expect_word) begin
                $error("target %0d word %0d: %h, expected %h", target, word, actual_word, expect_word);
                errors = errors + 1;
            end
        end

        $display("%0d requests, %0d reports, %0d track reads", requests, reports_seen, spi_count);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $error("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
