module merano_core #(
    parameter LANES = 6,
    parameter UNIT_GATES_OPEN = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        cnv_clk,
    input  wire [11:0] cnv_data,
    input  wire [1:0]  cnv_chan,
    input  wire        cnv_iq,
    input  wire        cnv_frame,
    input  wire        cnv_ping,
    output wire        rpt_clk,
    output wire [15:0] rpt_data,
    output wire        rpt_valid,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // clocks and resets
    wire        clk_core;
    wire        clk_cnv;
    wire        clk_spi;
    wire        clk_rpt;
    wire        rpt_phase;
    wire [31:0] ts;
    wire        rst_core_n;
    wire        rst_cnv_n;
    wire        rst_cnvc_n;
    wire        rst_corr_n;
    wire        rst_trk_n;
    wire        rst_rpt_n;
    wire        rst_spi_n;
    wire [3:0]  blk_rst;

    // unit clock gates
    wire        gates_open = UNIT_GATES_OPEN != 0;
    wire        clk_trk;
    wire        clk_meas;
    wire        clk_rot;
    wire        clk_det;
    wire        clk_rptq;
    reg         cg_trk_en_q;
    reg         cg_meas_en_q;
    reg         cg_rot_en_q;
    reg         cg_det_en_q;
    reg         cg_rptq_en_q;
    wire        cg_trk_en_d;
    wire        cg_meas_en_d;
    wire        cg_rot_en_d;
    wire        cg_det_en_d;
    wire        cg_rptq_en_d;
    reg         rot_valid_d;
    wire        lag_busy;
    wire        window_write;
    wire        window_closed;
    wire        det_active;
    wire        det_meas_pending;
    wire        det_declare_next;
    wire        meas_active;
    wire        trk_active;
    wire        trk_assoc_next;
    wire        trk_report_next;
    wire        rpt_active;
    wire        spi_trk_start;

    // configuration
    wire         cfg_corr_en;
    wire         cfg_trk_en;
    wire [15:0]  cfg_doppler_step;
    wire [13:0]  cfg_window_len;
    wire [13:0]  cfg_blanking;
    wire [7:0]   cfg_thr;
    wire [3:0]   cfg_nshift;
    wire [15:0]  cfg_noise_min;
    wire [3:0]   cfg_hold;
    wire [7:0]   cfg_xfrac;
    wire [7:0]   cfg_sfrac;
    wire [13:0]  cfg_turn;
    wire [3:0]   cfg_groups;
    wire [63:0]  cfg_code_en;
    wire [127:0] cfg_trk;

    // sample path
    wire        smp_valid;
    wire [95:0] smp_word;
    wire        smp_ping;
    wire        pair_valid;
    wire [95:0] pair_word;
    wire        pair_ping;

    // memories
    wire        hist_men;
    wire        hist_wen;
    wire        hist_ren;
    wire [8:0]  hist_addr;
    wire [95:0] hist_din;
    wire [95:0] hist_dout;
    wire [31:0] hist1_dout_high;
    wire        tmpl_men;
    wire        tmpl_wen;
    wire        tmpl_ren;
    wire [7:0]  tmpl_addr;
    wire [63:0] tmpl_din;
    wire [63:0] tmpl_dout;
    wire        peak_men;
    wire        peak_wen;
    wire        peak_ren;
    wire [7:0]  peak_addr;
    wire [63:0] peak_din;
    wire [63:0] peak_dout;
    wire        cand_men;
    wire        cand_wen;
    wire        cand_ren;
    wire [7:0]  cand_addr;
    wire [63:0] cand_din;
    wire [63:0] cand_dout;
    wire        trk0_men;
    wire        trk0_wen;
    wire        trk0_ren;
    wire [8:0]  trk0_addr;
    wire [63:0] trk0_din;
    wire [63:0] trk0_dout;
    wire        trk1_men;
    wire        trk1_wen;
    wire        trk1_ren;
    wire [8:0]  trk1_addr;
    wire [63:0] trk1_din;
    wire [63:0] trk1_dout;

    // register access
    wire        spi_tmpl_req;
    wire        spi_tmpl_we;
    wire [7:0]  spi_tmpl_addr;
    wire [63:0] spi_tmpl_wdata;
    wire        spi_tmpl_ack;
    wire        spi_tmpl_refused;
    wire [63:0] spi_tmpl_rdata;
    wire        spi_trk_req;
    wire [9:0]  spi_trk_addr;
    wire        spi_trk_ack;
    wire [63:0] spi_trk_rdata;

    // correlation
    wire        rot_valid;
    wire [1:0]  rot_bin;
    wire [7:0]  rot_k;
    wire        rot_first;
    wire        rot_last;
    wire [95:0] rot_word;
    wire [9:0]  lane_tpl;
    wire [1:0]  lane_ctl;
    wire        lane_en;
    wire        pass_start;
    wire [1:0]  pass_bin;
    wire [3:0]  pass_group;
    wire [13:0] pass_lag;
    wire        lag_done;
    wire        ping_clear;
    wire        close_sweep;
    wire        sweep_done;
    wire        meas_idle;
    wire        trk_start;
    wire        window_close;
    wire        trk_busy;
    wire        st_window;
    wire        st_hist_ready;
    wire [15:0] lag_cycles;

    // lane chain
    wire [95:0]  chain_smp [0:LANES];
    wire [9:0]   chain_tpl [0:LANES];
    wire [1:0]   chain_ctl [0:LANES];
    wire [159:0] res_acc [0:LANES];
    wire         res_valid_acc [0:LANES];
    wire [LANES-1:0] lane_scan_out;
    wire [159:0] res_or;
    wire         res_valid_or;

    // detection and measurement
    wire         det_valid;
    wire [15:0]  det_word0;
    wire [79:0]  det_words;
    wire         meas_valid;
    wire [5:0]   meas_code;
    wire [13:0]  meas_lag;
    wire [1:0]   meas_bin;
    wire [21:0]  meas_sum;
    wire         meas_xflag;
    wire [159:0] meas_chan;
    wire         meas_ready;
    wire         clear_done_det;
    wire         clear_done_meas;
    wire         clear_done_trk;

    // tracking and reports
    wire         assoc_req;
    wire [5:0]   assoc_target;
    wire         assoc_active;
    wire [23:0]  assoc_pred_x;
    wire [23:0]  assoc_pred_y;
    wire [23:0]  assoc_pred_z;
    wire [39:0]  assoc_gate_x;
    wire [39:0]  assoc_gate_y;
    wire [39:0]  assoc_gate_z;
    wire         assoc_done;
    wire         assoc_found;
    wire [23:0]  assoc_x;
    wire [23:0]  assoc_y;
    wire [23:0]  assoc_z;
    wire         trk_rpt_valid;
    wire [127:0] trk_rpt_words;
    wire         trk_rpt_ready;
    wire [31:0]  track_cycles;
    wire [15:0]  rpt_data_func;

    // events
    wire        ev_tag_error;
    wire        ev_overrun;
    wire        ev_detection;
    wire        ev_meas_overflow;
    wire        ev_cand_overflow;
    wire        ev_ping_done;
    wire        ev_rpt_overflow;

    clk_rst u_clk_rst (
        .clk         (clk),
        .cnv_clk     (cnv_clk),
        .spi_sclk    (spi_sclk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .spi_cs_n    (spi_cs_n),
        .blk_rst     (blk_rst),
        .clk_core    (clk_core),
        .clk_cnv     (clk_cnv),
        .clk_spi     (clk_spi),
        .clk_rpt     (clk_rpt),
        .rpt_phase   (rpt_phase),
        .rpt_clk_out (rpt_clk),
        .ts          (ts),
        .rst_core_n  (rst_core_n),
        .rst_cnv_n   (rst_cnv_n),
        .rst_cnvc_n  (rst_cnvc_n),
        .rst_corr_n  (rst_corr_n),
        .rst_trk_n   (rst_trk_n),
        .rst_rpt_n   (rst_rpt_n),
        .rst_spi_n   (rst_spi_n)
    );

    // unit gate enables
    // an enable register lets through the edge at the end of its own cycle, so every term is true a
    // cycle ahead; the tracker stays open from window_close on, because its cycle counter runs from there
    assign cg_trk_en_d = trk_active || window_write || window_closed || spi_trk_start || spi_trk_req;
    assign cg_meas_en_d = meas_active || det_meas_pending || window_write || ping_clear || trk_assoc_next || assoc_req;
    assign cg_rot_en_d = hist_ren || rot_valid || rot_valid_d;
    assign cg_det_en_d = det_active || lag_busy || window_write || ping_clear || window_closed;
    assign cg_rptq_en_d = rpt_active || det_declare_next || det_valid || trk_report_next || trk_rpt_valid;

    // set in reset, so that registers without a reset load there as they would without the gate
    always @(posedge clk_core or negedge rst_trk_n) begin
        if (!rst_trk_n)
            cg_trk_en_q <= 1'b1;
        else
            cg_trk_en_q <= cg_trk_en_d;
    end

    always @(posedge clk_core or negedge rst_corr_n) begin
        if (!rst_corr_n) begin
            cg_meas_en_q <= 1'b1;
            cg_rot_en_q <= 1'b1;
            cg_det_en_q <= 1'b1;
            rot_valid_d <= 1'b0;
        end else begin
            cg_meas_en_q <= cg_meas_en_d;
            cg_rot_en_q <= cg_rot_en_d;
            cg_det_en_q <= cg_det_en_d;
            rot_valid_d <= rot_valid;
        end
    end

    always @(posedge clk_core or negedge rst_rpt_n) begin
        if (!rst_rpt_n)
            cg_rptq_en_q <= 1'b1;
        else
            cg_rptq_en_q <= cg_rptq_en_d;
    end

    clock_gate u_cg_trk (
        .clk     (clk_core),
        .en      (cg_trk_en_q | gates_open),
        .test_en (scan_en),
        .gclk    (clk_trk)
    );

    clock_gate u_cg_meas (
        .clk     (clk_core),
        .en      (cg_meas_en_q | gates_open),
        .test_en (scan_en),
        .gclk    (clk_meas)
    );

    clock_gate u_cg_rot (
        .clk     (clk_core),
        .en      (cg_rot_en_q | gates_open),
        .test_en (scan_en),
        .gclk    (clk_rot)
    );

    clock_gate u_cg_det (
        .clk     (clk_core),
        .en      (cg_det_en_q | gates_open),
        .test_en (scan_en),
        .gclk    (clk_det)
    );

    clock_gate u_cg_rptq (
        .clk     (clk_core),
        .en      (cg_rptq_en_q | gates_open),
        .test_en (scan_en),
        .gclk    (clk_rptq)
    );

    spi_regs #(.LANES(LANES)) u_spi_regs (
        .clk_spi          (clk_spi),
        .rst_spi_n        (rst_spi_n),
        .spi_mosi         (spi_mosi),
        .spi_miso         (spi_miso),
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .cfg_corr_en      (cfg_corr_en),
        .cfg_trk_en       (cfg_trk_en),
        .cfg_doppler_step (cfg_doppler_step),
        .cfg_window_len   (cfg_window_len),
        .cfg_blanking     (cfg_blanking),
        .cfg_thr          (cfg_thr),
        .cfg_nshift       (cfg_nshift),
        .cfg_noise_min    (cfg_noise_min),
        .cfg_hold         (cfg_hold),
        .cfg_xfrac        (cfg_xfrac),
        .cfg_sfrac        (cfg_sfrac),
        .cfg_turn         (cfg_turn),
        .cfg_groups       (cfg_groups),
        .cfg_code_en      (cfg_code_en),
        .cfg_trk          (cfg_trk),
        .blk_rst          (blk_rst),
        .irq              (irq),
        .spi_tmpl_req     (spi_tmpl_req),
        .spi_tmpl_we      (spi_tmpl_we),
        .spi_tmpl_addr    (spi_tmpl_addr),
        .spi_tmpl_wdata   (spi_tmpl_wdata),
        .spi_tmpl_ack     (spi_tmpl_ack),
        .spi_tmpl_refused (spi_tmpl_refused),
        .spi_tmpl_rdata   (spi_tmpl_rdata),
        .spi_trk_req      (spi_trk_req),
        .spi_trk_start    (spi_trk_start),
        .spi_trk_addr     (spi_trk_addr),
        .spi_trk_ack      (spi_trk_ack),
        .spi_trk_rdata    (spi_trk_rdata),
        .st_window        (st_window),
        .st_tracking      (trk_busy),
        .st_hist_ready    (st_hist_ready),
        .ev_ping_done     (ev_ping_done),
        .ev_detection     (ev_detection),
        .ev_tag_error     (ev_tag_error),
        .ev_overrun       (ev_overrun),
        .ev_rpt_overflow  (ev_rpt_overflow),
        .ev_cand_overflow (ev_cand_overflow),
        .ev_meas_overflow (ev_meas_overflow),
        .ts               (ts),
        .lag_cycles       (lag_cycles),
        .track_cycles     (track_cycles),
        .clear_done_det   (clear_done_det),
        .clear_done_meas  (clear_done_meas),
        .clear_done_trk   (clear_done_trk)
    );

    cnv_port u_cnv_port (
        .clk_cnv      (clk_cnv),
        .rst_cnv_n    (rst_cnv_n),
        .cnv_data     (cnv_data),
        .cnv_chan     (cnv_chan),
        .cnv_iq       (cnv_iq),
        .cnv_frame    (cnv_frame),
        .cnv_ping     (cnv_ping),
        .clk          (clk_core),
        .rst_n        (rst_cnvc_n),
        .test_mode    (test_mode),
        .smp_valid    (smp_valid),
        .smp_word     (smp_word),
        .smp_ping     (smp_ping),
        .ev_tag_error (ev_tag_error)
    );

    hist_writer u_hist_writer (
        .clk        (clk_core),
        .rst_n      (rst_corr_n),
        .smp_valid  (smp_valid),
        .smp_word   (smp_word),
        .smp_ping   (smp_ping),
        .pair_valid (pair_valid),
        .pair_word  (pair_word),
        .pair_ping  (pair_ping)
    );

    corr_sched #(.LANES(LANES)) u_corr_sched (
        .clk              (clk_core),
        .rst_n            (rst_corr_n),
        .pair_valid       (pair_valid),
        .pair_word        (pair_word),
        .pair_ping        (pair_ping),
        .rpt_phase        (rpt_phase),
        .cfg_corr_en      (cfg_corr_en),
        .cfg_trk_en       (cfg_trk_en),
        .cfg_window_len   (cfg_window_len),
        .cfg_blanking     (cfg_blanking),
        .cfg_groups       (cfg_groups),
        .hist_men         (hist_men),
        .hist_wen         (hist_wen),
        .hist_ren         (hist_ren),
        .hist_addr        (hist_addr),
        .hist_din         (hist_din),
        .hist_dout        (hist_dout),
        .tmpl_men         (tmpl_men),
        .tmpl_wen         (tmpl_wen),
        .tmpl_ren         (tmpl_ren),
        .tmpl_addr        (tmpl_addr),
        .tmpl_din         (tmpl_din),
        .tmpl_dout        (tmpl_dout),
        .spi_tmpl_req     (spi_tmpl_req),
        .spi_tmpl_we      (spi_tmpl_we),
        .spi_tmpl_addr    (spi_tmpl_addr),
        .spi_tmpl_wdata   (spi_tmpl_wdata),
        .spi_tmpl_ack     (spi_tmpl_ack),
        .spi_tmpl_refused (spi_tmpl_refused),
        .spi_tmpl_rdata   (spi_tmpl_rdata),
        .rot_valid        (rot_valid),
        .rot_bin          (rot_bin),
        .rot_k            (rot_k),
        .rot_first        (rot_first),
        .rot_last         (rot_last),
        .lane_tpl         (lane_tpl),
        .lane_ctl         (lane_ctl),
        .lane_en          (lane_en),
        .pass_start       (pass_start),
        .pass_bin         (pass_bin),
        .pass_group       (pass_group),
        .pass_lag         (pass_lag),
        .lag_done         (lag_done),
        .ping_clear       (ping_clear),
        .close_sweep      (close_sweep),
        .sweep_done       (sweep_done),
        .meas_idle        (meas_idle),
        .trk_start        (trk_start),
        .window_close     (window_close),
        .trk_busy         (trk_busy),
        .lag_busy         (lag_busy),
        .window_write     (window_write),
        .window_closed    (window_closed),
        .st_window        (st_window),
        .st_hist_ready    (st_hist_ready),
        .lag_cycles       (lag_cycles),
        .ev_overrun       (ev_overrun)
    );

    // history pair, the high half of u_hist1 is written with zeros
    sram_1p #(.WORDS(512)) u_hist0 (
        .clk  (clk_core),
        .men  (hist_men),
        .wen  (hist_wen),
        .ren  (hist_ren),
        .addr (hist_addr),
        .din  (hist_din[63:0]),
        .dout (hist_dout[63:0])
    );

    sram_1p #(.WORDS(512)) u_hist1 (
        .clk  (clk_core),
        .men  (hist_men),
        .wen  (hist_wen),
        .ren  (hist_ren),
        .addr (hist_addr),
        .din  ({32'd0, hist_din[95:64]}),
        .dout ({hist1_dout_high, hist_dout[95:64]})
    );

    sram_1p #(.WORDS(256)) u_tmpl (
        .clk  (clk_core),
        .men  (tmpl_men),
        .wen  (tmpl_wen),
        .ren  (tmpl_ren),
        .addr (tmpl_addr),
        .din  (tmpl_din),
        .dout (tmpl_dout)
    );

    doppler_rot u_doppler_rot (
        .clk              (clk_rot),
        .rst_n            (rst_corr_n),
        .hist_dout        (hist_dout),
        .rot_valid        (rot_valid),
        .rot_bin          (rot_bin),
        .rot_k            (rot_k),
        .cfg_doppler_step (cfg_doppler_step),
        .rot_word         (rot_word)
    );

    // lane chain and result OR
    assign chain_smp[0] = rot_word;
    assign chain_tpl[0] = lane_tpl;
    assign chain_ctl[0] = lane_ctl;
    assign res_acc[0] = 160'd0;
    assign res_valid_acc[0] = 1'b0;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [159:0] res_out;
            wire         res_valid;

            corr_lane u_lane (
                .clk       (clk_core),
                .rst_n     (rst_corr_n),
                .test_mode (test_mode),
                .scan_en   (scan_en),
                .scan_in   (scan_in[lane % 8]),
                .scan_out  (lane_scan_out[lane]),
                .clk_en    (lane_en),
                .smp_in    (chain_smp[lane]),
                .tpl_in    (chain_tpl[lane]),
                .ctl_in    (chain_ctl[lane]),
                .smp_out   (chain_smp[lane + 1]),
                .tpl_out   (chain_tpl[lane + 1]),
                .ctl_out   (chain_ctl[lane + 1]),
                .res_out   (res_out),
                .res_valid (res_valid)
            );

            assign res_acc[lane + 1] = res_acc[lane] | res_out;
            assign res_valid_acc[lane + 1] = res_valid_acc[lane] | res_valid;
        end
    endgenerate

    assign res_or = res_acc[LANES];
    assign res_valid_or = res_valid_acc[LANES];

    detector #(.LANES(LANES)) u_detector (
        .clk              (clk_det),
        .rst_n            (rst_corr_n),
        .res_or           (res_or),
        .res_valid_or     (res_valid_or),
        .pass_start       (pass_start),
        .pass_bin         (pass_bin),
        .pass_group       (pass_group),
        .pass_lag         (pass_lag),
        .ping_clear       (ping_clear),
        .close_sweep      (close_sweep),
        .ts               (ts),
        .cfg_thr          (cfg_thr),
        .cfg_nshift       (cfg_nshift),
        .cfg_noise_min    (cfg_noise_min),
        .cfg_hold         (cfg_hold),
        .cfg_xfrac        (cfg_xfrac),
        .cfg_groups       (cfg_groups),
        .cfg_code_en      (cfg_code_en),
        .peak_men         (peak_men),
        .peak_wen         (peak_wen),
        .peak_ren         (peak_ren),
        .peak_addr        (peak_addr),
        .peak_din         (peak_din),
        .peak_dout        (peak_dout),
        .det_valid        (det_valid),
        .det_word0        (det_word0),
        .det_words        (det_words),
        .meas_valid       (meas_valid),
        .meas_code        (meas_code),
        .meas_lag         (meas_lag),
        .meas_bin         (meas_bin),
        .meas_sum         (meas_sum),
        .meas_xflag       (meas_xflag),
        .meas_chan        (meas_chan),
        .meas_ready       (meas_ready),
        .sweep_done       (sweep_done),
        .clear_done       (clear_done_det),
        .ev_detection     (ev_detection),
        .ev_meas_overflow (ev_meas_overflow),
        .active           (det_active),
        .meas_pending     (det_meas_pending),
        .declare_next     (det_declare_next)
    );

    sram_1p #(.WORDS(256)) u_peak (
        .clk  (clk_core),
        .men  (peak_men),
        .wen  (peak_wen),
        .ren  (peak_ren),
        .addr (peak_addr),
        .din  (peak_din),
        .dout (peak_dout)
    );

    meas_assoc u_meas_assoc (
        .clk              (clk_meas),
        .rst_n            (rst_corr_n),
        .meas_valid       (meas_valid),
        .meas_code        (meas_code),
        .meas_lag         (meas_lag),
        .meas_bin         (meas_bin),
        .meas_sum         (meas_sum),
        .meas_xflag       (meas_xflag),
        .meas_chan        (meas_chan),
        .meas_ready       (meas_ready),
        .ping_clear       (ping_clear),
        .cfg_turn         (cfg_turn),
        .cfg_sfrac        (cfg_sfrac),
        .cfg_xfrac        (cfg_xfrac),
        .cfg_code_en      (cfg_code_en),
        .cand_men         (cand_men),
        .cand_wen         (cand_wen),
        .cand_ren         (cand_ren),
        .cand_addr        (cand_addr),
        .cand_din         (cand_din),
        .cand_dout        (cand_dout),
        .assoc_req        (assoc_req),
        .assoc_target     (assoc_target),
        .assoc_active     (assoc_active),
        .assoc_pred_x     (assoc_pred_x),
        .assoc_pred_y     (assoc_pred_y),
        .assoc_pred_z     (assoc_pred_z),
        .assoc_gate_x     (assoc_gate_x),
        .assoc_gate_y     (assoc_gate_y),
        .assoc_gate_z     (assoc_gate_z),
        .assoc_done       (assoc_done),
        .assoc_found      (assoc_found),
        .assoc_x          (assoc_x),
        .assoc_y          (assoc_y),
        .assoc_z          (assoc_z),
        .meas_idle        (meas_idle),
        .clear_done       (clear_done_meas),
        .ev_cand_overflow (ev_cand_overflow),
        .active           (meas_active)
    );

    sram_1p #(.WORDS(256)) u_cand (
        .clk  (clk_core),
        .men  (cand_men),
        .wen  (cand_wen),
        .ren  (cand_ren),
        .addr (cand_addr),
        .din  (cand_din),
        .dout (cand_dout)
    );

    imm_tracker u_imm_tracker (
        .clk           (clk_trk),
        .rst_n         (rst_trk_n),
        .trk_start     (trk_start),
        .window_close  (window_close),
        .cfg_trk       (cfg_trk),
        .assoc_req     (assoc_req),
        .assoc_target  (assoc_target),
        .assoc_active  (assoc_active),
        .assoc_pred_x  (assoc_pred_x),
        .assoc_pred_y  (assoc_pred_y),
        .assoc_pred_z  (assoc_pred_z),
        .assoc_gate_x  (assoc_gate_x),
        .assoc_gate_y  (assoc_gate_y),
        .assoc_gate_z  (assoc_gate_z),
        .assoc_done    (assoc_done),
        .assoc_found   (assoc_found),
        .assoc_x       (assoc_x),
        .assoc_y       (assoc_y),
        .assoc_z       (assoc_z),
        .trk0_men      (trk0_men),
        .trk0_wen      (trk0_wen),
        .trk0_ren      (trk0_ren),
        .trk0_addr     (trk0_addr),
        .trk0_din      (trk0_din),
        .trk0_dout     (trk0_dout),
        .trk1_men      (trk1_men),
        .trk1_wen      (trk1_wen),
        .trk1_ren      (trk1_ren),
        .trk1_addr     (trk1_addr),
        .trk1_din      (trk1_din),
        .trk1_dout     (trk1_dout),
        .spi_trk_req   (spi_trk_req),
        .spi_trk_addr  (spi_trk_addr),
        .spi_trk_ack   (spi_trk_ack),
        .spi_trk_rdata (spi_trk_rdata),
        .trk_rpt_valid (trk_rpt_valid),
        .trk_rpt_words (trk_rpt_words),
        .trk_rpt_ready (trk_rpt_ready),
        .trk_busy      (trk_busy),
        .clear_done    (clear_done_trk),
        .track_cycles  (track_cycles),
        .ev_ping_done  (ev_ping_done),
        .active        (trk_active),
        .assoc_next    (trk_assoc_next),
        .report_next   (trk_report_next)
    );

    sram_1p #(.WORDS(512)) u_trk0 (
        .clk  (clk_core),
        .men  (trk0_men),
        .wen  (trk0_wen),
        .ren  (trk0_ren),
        .addr (trk0_addr),
        .din  (trk0_din),
        .dout (trk0_dout)
    );

    sram_1p #(.WORDS(512)) u_trk1 (
        .clk  (clk_core),
        .men  (trk1_men),
        .wen  (trk1_wen),
        .ren  (trk1_ren),
        .addr (trk1_addr),
        .din  (trk1_din),
        .dout (trk1_dout)
    );

    rpt_port u_rpt_port (
        .clk             (clk_rptq),
        .clk_rpt         (clk_rpt),
        .rst_n           (rst_rpt_n),
        .rpt_phase       (rpt_phase),
        .det_valid       (det_valid),
        .det_word0       (det_word0),
        .det_words       (det_words),
        .trk_rpt_valid   (trk_rpt_valid),
        .trk_rpt_words   (trk_rpt_words),
        .trk_rpt_ready   (trk_rpt_ready),
        .rpt_data        (rpt_data_func),
        .rpt_valid       (rpt_valid),
        .ev_rpt_overflow (ev_rpt_overflow),
        .active          (rpt_active)
    );

    // scan outputs share the low report bits; the layout stitches the chains onto scan_chain_out
    (* keep *) wire [7:0] scan_chain_out = 8'd0;

    assign scan_out = scan_chain_out;
    assign rpt_data[15:8] = rpt_data_func[15:8];
    assign rpt_data[7:0] = test_mode ? scan_chain_out : rpt_data_func[7:0];

endmodule
