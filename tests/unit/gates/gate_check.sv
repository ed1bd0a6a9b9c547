`timescale 1ns/1ps

module gate_check #(
    parameter NAME = "",
    parameter WIDTH = 1,
    parameter IDLE_OPEN_LIMIT = 0
) (
    input                    clk,
    input signed [63:0]      cycle,
    input                    rst_n,
    input                    unit_rst_n,
    input                    enable,
    input                    required,
    input        [WIDTH-1:0] open_outputs,
    input        [WIDTH-1:0] built_outputs
);

    longint cycles = 0;
    longint open_cycles = 0;
    longint required_cycles = 0;
    longint idle_open_cycles = 0;
    longint idle_open_run = 0;
    longint longest_idle_open_run = 0;
    reg     reset_before = 1'b0;
    wire    needed = required || !unit_rst_n || reset_before;

    always @(negedge clk) begin
        reset_before <= !unit_rst_n;
    end

    // sampled at the falling edge, where every register of the cycle and the cycle count have settled
    always @(negedge clk) begin
        if (rst_n) begin
            cycles = cycles + 1;
            if (enable) begin
                open_cycles = open_cycles + 1;
            end

            // the block reset sets the enable, so the gate is open in reset and in the first cycle after it
            if (needed) begin
                required_cycles = required_cycles + 1;
                idle_open_run = 0;
                if (enable !== 1'b1) begin
                    $display("GATE FAIL %s: cycle %0d, enable %b while the conditions require a clock", NAME, cycle, enable);
                    $fatal(1, "gate closed while required");
                end
            end else if (enable) begin
                idle_open_cycles = idle_open_cycles + 1;
                idle_open_run = idle_open_run + 1;
                if (idle_open_run > longest_idle_open_run) begin
                    longest_idle_open_run = idle_open_run;
                end
                if (idle_open_run > IDLE_OPEN_LIMIT) begin
                    $display("GATE FAIL %s: cycle %0d, open for %0d cycles while no condition holds, limit %0d",
                             NAME, cycle, idle_open_run, IDLE_OPEN_LIMIT);
                    $fatal(1, "gate open while idle");
                end
            end else begin
                idle_open_run = 0;
            end

            if (open_outputs !== built_outputs) begin
                $display("GATE FAIL %s: cycle %0d, unit outputs differ from the held-open copy (%0d bits)",
                         NAME, cycle, $countones(open_outputs ^ built_outputs));
                $display("  held open %h\n  as built  %h", open_outputs, built_outputs);
                $fatal(1, "gated unit differs");
            end
        end
    end

    final begin
        $display("GATE %s: %0d cycles, open %0d, required %0d, open while idle %0d (%0.1f%% of the idle cycles), longest %0d of %0d",
                 NAME, cycles, open_cycles, required_cycles, idle_open_cycles,
                 100.0 * idle_open_cycles / ((cycles - required_cycles) > 0 ? (cycles - required_cycles) : 1),
                 longest_idle_open_run, IDLE_OPEN_LIMIT);
    end

endmodule
