`timescale 1ns/1ps

module converter_driver (
    input             clk,
    input             cnv_clk,
    input      [63:0] timestamp,
    output reg [11:0] cnv_data,
    output reg [1:0]  cnv_chan,
    output reg        cnv_iq,
    output reg        cnv_frame,
    output reg        cnv_ping
);

    // words are driven on the falling edge of cnv_clk, half a period of setup and hold
    real        low_time = 62.5;

    // sample waiting for its frame edge
    reg         pending = 1'b0;
    reg  [95:0] pending_word = 96'd0;
    reg         pending_ping = 1'b0;
    real        pending_target = 0.0;
    reg         pending_overlap = 1'b0;
    integer     pending_fault = -1;

    // sample being sent
    reg  [95:0] word = 96'd0;
    reg         ping = 1'b0;
    integer     fault = -1;
    integer     index = 8;

    // capture mode drives the words on clk
    reg         capture = 1'b0;

    real        frame_time = 0.0;
    real        last_word_time = 0.0;
    longint     last_word_cycle = 0;
    reg         last_word_due = 1'b0;
    integer     samples = 0;

    initial begin
        cnv_data = 12'd0;
        cnv_chan = 2'd0;
        cnv_iq = 1'b0;
        cnv_frame = 1'b0;
        cnv_ping = 1'b0;
    end

    task automatic drive(input integer position);
        cnv_data = word[12*position +: 12];
        cnv_chan = 2'(position >> 1);
        cnv_iq = position[0];
        cnv_frame = (position == 0);
        cnv_ping = (position == 0) && ping;
        // a faulty word carries the tag of the word after it
        if (position == fault) begin
            cnv_chan = 2'(((position + 1) % 8) >> 1);
            cnv_iq = ((position + 1) % 2) == 1;
        end
    endtask

    always @(negedge cnv_clk) begin
        if (capture) begin
        end else if (pending && $realtime + low_time >= pending_target - 0.001 && (index == 8 || pending_overlap)) begin
            word = pending_word;
            ping = pending_ping;
            fault = pending_fault;
            pending = 1'b0;
            frame_time = $realtime + low_time;
            samples = samples + 1;
            drive(0);
            index = 1;
        end else if (index < 8) begin
            drive(index);
            if (index == 7) begin
                last_word_time = $realtime + low_time;
                last_word_due = 1'b1;
            end
            index = index + 1;
        end else begin
            cnv_data = 12'd0;
            cnv_chan = 2'd0;
            cnv_iq = 1'b0;
            cnv_frame = 1'b0;
            cnv_ping = 1'b0;
        end
    end

    always @(posedge cnv_clk) begin
        if (last_word_due) begin
            last_word_cycle = timestamp;
            last_word_due = 1'b0;
        end
    end

    // the frame word goes out on the first cnv_clk edge at or after target, and the task
    // returns once it is on the pins
    task automatic send(input [95:0] sample_word, input reg sample_ping, input real target,
                        input reg overlap, input integer fault_position);
        pending_word = sample_word;
        pending_ping = sample_ping;
        pending_target = target;
        pending_overlap = overlap;
        pending_fault = fault_position;
        pending = 1'b1;
        wait (pending == 1'b0);
    endtask

    // eight words on consecutive rising edges of clk, for capture mode
    task automatic capture_send(input [95:0] sample_word, input reg sample_ping);
        integer k;
        capture = 1'b1;
        word = sample_word;
        ping = sample_ping;
        fault = -1;
        samples = samples + 1;
        for (k = 0; k < 8; k = k + 1) begin
            drive(k);
            @(negedge clk);
        end
        cnv_data = 12'd0;
        cnv_chan = 2'd0;
        cnv_iq = 1'b0;
        cnv_frame = 1'b0;
        cnv_ping = 1'b0;
        capture = 1'b0;
    endtask

    // returns once the last word of the sample in flight has been taken
    task automatic drain;
        wait (index == 8);
        wait (last_word_due == 1'b0);
    endtask

endmodule
