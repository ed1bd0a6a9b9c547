module tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          meas_valid = 1'b0;
    reg  [5:0]   meas_code = 6'd0;
    reg  [13:0]  meas_lag = 14'd0;
    reg  [1:0]   meas_bin = 2'd0;
    reg  [21:0]  meas_sum = 22'd0;
    reg          meas_xflag = 1'b0;
    reg  [159:0] meas_chan = 160'd0;
    wire         meas_ready;
    reg          ping_clear = 1'b0;
    reg  [13:0]  cfg_turn = 14'd0;
    reg  [15:0]  cfg_fractions = 16'h4040;
    reg  [63:0]  code_en = {64{1'b1}};
    reg  [63:0]  code_flip = 64'd0;
    wire [63:0]  cfg_code_en = code_en ^ code_flip;
    wire         cand_men;
    wire         cand_wen;
    wire         cand_ren;
    wire [7:0]   cand_addr;
    wire [63:0]  cand_din;
    reg  [63:0]  cand_dout;
    reg          assoc_req = 1'b0;
    reg  [5:0]   assoc_target = 6'd0;
    reg          assoc_active = 1'b0;
    reg  [23:0]  pred_x = 24'd0;
    reg  [23:0]  pred_y = 24'd0;
    reg  [23:0]  pred_z = 24'd0;
    reg  [39:0]  gate_x = 40'd0;
    reg  [39:0]  gate_y = 40'd0;
    reg  [39:0]  gate_z = 40'd0;
    wire         assoc_done;
    wire         assoc_found;
    wire [23:0]  assoc_x;
    wire [23:0]  assoc_y;
    wire [23:0]  assoc_z;
    wire         meas_idle;
    wire         clear_done;
    wire         ev_cand_overflow;

    meas_assoc dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .meas_valid       (meas_valid),
        .meas_code        (meas_code),
        .meas_lag         (meas_lag),
        .meas_bin         (meas_bin),
        .meas_sum         (meas_sum),
        .meas_xflag       (meas_xflag),
        .meas_chan        (meas_chan),
        .meas_ready       (meas_ready),
        .ping_clear       (ping_clear),
        .cfg_turn         (cfg_turn),
        .cfg_sfrac        (cfg_fractions[15:8]),
        .cfg_xfrac        (cfg_fractions[7:0]),
        .cfg_code_en      (cfg_code_en),
        .cand_men         (cand_men),
        .cand_wen         (cand_wen),
        .cand_ren         (cand_ren),
        .cand_addr        (cand_addr),
        .cand_din         (cand_din),
        .cand_dout        (cand_dout),
        .assoc_req        (assoc_req),
        .assoc_target     (assoc_target),
        .assoc_active     (assoc_active),
        .assoc_pred_x     (pred_x),
        .assoc_pred_y     (pred_y),
        .assoc_pred_z     (pred_z),
        .assoc_gate_x     (gate_x),
        .assoc_gate_y     (gate_y),
        .assoc_gate_z     (gate_z),
        .assoc_done       (assoc_done),
        .assoc_found      (assoc_found),
        .assoc_x          (assoc_x),
        .assoc_y          (assoc_y),
        .assoc_z          (assoc_z),
        .meas_idle        (meas_idle),
        .clear_done       (clear_done),
        .ev_cand_overflow (ev_cand_overflow)
    );

    always #5 clk = ~clk;

    // behavioural u_cand, read data held until the next read
    reg  [63:0] ram [0:255];

    always @(posedge clk) begin
        if (cand_men && cand_wen)
            ram[cand_addr] <= cand_din;
        if (cand_men && cand_ren)
            cand_dout <= ram[cand_addr];
        if (cand_men && cand_wen && cand_ren)
            $error("read and write in one cycle at %0d", cand_addr);
    end

    integer cycle = 0;
    integer overflows = 0;
    integer flips = 0;

    // the target's own enable bit is inverted from its second own slot read to assoc_done,
    // which must not change the result because the bit is read when the association starts
    always @(posedge clk) begin
        if (assoc_done) begin
            code_flip <= 64'd0;
        end else if (assoc_req && meas_idle && code_flip == 64'd0 && cand_men && cand_ren && cand_addr == {assoc_target, 2'd1}) begin
            code_flip <= 64'd1 << assoc_target;
            flips <= flips + 1;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (ev_cand_overflow)
            overflows <= overflows + 1;
    end

    integer fd;
    integer status;
    integer op;
    integer errors = 0;
    integer declarations = 0;
    integer associations = 0;
    integer slot_checks = 0;
    integer found_count = 0;
    integer last_accept = -1000;
    integer min_interval = 1000;
    integer max_assoc = 0;
    integer start_cycle;
    integer late_drop = 0;
    integer enable_when = 0;
    integer disabled_count = 0;
    reg [63:0]  enable_next;
    reg [159:0] field_chan;
    reg [63:0]  field_a;
    reg [63:0]  field_b;
    reg [63:0]  field_c;
    reg [63:0]  field_d;
    reg [63:0]  field_e;
    reg [63:0]  expected_found;
    reg [63:0]  expected_x;
    reg [63:0]  expected_y;
    reg [63:0]  expected_z;
    reg [1023:0] path;

    task drain;
        begin
            @(negedge clk);
            while (!meas_idle)
                @(negedge clk);
            repeat (3) @(negedge clk);
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", path))
            path = "build/meas/vectors.txt";
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $error("cannot open vectors");
            $finish;
        end

        op = 0;
        while (op != 9) begin
            status = $fscanf(fd, "%d", op);
            if (status != 1) begin
                $error("vector file ends without end mark");
                op = 9;
            end
            case (op)
                0: begin
                    status = $fscanf(fd, "%h %h", field_a, field_b);
                    cfg_turn = field_a[13:0];
                    cfg_fractions = field_b[15:0];
                end
                1: begin
                    @(negedge clk);
                    rst_n = 1'b0;
                    repeat (3) @(negedge clk);
                    overflows = 0;
                    rst_n = 1'b1;
                    while (!clear_done)
                        @(negedge clk);
                    drain;
                end
                2: begin
                    @(negedge clk);
                    ping_clear = 1'b1;
                    @(negedge clk);
                    ping_clear = 1'b0;
                    // the clear takes 256 cycles and shows on no port
                    repeat (260) @(negedge clk);
                end
                3: begin
                    status = $fscanf(fd, "%h %h %h %h %h %h", field_a, field_b, field_c, field_d, field_e, field_chan);
                    meas_valid = 1'b1;
                    meas_code = field_a[5:0];
                    meas_lag = field_b[13:0];
                    meas_bin = field_c[1:0];
                    meas_sum = field_d[21:0];
                    meas_xflag = field_e[0];
                    meas_chan = field_chan;
                    while (!meas_ready)
                        @(negedge clk);
                    if (cycle - last_accept < min_interval)
                        min_interval = cycle - last_accept;
                    last_accept = cycle;
                    declarations = declarations + 1;
                    @(negedge clk);
                    meas_valid = 1'b0;
                end
                4: begin
                    status = $fscanf(fd, "%h %h", field_a, field_b);
                    assoc_target = field_a[5:0];
                    assoc_active = field_b[0];
                    status = $fscanf(fd, "%h %h %h", field_c, field_d, field_e);
                    pred_x = field_c[23:0];
                    pred_y = field_d[23:0];
                    pred_z = field_e[23:0];
                    status = $fscanf(fd, "%h %h %h", field_c, field_d, field_e);
                    gate_x = field_c[39:0];
                    gate_y = field_d[39:0];
                    gate_z = field_e[39:0];
                    status = $fscanf(fd, "%h %h %h %h", expected_found, expected_x, expected_y, expected_z);
                    @(negedge clk);
                    if (enable_when == 1) begin
                        code_en = enable_next;
                        enable_when = 0;
                    end
                    assoc_req = 1'b1;
                    start_cycle = cycle;
                    if (!code_en[assoc_target])
                        disabled_count = disabled_count + 1;
                    @(negedge clk);
                    if (enable_when == 2) begin
                        code_en = enable_next;
                        enable_when = 0;
                    end
                    while (!assoc_done)
                        @(negedge clk);
                    if (cycle - start_cycle > max_assoc)
                        max_assoc = cycle - start_cycle;
                    associations = associations + 1;
                    if (assoc_found)
                        found_count = found_count + 1;
                    if (assoc_found !== expected_found[0] || assoc_x !== expected_x[23:0] || assoc_y !== expected_y[23:0] || assoc_z !== expected_z[23:0]) begin
                        errors = errors + 1;
                        $display("target %0d: found %0d (%h %h %h), expected %0d (%h %h %h)", assoc_target, assoc_found, assoc_x, assoc_y, assoc_z, expected_found[0], expected_x[23:0], expected_y[23:0], expected_z[23:0]);
                    end
                    // every other request is dropped one cycle late
                    late_drop = 1 - late_drop;
                    if (late_drop == 1)
                        @(negedge clk);
                    assoc_req = 1'b0;
                    if (assoc_done !== 1'b0 && late_drop == 1) begin
                        errors = errors + 1;
                        $display("assoc_done longer than one cycle");
                    end
                end
                5: begin
                    status = $fscanf(fd, "%h %h", field_a, field_b);
                    slot_checks = slot_checks + 1;
                    if (ram[field_a[7:0]] !== field_b) begin
                        errors = errors + 1;
                        if (errors < 20)
                            $display("slot %0d: %h, expected %h", field_a[7:0], ram[field_a[7:0]], field_b);
                    end
                end
                6: begin
                    status = $fscanf(fd, "%h", field_a);
                    if (overflows != field_a[31:0]) begin
                        errors = errors + 1;
                        $display("%0d overflow events, expected %0d", overflows, field_a);
                    end
                end
                7: drain;
                8: begin
                    status = $fscanf(fd, "%h %d", enable_next, enable_when);
                    if (enable_when == 0)
                        code_en = enable_next;
                end
                9: begin
                end
                default: begin
                    $error("unknown operation %0d", op);
                    op = 9;
                end
            endcase
        end

        $display("meas_assoc: %0d declarations, %0d associations (%0d found, %0d of disabled targets), %0d slot words checked", declarations, associations, found_count, disabled_count, slot_checks);
        if (flips != associations) begin
            errors = errors + 1;
            $display("enable inverted in %0d of %0d associations", flips, associations);
        end
        $display("meas_assoc: shortest declaration interval %0d cycles, longest association %0d cycles", min_interval, max_assoc);
        if (errors != 0)
            $error("meas_assoc: %0d errors", errors);
        else
            $display("meas_assoc: 0 errors");
        $finish;
    end

endmodule
