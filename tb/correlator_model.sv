`timescale 1ns/1ps

module correlator_model;

    localparam integer MAX_SAMPLES = 2048;
    localparam integer MAX_DECLARATIONS = 256;

    // configuration
    integer     lanes = 8;
    integer     groups = 8;
    integer     doppler_step = 0;
    integer     window_len = 2048;
    integer     blanking = 16;
    integer     thr = 48;
    integer     nshift = 8;
    integer     noise_min = 256;
    integer     hold = 2;
    integer     xfrac = 64;
    reg         corr_en = 1'b0;

    reg  [63:0] template_word [0:255];

    // accepted samples since the last reset of the correlator
    reg  [95:0] sample_word [0:MAX_SAMPLES-1];
    integer     sample_count = 0;

    // window
    reg         window_open = 1'b0;
    integer     window_pos = 0;

    // per-code peak state and noise level
    reg         peak_valid [0:63];
    integer     peak_sum [0:63];
    integer     peak_lag [0:63];
    integer     peak_bin [0:63];
    integer     noise [0:63];

    // largest sum of the last lags, keyed by lag modulo 16
    integer     lag_max_sum [0:15];
    integer     lag_max_code [0:15];
    integer     lag_max_tag [0:15];

    // declarations made, drained by the testbench
    reg  [15:0] declared_word [0:MAX_DECLARATIONS-1][0:5];
    integer     declared_count = 0;
    integer     lags_run = 0;
    integer     misses = 0;

    integer     cos_table [0:255];
    integer     sin_table [0:255];

    integer     sums [0:2][0:63];

    integer     i;

    initial begin
        for (i = 0; i < 256; i = i + 1) begin
            template_word[i] = 64'd0;
        end
        for (i = 0; i < 16; i = i + 1) begin
            lag_max_sum[i] = 0;
            lag_max_code[i] = 0;
            lag_max_tag[i] = -1;
        end
        for (i = 0; i < 64; i = i + 1) begin
            peak_valid[i] = 1'b0;
            peak_sum[i] = 0;
            peak_lag[i] = 0;
            peak_bin[i] = 0;
            noise[i] = 0;
        end
        build_tables();
    end

    function automatic integer round_away(input real value);
        if (value >= 0.0) begin
            round_away = $rtoi(value + 0.5);
        end else begin
            round_away = -$rtoi(-value + 0.5);
        end
    endfunction

    task automatic build_tables;
        integer a;
        real angle;
        for (a = 0; a < 256; a = a + 1) begin
            angle = 2.0 * 3.14159265358979323846 * a / 256.0;
            cos_table[a] = round_away(2047.0 * $cos(angle));
            sin_table[a] = round_away(2047.0 * $sin(angle));
        end
    endtask

    task automatic reset_epoch;
        integer c;
        sample_count = 0;
        window_open = 1'b0;
        window_pos = 0;
        for (c = 0; c < 64; c = c + 1) begin
            peak_valid[c] = 1'b0;
            peak_sum[c] = 0;
            peak_lag[c] = 0;
            peak_bin[c] = 0;
            noise[c] = 0;
        end
        for (c = 0; c < 16; c = c + 1) begin
            lag_max_tag[c] = -1;
        end
    endtask

    function automatic integer component(input [95:0] word, input integer j);
        reg signed [11:0] value;
        value = word[12*j +: 12];
        component = value;
    endfunction

    function automatic integer sat12(input integer value);
        if (value > 2047) begin
            sat12 = 2047;
        end else if (value < -2048) begin
            sat12 = -2048;
        end else begin
            sat12 = value;
        end
    endfunction

    // pair sum of component j at history index n, with zero before the first sample
    function automatic integer pair_sum(input integer n, input integer j);
        integer older;
        older = (n > 0) ? component(sample_word[n-1], j) : 0;
        pair_sum = (component(sample_word[n], j) + older + 1) >>> 1;
    endfunction

    function automatic integer magnitude(input integer re, input integer im);
        integer a;
        integer b;
        a = (re < 0) ? -re : re;
        b = (im < 0) ? -im : im;
        if (a >= b) begin
            magnitude = a + ((3 * b) >>> 3);
        end else begin
            magnitude = b + ((3 * a) >>> 3);
        end
    endfunction

    integer     acc [0:2][0:63][0:7];
    integer     rotated [0:7];

    // channel sums of every code in every bin for the lag whose newest sample is n
    task automatic compute_sums(input integer n);
        integer b;
        integer k;
        integer c;
        integer j;
        integer ch;
        integer codes;
        integer phase;
        integer a;
        integer re;
        integer im;
        integer total;
        codes = lanes * groups;
        if (codes > 64) begin
            codes = 64;
        end
        for (b = 0; b < 3 * 64 * 8; b = b + 1) begin
            acc[b / 512][(b / 8) % 64][b % 8] = 0;
        end
        for (k = 0; k < 255; k = k + 1) begin
            for (b = 0; b < 3; b = b + 1) begin
                phase = ((b - 1) * doppler_step * k) % 65536;
                if (phase < 0) begin
                    phase = phase + 65536;
                end
                a = phase >> 8;
                for (ch = 0; ch < 4; ch = ch + 1) begin
                    re = pair_sum(n - 508 + 2 * k, 2 * ch);
                    im = pair_sum(n - 508 + 2 * k, 2 * ch + 1);
                    if (b == 1) begin
                        rotated[2*ch] = re;
                        rotated[2*ch+1] = im;
                    end else begin
                        rotated[2*ch] = sat12((re * cos_table[a] + im * sin_table[a] + 1024) >>> 11);
                        rotated[2*ch+1] = sat12((im * cos_table[a] - re * sin_table[a] + 1024) >>> 11);
                    end
                end
                for (c = 0; c < codes; c = c + 1) begin
                    for (j = 0; j < 8; j = j + 1) begin
                        if (template_word[k][c]) begin
                            acc[b][c][j] = acc[b][c][j] - rotated[j];
                        end else begin
                            acc[b][c][j] = acc[b][c][j] + rotated[j];
                        end
                    end
                end
            end
        end
        for (b = 0; b < 3; b = b + 1) begin
            for (c = 0; c < 64; c = c + 1) begin
                total = 0;
                if (c < codes) begin
                    for (ch = 0; ch < 4; ch = ch + 1) begin
                        total = total + magnitude(acc[b][c][2*ch], acc[b][c][2*ch+1]);
                    end
                end
                sums[b][c] = total;
            end
        end
    endtask

    function automatic reg cross_flag(input integer c);
        integer l;
        reg flag;
        flag = 1'b0;
        for (l = peak_lag[c] - 1; l <= peak_lag[c] + 1; l = l + 1) begin
            if (l >= 0 && lag_max_tag[l % 16] == l) begin
                if (lag_max_code[l % 16] != c && 64'(peak_sum[c]) < ((64'(lag_max_sum[l % 16]) * xfrac) >> 8)) begin
                    flag = 1'b1;
                end
            end
        end
        cross_flag = flag;
    endfunction

    task automatic declare(input integer c, input reg sweep);
        reg flag;
        flag = cross_flag(c);
        if (declared_count < MAX_DECLARATIONS) begin
            declared_word[declared_count][0] = {4'h1, flag, sweep, 2'(peak_bin[c]), 2'b00, 6'(c)};
            declared_word[declared_count][1] = 16'h0000;
            declared_word[declared_count][2] = 16'h0000;
            declared_word[declared_count][3] = {2'b00, 14'(peak_lag[c])};
            declared_word[declared_count][4] = {10'd0, 6'(peak_sum[c] >> 16)};
            declared_word[declared_count][5] = 16'(peak_sum[c]);
            declared_count = declared_count + 1;
        end
        peak_valid[c] = 1'b0;
    endtask

    task automatic pass_step(input integer c, input integer lag, input integer b, input integer sum);
        integer floor_level;
        integer threshold;
        integer held;
        integer difference;
        held = (hold < 2) ? 2 : ((hold > 6) ? 6 : hold);
        floor_level = (noise[c] > noise_min * 64) ? noise[c] : noise_min * 64;
        threshold = 32'((64'(floor_level) * thr) >> 4);
        if (b == 2 && peak_valid[c] && lag - peak_lag[c] >= held) begin
            declare(c, 1'b0);
        end
        if (sum > threshold && (!peak_valid[c] || sum > peak_sum[c])) begin
            peak_valid[c] = 1'b1;
            peak_sum[c] = sum;
            peak_lag[c] = lag;
            peak_bin[c] = b;
        end
        difference = sum - noise[c];
        noise[c] = noise[c] + (difference >>> nshift);
        if (sum > lag_max_sum[lag % 16] || lag_max_tag[lag % 16] != lag) begin
            lag_max_sum[lag % 16] = sum;
            lag_max_code[lag % 16] = c;
            lag_max_tag[lag % 16] = lag;
        end
    endtask

    task automatic run_lag(input integer n, input integer lag);
        integer b;
        integer g;
        integer lane;
        integer c;
        compute_sums(n);
        for (b = 0; b < 3; b = b + 1) begin
            for (g = 0; g < groups; g = g + 1) begin
                for (lane = 0; lane < lanes; lane = lane + 1) begin
                    c = g * lanes + lane;
                    if (c < 64) begin
                        pass_step(c, lag, b, sums[b][c]);
                    end
                end
            end
        end
        lags_run = lags_run + 1;
    endtask

    task automatic sweep;
        integer c;
        for (c = 0; c < 64; c = c + 1) begin
            if (peak_valid[c]) begin
                declare(c, 1'b1);
            end
        end
    endtask

    // one accepted sample, and whether it starts a lag
    task automatic take_sample(input [95:0] word, input reg ping, output reg lag_started);
        integer n;
        integer c;
        integer j;
        lag_started = 1'b0;
        if (sample_count >= MAX_SAMPLES) begin
            $display("MISS: model history full");
            misses = misses + 1;
        end else begin
            n = sample_count;
            sample_word[n] = word;
            sample_count = sample_count + 1;
            for (j = 0; j < 8; j = j + 1) begin
                if (pair_sum(n, j) > 1023 || pair_sum(n, j) < -1023) begin
                    $display("MISS: model pair sum out of the exact range at sample %0d", n);
                    misses = misses + 1;
                end
            end
            if (!window_open && ping) begin
                window_open = 1'b1;
                window_pos = 0;
                for (c = 0; c < 64; c = c + 1) begin
                    peak_valid[c] = 1'b0;
                end
                for (c = 0; c < 16; c = c + 1) begin
                    lag_max_tag[c] = -1;
                end
            end else if (window_open) begin
                window_pos = window_pos + 1;
            end
            if (window_open) begin
                if (corr_en && window_pos >= blanking && n >= 509) begin
                    run_lag(n, window_pos);
                    lag_started = 1'b1;
                end
                if (window_pos >= window_len - 1) begin
                    window_open = 1'b0;
                    sweep();
                end
            end
        end
    endtask

    // the testbench's processes hand samples to this one, so that the model is built once
    reg         request = 1'b0;
    reg  [95:0] request_word = 96'd0;
    reg         request_ping = 1'b0;
    reg         reply_started = 1'b0;

    always begin
        wait (request == 1'b1);
        take_sample(request_word, request_ping, reply_started);
        request = 1'b0;
    end

    task automatic sample(input [95:0] word, input reg ping, output reg lag_started);
        request_word = word;
        request_ping = ping;
        request = 1'b1;
        wait (request == 1'b0);
        lag_started = reply_started;
    endtask

endmodule
