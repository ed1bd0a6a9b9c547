module cnv_port (
    input  wire        clk_cnv,
    input  wire        rst_cnv_n,
    input  wire [11:0] cnv_data,
    input  wire [1:0]  cnv_chan,
    input  wire        cnv_iq,
    input  wire        cnv_frame,
    input  wire        cnv_ping,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    output reg         smp_valid,
    output reg  [95:0] smp_word,
    output reg         smp_ping,
    output reg         ev_tag_error
);

    integer     position;

    reg  [2:0]  word_index;
    reg         assembling;
    reg  [83:0] assembly;
    reg         assembly_ping;
    wire [2:0]  slot;
    wire        tag_ok;
    wire        frame_early;
    wire        sample_done;
    wire        tag_fault;

    reg  [95:0] held_word;
    reg         held_ping;
    reg         held_error;
    reg         toggle;

    wire        toggle_sync;
    reg         toggle_seen;
    wire        transfer;

    // converter domain
    assign tag_ok = cnv_frame ? (cnv_chan == 2'd0 && !cnv_iq) : (cnv_chan == word_index[2:1] && cnv_iq == word_index[0]);
    assign frame_early = cnv_frame && assembling;
    assign sample_done = assembling && !cnv_frame && tag_ok && word_index == 3'd7;
    assign tag_fault = frame_early || ((cnv_frame || assembling) && !tag_ok);
    assign slot = cnv_frame ? 3'd0 : word_index;

    always @(posedge clk_cnv or negedge rst_cnv_n) begin
        if (!rst_cnv_n) begin
            word_index <= 3'd0;
            assembling <= 1'b0;
            assembly_ping <= 1'b0;
            held_ping <= 1'b0;
            held_error <= 1'b0;
            toggle <= 1'b0;
        end else begin
            if (cnv_frame && tag_ok) begin
                assembling <= 1'b1;
                word_index <= 3'd1;
                assembly_ping <= cnv_ping;
            end else if (assembling && tag_ok && !cnv_frame) begin
                assembling <= word_index != 3'd7;
                word_index <= word_index + 3'd1;
            end else begin
                assembling <= 1'b0;
                word_index <= 3'd0;
            end

            // a bad frame word after an unfinished sample drops both under one event
            if (sample_done || tag_fault) begin
                held_ping <= assembly_ping;
                held_error <= tag_fault;
                toggle <= !toggle;
            end
        end
    end

    // one constant slice a word: a variable part-select is read into a negative-base shift that
    // one simulator evaluates wrongly
    always @(posedge clk_cnv) begin
        for (position = 0; position < 7; position = position + 1) begin
            if ((cnv_frame || assembling) && tag_ok && slot == position[2:0])
                assembly[12*position +: 12] <= cnv_data;
        end
        if (sample_done)
            held_word <= {cnv_data, assembly};
    end

    // core domain
    sync_bit u_sync_toggle (
        .clk(clk),
        .rst_n(rst_n),
        .d(toggle),
        .q(toggle_sync)
    );

    assign transfer = toggle_sync != toggle_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
            smp_valid <= 1'b0;
            smp_ping <= 1'b0;
            ev_tag_error <= 1'b0;
        end else begin
            toggle_seen <= toggle_sync;
            smp_valid <= transfer && !held_error;
            ev_tag_error <= transfer && held_error;
            if (transfer)
                smp_ping <= held_ping;
        end
    end

    // a transfer with a tag error loads the sample too, so that the enable reads no converter
    // register. hist_writer takes smp_word and smp_ping only with smp_valid
    always @(posedge clk) begin
        if (transfer)
            smp_word <= held_word;
    end

endmodule
