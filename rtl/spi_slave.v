module spi_slave (
    input  wire        clk_spi,
    input  wire        rst_spi_n,
    input  wire        rst_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        cmd_req,
    output wire        cmd_read,
    output wire [6:0]  cmd_addr,
    output wire [15:0] cmd_wdata,
    input  wire        answer_toggle,
    input  wire [15:0] answer_data
);

    reg [5:0]  edge_count;
    reg [14:0] shift_q;
    reg        cmd_read_q;
    reg [6:0]  cmd_addr_q;
    reg [15:0] cmd_wdata_q;
    reg        cmd_req_q;
    reg        answer_ref_q;
    reg [15:0] miso_q;
    reg        clock_seen_q;
    wire       answer_sync;

    sync_bit u_sync_answer (
        .clk   (clk_spi),
        .rst_n (rst_spi_n),
        .d     (answer_toggle),
        .q     (answer_sync)
    );

    // command and data capture
    always @(posedge clk_spi) begin
        shift_q <= {shift_q[13:0], spi_mosi};
        if (edge_count == 6'd7) begin
            cmd_read_q <= shift_q[6];
            cmd_addr_q <= {shift_q[5:0], spi_mosi};
        end
        if (edge_count == 6'd23)
            cmd_wdata_q <= {shift_q[14:0], spi_mosi};
    end

    // first spi edge after the core reset
    always @(posedge clk_spi or negedge rst_n) begin
        if (!rst_n)
            clock_seen_q <= 1'b0;
        else
            clock_seen_q <= 1'b1;
    end

    // frame sequence, cleared while chip select is high
    // a simulator clears these registers only on a falling edge of rst_spi_n, which is usually
    // low already when rst_n falls, so the first edge after the core reset loads the reset values
    always @(posedge clk_spi or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            edge_count <= 6'd0;
            cmd_req_q <= 1'b0;
            answer_ref_q <= 1'b0;
            miso_q <= 16'd0;
        end else if (!clock_seen_q) begin
            edge_count <= 6'd1;
            cmd_req_q <= 1'b0;
            answer_ref_q <= 1'b0;
            miso_q <= 16'd0;
        end else begin
            if (edge_count != 6'd63)
                edge_count <= edge_count + 6'd1;

            // a read is requested after the command byte and a write after its data
            if (edge_count == 6'd7 && shift_q[6])
                cmd_req_q <= 1'b1;
            if (edge_count == 6'd23 && !cmd_read_q)
                cmd_req_q <= 1'b1;

            if (edge_count == 6'd7)
                answer_ref_q <= answer_sync;

            // read data is taken at the 16th edge only if the answer has arrived
            if (edge_count == 6'd15 && cmd_read_q && answer_sync != answer_ref_q)
                miso_q <= answer_data;
            else
                miso_q <= {miso_q[14:0], 1'b0};
        end
    end

    // held low until the first edge after the core reset
    assign spi_miso = miso_q[15] & clock_seen_q;
    assign cmd_req = cmd_req_q & clock_seen_q;
    assign cmd_read = cmd_read_q;
    assign cmd_addr = cmd_addr_q;
    assign cmd_wdata = cmd_wdata_q;

endmodule
