`timescale 1ns/1ps

module tb;

    lockstep_tb #(.DEFAULT_CASE("gate_tracker")) run ();

    // ports of imm_tracker in both copies
    wire clk = run.clk;
    `define TRK(copy) run.copy.u_core.u_imm_tracker
    wire [1023:0] open_outputs = {
        `TRK(open_chip).assoc_req,
        (`TRK(open_chip).assoc_target & {$bits(`TRK(open_chip).assoc_target){`TRK(open_chip).assoc_req}}),
        (`TRK(open_chip).assoc_active & {$bits(`TRK(open_chip).assoc_active){`TRK(open_chip).assoc_req}}),
        (`TRK(open_chip).assoc_pred_x & {$bits(`TRK(open_chip).assoc_pred_x){`TRK(open_chip).assoc_req}}),
        (`TRK(open_chip).assoc_pred_y & {$bits(`TRK(open_chip).assoc_pred_y){`TRK(open_chip).assoc_req}}),
        (`TRK(open_chip).assoc_pred_z & {$bits(`TRK(open_chip).assoc_pred_z){`TRK(open_chip).assoc_req}}),
        (`TRK(open_chip).assoc_gate_x & {$bits(`TRK(open_chip).assoc_gate_x){`TRK(open_chip).assoc_req}}),
        `TRK(open_chip).trk0_men,
        (`TRK(open_chip).trk0_wen & {$bits(`TRK(open_chip).trk0_wen){`TRK(open_chip).trk0_men}}),
        (`TRK(open_chip).trk0_addr & {$bits(`TRK(open_chip).trk0_addr){`TRK(open_chip).trk0_men}}),
        (`TRK(open_chip).trk0_din & {$bits(`TRK(open_chip).trk0_din){`TRK(open_chip).trk0_wen}}),
        `TRK(open_chip).trk1_men,
        (`TRK(open_chip).trk1_wen & {$bits(`TRK(open_chip).trk1_wen){`TRK(open_chip).trk1_men}}),
        (`TRK(open_chip).trk1_addr & {$bits(`TRK(open_chip).trk1_addr){`TRK(open_chip).trk1_men}}),
        (`TRK(open_chip).trk1_din & {$bits(`TRK(open_chip).trk1_din){`TRK(open_chip).trk1_wen}}),
        `TRK(open_chip).spi_trk_ack,
        (`TRK(open_chip).spi_trk_rdata & {$bits(`TRK(open_chip).spi_trk_rdata){`TRK(open_chip).spi_trk_ack}}),
        `TRK(open_chip).trk_rpt_valid,
        (`TRK(open_chip).trk_rpt_words & {$bits(`TRK(open_chip).trk_rpt_words){`TRK(open_chip).trk_rpt_valid}}),
        `TRK(open_chip).trk_busy,
        `TRK(open_chip).clear_done,
        `TRK(open_chip).track_cycles,
        `TRK(open_chip).ev_ping_done
    };
    wire [1023:0] built_outputs = {
        `TRK(built_chip).assoc_req,
        (`TRK(built_chip).assoc_target & {$bits(`TRK(built_chip).assoc_target){`TRK(built_chip).assoc_req}}),
        (`TRK(built_chip).assoc_active & {$bits(`TRK(built_chip).assoc_active){`TRK(built_chip).assoc_req}}),
        (`TRK(built_chip).assoc_pred_x & {$bits(`TRK(built_chip).assoc_pred_x){`TRK(built_chip).assoc_req}}),
        (`TRK(built_chip).assoc_pred_y & {$bits(`TRK(built_chip).assoc_pred_y){`TRK(built_chip).assoc_req}}),
        (`TRK(built_chip).assoc_pred_z & {$bits(`TRK(built_chip).assoc_pred_z){`TRK(built_chip).assoc_req}}),
        (`TRK(built_chip).assoc_gate_x & {$bits(`TRK(built_chip).assoc_gate_x){`TRK(built_chip).assoc_req}}),
        `TRK(built_chip).trk0_men,
        (`TRK(built_chip).trk0_wen & {$bits(`TRK(built_chip).trk0_wen){`TRK(built_chip).trk0_men}}),
        (`TRK(built_chip).trk0_addr & {$bits(`TRK(built_chip).trk0_addr){`TRK(built_chip).trk0_men}}),
        (`TRK(built_chip).trk0_din & {$bits(`TRK(built_chip).trk0_din){`TRK(built_chip).trk0_wen}}),
        `TRK(built_chip).trk1_men,
        (`TRK(built_chip).trk1_wen & {$bits(`TRK(built_chip).trk1_wen){`TRK(built_chip).trk1_men}}),
        (`TRK(built_chip).trk1_addr & {$bits(`TRK(built_chip).trk1_addr){`TRK(built_chip).trk1_men}}),
        (`TRK(built_chip).trk1_din & {$bits(`TRK(built_chip).trk1_din){`TRK(built_chip).trk1_wen}}),
        `TRK(built_chip).spi_trk_ack,
        (`TRK(built_chip).spi_trk_rdata & {$bits(`TRK(built_chip).spi_trk_rdata){`TRK(built_chip).spi_trk_ack}}),
        `TRK(built_chip).trk_rpt_valid,
        (`TRK(built_chip).trk_rpt_words & {$bits(`TRK(built_chip).trk_rpt_words){`TRK(built_chip).trk_rpt_valid}}),
        `TRK(built_chip).trk_busy,
        `TRK(built_chip).clear_done,
        `TRK(built_chip).track_cycles,
        `TRK(built_chip).ev_ping_done
    };

    // tracking, a pending SPI read, a result or a report taken and the clear
    wire required = `TRK(built_chip).trk_start | `TRK(built_chip).window_close | `TRK(built_chip).trk_busy
                    | `TRK(built_chip).spi_trk_req | `TRK(built_chip).assoc_done | `TRK(built_chip).trk_rpt_ready
                    | !`TRK(built_chip).clear_done;

    // window_closed keeps the gate open from window_close to trk_start with the tracker idle. That span
    // holds at most the last lag at six lanes, the close-out sweep and a measurement of 31 cycles for
    // each of the 64 codes.
    localparam IDLE_OPEN_LIMIT = 8464 + 300 + 64 * 31;

    gate_check #(.NAME("u_cg_trk"), .WIDTH($bits(built_outputs)), .IDLE_OPEN_LIMIT(IDLE_OPEN_LIMIT)) check (
        .clk           (clk),
        .cycle         (run.cycle),
        .rst_n         (run.rst_n),
        .unit_rst_n    (`TRK(built_chip).rst_n),
        .enable        (run.built_chip.u_core.cg_trk_en_q),
        .required      (required),
        .open_outputs  (open_outputs),
        .built_outputs (built_outputs)
    );

endmodule
