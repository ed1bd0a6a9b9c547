module tb;

    reg         clk = 1'b0;
    reg         clk_cnv = 1'b0;
    reg         rst_n = 1'b0;
    reg  [11:0] cnv_data = 12'd0;
    reg  [1:0]  cnv_chan = 2'd0;
    reg         cnv_iq = 1'b0;
    reg         cnv_frame = 1'b0;
    reg         cnv_ping = 1'b0;
    wire        smp_valid;
    wire [95:0] smp_word;
    wire        smp_ping;
    wire        ev_tag_error;

    cnv_port dut (
        .clk_cnv(clk_cnv),
        .rst_cnv_n(rst_n),
        .cnv_data(cnv_data),
        .cnv_chan(cnv_chan),
        .cnv_iq(cnv_iq),
        .cnv_frame(cnv_frame),
        .cnv_ping(cnv_ping),
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .smp_valid(smp_valid),
        .smp_word(smp_word),
        .smp_ping(smp_ping),
        .ev_tag_error(ev_tag_error)
    );

    always #4167 clk = ~clk;
    always #62500 clk_cnv = ~clk_cnv;

    // expected transfers, bit 96 marks an error event
    reg  [97:0] expected [$];
    integer     errors = 0;
    integer     samples = 0;
    integer     events = 0;

    always @(posedge clk) begin
        if (rst_n && (smp_valid || ev_tag_error)) begin
            if (smp_valid && ev_tag_error) begin
                $error("sample and error in one cycle");
                errors = errors + 1;
            end
            if (expected.size() == 0) begin
                $error("unexpected transfer");
                errors = errors + 1;
            end else begin
                if (ev_tag_error) begin
                    events = events + 1;
                    if (!expected[0][96]) begin
                        $error("error event where a sample was expected");
                        errors = errors + 1;
                    end
                end else begin
                    samples = samples + 1;
                    if (expected[0][96] || smp_word != expected[0][95:0] || smp_ping != expected[0][97]) begin
                        $error("sample %h ping %b, expected %h", smp_word, smp_ping, expected[0]);
                        errors = errors + 1;
                    end
                end
                void'(expected.pop_front());
            end
        end
    end

    // words change after the falling edge, well inside the setup window
    task put_word(input [11:0] data, input [1:0] chan, input iq, input frame, input ping);
        begin
            @(negedge clk_cnv);
            cnv_data = data;
            cnv_chan = chan;
            cnv_iq = iq;
            cnv_frame = frame;
            cnv_ping = ping;
        end
    endtask

    task idle_words(input integer count);
        integer n;
        begin
            for (n = 0; n < count; n = n + 1)
                put_word(12'($urandom), 2'($urandom), 1'($urandom), 1'b0, 1'($urandom));
        end
    endtask

    // fault: 0 none, 1 to 7 bad tag on that word, 8 frame after the fourth word
    task send_sample(input integer fault, input ping);
        reg [95:0] word;
        integer    n;
        begin
            word = {$urandom, $urandom, $urandom};
            if (fault == 0)
                expected.push_back({ping, 1'b0, word});
            else
                expected.push_back({1'b0, 1'b1, 96'd0});
            for (n = 0; n < (fault == 8 ? 4 : 8); n = n + 1)
                put_word(word[12*n +: 12], 2'(n / 2) ^ (fault == n && n != 0 ? 2'd1 : 2'd0), 1'(n % 2), n == 0, ping);
        end
    endtask

    integer trial;

    initial begin
        repeat (5) @(negedge clk_cnv);
        rst_n = 1'b1;
        idle_words(3);

        for (trial = 0; trial < 60; trial = trial + 1) begin
            case (trial % 6)
                0, 1, 2: send_sample(0, trial % 5 == 0);
                3: send_sample(1 + $urandom_range(0, 6), 1'b0);
                4: send_sample(8, 1'b0);
                default: send_sample(0, 1'b1);
            endcase
            idle_words($urandom_range(0, 3));
        end

        // frame word with a bad tag
        expected.push_back({1'b0, 1'b1, 96'd0});
        put_word(12'h123, 2'd1, 1'b0, 1'b1, 1'b0);
        idle_words(8);
        send_sample(0, 1'b1);
        idle_words(4);

        if (expected.size() != 0) begin
            $error("%0d transfers missing", expected.size());
            errors = errors + 1;
        end
        if (errors == 0)
            $display("cnv_port: %0d samples and %0d error events checked, 0 errors", samples, events);
        $finish;
    end

endmodule
