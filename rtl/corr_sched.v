module corr_sched #(
    parameter LANES = 6
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        pair_valid,
    input  wire [95:0] pair_word,
    input  wire        pair_ping,
    input  wire        rpt_phase,

    input  wire        cfg_corr_en,
    input  wire        cfg_trk_en,
    input  wire [13:0] cfg_window_len,
    input  wire [13:0] cfg_blanking,
    input  wire [3:0]  cfg_groups,

    output reg         hist_men,
    output reg         hist_wen,
    output reg         hist_ren,
    output reg  [8:0]  hist_addr,
    output wire [95:0] hist_din,
    input  wire [95:0] hist_dout,

    output reg         tmpl_men,
    output reg         tmpl_wen,
    output reg         tmpl_ren,
    output reg  [7:0]  tmpl_addr,
    output wire [63:0] tmpl_din,
    input  wire [63:0] tmpl_dout,

    input  wire        spi_tmpl_req,
    input  wire        spi_tmpl_we,
    input  wire [7:0]  spi_tmpl_addr,
    input  wire [63:0] spi_tmpl_wdata,
    output reg         spi_tmpl_ack,
    output reg         spi_tmpl_refused,
    output reg  [63:0] spi_tmpl_rdata,

    output reg         rot_valid,
    output reg  [1:0]  rot_bin,
    output reg  [7:0]  rot_k,
    output reg         rot_first,
    output reg         rot_last,

    output reg  [9:0]  lane_tpl,
    output reg  [1:0]  lane_ctl,
    output reg         lane_en,

    output reg         pass_start,
    output reg  [1:0]  pass_bin,
    output reg  [3:0]  pass_group,
    output reg  [13:0] pass_lag,
    output reg         lag_done,

    output reg         ping_clear,
    output reg         close_sweep,
    input  wire        sweep_done,
    input  wire        meas_idle,
    output reg         trk_start,
    output reg         window_close,
    input  wire        trk_busy,

    output wire        lag_busy,
    output wire        window_write,
    output wire        window_closed,

    output wire        st_window,
    output wire        st_hist_ready,
    output reg  [15:0] lag_cycles,
    output reg         ev_overrun
);

    localparam integer GROUP_COUNT = (64 + LANES - 1) / LANES;
    localparam [3:0]  GROUPS_MAX = GROUP_COUNT[3:0];
    localparam integer FILL_COUNT = 2 * LANES + 3;
    localparam [15:0] CHAIN_FILL = FILL_COUNT[15:0];

    localparam [2:0] WIN_IDLE = 3'd0;
    localparam [2:0] WIN_OPEN = 3'd1;
    localparam [2:0] WIN_CLOSING = 3'd2;
    localparam [2:0] WIN_SWEEP = 3'd3;
    localparam [2:0] WIN_MEAS = 3'd4;
    localparam [2:0] WIN_HANDOFF = 3'd5;

    localparam [1:0] SPI_IDLE = 2'd0;
    localparam [1:0] SPI_ACCESS = 2'd1;
    localparam [1:0] SPI_DATA = 2'd2;
    localparam [1:0] SPI_DONE = 2'd3;

    reg         write_pending;
    reg  [8:0]  write_pointer;
    reg  [8:0]  sample_count;
    reg  [2:0]  window_state;
    reg  [13:0] window_index;

    reg         lag_request;
    reg         lag_active;
    reg  [8:0]  newest;
    reg  [13:0] lag_index;
    reg  [15:0] lag_count;
    reg  [15:0] lag_end;

    reg         pass_run;
    reg  [7:0]  pass_k;
    reg  [1:0]  pass_b;
    reg  [3:0]  pass_g;

    reg  [3:0]  rot_group;
    reg  [63:0] tpl_capture;
    reg  [3:0]  capture_group;
    reg  [1:0]  capture_ctl;
    reg  [9:0]  select_tpl;
    reg  [1:0]  select_ctl;
    reg  [9:0]  tpl_field;

    reg  [1:0]  spi_state;
    reg         spi_read;

    reg  [3:0]  groups_used;
    wire        last_group;
    wire        pass_more;
    wire [1:0]  next_bin;
    wire [3:0]  next_group;
    wire        spi_idle;
    wire        lag_begin;
    wire        pass_follow;
    wire        pass_begin;
    wire        read_next;
    wire        write_go;

    wire        opening;
    wire        ping_ignored;
    wire        in_window;
    wire [13:0] sample_index;
    wire [13:0] last_index;
    wire        closing;
    wire        lag_wanted;
    wire        hist_full;
    wire        lag_skip;
    wire        lag_new;

    wire        spi_refuse;
    wire        spi_go;

    integer     g;
    integer     j;

    assign hist_din = pair_word;
    assign tmpl_din = spi_tmpl_wdata;
    assign st_window = window_state == WIN_OPEN;
    assign st_hist_ready = sample_count == 9'd510;

    // work ahead, for the unit clock gates
    assign window_write = write_pending && (window_state == WIN_OPEN || pair_ping);
    assign window_closed = window_state == WIN_CLOSING || window_state == WIN_SWEEP || window_state == WIN_MEAS || window_state == WIN_HANDOFF;

    // pass order
    assign last_group = pass_g == groups_used - 4'd1;
    assign pass_more = !(pass_b == 2'd2 && last_group);
    assign next_bin = lag_begin ? 2'd0 : last_group ? pass_b + 2'd1 : pass_b;
    assign next_group = (lag_begin || last_group) ? 4'd0 : pass_g + 4'd1;

    // port use in the next cycle, a waiting write before a new lag
    assign spi_idle = spi_state == SPI_IDLE;
    assign lag_begin = !pass_run && lag_request && rpt_phase && !write_pending && spi_idle;
    assign pass_follow = pass_run && pass_k == 8'd255 && pass_more;
    assign pass_begin = lag_begin || pass_follow;
    assign read_next = (pass_run && pass_k < 8'd254) || pass_begin;
    assign write_go = write_pending && !read_next;

    // window and lag decisions, taken with the write
    assign opening = pair_ping && window_state == WIN_IDLE && !trk_busy;
    assign ping_ignored = pair_ping && !opening;
    assign in_window = opening || window_state == WIN_OPEN;
    assign sample_index = opening ? 14'd0 : window_index;
    assign last_index = cfg_window_len == 14'd0 ? 14'd0 : cfg_window_len - 14'd1;
    assign closing = in_window && sample_index >= last_index;
    assign lag_wanted = in_window && sample_index >= cfg_blanking && cfg_window_len != 14'd0 && cfg_corr_en && hist_full;
    assign lag_busy = lag_request || lag_active;
    assign hist_full = sample_count >= 9'd509;
    assign lag_skip = lag_wanted && lag_busy;
    assign lag_new = lag_wanted && !lag_busy;

    // template access from the host
    assign spi_refuse = cfg_corr_en || lag_busy;
    assign spi_go = spi_idle && spi_tmpl_req && !spi_refuse;

    // history writes and the window
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_pointer <= 9'd0;
            sample_count <= 9'd0;
            window_state <= WIN_IDLE;
            window_index <= 14'd0;
            lag_request <= 1'b0;
            newest <= 9'd0;
            lag_index <= 14'd0;
            ping_clear <= 1'b0;
            window_close <= 1'b0;
            close_sweep <= 1'b0;
            trk_start <= 1'b0;
            ev_overrun <= 1'b0;
        end else begin
            ping_clear <= 1'b0;
            window_close <= 1'b0;
            close_sweep <= 1'b0;
            trk_start <= 1'b0;
            ev_overrun <= 1'b0;

            write_pending <= (write_pending || pair_valid) && !write_go;

            if (lag_begin)
                lag_request <= 1'b0;

            if (write_go) begin
                write_pointer <= write_pointer + 9'd1;
                if (sample_count != 9'd510)
                    sample_count <= sample_count + 9'd1;
                ping_clear <= opening;
                window_close <= closing;
                ev_overrun <= ping_ignored || lag_skip;
                if (in_window)
                    window_index <= sample_index + 14'd1;
                if (closing)
                    window_state <= WIN_CLOSING;
                else if (opening)
                    window_state <= WIN_OPEN;
                if (lag_new) begin
                    lag_request <= 1'b1;
                    newest <= write_pointer;
                    lag_index <= sample_index;
                end
            end

            // close-out, where a write can no longer move the window
            case (window_state)
                WIN_CLOSING: begin
                    if (!lag_busy) begin
                        close_sweep <= 1'b1;
                        window_state <= WIN_SWEEP;
                    end
                end
                WIN_SWEEP: begin
                    if (sweep_done)
                        window_state <= WIN_MEAS;
                end
                WIN_MEAS: begin
                    if (meas_idle) begin
                        trk_start <= cfg_trk_en;
                        window_state <= cfg_trk_en ? WIN_HANDOFF : WIN_IDLE;
                    end
                end
                WIN_HANDOFF: begin
                    window_state <= WIN_IDLE;
                end
                default: begin
                end
            endcase
        end
    end

    // the group count is registered to keep the configuration off the pass decision path
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            groups_used <= GROUPS_MAX;
        else if (cfg_groups == 4'd0)
            groups_used <= 4'd1;
        else if (cfg_groups > GROUPS_MAX)
            groups_used <= GROUPS_MAX;
        else
            groups_used <= cfg_groups;
    end

    // passes and lag length
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_run <= 1'b0;
            pass_k <= 8'd0;
            pass_b <= 2'd0;
            pass_g <= 4'd0;
            lag_active <= 1'b0;
            lag_count <= 16'd0;
            lag_end <= 16'd0;
            lag_done <= 1'b0;
            lag_cycles <= 16'd0;
            lane_en <= 1'b1;
            pass_start <= 1'b0;
            pass_bin <= 2'd0;
            pass_group <= 4'd0;
            pass_lag <= 14'd0;
        end else begin
            pass_start <= pass_begin;
            if (pass_begin) begin
                pass_run <= 1'b1;
                pass_k <= 8'd0;
                pass_b <= next_bin;
                pass_g <= next_group;
                pass_bin <= next_bin;
                pass_group <= next_group;
                pass_lag <= lag_index;
            end else if (pass_run) begin
                pass_run <= pass_k != 8'd255;
                pass_k <= pass_k + 8'd1;
            end

            lag_done <= lag_active && lag_count == lag_end - 16'd1;
            if (lag_begin) begin
                lag_active <= 1'b1;
                lag_count <= 16'd0;
                lag_end <= {3'd0, groups_used, 9'd0} + {4'd0, groups_used, 8'd0} + CHAIN_FILL;
            end else if (lag_active) begin
                lag_count <= lag_count + 16'd1;
                if (lag_count == lag_end) begin
                    lag_active <= 1'b0;
                    lag_cycles <= lag_end + 16'd1;
                end
            end

            // the lanes are clocked in reset, so their registers take it from any start state
            if (lag_active && lag_count == 16'd3)
                lane_en <= 1'b1;
            else if (!lag_active || lag_count == lag_end)
                lane_en <= 1'b0;
        end
    end

    // sram ports
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_men <= 1'b0;
            hist_wen <= 1'b0;
            hist_ren <= 1'b0;
            hist_addr <= 9'd0;
            tmpl_men <= 1'b0;
            tmpl_wen <= 1'b0;
            tmpl_ren <= 1'b0;
            tmpl_addr <= 8'd0;
        end else begin
            hist_men <= read_next || write_go;
            hist_wen <= write_go;
            hist_ren <= read_next;
            if (write_go)
                hist_addr <= write_pointer;
            else if (pass_begin)
                hist_addr <= newest + 9'd4;
            else if (read_next)
                hist_addr <= hist_addr + 9'd2;

            tmpl_men <= read_next || spi_go;
            tmpl_wen <= spi_go && spi_tmpl_we;
            tmpl_ren <= read_next || (spi_go && !spi_tmpl_we);
            if (spi_go)
                tmpl_addr <= spi_tmpl_addr;
            else if (pass_begin)
                tmpl_addr <= 8'd0;
            else if (read_next)
                tmpl_addr <= pass_k + 8'd1;
        end
    end

    // chip context, one cycle behind the read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_valid <= 1'b0;
            rot_bin <= 2'd0;
            rot_k <= 8'd0;
            rot_first <= 1'b0;
            rot_last <= 1'b0;
            rot_group <= 4'd0;
            capture_group <= 4'd0;
            capture_ctl <= 2'd0;
            select_tpl <= 10'd0;
            select_ctl <= 2'd0;
            lane_tpl <= 10'd0;
            lane_ctl <= 2'd0;
        end else begin
            rot_valid <= pass_run && pass_k != 8'd255;
            rot_bin <= pass_b;
            rot_k <= pass_k;
            rot_first <= pass_run && pass_k == 8'd0;
            rot_last <= pass_run && pass_k == 8'd254;
            rot_group <= pass_g;
            capture_group <= rot_group;
            capture_ctl <= {rot_last, rot_first};
            select_tpl <= tpl_field;
            select_ctl <= capture_ctl;
            lane_tpl <= select_tpl;
            lane_ctl <= select_ctl;
        end
    end

    // template capture straight from the macro, then the group's bits
    always @(posedge clk) begin
        tpl_capture <= tmpl_dout;
    end

    always @(*) begin
        tpl_field = 10'd0;
        for (g = 0; g < GROUP_COUNT; g = g + 1) begin
            if (capture_group == g[3:0]) begin
                for (j = 0; j < LANES; j = j + 1) begin
                    if (g * LANES + j < 64)
                        tpl_field[j] = tpl_capture[g * LANES + j];
                end
            end
        end
    end

    // host access
    // the request stays high in the cycle of the answer, so that cycle is skipped
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_state <= SPI_IDLE;
            spi_read <= 1'b0;
            spi_tmpl_ack <= 1'b0;
            spi_tmpl_refused <= 1'b0;
            spi_tmpl_rdata <= 64'd0;
        end else begin
            spi_tmpl_ack <= 1'b0;
            spi_tmpl_refused <= 1'b0;
            case (spi_state)
                SPI_IDLE: begin
                    if (spi_tmpl_req) begin
                        spi_read <= !spi_tmpl_we;
                        spi_tmpl_refused <= spi_refuse;
                        spi_state <= spi_refuse ? SPI_DONE : SPI_ACCESS;
                    end
                end
                SPI_ACCESS: begin
                    spi_state <= SPI_DATA;
                end
                SPI_DATA: begin
                    if (spi_read)
                        spi_tmpl_rdata <= tmpl_dout;
                    spi_tmpl_ack <= 1'b1;
                    spi_state <= SPI_DONE;
                end
                default: begin
                    spi_state <= SPI_IDLE;
                end
            endcase
        end
    end

endmodule
