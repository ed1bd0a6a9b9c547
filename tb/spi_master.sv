`timescale 1ns/1ps

module spi_master (
    input            clk,
    input            rst_n,
    output reg       spi_sclk,
    output reg       spi_cs_n,
    output reg       spi_mosi,
    input            spi_miso
);

    // mosi moves 20 ns after each rising edge to stay inside the 45 ns input delay of the
    // board timing
    localparam real HALF = 50.0;
    localparam real LAUNCH = 20.0;
    localparam real GAP = 100.0;

    reg         checking = 1'b0;
    reg         in_frame = 1'b0;
    integer     edges = 0;
    real        last_rise = -1000.0;
    real        frame_start = 0.0;
    integer     frames = 0;
    integer     misses = 0;

    initial begin
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
    end

    task automatic miss(input string text);
        misses = misses + 1;
        if (misses <= 20) begin
            $display("MISS: %0.1f ns: %s", $realtime, text);
        end
    endtask

    // miso changes only after a rising edge, and is low outside a frame
    always @(spi_miso) begin
        if (checking && rst_n) begin
            if (spi_cs_n) begin
                if (spi_miso !== 1'b0) begin
                    miss($sformatf("spi_miso is %b outside a frame", spi_miso));
                end
            end else if ($realtime - last_rise > 45.0) begin
                miss($sformatf("spi_miso changed %0.1f ns after the rising edge", $realtime - last_rise));
            end
        end
    end

    // one frame at a time, run by this process for every caller
    reg         request = 1'b0;
    integer     request_length = 0;
    reg  [31:0] request_bits = 32'd0;
    reg  [31:0] reply_bits = 32'd0;

    // one frame of request_length bits, most significant first, with reply_bits taken
    // from miso just ahead of each rising edge
    always begin
        integer k;
        wait (request == 1'b1);
        reply_bits = 32'd0;
        edges = 0;
        frame_start = $realtime;
        spi_mosi = request_bits[request_length-1];
        spi_cs_n = 1'b0;
        in_frame = 1'b1;
        #(HALF);
        for (k = 1; k <= request_length; k = k + 1) begin
            reply_bits = {reply_bits[30:0], spi_miso};
            spi_sclk = 1'b1;
            last_rise = $realtime;
            edges = k;
            #(LAUNCH);
            spi_mosi = (k < request_length) ? request_bits[request_length-1-k] : 1'b0;
            #(HALF - LAUNCH);
            spi_sclk = 1'b0;
            #(HALF);
        end
        spi_cs_n = 1'b1;
        in_frame = 1'b0;
        edges = 0;
        frames = frames + 1;
        #(GAP);
        request = 1'b0;
    end

    task automatic frame(input integer length, input [31:0] sent, output [31:0] captured);
        request_length = length;
        request_bits = sent;
        request = 1'b1;
        wait (request == 1'b0);
        captured = reply_bits;
    endtask

    task automatic write(input [6:0] address, input [15:0] data);
        reg [31:0] captured;
        frame(24, {8'd0, 1'b0, address, data}, captured);
        if (checking && captured[23:0] !== 24'd0) begin
            miss($sformatf("spi_miso showed %h during a write of register %h", captured[23:0], address));
        end
    endtask

    task automatic read(input [6:0] address, output [15:0] data);
        reg [31:0] captured;
        frame(32, {1'b1, address, 8'h00, 16'h0000}, captured);
        data = captured[15:0];
        if (checking && captured[31:16] !== 16'd0) begin
            miss($sformatf("spi_miso showed %h ahead of the data bits of register %h", captured[31:16], address));
        end
    endtask

    // a write clocked by clk in capture mode, where the chip takes clk in place of spi_sclk and
    // ignores spi_cs_n, with bit 23 on spi_mosi before the first rising edge of clk
    task automatic capture_write(input [6:0] address, input [15:0] data);
        reg [23:0] bits;
        integer k;
        bits = {1'b0, address, data};
        spi_mosi = bits[23];
        for (k = 22; k >= 0; k = k - 1) begin
            @(negedge clk);
            spi_mosi = bits[k];
        end
        @(negedge clk);
        spi_mosi = 1'b0;
    endtask

    // a frame cut after length edges
    task automatic cut_frame(input integer length, input [31:0] sent);
        reg [31:0] captured;
        frame(length, sent, captured);
    endtask

endmodule
