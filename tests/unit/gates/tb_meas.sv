`timescale 1ns/1ps

module tb;

    lockstep_tb #(.DEFAULT_CASE("gate_tracker")) run ();

    // ports of meas_assoc in both copies
    wire clk = run.clk;
    `define MEAS(copy) run.copy.u_core.u_meas_assoc
    wire [1023:0] open_outputs = {
        `MEAS(open_chip).meas_ready,
        `MEAS(open_chip).cand_men,
        (`MEAS(open_chip).cand_wen & {$bits(`MEAS(open_chip).cand_wen){`MEAS(open_chip).cand_men}}),
        (`MEAS(open_chip).cand_addr & {$bits(`MEAS(open_chip).cand_addr){`MEAS(open_chip).cand_men}}),
        (`MEAS(open_chip).cand_din & {$bits(`MEAS(open_chip).cand_din){`MEAS(open_chip).cand_wen}}),
        `MEAS(open_chip).assoc_done,
        (`MEAS(open_chip).assoc_found & {$bits(`MEAS(open_chip).assoc_found){`MEAS(open_chip).assoc_done}}),
        (`MEAS(open_chip).assoc_x & {$bits(`MEAS(open_chip).assoc_x){`MEAS(open_chip).assoc_done}}),
        (`MEAS(open_chip).assoc_y & {$bits(`MEAS(open_chip).assoc_y){`MEAS(open_chip).assoc_done}}),
        (`MEAS(open_chip).assoc_z & {$bits(`MEAS(open_chip).assoc_z){`MEAS(open_chip).assoc_done}}),
        `MEAS(open_chip).meas_idle,
        `MEAS(open_chip).clear_done,
        `MEAS(open_chip).ev_cand_overflow
    };
    wire [1023:0] built_outputs = {
        `MEAS(built_chip).meas_ready,
        `MEAS(built_chip).cand_men,
        (`MEAS(built_chip).cand_wen & {$bits(`MEAS(built_chip).cand_wen){`MEAS(built_chip).cand_men}}),
        (`MEAS(built_chip).cand_addr & {$bits(`MEAS(built_chip).cand_addr){`MEAS(built_chip).cand_men}}),
        (`MEAS(built_chip).cand_din & {$bits(`MEAS(built_chip).cand_din){`MEAS(built_chip).cand_wen}}),
        `MEAS(built_chip).assoc_done,
        (`MEAS(built_chip).assoc_found & {$bits(`MEAS(built_chip).assoc_found){`MEAS(built_chip).assoc_done}}),
        (`MEAS(built_chip).assoc_x & {$bits(`MEAS(built_chip).assoc_x){`MEAS(built_chip).assoc_done}}),
        (`MEAS(built_chip).assoc_y & {$bits(`MEAS(built_chip).assoc_y){`MEAS(built_chip).assoc_done}}),
        (`MEAS(built_chip).assoc_z & {$bits(`MEAS(built_chip).assoc_z){`MEAS(built_chip).assoc_done}}),
        `MEAS(built_chip).meas_idle,
        `MEAS(built_chip).clear_done,
        `MEAS(built_chip).ev_cand_overflow
    };

    // a measurement request, an association, the per-ping clear and the clear
    wire required = `MEAS(built_chip).meas_valid | `MEAS(built_chip).assoc_req | `MEAS(built_chip).ping_clear
                    | !`MEAS(built_chip).clear_done;

    // only the cycle of ping_clear shows at the ports. The clear then waits one cycle in clear_pending,
    // writes the 256 slots, and the next-state enable keeps the gate open one cycle after it.
    localparam IDLE_OPEN_LIMIT = 1 + 256 + 1;

    gate_check #(.NAME("u_cg_meas"), .WIDTH($bits(built_outputs)), .IDLE_OPEN_LIMIT(IDLE_OPEN_LIMIT)) check (
        .clk           (clk),
        .cycle         (run.cycle),
        .rst_n         (run.rst_n),
        .unit_rst_n    (`MEAS(built_chip).rst_n),
        .enable        (run.built_chip.u_core.cg_meas_en_q),
        .required      (required),
        .open_outputs  (open_outputs),
        .built_outputs (built_outputs)
    );

endmodule
