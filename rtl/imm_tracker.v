module imm_tracker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         trk_start,
    input  wire         window_close,
    input  wire [127:0] cfg_trk,
    output wire         assoc_req,
    output wire [5:0]   assoc_target,
    output wire         assoc_active,
    output wire [23:0]  assoc_pred_x,
    output wire [23:0]  assoc_pred_y,
    output wire [23:0]  assoc_pred_z,
    output wire [39:0]  assoc_gate_x,
    output wire [39:0]  assoc_gate_y,
    output wire [39:0]  assoc_gate_z,
    input  wire         assoc_done,
    input  wire         assoc_found,
    input  wire [23:0]  assoc_x,
    input  wire [23:0]  assoc_y,
    input  wire [23:0]  assoc_z,
    output reg          trk0_men,
    output reg          trk0_wen,
    output reg          trk0_ren,
    output reg  [8:0]   trk0_addr,
    output wire [63:0]  trk0_din,
    input  wire [63:0]  trk0_dout,
    output reg          trk1_men,
    output reg          trk1_wen,
    output reg          trk1_ren,
    output reg  [8:0]   trk1_addr,
    output wire [63:0]  trk1_din,
    input  wire [63:0]  trk1_dout,
    input  wire         spi_trk_req,
    input  wire [9:0]   spi_trk_addr,
    output wire         spi_trk_ack,
    output wire [63:0]  spi_trk_rdata,
    output wire         trk_rpt_valid,
    output wire [127:0] trk_rpt_words,
    input  wire         trk_rpt_ready,
    output wire         trk_busy,
    output wire         clear_done,
    output wire [31:0]  track_cycles,
    output wire         ev_ping_done,
    output wire         active,
    output wire         assoc_next,
    output wire         report_next
);

    wire         engine_start;
    wire [2:0]   engine_program;
    wire         engine_done;
    wire [71:0]  assoc_pred;
    wire [119:0] assoc_gate;
    wire [71:0]  update_pos;
    wire         sequencer_active;
    wire         engine_req;
    wire         engine_we;
    wire [3:0]   engine_word;
    wire [63:0]  memory_word;
    wire [5:0]   mem_target;
    wire         status_req;
    wire         status_we;
    wire         status_load;
    wire [63:0]  status_word;
    wire [63:0]  mem_rdata;
    reg          spi_pending;
    reg          spi_read_1;
    reg          spi_read_2;
    reg          upper_1;
    reg          upper_2;

    wire spi_waiting = spi_trk_req && !spi_pending;

    trk_sequencer u_sequencer (
        .clk            (clk),
        .rst_n          (rst_n),
        .trk_start      (trk_start),
        .window_close   (window_close),
        .cfg_miss_max   (cfg_trk[99:96]),
        .assoc_req      (assoc_req),
        .assoc_target   (assoc_target),
        .assoc_active   (assoc_active),
        .assoc_done     (assoc_done),
        .assoc_found    (assoc_found),
        .assoc_pos      ({assoc_z, assoc_y, assoc_x}),
        .update_pos     (update_pos),
        .engine_start   (engine_start),
        .engine_program (engine_program),
        .engine_done    (engine_done),
        .report_pos     (assoc_pred),
        .mem_target     (mem_target),
        .status_req     (status_req),
        .status_we      (status_we),
        .status_load    (status_load),
        .status_word    (status_word),
        .mem_rdata      (mem_rdata),
        .spi_waiting    (spi_waiting),
        .trk_rpt_valid  (trk_rpt_valid),
        .trk_rpt_words  (trk_rpt_words),
        .trk_rpt_ready  (trk_rpt_ready),
        .trk_busy       (trk_busy),
        .clear_done     (clear_done),
        .track_cycles   (track_cycles),
        .ev_ping_done   (ev_ping_done),
        .active         (sequencer_active),
        .assoc_next     (assoc_next),
        .report_next    (report_next)
    );

    trk_engine u_engine (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (engine_start),
        .program_select (engine_program),
        .done           (engine_done),
        .cfg_trk        (cfg_trk),
        .meas           (update_pos),
        .mem_req        (engine_req),
        .mem_we         (engine_we),
        .mem_word       (engine_word),
        .mem_rdata      (mem_rdata),
        .status_load    (status_load),
        .status_word    (status_word),
        .memory_word    (memory_word),
        .assoc_pred     (assoc_pred),
        .assoc_gate     (assoc_gate)
    );

    assign assoc_pred_x = assoc_pred[23:0];
    assign assoc_pred_y = assoc_pred[47:24];
    assign assoc_pred_z = assoc_pred[71:48];
    assign assoc_gate_x = assoc_gate[39:0];
    assign assoc_gate_y = assoc_gate[79:40];
    assign assoc_gate_z = assoc_gate[119:80];

    // port arbitration: engine, then sequencer, then SPI reads
    wire       own_access = engine_req || status_req;
    wire       spi_grant = spi_waiting && !own_access;
    wire       access = own_access || spi_grant;
    wire [3:0] word = engine_req ? engine_word : status_req ? 4'd15 : spi_trk_addr[3:0];
    wire [5:0] target = own_access ? mem_target : spi_trk_addr[9:4];
    wire       write = engine_req ? engine_we : status_req && status_we;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk0_men <= 1'b0;
            trk0_wen <= 1'b0;
            trk0_ren <= 1'b0;
            trk0_addr <= 9'd0;
            trk1_men <= 1'b0;
            trk1_wen <= 1'b0;
            trk1_ren <= 1'b0;
            trk1_addr <= 9'd0;
        end else begin
            trk0_men <= access && !word[3];
            trk0_wen <= access && !word[3] && write;
            trk0_ren <= access && !word[3] && !write;
            trk1_men <= access && word[3];
            trk1_wen <= access && word[3] && write;
            trk1_ren <= access && word[3] && !write;
            if (access && !word[3]) begin
                trk0_addr <= {target, word[2:0]};
            end
            if (access && word[3]) begin
                trk1_addr <= {target, word[2:0]};
            end
        end
    end

    // write data is the engine's memory register, held until the SRAM takes it
    assign trk0_din = memory_word;
    assign trk1_din = memory_word;

    // read data two cycles after the request, passed to spi_regs with the acknowledge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_1 <= 1'b0;
            upper_2 <= 1'b0;
            spi_pending <= 1'b0;
            spi_read_1 <= 1'b0;
            spi_read_2 <= 1'b0;
        end else begin
            upper_1 <= word[3];
            upper_2 <= upper_1;
            spi_read_1 <= spi_grant;
            spi_read_2 <= spi_read_1;
            if (spi_grant) begin
                spi_pending <= 1'b1;
            end else if (spi_read_2) begin
                spi_pending <= 1'b0;
            end
        end
    end

    assign mem_rdata = upper_2 ? trk1_dout : trk0_dout;
    assign active = sequencer_active || spi_pending || spi_read_1 || spi_read_2;
    assign spi_trk_ack = spi_read_2;
    assign spi_trk_rdata = mem_rdata;

endmodule
