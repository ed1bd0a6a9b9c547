module det_meas_queue #(
    parameter DEPTH = 8,
    parameter COPY = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         push_valid,
    input  wire [5:0]   push_code,
    input  wire         push_xflag,
    input  wire [1:0]   push_bin,
    input  wire [13:0]  push_lag,
    input  wire [21:0]  push_sum,
    input  wire         drop_valid,
    input  wire [5:0]   drop_code,
    output wire         read_request,
    output wire [7:0]   read_addr,
    input  wire         read_grant,
    input  wire [63:0]  peak_dout,
    output reg          meas_valid,
    output reg  [5:0]   meas_code,
    output reg  [13:0]  meas_lag,
    output reg  [1:0]   meas_bin,
    output reg  [21:0]  meas_sum,
    output reg          meas_xflag,
    output reg  [159:0] meas_chan,
    input  wire         meas_ready,
    output wire         empty,
    output reg          ev_overflow
);

    localparam integer POINTER_BITS = (DEPTH > 16) ? 5 : (DEPTH > 8) ? 4 : 3;
    localparam integer COUNT_BITS = POINTER_BITS + 1;
    localparam integer LAST_VALUE = DEPTH - 1;
    localparam [POINTER_BITS-1:0] POINTER_LAST = LAST_VALUE[POINTER_BITS-1:0];
    localparam [COUNT_BITS-1:0] COUNT_FULL = DEPTH[COUNT_BITS-1:0];
    localparam WRAP = DEPTH != (1 << POINTER_BITS);

    integer k;

    generate
        if (COPY) begin : g_copy

            // records keep their peak's words, which are read as soon as the port allows, so that a peak that the
            // declaring pass holds again cannot overwrite them while the record waits for meas_assoc
            reg  [5:0]   record_code [0:DEPTH-1];
            reg          record_xflag [0:DEPTH-1];
            reg  [37:0]  record_peak [0:DEPTH-1];
            reg  [159:0] record_chan [0:DEPTH-1];
            reg  [DEPTH-1:0] record_live;
            reg  [DEPTH-1:0] record_ready;
            reg  [DEPTH-1:0] record_kill;
            reg  [POINTER_BITS-1:0] head;
            reg  [POINTER_BITS-1:0] tail;
            reg  [POINTER_BITS-1:0] fill;
            reg  [COUNT_BITS-1:0]   count;
            reg  [COUNT_BITS-1:0]   waiting;
            reg  [1:0]   fill_word;
            reg          capture;
            reg  [1:0]   capture_word;
            wire [POINTER_BITS-1:0] head_next;
            wire [POINTER_BITS-1:0] tail_next;
            wire [POINTER_BITS-1:0] fill_next;
            wire         full;
            wire         push;
            wire         pop;
            wire         fill_busy;
            wire         fill_last;
            wire         fill_abort;
            wire         fill_step;

            assign full = WRAP ? count == COUNT_FULL : count[COUNT_BITS-1];
            assign head_next = (WRAP && head == POINTER_LAST) ? {POINTER_BITS{1'b0}} : head + 1'b1;
            assign tail_next = (WRAP && tail == POINTER_LAST) ? {POINTER_BITS{1'b0}} : tail + 1'b1;
            assign fill_next = (WRAP && fill == POINTER_LAST) ? {POINTER_BITS{1'b0}} : fill + 1'b1;
            assign push = push_valid && !full;

            // words 1 to 3 of the record at fill; a read that returns in the same cycle as the drop was made
            // before the new peak was written
            assign fill_busy = waiting != {COUNT_BITS{1'b0}};
            assign fill_last = capture && capture_word == 2'd2;
            assign fill_abort = fill_busy && (!record_live[fill] || record_kill[fill]) && !fill_last;
            assign fill_step = fill_last || fill_abort;
            assign read_request = fill_busy && record_live[fill] && fill_word != 2'd3;
            assign read_addr = {record_code[fill], fill_word + 2'd1};

            always @(*) begin
                for (k = 0; k < DEPTH; k = k + 1)
                    record_kill[k] = drop_valid && record_live[k] && !record_ready[k] && record_code[k] == drop_code
                        && !(fill_last && fill == k[POINTER_BITS-1:0]);
            end

            // a record leaves once it has been read, or dropped
            assign pop = (!meas_valid || meas_ready) && count != waiting;

            always @(posedge clk) begin
                if (push) begin
                    record_code[tail] <= push_code;
                    record_xflag[tail] <= push_xflag;
                    record_peak[tail] <= {push_bin, push_lag, push_sum};
                end

                if (capture) begin
                    case (capture_word)
                        2'd0: record_chan[fill][63:0] <= peak_dout;
                        2'd1: record_chan[fill][127:64] <= peak_dout;
                        default: record_chan[fill][159:128] <= peak_dout[31:0];
                    endcase
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    record_live <= {DEPTH{1'b0}};
                    record_ready <= {DEPTH{1'b0}};
                    head <= {POINTER_BITS{1'b0}};
                    tail <= {POINTER_BITS{1'b0}};
                    fill <= {POINTER_BITS{1'b0}};
                    count <= {COUNT_BITS{1'b0}};
                    waiting <= {COUNT_BITS{1'b0}};
                    fill_word <= 2'd0;
                    capture <= 1'b0;
                    capture_word <= 2'd0;
                    ev_overflow <= 1'b0;
                end else begin
                    if (push)
                        tail <= tail_next;
                    if (pop)
                        head <= head_next;
                    if (push && !pop)
                        count <= count + 1'b1;
                    else if (pop && !push)
                        count <= count - 1'b1;

                    if (fill_step)
                        fill <= fill_next;
                    if (push && !fill_step)
                        waiting <= waiting + 1'b1;
                    else if (fill_step && !push)
                        waiting <= waiting - 1'b1;

                    if (fill_step)
                        fill_word <= 2'd0;
                    else if (read_request && read_grant)
                        fill_word <= fill_word + 2'd1;
                    capture <= read_request && read_grant && !fill_abort;
                    capture_word <= fill_word;

                    for (k = 0; k < DEPTH; k = k + 1) begin
                        if (push && tail == k[POINTER_BITS-1:0]) begin
                            record_live[k] <= 1'b1;
                            record_ready[k] <= 1'b0;
                        end else if (pop && head == k[POINTER_BITS-1:0]) begin
                            record_live[k] <= 1'b0;
                        end else if (record_kill[k]) begin
                            record_live[k] <= 1'b0;
                        end else if (fill_last && fill == k[POINTER_BITS-1:0]) begin
                            record_ready[k] <= 1'b1;
                        end
                    end

                    ev_overflow <= (push_valid && full) || record_kill != {DEPTH{1'b0}};
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    meas_valid <= 1'b0;
                else if (pop)
                    meas_valid <= record_live[head];
                else if (meas_ready)
                    meas_valid <= 1'b0;
            end

            always @(posedge clk) begin
                if (pop) begin
                    meas_code <= record_code[head];
                    meas_xflag <= record_xflag[head];
                    {meas_bin, meas_lag, meas_sum} <= record_peak[head];
                    meas_chan <= record_chan[head];
                end
            end

            assign empty = count == {COUNT_BITS{1'b0}} && !meas_valid;

        end else begin : g_read

        // queued declarations
        reg  [5:0] record_code [0:DEPTH-1];
        reg        record_xflag [0:DEPTH-1];
        reg  [DEPTH-1:0] record_live;
        reg  [POINTER_BITS-1:0] head;
        reg  [POINTER_BITS-1:0] tail;
        reg  [COUNT_BITS-1:0]   count;
        wire [POINTER_BITS-1:0] head_next;
        wire [POINTER_BITS-1:0] tail_next;
        wire       full;
        wire       push;
        wire       pop;
        reg        drop_hit;

        // loader of the oldest declaration
        reg        load_active;
        reg  [2:0] load_word;
        reg        capture;
        reg  [1:0] capture_word;
        wire       load_last;
        wire       output_free;
        wire       load_abort;

        // a depth below a power of two wraps by compare
        assign full = WRAP ? count == COUNT_FULL : count[COUNT_BITS-1];
        assign head_next = (WRAP && head == POINTER_LAST) ? {POINTER_BITS{1'b0}} : head + 1'b1;
        assign tail_next = (WRAP && tail == POINTER_LAST) ? {POINTER_BITS{1'b0}} : tail + 1'b1;
        assign push = push_valid && !full;
        assign output_free = !load_active && (!meas_valid || meas_ready);
        assign pop = output_free && count != {COUNT_BITS{1'b0}};

        assign read_request = load_active && !load_word[2];
        assign read_addr = {meas_code, load_word[1:0]};

        // a read that returns in the same cycle as the drop was made before the new peak was written
        assign load_last = capture && capture_word == 2'd3;
        assign load_abort = drop_valid && load_active && meas_code == drop_code && !load_last;

        always @(*) begin
            drop_hit = 1'b0;
            for (k = 0; k < DEPTH; k = k + 1) begin
                if (record_live[k] && record_code[k] == drop_code)
                    drop_hit = 1'b1;
            end
        end

        always @(posedge clk) begin
            if (push) begin
                record_code[tail] <= push_code;
                record_xflag[tail] <= push_xflag;
            end
        end

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                record_live <= {DEPTH{1'b0}};
                head <= {POINTER_BITS{1'b0}};
                tail <= {POINTER_BITS{1'b0}};
                count <= {COUNT_BITS{1'b0}};
                ev_overflow <= 1'b0;
            end else begin
                if (push)
                    tail <= tail_next;
                if (pop)
                    head <= head_next;
                if (push && !pop)
                    count <= count + 1'b1;
                else if (pop && !push)
                    count <= count - 1'b1;

                for (k = 0; k < DEPTH; k = k + 1) begin
                    if (push && tail == k[POINTER_BITS-1:0])
                        record_live[k] <= 1'b1;
                    else if (pop && head == k[POINTER_BITS-1:0])
                        record_live[k] <= 1'b0;
                    else if (drop_valid && record_code[k] == drop_code)
                        record_live[k] <= 1'b0;
                end

                ev_overflow <= (push_valid && full) || (drop_valid && drop_hit) || load_abort;
            end
        end

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                load_active <= 1'b0;
                load_word <= 3'd0;
                capture <= 1'b0;
                capture_word <= 2'd0;
                meas_valid <= 1'b0;
            end else begin
                capture <= read_request && read_grant && !load_abort;
                capture_word <= load_word[1:0];

                if (pop) begin
                    load_active <= record_live[head] && !(drop_valid && record_code[head] == drop_code);
                    load_word <= 3'd0;
                end else if (load_abort || load_last) begin
                    load_active <= 1'b0;
                end else if (read_request && read_grant) begin
                    load_word <= load_word + 3'd1;
                end

                if (meas_valid && meas_ready)
                    meas_valid <= 1'b0;
                else if (load_last && load_active)
                    meas_valid <= 1'b1;
            end
        end

        always @(posedge clk) begin
            if (pop) begin
                meas_code <= record_code[head];
                meas_xflag <= record_xflag[head];
            end
        end

        // word 0 gives the held peak's bin, lag and sum, words 1 to 3 its channel data
        always @(posedge clk) begin
            if (capture) begin
                case (capture_word)
                    2'd0: begin
                        meas_bin <= peak_dout[59:58];
                        meas_lag <= peak_dout[57:44];
                        meas_sum <= peak_dout[43:22];
                    end
                    2'd1: meas_chan[63:0] <= peak_dout;
                    2'd2: meas_chan[127:64] <= peak_dout;
                    default: meas_chan[159:128] <= peak_dout[31:0];
                endcase
            end
        end

        assign empty = count == {COUNT_BITS{1'b0}} && !load_active && !meas_valid;

        end
    endgenerate

endmodule
