module spi_regs #(
    parameter LANES = 6
) (
    input  wire         clk_spi,
    input  wire         rst_spi_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    output wire         cfg_corr_en,
    output wire         cfg_trk_en,
    output wire [15:0]  cfg_doppler_step,
    output wire [13:0]  cfg_window_len,
    output wire [13:0]  cfg_blanking,
    output wire [7:0]   cfg_thr,
    output wire [3:0]   cfg_nshift,
    output wire [15:0]  cfg_noise_min,
    output wire [3:0]   cfg_hold,
    output wire [7:0]   cfg_xfrac,
    output wire [7:0]   cfg_sfrac,
    output wire [13:0]  cfg_turn,
    output wire [3:0]   cfg_groups,
    output wire [63:0]  cfg_code_en,
    output wire [127:0] cfg_trk,
    output wire [3:0]   blk_rst,
    output wire         irq,
    output wire         spi_tmpl_req,
    output wire         spi_tmpl_we,
    output wire [7:0]   spi_tmpl_addr,
    output wire [63:0]  spi_tmpl_wdata,
    input  wire         spi_tmpl_ack,
    input  wire         spi_tmpl_refused,
    input  wire [63:0]  spi_tmpl_rdata,
    output wire         spi_trk_req,
    output wire         spi_trk_start,
    output wire [9:0]   spi_trk_addr,
    input  wire         spi_trk_ack,
    input  wire [63:0]  spi_trk_rdata,
    input  wire         st_window,
    input  wire         st_tracking,
    input  wire         st_hist_ready,
    input  wire         ev_ping_done,
    input  wire         ev_detection,
    input  wire         ev_tag_error,
    input  wire         ev_overrun,
    input  wire         ev_rpt_overflow,
    input  wire         ev_cand_overflow,
    input  wire         ev_meas_overflow,
    input  wire [31:0]  ts,
    input  wire [15:0]  lag_cycles,
    input  wire [31:0]  track_cycles,
    input  wire         clear_done_det,
    input  wire         clear_done_meas,
    input  wire         clear_done_trk
);

    localparam [15:0] ID_VALUE = 16'h4D54;
    localparam integer LANES_COUNT = LANES;
    localparam [7:0]  LANES_VALUE = LANES_COUNT[7:0];
    localparam [15:0] VERSION_VALUE = {8'h03, LANES_VALUE};
    localparam integer GROUPS_COUNT = (64 + LANES - 1) / LANES;
    localparam [3:0]  GROUPS_RESET = GROUPS_COUNT[3:0];

    localparam [6:0] A_ID = 7'h00;
    localparam [6:0] A_VERSION = 7'h01;
    localparam [6:0] A_CTRL = 7'h02;
    localparam [6:0] A_STATUS = 7'h03;
    localparam [6:0] A_EVENTS = 7'h04;
    localparam [6:0] A_IRQ_MASK = 7'h05;
    localparam [6:0] A_DOPPLER_STEP = 7'h06;
    localparam [6:0] A_WINDOW_LEN = 7'h07;
    localparam [6:0] A_BLANKING = 7'h08;
    localparam [6:0] A_THRESH = 7'h09;
    localparam [6:0] A_NOISE_MIN = 7'h0A;
    localparam [6:0] A_HOLD = 7'h0B;
    localparam [6:0] A_XFRAC = 7'h0C;
    localparam [6:0] A_TURN = 7'h0D;
    localparam [6:0] A_GROUPS = 7'h0E;
    localparam [6:0] A_TIMESTAMP_HI = 7'h0F;
    localparam [6:0] A_TIMESTAMP_LO = 7'h10;
    localparam [6:0] A_LAG_CYCLES = 7'h11;
    localparam [6:0] A_TRACK_CYCLES_HI = 7'h12;
    localparam [6:0] A_TRACK_CYCLES_LO = 7'h13;
    localparam [6:0] A_CODE_EN0 = 7'h14;
    localparam [6:0] A_CODE_EN1 = 7'h15;
    localparam [6:0] A_CODE_EN2 = 7'h16;
    localparam [6:0] A_CODE_EN3 = 7'h17;
    localparam [6:0] A_TMPL_ADDR = 7'h20;
    localparam [6:0] A_TMPL_D0 = 7'h21;
    localparam [6:0] A_TMPL_D1 = 7'h22;
    localparam [6:0] A_TMPL_D2 = 7'h23;
    localparam [6:0] A_TMPL_D3 = 7'h24;
    localparam [6:0] A_TRK_ADDR = 7'h28;
    localparam [6:0] A_TRK_D0 = 7'h29;
    localparam [6:0] A_TRK_D1 = 7'h2A;
    localparam [6:0] A_TRK_D2 = 7'h2B;
    localparam [6:0] A_TRK_D3 = 7'h2C;

    localparam [1:0] S_IDLE = 2'd0;
    localparam [1:0] S_TMPL = 2'd1;
    localparam [1:0] S_TRK = 2'd2;

    wire        cmd_req;
    wire        cmd_read;
    wire [6:0]  cmd_addr;
    wire [15:0] cmd_wdata;
    wire        cmd_req_sync;

    reg         answer_toggle_q;
    reg  [15:0] answer_data_q;

    reg         req_seen_q;
    reg         pending_q;
    reg  [1:0]  state_q;

    reg         command_q;
    reg         command_read_q;
    reg  [6:0]  command_addr_q;
    reg  [15:0] command_data_q;

    reg  [7:0]  ctrl_q;
    reg  [7:0]  events_q;
    reg  [7:0]  irq_mask_q;
    reg  [15:0] doppler_step_q;
    reg  [13:0] window_len_q;
    reg  [13:0] blanking_q;
    reg  [11:0] thresh_q;
    reg  [15:0] noise_min_q;
    reg  [3:0]  hold_q;
    reg  [15:0] xfrac_q;
    reg  [13:0] turn_q;
    reg  [3:0]  groups_q;
    reg  [15:0] ts_hi_q;
    reg  [15:0] code_en_q [0:3];
    reg  [15:0] trk_param_q [0:7];
    reg  [7:0]  tmpl_addr_q;
    reg  [63:0] tmpl_data_q;
    reg  [9:0]  trk_addr_q;
    reg  [63:16] trk_data_q;
    reg         tmpl_req_q;
    reg         tmpl_we_q;
    reg         trk_req_q;
    reg         ready_q;
    reg         irq_q;

    wire        last_write;
    wire        last_read;
    wire [7:0]  ctrl;
    wire [7:0]  irq_mask;
    wire [15:0] doppler_step;
    wire [13:0] window_len;
    wire [13:0] blanking;
    wire [11:0] thresh;
    wire [15:0] noise_min;
    wire [3:0]  hold;
    wire [15:0] xfrac;
    wire [13:0] turn;
    wire [3:0]  groups;
    wire [15:0] ts_hi;
    wire [63:0] code_en;
    wire [127:0] trk_param;
    wire [7:0]  tmpl_addr;
    wire [63:0] tmpl_data;
    wire [9:0]  trk_addr;

    reg  [15:0] read_value;
    reg  [7:0]  events_clear;
    reg         access_error;
    reg         writable;


    // spi clock domain
    spi_slave u_slave (
        .clk_spi       (clk_spi),
        .rst_spi_n     (rst_spi_n),
        .rst_n         (rst_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .cmd_req       (cmd_req),
        .cmd_read      (cmd_read),
        .cmd_addr      (cmd_addr),
        .cmd_wdata     (cmd_wdata),
        .answer_toggle (answer_toggle_q),
        .answer_data   (answer_data_q)
    );

    sync_bit u_sync_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cmd_req),
        .q     (cmd_req_sync)
    );

    // the held command is stable from before the request edge until the next frame
    wire request_edge = cmd_req_sync && !req_seen_q;
    wire start = (request_edge || pending_q) && state_q == S_IDLE;
    wire all_clear = clear_done_det & clear_done_meas & clear_done_trk;
    wire tmpl_blocked = ctrl[0] | ctrl[5];
    wire trk_blocked = ctrl[6];
    wire do_read = start && cmd_read && ready_q;
    wire do_write = start && !cmd_read && ready_q;

    // a track read is requested in the next cycle
    assign spi_trk_start = do_read && cmd_addr == A_TRK_D0 && !trk_blocked;

    // plain register read
    always @(*) begin
        read_value = 16'd0;
        case (cmd_addr)
            A_ID: read_value = ID_VALUE;
            A_VERSION: read_value = VERSION_VALUE;
            A_CTRL: read_value = {8'd0, ctrl};
            A_STATUS: read_value = {11'd0, ~all_clear, st_hist_ready, st_tracking, st_window, ready_q};
            A_EVENTS: read_value = {8'd0, events_q};
            A_IRQ_MASK: read_value = {8'd0, irq_mask};
            A_DOPPLER_STEP: read_value = doppler_step;
            A_WINDOW_LEN: read_value = {2'd0, window_len};
            A_BLANKING: read_value = {2'd0, blanking};
            A_THRESH: read_value = {4'd0, thresh};
            A_NOISE_MIN: read_value = noise_min;
            A_HOLD: read_value = {12'd0, hold};
            A_XFRAC: read_value = xfrac;
            A_TURN: read_value = {2'd0, turn};
            A_GROUPS: read_value = {12'd0, groups};
            A_TIMESTAMP_HI: read_value = ts_hi;
            A_TIMESTAMP_LO: read_value = ts[15:0];
            A_LAG_CYCLES: read_value = lag_cycles;
            A_TRACK_CYCLES_HI: read_value = track_cycles[31:16];
            A_TRACK_CYCLES_LO: read_value = track_cycles[15:0];
            A_CODE_EN0: read_value = code_en[15:0];
            A_CODE_EN1: read_value = code_en[31:16];
            A_CODE_EN2: read_value = code_en[47:32];
            A_CODE_EN3: read_value = code_en[63:48];
            7'h18: read_value = trk_param[15:0];
            7'h19: read_value = trk_param[31:16];
            7'h1A: read_value = trk_param[47:32];
            7'h1B: read_value = trk_param[63:48];
            7'h1C: read_value = trk_param[79:64];
            7'h1D: read_value = trk_param[95:80];
            7'h1E: read_value = trk_param[111:96];
            7'h1F: read_value = trk_param[127:112];
            A_TMPL_ADDR: read_value = {8'd0, tmpl_addr};
            A_TMPL_D1: read_value = tmpl_data[31:16];
            A_TMPL_D2: read_value = tmpl_data[47:32];
            A_TMPL_D3: read_value = tmpl_data[63:48];
            A_TRK_ADDR: read_value = {6'd0, trk_addr};
            A_TRK_D1: read_value = trk_data_q[31:16];
            A_TRK_D2: read_value = trk_data_q[47:32];
            A_TRK_D3: read_value = trk_data_q[63:48];
            default: read_value = 16'd0;
        endcase
    end

    // registers that a write reaches; a write elsewhere changes nothing and is flagged
    always @(*) begin
        case (cmd_addr)
            A_CTRL, A_EVENTS: writable = 1'b1;
            A_IRQ_MASK, A_DOPPLER_STEP, A_WINDOW_LEN, A_BLANKING, A_THRESH, A_NOISE_MIN, A_HOLD: writable = 1'b1;
            A_XFRAC, A_TURN, A_GROUPS: writable = 1'b1;
            A_CODE_EN0, A_CODE_EN1, A_CODE_EN2, A_CODE_EN3: writable = 1'b1;
            7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F: writable = 1'b1;
            A_TMPL_ADDR, A_TMPL_D0, A_TMPL_D1, A_TMPL_D2, A_TMPL_D3, A_TRK_ADDR: writable = 1'b1;
            default: writable = 1'b0;
        endcase
    end

    // template refusals and writes that land nowhere
    always @(*) begin
        access_error = 1'b0;
        if (state_q == S_TMPL && spi_tmpl_refused)
            access_error = 1'b1;
        if (do_read && cmd_addr == A_TMPL_D0 && tmpl_blocked)
            access_error = 1'b1;
        if (do_write && cmd_addr == A_TMPL_D3 && tmpl_blocked)
            access_error = 1'b1;
        if (do_write && !writable)
            access_error = 1'b1;
    end

    always @(*) begin
        events_clear = 8'd0;
        if (do_write && cmd_addr == A_EVENTS)
            events_clear = cmd_wdata[7:0];
    end

    // command handshake and access sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen_q <= 1'b0;
            pending_q <= 1'b0;
            state_q <= S_IDLE;
            answer_toggle_q <= 1'b0;
            tmpl_req_q <= 1'b0;
            tmpl_we_q <= 1'b0;
            trk_req_q <= 1'b0;
        end else begin
            req_seen_q <= cmd_req_sync;
            if (request_edge && state_q != S_IDLE)
                pending_q <= 1'b1;
            else if (start)
                pending_q <= 1'b0;

            case (state_q)
                S_IDLE: begin
                    if (start && cmd_read) begin
                        if (ready_q && cmd_addr == A_TMPL_D0 && !tmpl_blocked) begin
                            tmpl_req_q <= 1'b1;
                            tmpl_we_q <= 1'b0;
                            state_q <= S_TMPL;
                        end else if (ready_q && cmd_addr == A_TRK_D0 && !trk_blocked) begin
                            trk_req_q <= 1'b1;
                            state_q <= S_TRK;
                        end else begin
                            answer_toggle_q <= ~answer_toggle_q;
                        end
                    end
                    if (do_write && cmd_addr == A_TMPL_D3 && !tmpl_blocked) begin
                        tmpl_req_q <= 1'b1;
                        tmpl_we_q <= 1'b1;
                        state_q <= S_TMPL;
                    end
                end
                S_TMPL: begin
                    if (spi_tmpl_ack || spi_tmpl_refused) begin
                        tmpl_req_q <= 1'b0;
                        state_q <= S_IDLE;
                        if (!tmpl_we_q)
                            answer_toggle_q <= ~answer_toggle_q;
                    end
                end
                S_TRK: begin
                    if (spi_trk_ack) begin
                        trk_req_q <= 1'b0;
                        state_q <= S_IDLE;
                        answer_toggle_q <= ~answer_toggle_q;
                    end
                end
                default: state_q <= S_IDLE;
            endcase
        end
    end

    // answer data, held until the next answer
    // a write loads zero, which the SPI side never takes, so that the enable reads no SPI register
    always @(posedge clk) begin
        if (start) begin
            if (do_read && cmd_addr != A_TMPL_D0 && cmd_addr != A_TRK_D0)
                answer_data_q <= read_value;
            else
                answer_data_q <= 16'd0;
        end
        if (state_q == S_TMPL && spi_tmpl_ack && !tmpl_we_q)
            answer_data_q <= spi_tmpl_rdata[15:0];
        if (state_q == S_TRK && spi_trk_ack)
            answer_data_q <= spi_trk_rdata[15:0];
    end

    // command copy for the register file
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_q <= 1'b0;
            command_read_q <= 1'b0;
            command_addr_q <= 7'd0;
            command_data_q <= 16'd0;
        end else begin
            command_q <= start && ready_q;
            if (start) begin
                command_read_q <= cmd_read;
                command_addr_q <= cmd_addr;
                command_data_q <= cmd_read ? ts[31:16] : cmd_wdata;
            end
        end
    end

    // register values as the core sees them
    // synthesis gates no bank whose enable reads an SPI register, so the registers below take a
    // command from its copy one cycle late. These values pass the copy through in that cycle, which
    // keeps every output and every read in the cycle it had with a direct load
    assign last_write = command_q && !command_read_q;
    assign last_read = command_q && command_read_q;

    assign ctrl = last_write && command_addr_q == A_CTRL ? command_data_q[7:0] & 8'hF3 : ctrl_q;
    assign irq_mask = last_write && command_addr_q == A_IRQ_MASK ? command_data_q[7:0] : irq_mask_q;
    assign doppler_step = last_write && command_addr_q == A_DOPPLER_STEP ? command_data_q : doppler_step_q;
    assign window_len = last_write && command_addr_q == A_WINDOW_LEN ? command_data_q[13:0] : window_len_q;
    assign blanking = last_write && command_addr_q == A_BLANKING ? command_data_q[13:0] : blanking_q;
    assign thresh = last_write && command_addr_q == A_THRESH ? command_data_q[11:0] : thresh_q;
    assign noise_min = last_write && command_addr_q == A_NOISE_MIN ? command_data_q : noise_min_q;
    assign hold = last_write && command_addr_q == A_HOLD ? command_data_q[3:0] : hold_q;
    assign xfrac = last_write && command_addr_q == A_XFRAC ? command_data_q : xfrac_q;
    assign turn = last_write && command_addr_q == A_TURN ? command_data_q[13:0] : turn_q;
    assign groups = last_write && command_addr_q == A_GROUPS ? command_data_q[3:0] : groups_q;
    assign ts_hi = last_read && command_addr_q == A_TIMESTAMP_LO ? command_data_q : ts_hi_q;

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : g_code_en
            assign code_en[16*word +: 16] = last_write && command_addr_q == A_CODE_EN0 + word ? command_data_q : code_en_q[word];
        end
        for (word = 0; word < 8; word = word + 1) begin : g_trk_param
            assign trk_param[16*word +: 16] = last_write && command_addr_q == 7'h18 + word ? command_data_q : trk_param_q[word];
        end
        for (word = 0; word < 4; word = word + 1) begin : g_tmpl_data
            assign tmpl_data[16*word +: 16] = last_write && command_addr_q == A_TMPL_D0 + word ? command_data_q : tmpl_data_q[16*word +: 16];
        end
    endgenerate

    assign tmpl_addr = last_write && command_addr_q == A_TMPL_ADDR ? command_data_q[7:0] :
                       last_read && command_addr_q == A_TMPL_D3 ? tmpl_addr_q + 8'd1 : tmpl_addr_q;
    assign trk_addr = last_write && command_addr_q == A_TRK_ADDR ? command_data_q[9:0] :
                      last_read && command_addr_q == A_TRK_D3 ? trk_addr_q + 10'd1 : trk_addr_q;

    // register file
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_q <= 8'h00;
            irq_mask_q <= 8'h00;
            doppler_step_q <= 16'h0000;
            window_len_q <= 14'h0800;
            blanking_q <= 14'h0010;
            thresh_q <= 12'h830;
            noise_min_q <= 16'h0100;
            hold_q <= 4'h2;
            xfrac_q <= 16'h4040;
            turn_q <= 14'h0000;
            groups_q <= GROUPS_RESET;
            ts_hi_q <= 16'h0000;
            code_en_q[0] <= 16'hFFFF;
            code_en_q[1] <= 16'hFFFF;
            code_en_q[2] <= 16'hFFFF;
            code_en_q[3] <= 16'hFFFF;
            tmpl_addr_q <= 8'h00;
            tmpl_data_q <= 64'd0;
            trk_addr_q <= 10'd0;
            trk_data_q <= 48'd0;
            trk_param_q[0] <= 16'h0040;
            trk_param_q[1] <= 16'h1900;
            trk_param_q[2] <= 16'h0100;
            trk_param_q[3] <= 16'h0666;
            trk_param_q[4] <= 16'h0100;
            trk_param_q[5] <= 16'h0100;
            trk_param_q[6] <= 16'h0004;
            trk_param_q[7] <= 16'h09C4;
        end else begin
            ctrl_q <= ctrl;
            irq_mask_q <= irq_mask;
            doppler_step_q <= doppler_step;
            window_len_q <= window_len;
            blanking_q <= blanking;
            thresh_q <= thresh;
            noise_min_q <= noise_min;
            hold_q <= hold;
            xfrac_q <= xfrac;
            turn_q <= turn;
            groups_q <= groups;
            ts_hi_q <= ts_hi;
            code_en_q[0] <= code_en[15:0];
            code_en_q[1] <= code_en[31:16];
            code_en_q[2] <= code_en[47:32];
            code_en_q[3] <= code_en[63:48];
            trk_param_q[0] <= trk_param[15:0];
            trk_param_q[1] <= trk_param[31:16];
            trk_param_q[2] <= trk_param[47:32];
            trk_param_q[3] <= trk_param[63:48];
            trk_param_q[4] <= trk_param[79:64];
            trk_param_q[5] <= trk_param[95:80];
            trk_param_q[6] <= trk_param[111:96];
            trk_param_q[7] <= trk_param[127:112];
            tmpl_addr_q <= tmpl_addr;
            tmpl_data_q <= tmpl_data;
            trk_addr_q <= trk_addr;

            // a template or track access never acknowledges in the cycle after a command starts
            if (state_q == S_TMPL && spi_tmpl_ack) begin
                if (tmpl_we_q)
                    tmpl_addr_q <= tmpl_addr_q + 8'd1;
                else
                    tmpl_data_q <= spi_tmpl_rdata;
            end
            if (state_q == S_TRK && spi_trk_ack)
                trk_data_q <= spi_trk_rdata[63:16];
        end
    end

    // events, status and interrupt
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events_q <= 8'd0;
            ready_q <= 1'b0;
            irq_q <= 1'b0;
        end else begin
            events_q <= (events_q & ~events_clear) | {access_error, ev_meas_overflow, ev_cand_overflow, ev_rpt_overflow, ev_overrun, ev_tag_error, ev_detection, ev_ping_done};
            if (all_clear)
                ready_q <= 1'b1;
            irq_q <= |(events_q & irq_mask);
        end
    end

    // outputs
    assign cfg_corr_en = ctrl[0];
    assign cfg_trk_en = ctrl[1];
    assign cfg_doppler_step = doppler_step;
    assign cfg_window_len = window_len;
    assign cfg_blanking = blanking;
    assign cfg_thr = thresh[7:0];
    assign cfg_nshift = thresh[11:8];
    assign cfg_noise_min = noise_min;
    assign cfg_hold = hold;
    assign cfg_xfrac = xfrac[7:0];
    assign cfg_sfrac = xfrac[15:8];
    assign cfg_turn = turn;
    assign cfg_groups = groups;
    assign cfg_code_en = code_en;
    assign cfg_trk = trk_param;

    // the converter port stays in reset until the clear sequences after rst_n have ended
    assign blk_rst = {ctrl[7:5], ctrl[4] | ~ready_q};

    // irq is low for the whole of the reset, also before irq_q has taken it
    assign irq = irq_q & rst_n;
    assign spi_tmpl_req = tmpl_req_q;
    assign spi_tmpl_we = tmpl_we_q;
    assign spi_tmpl_addr = tmpl_addr;
    assign spi_tmpl_wdata = tmpl_data;
    assign spi_trk_req = trk_req_q;
    assign spi_trk_addr = trk_addr;

endmodule
