module det_cross_code (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        update_valid,
    input  wire [13:0] update_lag,
    input  wire [5:0]  update_code,
    input  wire [21:0] update_sum,
    input  wire        store_valid,
    input  wire [21:0] store_scaled,
    output reg         newest_valid,
    output reg  [13:0] newest_lag,
    output reg  [21:0] newest_max,
    output wire        left_valid,
    output wire [5:0]  left_first,
    output wire [5:0]  left_last,
    input  wire        query_start,
    input  wire [13:0] query_lag,
    input  wire [5:0]  query_code,
    input  wire [21:0] query_sum,
    output wire        query_done,
    output wire        query_flag
);

    integer k;

    // lag being computed: its largest sum so far, that sum's code and the highest code computed
    reg  [5:0]  newest_code;
    reg  [5:0]  newest_top;

    // the last eight lags computed, in the order stored: the largest sum times XFRAC / 256, its code and the lag
    reg  [7:0]  lag_valid;
    reg  [21:0] lag_scaled [0:7];
    reg  [5:0]  lag_code [0:7];
    reg  [13:0] lag_number [0:7];
    reg  [2:0]  lag_write;

    // highest code of the last lag stored
    reg         stored_valid;
    reg  [5:0]  stored_top;

    // a tie keeps the earlier code, as the passes run in the order of the lag
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_valid <= 1'b0;
            lag_valid <= 8'd0;
            lag_write <= 3'd0;
            stored_valid <= 1'b0;
        end else if (clear) begin
            newest_valid <= 1'b0;
            lag_valid <= 8'd0;
            lag_write <= 3'd0;
            stored_valid <= 1'b0;
        end else begin
            if (update_valid)
                newest_valid <= 1'b1;
            if (store_valid) begin
                lag_valid[lag_write] <= 1'b1;
                lag_write <= lag_write + 3'd1;
                stored_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (update_valid && (!newest_valid || update_lag != newest_lag)) begin
            newest_lag <= update_lag;
            newest_max <= update_sum;
            newest_code <= update_code;
            newest_top <= update_code;
        end else if (update_valid) begin
            if (update_sum > newest_max) begin
                newest_max <= update_sum;
                newest_code <= update_code;
            end
            if (update_code > newest_top)
                newest_top <= update_code;
        end

        if (store_valid) begin
            lag_scaled[lag_write] <= store_scaled;
            lag_code[lag_write] <= newest_code;
            lag_number[lag_write] <= newest_lag;
            stored_top <= newest_top;
        end
    end

    // a lag that computes fewer groups than the lag stored before it leaves the codes above its highest out; their
    // held peaks need the maxima of the last two lags before these are overwritten (detector notes, Declarations)
    assign left_valid = store_valid && stored_valid && newest_top < stored_top;
    assign left_first = newest_top + 6'd1;
    assign left_last = stored_top;

    // query: lags Lp - 1, Lp and Lp + 1 compared in turn
    reg  [1:0]  step;
    reg         flag_acc;
    reg  [13:0] lookup_lag;
    reg         lookup_hit;
    reg  [21:0] lookup_scaled;
    reg  [5:0]  lookup_code;
    wire        above;

    always @(*) begin
        if (query_start)
            lookup_lag = query_lag - 14'd1;
        else if (step[0])
            lookup_lag = query_lag;
        else
            lookup_lag = query_lag + 14'd1;
    end

    // an entry counts only for the lag that wrote it, so a lag never computed has no maximum; the lags in the
    // memory differ, so at most one entry matches
    always @(*) begin
        lookup_hit = 1'b0;
        lookup_scaled = 22'd0;
        lookup_code = 6'd0;
        for (k = 0; k < 8; k = k + 1) begin
            if (lag_valid[k] && lag_number[k] == lookup_lag) begin
                lookup_hit = 1'b1;
                lookup_scaled = lookup_scaled | lag_scaled[k];
                lookup_code = lookup_code | lag_code[k];
            end
        end
    end

    assign above = lookup_hit && lookup_code != query_code && query_sum < lookup_scaled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 2'd0;
            flag_acc <= 1'b0;
        end else begin
            step <= {step[0], query_start};
            if (query_start)
                flag_acc <= above;
            else if (step[0])
                flag_acc <= flag_acc || above;
        end
    end

    assign query_done = step[1];
    assign query_flag = flag_acc || above;

endmodule
