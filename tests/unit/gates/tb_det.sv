`timescale 1ns/1ps

module tb;

    lockstep_tb #(.DEFAULT_CASE("gate_reports")) run ();

    // ports of detector in both copies
    wire clk = run.clk;
    `define DET(copy) run.copy.u_core.u_detector
    wire [1023:0] open_outputs = {
        `DET(open_chip).peak_men,
        (`DET(open_chip).peak_wen & {$bits(`DET(open_chip).peak_wen){`DET(open_chip).peak_men}}),
        (`DET(open_chip).peak_addr & {$bits(`DET(open_chip).peak_addr){`DET(open_chip).peak_men}}),
        (`DET(open_chip).peak_din & {$bits(`DET(open_chip).peak_din){`DET(open_chip).peak_wen}}),
        `DET(open_chip).det_valid,
        (`DET(open_chip).det_word0 & {$bits(`DET(open_chip).det_word0){`DET(open_chip).det_valid}}),
        (`DET(open_chip).det_words & {$bits(`DET(open_chip).det_words){`DET(open_chip).det_valid}}),
        `DET(open_chip).meas_valid,
        (`DET(open_chip).meas_code & {$bits(`DET(open_chip).meas_code){`DET(open_chip).meas_valid}}),
        (`DET(open_chip).meas_lag & {$bits(`DET(open_chip).meas_lag){`DET(open_chip).meas_valid}}),
        (`DET(open_chip).meas_bin & {$bits(`DET(open_chip).meas_bin){`DET(open_chip).meas_valid}}),
        (`DET(open_chip).meas_sum & {$bits(`DET(open_chip).meas_sum){`DET(open_chip).meas_valid}}),
        (`DET(open_chip).meas_xflag & {$bits(`DET(open_chip).meas_xflag){`DET(open_chip).meas_valid}}),
        (`DET(open_chip).meas_chan & {$bits(`DET(open_chip).meas_chan){`DET(open_chip).meas_valid}}),
        `DET(open_chip).sweep_done,
        `DET(open_chip).clear_done,
        `DET(open_chip).ev_detection,
        `DET(open_chip).ev_meas_overflow
    };
    wire [1023:0] built_outputs = {
        `DET(built_chip).peak_men,
        (`DET(built_chip).peak_wen & {$bits(`DET(built_chip).peak_wen){`DET(built_chip).peak_men}}),
        (`DET(built_chip).peak_addr & {$bits(`DET(built_chip).peak_addr){`DET(built_chip).peak_men}}),
        (`DET(built_chip).peak_din & {$bits(`DET(built_chip).peak_din){`DET(built_chip).peak_wen}}),
        `DET(built_chip).det_valid,
        (`DET(built_chip).det_word0 & {$bits(`DET(built_chip).det_word0){`DET(built_chip).det_valid}}),
        (`DET(built_chip).det_words & {$bits(`DET(built_chip).det_words){`DET(built_chip).det_valid}}),
        `DET(built_chip).meas_valid,
        (`DET(built_chip).meas_code & {$bits(`DET(built_chip).meas_code){`DET(built_chip).meas_valid}}),
        (`DET(built_chip).meas_lag & {$bits(`DET(built_chip).meas_lag){`DET(built_chip).meas_valid}}),
        (`DET(built_chip).meas_bin & {$bits(`DET(built_chip).meas_bin){`DET(built_chip).meas_valid}}),
        (`DET(built_chip).meas_sum & {$bits(`DET(built_chip).meas_sum){`DET(built_chip).meas_valid}}),
        (`DET(built_chip).meas_xflag & {$bits(`DET(built_chip).meas_xflag){`DET(built_chip).meas_valid}}),
        (`DET(built_chip).meas_chan & {$bits(`DET(built_chip).meas_chan){`DET(built_chip).meas_valid}}),
        `DET(built_chip).sweep_done,
        `DET(built_chip).clear_done,
        `DET(built_chip).ev_detection,
        `DET(built_chip).ev_meas_overflow
    };

    // a lane result and the three stages after it up to the declaration, a pass start, the sweep,
    // a measurement handed over, the per-ping clear and the clear. meas_ready is high whenever
    // meas_assoc is idle, so it moves the queue only together with meas_valid.
    reg  [2:0]  result_before = 3'b000;
    always @(posedge clk) begin
        result_before <= {result_before[1:0], `DET(built_chip).res_valid_or};
    end
    wire required = `DET(built_chip).res_valid_or | (|result_before) | `DET(built_chip).pass_start
                    | `DET(built_chip).close_sweep | (`DET(built_chip).meas_valid & `DET(built_chip).meas_ready)
                    | `DET(built_chip).ping_clear | !`DET(built_chip).clear_done;

    // lag_busy holds the gate open for the whole lag, and the ports show only the pass starts and the
    // results. The limit is therefore one lag at six lanes, which is loose and catches a gate stuck open
    // only in the gaps between lags.
    localparam IDLE_OPEN_LIMIT = 8464;

    gate_check #(.NAME("u_cg_det"), .WIDTH($bits(built_outputs)), .IDLE_OPEN_LIMIT(IDLE_OPEN_LIMIT)) check (
        .clk           (clk),
        .cycle         (run.cycle),
        .rst_n         (run.rst_n),
        .unit_rst_n    (`DET(built_chip).rst_n),
        .enable        (run.built_chip.u_core.cg_det_en_q),
        .required      (required),
        .open_outputs  (open_outputs),
        .built_outputs (built_outputs)
    );

endmodule
