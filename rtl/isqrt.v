module isqrt (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [30:0] radicand,
    output reg  [15:0] root
);

    reg         busy;
    reg  [31:0] value;
    reg  [19:0] remainder;
    reg  [3:0]  count;
    wire [19:0] shifted;
    wire [19:0] trial;
    wire [20:0] difference;

    assign shifted = {remainder[17:0], value[31:30]};
    assign trial = {2'b00, root, 2'b01};
    assign difference = {1'b0, shifted} - {1'b0, trial};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            count <= 4'd0;
        end else if (load) begin
            busy <= 1'b1;
            count <= 4'd0;
        end else if (busy) begin
            busy <= count != 4'd15;
            count <= count + 4'd1;
        end
    end

    // two radicand bits a step, one root bit
    always @(posedge clk) begin
        if (load) begin
            value <= {1'b0, radicand};
            remainder <= 20'd0;
            root <= 16'd0;
        end else if (busy) begin
            value <= {value[29:0], 2'b00};
            if (!difference[20]) begin
                remainder <= difference[19:0];
                root <= {root[14:0], 1'b1};
            end else begin
                remainder <= shifted;
                root <= {root[14:0], 1'b0};
            end
        end
    end

endmodule
