`timescale 1ns/1ps
module tb;

    reg         clk = 1'b0;
    reg         men = 1'b0;
    reg         wen = 1'b0;
    reg         ren = 1'b0;
    reg  [8:0]  addr = 9'd0;
    reg  [63:0] din = 64'd0;
    wire [63:0] dout_512;
    wire [63:0] dout_256;
    integer     errors = 0;
    integer     i;

    always #4.1665 clk = ~clk;

    sram_1p #(.WORDS(512)) u_big (
        .clk  (clk),
        .men  (men),
        .wen  (wen),
        .ren  (ren),
        .addr (addr),
        .din  (din),
        .dout (dout_512)
    );

    sram_1p #(.WORDS(256)) u_small (
        .clk  (clk),
        .men  (men),
        .wen  (wen),
        .ren  (ren),
        .addr (addr[7:0]),
        .din  (din),
        .dout (dout_256)
    );

    initial begin
        // write a pattern
        for (i = 0; i < 8; i = i + 1) begin
            @(negedge clk);
            men = 1'b1;
            wen = 1'b1;
            ren = 1'b0;
            addr = 9'h100 + i[8:0];
            din = {32'hA5A5_0000 + i, 32'h0000_5A5A ^ i};
        end
        @(negedge clk);
        wen = 1'b0;
        men = 1'b0;

        // read back, data one cycle after the read
        for (i = 0; i < 8; i = i + 1) begin
            @(negedge clk);
            men = 1'b1;
            ren = 1'b1;
            addr = 9'h100 + i[8:0];
            @(negedge clk);
            men = 1'b0;
            ren = 1'b0;
            addr = 9'h000;
            if (dout_512 !== {32'hA5A5_0000 + i, 32'h0000_5A5A ^ i}) begin
                errors = errors + 1;
                $display("512 word %0d read %h", i, dout_512);
            end
            if (dout_256 !== {32'hA5A5_0000 + i, 32'h0000_5A5A ^ i}) begin
                errors = errors + 1;
                $display("256 word %0d read %h", i, dout_256);
            end
            @(negedge clk);
            if (dout_512 !== {32'hA5A5_0000 + i, 32'h0000_5A5A ^ i})
                errors = errors + 1;
        end

        if (errors != 0)
            $error("sram: %0d errors", errors);
        else
            $display("sram: pass");
        $finish;
    end

endmodule
