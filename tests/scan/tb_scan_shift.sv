`timescale 1ns/1ps

module tb_scan_shift;

    localparam int CHAINS = 8;
    localparam real PERIOD = 40.0;

    reg         clk;
    reg         rst_n;
    reg  [11:0] cnv_data;
    wire [15:0] rpt_data;
    wire        rpt_clk;
    wire        rpt_valid;
    wire        spi_miso;
    wire        irq;

    // spi_cs_n is held high, which must not hold the SPI shift registers in reset while test_mode is 1
    merano_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .cnv_clk   (1'b0),
        .cnv_data  (cnv_data),
        .cnv_chan  (2'b00),
        .cnv_iq    (1'b0),
        .cnv_frame (1'b0),
        .cnv_ping  (1'b0),
        .spi_sclk  (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .rpt_clk   (rpt_clk),
        .rpt_data  (rpt_data),
        .rpt_valid (rpt_valid),
        .spi_miso  (spi_miso),
        .irq       (irq)
    );

    initial clk = 1'b0;
    always #(PERIOD / 2) clk = ~clk;

    int expected [CHAINS];
    int longest;
    int phase;
    int cycles;
    int errors;

    logic [CHAINS-1:0] shifted_in [];
    logic [CHAINS-1:0] shifted_out [];

    // zeros, a walking one, alternating bits and pseudo-random bits, each phase longer than any chain.
    // The one and the alternation are offset by chain to tell two crossed chains apart.
    function automatic logic pattern_bit(int chain, int cycle, ref logic [15:0] lfsr);
        if (cycle < phase)
            return 1'b0;
        if (cycle < 2 * phase)
            return cycle == phase + 8 * chain;
        if (cycle < 3 * phase)
            return (cycle + chain) % 2;
        return lfsr[chain];
    endfunction

    function automatic int find_one(int chain, int from, int to);
        for (int cycle = from; cycle < to; cycle++)
            if (shifted_out[cycle][chain] === 1'b1)
                return cycle;
        return -1;
    endfunction

    initial begin
        logic [15:0] lfsr;
        int measured [CHAINS];
        int mismatches;
        int unknown;

        errors = 0;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
                $error("no +length%0d given", chain);
                errors++;
                expected[chain] = 0;
            end
            if (expected[chain] > longest)
                longest = expected[chain];
        end
        phase = longest + 64;
        cycles = 4 * phase + longest;
        shifted_in = new[cycles];
        shifted_out = new[cycles];

        // reset
        rst_n = 1'b0;
        cnv_data = 12'h000;
        repeat (8) @(posedge clk);
        #(PERIOD / 4);
        rst_n = 1'b1;

        // shift
        lfsr = 16'hace1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                shifted_in[cycle][chain] = pattern_bit(chain, cycle, lfsr);
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            cnv_data[CHAINS-1:0] = shifted_in[cycle];
            @(posedge clk);
            #(PERIOD / 4);
            shifted_out[cycle] = rpt_data[CHAINS-1:0];
        end

        // the bit driven before edge k is seen at rpt_data after edge k + length - 1
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int one = find_one(chain, phase, 2 * phase);
            automatic int second = one < 0 ? -1 : find_one(chain, one + 1, 2 * phase);
            measured[chain] = one < 0 ? -1 : one - (phase + 8 * chain) + 1;
            if (one < 0 || second >= 0) begin
                $error("chain %0d: walking one seen %s", chain, one < 0 ? "never" : "twice");
                errors++;
            end else if (measured[chain] != expected[chain]) begin
                $error("chain %0d: %0d shift cycles, expected %0d", chain, measured[chain], expected[chain]);
                errors++;
            end

            mismatches = 0;
            unknown = 0;
            for (int cycle = expected[chain] > 0 ? expected[chain] - 1 : cycles; cycle < cycles; cycle++) begin
                automatic logic want = shifted_in[cycle - expected[chain] + 1][chain];
                automatic logic got = shifted_out[cycle][chain];
                if ($isunknown(got))
                    unknown++;
                else if (got !== want)
                    mismatches++;
            end
            if (mismatches || unknown) begin
                $error("chain %0d: %0d wrong and %0d unknown bits at rpt_data[%0d]", chain, mismatches, unknown, chain);
                errors++;
            end
            $display("chain %0d: length %0d, expected %0d, %0d wrong, %0d unknown", chain, measured[chain], expected[chain], mismatches, unknown);
        end

        if (errors == 0) begin
            $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
        end else begin
            $error("SCAN FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
