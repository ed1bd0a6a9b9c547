module sync_top (
    input wire clk, cnv_clk, spi_sclk, rst_n, scan_en, spi_cs_n, spi_mosi,
    input wire spi_tmpl_ack, spi_tmpl_refused, input wire [63:0] spi_tmpl_rdata,
    input wire spi_trk_ack, input wire [63:0] spi_trk_rdata,
    input wire st_window, st_tracking, st_hist_ready, ev_ping_done, ev_detection, ev_tag_error, ev_overrun,
    input wire ev_rpt_overflow, ev_cand_overflow, ev_meas_overflow,
    input wire [15:0] lag_cycles, input wire [31:0] track_cycles,
    input wire clear_done_det, clear_done_meas, clear_done_trk
);

`ifdef TEST_MODE
    localparam TEST = 1'b1;
`else
    localparam TEST = 1'b0;
`endif

    spi_side u_side (
        .clk(clk), .cnv_clk(cnv_clk), .spi_sclk(spi_sclk), .rst_n(rst_n), .test_mode(TEST), .scan_en(scan_en),
        .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .spi_tmpl_ack(spi_tmpl_ack), .spi_tmpl_refused(spi_tmpl_refused), .spi_tmpl_rdata(spi_tmpl_rdata),
        .spi_trk_ack(spi_trk_ack), .spi_trk_rdata(spi_trk_rdata),
        .st_window(st_window), .st_tracking(st_tracking), .st_hist_ready(st_hist_ready), .ev_ping_done(ev_ping_done),
        .ev_detection(ev_detection), .ev_tag_error(ev_tag_error), .ev_overrun(ev_overrun), .ev_rpt_overflow(ev_rpt_overflow),
        .ev_cand_overflow(ev_cand_overflow), .ev_meas_overflow(ev_meas_overflow), .lag_cycles(lag_cycles),
        .track_cycles(track_cycles), .clear_done_det(clear_done_det), .clear_done_meas(clear_done_meas),
        .clear_done_trk(clear_done_trk)
    );

    initial assume (!rst_n);

endmodule
