module tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [95:0] hist_dout = 96'd0;
    reg         rot_valid = 1'b0;
    reg  [1:0]  rot_bin = 2'd0;
    reg  [7:0]  rot_k = 8'd0;
    reg  [15:0] cfg_doppler_step = 16'd0;
    wire [95:0] rot_word;

    doppler_rot dut (
        .clk(clk),
        .rst_n(rst_n),
        .hist_dout(hist_dout),
        .rot_valid(rot_valid),
        .rot_bin(rot_bin),
        .rot_k(rot_k),
        .cfg_doppler_step(cfg_doppler_step),
        .rot_word(rot_word)
    );

    always #5 clk = ~clk;

    localparam real PI = 3.14159265358979323846;
    localparam integer PASSES = 60;

    integer     cycle = 0;
    integer     errors = 0;
    integer     checked = 0;
    reg  [95:0] expected [0:3];
    reg         expected_valid [0:3];
    integer     pass;
    integer     k;
    integer     slot;
    reg  [15:0] step_values [0:5];
    reg  [11:0] extreme_values [0:7];

    always @(posedge clk)
        cycle <= cycle + 1;

    function integer table_value(input integer angle, input integer use_sin);
        real value;
        begin
            if (use_sin != 0)
                value = 2047.0 * $sin(2.0 * PI * angle / 256.0);
            else
                value = 2047.0 * $cos(2.0 * PI * angle / 256.0);
            if (value >= 0.0)
                table_value = $rtoi(value + 0.5);
            else
                table_value = -$rtoi(-value + 0.5);
        end
    endfunction

    function [11:0] sat12(input integer value);
        begin
            if (value > 2047)
                sat12 = 12'h7ff;
            else if (value < -2048)
                sat12 = 12'h800;
            else
                sat12 = value[11:0];
        end
    endfunction

    function [95:0] reference(input [95:0] word, input integer bin, input [15:0] step, input integer chip);
        integer phase;
        integer angle;
        integer cos_value;
        integer sin_value;
        integer c;
        integer i_value;
        integer q_value;
        begin
            phase = ((bin - 1) * step * chip) & 65535;
            angle = phase >> 8;
            cos_value = table_value(angle, 0);
            sin_value = table_value(angle, 1);
            for (c = 0; c < 4; c = c + 1) begin
                i_value = 32'($signed(word[24*c +: 12]));
                q_value = 32'($signed(word[24*c+12 +: 12]));
                if (bin == 1) begin
                    reference[24*c +: 24] = word[24*c +: 24];
                end else begin
                    reference[24*c +: 12] = sat12((i_value * cos_value + q_value * sin_value + 1024) >>> 11);
                    reference[24*c+12 +: 12] = sat12((q_value * cos_value - i_value * sin_value + 1024) >>> 11);
                end
            end
        end
    endfunction

    function [95:0] random_word(input integer mode);
        integer c;
        begin
            for (c = 0; c < 8; c = c + 1) begin
                case (mode)
                    0: random_word[12*c +: 12] = $urandom_range(0, 1) == 0 ? 12'h7ff : 12'h800;
                    1: random_word[12*c +: 12] = 12'h7ff;
                    3: random_word[12*c +: 12] = extreme_values[$urandom_range(0, 7)];
                    default: random_word[12*c +: 12] = 12'($urandom);
                endcase
            end
        end
    endfunction

    // the word read in one cycle leaves three edges later
    always @(negedge clk) begin
        if (rst_n) begin
            slot = cycle % 4;
            if (expected_valid[slot]) begin
                checked = checked + 1;
                if (rot_word != expected[slot]) begin
                    $error("cycle %0d: rot_word %h expected %h", cycle, rot_word, expected[slot]);
                    errors = errors + 1;
                end
            end
            expected_valid[slot] = 1'b0;
        end
    end

    task drive(input [95:0] word, input valid, input integer bin, input integer chip);
        begin
            hist_dout = word;
            rot_valid = valid;
            rot_bin = bin[1:0];
            rot_k = chip[7:0];
            expected[(cycle + 3) % 4] = reference(word, bin, cfg_doppler_step, chip);
            expected_valid[(cycle + 3) % 4] = valid;
            @(negedge clk);
        end
    endtask

    initial begin
        for (slot = 0; slot < 4; slot = slot + 1)
            expected_valid[slot] = 1'b0;
        step_values[0] = 16'h0000;
        step_values[1] = 16'h0100;
        step_values[2] = 16'h8000;
        step_values[3] = 16'hffff;
        step_values[4] = 16'h0033;
        step_values[5] = 16'h1234;
        extreme_values[0] = 12'h800;
        extreme_values[1] = 12'h801;
        extreme_values[2] = 12'h7ff;
        extreme_values[3] = 12'h7fe;
        extreme_values[4] = 12'h000;
        extreme_values[5] = 12'hfff;
        extreme_values[6] = 12'h400;
        extreme_values[7] = 12'hc00;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        for (pass = 0; pass < PASSES; pass = pass + 1) begin
            cfg_doppler_step = pass < 18 ? step_values[pass / 3] : 16'($urandom);
            for (k = 0; k < 256; k = k + 1)
                drive(random_word(pass < 18 ? (pass % 6 == 0 ? 0 : pass % 6 == 1 ? 1 : 2) : pass % 2 + 2), k < 255, pass % 3, k);
        end
        drive(96'd0, 1'b0, 1, 0);
        repeat (4) @(negedge clk);

        if (checked != PASSES * 255)
            $error("%0d words checked", checked);
        if (errors == 0 && checked == PASSES * 255)
            $display("doppler_rot: %0d words checked, 0 errors", checked);
        $finish;
    end

endmodule
