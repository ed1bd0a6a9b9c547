module tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          clk_en = 1'b0;
    reg  [95:0]  smp_in = 96'd0;
    reg  [9:0]   tpl_in = 10'd0;
    reg  [1:0]   ctl_in = 2'd0;
    wire [95:0]  smp_out;
    wire [9:0]   tpl_out;
    wire [1:0]   ctl_out;
    wire [159:0] res_out;
    wire         res_valid;
    wire         scan_out;

    corr_lane dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(1'b0),
        .scan_out(scan_out),
        .clk_en(clk_en),
        .smp_in(smp_in),
        .tpl_in(tpl_in),
        .ctl_in(ctl_in),
        .smp_out(smp_out),
        .tpl_out(tpl_out),
        .ctl_out(ctl_out),
        .res_out(res_out),
        .res_valid(res_valid)
    );

    always #5 clk = ~clk;

    integer      cycle = 0;
    integer      errors = 0;
    integer      results = 0;
    reg  [159:0] expected [0:15];
    integer      due [0:15];
    integer      head = 0;
    integer      tail = 0;
    reg  [95:0]  smp_history [0:1];
    reg  [9:0]   tpl_history [0:1];
    reg  [1:0]   ctl_history [0:1];
    reg  [159:0] sum;
    integer      pass;
    integer      k;
    integer      j;
    integer      gap;
    integer      filled = 0;
    reg          edge_enabled = 1'b0;

    function [159:0] add_word(input [159:0] base, input [95:0] word, input negate);
        integer c;
        reg [19:0] value;
        begin
            for (c = 0; c < 8; c = c + 1) begin
                value = {{8{word[12*c+11]}}, word[12*c +: 12]};
                add_word[20*c +: 20] = negate ? base[20*c +: 20] - value : base[20*c +: 20] + value;
            end
        end
    endfunction

    // outputs are checked half a cycle after each edge
    always @(negedge clk) begin
        if (rst_n) begin
            if (res_valid) begin
                if (head == tail) begin
                    $error("unexpected result at cycle %0d", cycle);
                    errors = errors + 1;
                end else begin
                    if (due[head] != cycle || res_out != expected[head]) begin
                        $error("result at cycle %0d (due %0d): got %h expected %h", cycle, due[head], res_out, expected[head]);
                        errors = errors + 1;
                    end
                    head = (head + 1) % 16;
                    results = results + 1;
                end
            end else if (res_out != 160'd0) begin
                $error("res_out not zero outside its slot at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (edge_enabled && filled >= 2 && smp_out !== smp_history[1]) begin
                $error("smp_out mismatch at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (edge_enabled && filled >= 2 && (tpl_out != {1'b0, tpl_history[1][9:1]} || ctl_out != ctl_history[1])) begin
                $error("tpl_out or ctl_out mismatch at cycle %0d", cycle);
                errors = errors + 1;
            end
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        edge_enabled <= clk_en;
        if (clk_en) begin
            filled <= filled + 1;
            smp_history[0] <= smp_in;
            smp_history[1] <= smp_history[0];
            tpl_history[0] <= tpl_in;
            tpl_history[1] <= tpl_history[0];
            ctl_history[0] <= ctl_in;
            ctl_history[1] <= ctl_history[0];
        end
    end

    task drive(input [95:0] word, input [9:0] field, input [1:0] ctl);
        begin
            smp_in = word;
            tpl_in = field;
            ctl_in = ctl;
            @(negedge clk);
        end
    endtask

    function [95:0] random_word(input integer mode);
        integer c;
        begin
            for (c = 0; c < 8; c = c + 1) begin
                case (mode)
                    0: random_word[12*c +: 12] = 12'h7ff;
                    1: random_word[12*c +: 12] = 12'h800;
                    default: random_word[12*c +: 12] = 12'($urandom);
                endcase
            end
        end
    endfunction

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        // passes back to back, the first two at full scale
        clk_en = 1'b1;
        for (pass = 0; pass < 8; pass = pass + 1) begin
            sum = 160'd0;
            for (k = 0; k < 256; k = k + 1) begin
                reg [95:0] word;
                reg [9:0]  field;
                word = random_word(pass < 2 ? pass : 2);
                field = 10'($urandom);
                if (pass < 2)
                    field[0] = pass[0];
                if (k < 255)
                    sum = add_word(k == 0 ? 160'd0 : sum, word, field[0]);
                if (k == 254) begin
                    expected[tail] = sum;
                    due[tail] = cycle + 3;
                    tail = (tail + 1) % 16;
                end
                drive(word, field, {k == 254, k == 0});
            end

            // gated gap after every third pass
            if (pass % 3 == 2) begin
                drive(random_word(2), 10'd0, 2'b00);
                drive(random_word(2), 10'd0, 2'b00);
                drive(random_word(2), 10'd0, 2'b00);
                clk_en = 1'b0;
                gap = 1 + $urandom % 20;
                for (j = 0; j < gap; j = j + 1)
                    drive(random_word(2), 10'($urandom), 2'b11);
                ctl_in = 2'b00;
                clk_en = 1'b1;
            end
        end
        drive(96'd0, 10'd0, 2'b00);
        repeat (6) @(negedge clk);

        if (head != tail || results != 8)
            $error("%0d results seen, %0d outstanding", results, (tail - head + 16) % 16);
        if (errors == 0 && head == tail && results == 8)
            $display("corr_lane: 8 passes checked, 0 errors");
        $finish;
    end

endmodule
