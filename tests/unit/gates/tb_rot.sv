`timescale 1ns/1ps

module tb;

    lockstep_tb #(.DEFAULT_CASE("gate_tracker")) run ();

    wire clk = run.clk;
    `define ROT(copy) run.copy.u_core.u_doppler_rot
    `define CORE(copy) run.copy.u_core

    // capture and the two rotation stages of each chip
    reg  [2:0]  valid_before = 3'b000;
    always @(posedge clk) begin
        valid_before <= {valid_before[1:0], `ROT(built_chip).rot_valid};
    end
    wire required = `ROT(built_chip).rot_valid | valid_before[0] | valid_before[1];

    // rot_word is compared only while it holds a chip's rotated word. After the last chip of a pass
    // the open copy keeps rotating the held history word, which lane 0 takes but no result uses, so the
    // lane results are compared as well.
    wire chip_word = valid_before[2];
    wire [1023:0] open_outputs = {
        (`ROT(open_chip).rot_word & {$bits(`ROT(open_chip).rot_word){chip_word}}),
        `CORE(open_chip).res_valid_or,
        `CORE(open_chip).res_or
    };
    wire [1023:0] built_outputs = {
        (`ROT(built_chip).rot_word & {$bits(`ROT(built_chip).rot_word){chip_word}}),
        `CORE(built_chip).res_valid_or,
        `CORE(built_chip).res_or
    };

    // hist_ren opens the gate exactly for the cycle of rot_valid, so no idle cycle is allowed
    localparam IDLE_OPEN_LIMIT = 0;

    gate_check #(.NAME("u_cg_rot"), .WIDTH($bits(built_outputs)), .IDLE_OPEN_LIMIT(IDLE_OPEN_LIMIT)) check (
        .clk           (clk),
        .cycle         (run.cycle),
        .rst_n         (run.rst_n),
        .unit_rst_n    (`ROT(built_chip).rst_n),
        .enable        (run.built_chip.u_core.cg_rot_en_q),
        .required      (required),
        .open_outputs  (open_outputs),
        .built_outputs (built_outputs)
    );

endmodule
