`timescale 1ns/1ps

module tb;

    lockstep_tb #(.DEFAULT_CASE("gate_reports")) run ();

    // ports of rpt_port in both copies
    wire clk = run.clk;
    `define RPT(copy) run.copy.u_core.u_rpt_port
    wire [19:0] open_outputs = {`RPT(open_chip).trk_rpt_ready, `RPT(open_chip).rpt_data, `RPT(open_chip).rpt_valid,
                                `RPT(open_chip).ev_rpt_overflow};
    wire [19:0] built_outputs = {`RPT(built_chip).trk_rpt_ready, `RPT(built_chip).rpt_data, `RPT(built_chip).rpt_valid,
                                 `RPT(built_chip).ev_rpt_overflow};

    // a declaration and a waiting track report
    wire required = `RPT(built_chip).det_valid | (`RPT(built_chip).trk_rpt_valid & !`RPT(built_chip).trk_rpt_ready);

    // after the last det_valid the first word leaves three cycles later, and a full queue of eight
    // detection reports (six words) behind a track report (eight words) sends one word every two cycles
    localparam IDLE_OPEN_LIMIT = 3 + 2 * (8 + 8 * 6);

    gate_check #(.NAME("u_cg_rptq"), .WIDTH($bits(built_outputs)), .IDLE_OPEN_LIMIT(IDLE_OPEN_LIMIT)) check (
        .clk           (clk),
        .cycle         (run.cycle),
        .rst_n         (run.rst_n),
        .unit_rst_n    (`RPT(built_chip).rst_n),
        .enable        (run.built_chip.u_core.cg_rptq_en_q),
        .required      (required),
        .open_outputs  (open_outputs),
        .built_outputs (built_outputs)
    );

endmodule
