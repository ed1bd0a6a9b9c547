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
    input  wire        query_start,
    input  wire [13:0] query_lag,
    input  wire [5:0]  query_code,
    input  wire [21:0] query_sum,
    output wire        query_done,
    output wire        query_flag
);

    // lag being computed: its largest sum so far and that sum's code
    reg  [5:0]  newest_code;

    // completed lags by lag modulo 8: the largest sum times XFRAC / 256, its code and the lag's upper bits
    reg  [7:0]  lag_valid;
    reg  [21:0] lag_scaled [0:7];
    reg  [5:0]  lag_code [0:7];
    reg  [10:0] lag_upper [0:7];

    // a tie keeps the earlier code, as the passes run in the order of the lag
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_valid <= 1'b0;
            lag_valid <= 8'd0;
        end else if (clear) begin
            newest_valid <= 1'b0;
            lag_valid <= 8'd0;
        end else begin
            if (update_valid)
                newest_valid <= 1'b1;
            if (store_valid)
                lag_valid[newest_lag[2:0]] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (update_valid && (!newest_valid || update_lag != newest_lag)) begin
            newest_lag <= update_lag;
            newest_max <= update_sum;
            newest_code <= update_code;
        end else if (update_valid && update_sum > newest_max) begin
            newest_max <= update_sum;
            newest_code <= update_code;
        end

        if (store_valid) begin
            lag_scaled[newest_lag[2:0]] <= store_scaled;
            lag_code[newest_lag[2:0]] <= newest_code;
            lag_upper[newest_lag[2:0]] <= newest_lag[13:3];
        end
    end

    // query: lags Lp - 1, Lp and Lp + 1 compared in turn
    reg  [1:0]  step;
    reg         flag_acc;
    reg  [13:0] lookup_lag;
    wire [2:0]  lookup_index;
    wire        lookup_hit;
    wire        above;

    always @(*) begin
        if (query_start)
            lookup_lag = query_lag - 14'd1;
        else if (step[0])
            lookup_lag = query_lag;
        else
            lookup_lag = query_lag + 14'd1;
    end

    // an entry counts only for the lag that wrote it, so a lag never computed has no maximum
    assign lookup_index = lookup_lag[2:0];
    assign lookup_hit = lag_valid[lookup_index] && lag_upper[lookup_index] == lookup_lag[13:3];
    assign above = lookup_hit && lag_code[lookup_index] != query_code && query_sum < lag_scaled[lookup_index];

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
