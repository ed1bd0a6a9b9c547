`timescale 1ns/1ps

module merano_tb;

    // registers
    localparam [6:0] ID = 7'h00;
    localparam [6:0] VERSION = 7'h01;
    localparam [6:0] CTRL = 7'h02;
    localparam [6:0] STATUS = 7'h03;
    localparam [6:0] EVENTS = 7'h04;
    localparam [6:0] IRQ_MASK = 7'h05;
    localparam [6:0] DOPPLER_STEP = 7'h06;
    localparam [6:0] WINDOW_LEN = 7'h07;
    localparam [6:0] BLANKING = 7'h08;
    localparam [6:0] THRESH = 7'h09;
    localparam [6:0] NOISE_MIN = 7'h0A;
    localparam [6:0] HOLD = 7'h0B;
    localparam [6:0] XFRAC = 7'h0C;
    localparam [6:0] TURN = 7'h0D;
    localparam [6:0] GROUPS = 7'h0E;
    localparam [6:0] TIMESTAMP_HI = 7'h0F;
    localparam [6:0] TIMESTAMP_LO = 7'h10;
    localparam [6:0] LAG_CYCLES = 7'h11;
    localparam [6:0] TRACK_CYCLES_HI = 7'h12;
    localparam [6:0] TRACK_CYCLES_LO = 7'h13;
    localparam [6:0] CODE_EN0 = 7'h14;
    localparam [6:0] CODE_EN1 = 7'h15;
    localparam [6:0] CODE_EN2 = 7'h16;
    localparam [6:0] CODE_EN3 = 7'h17;
    localparam [6:0] TMPL_ADDR = 7'h20;
    localparam [6:0] TMPL_D0 = 7'h21;
    localparam [6:0] TMPL_D1 = 7'h22;
    localparam [6:0] TMPL_D2 = 7'h23;
    localparam [6:0] TMPL_D3 = 7'h24;
    localparam [6:0] TRK_ADDR = 7'h28;
    localparam [6:0] TRK_D0 = 7'h29;
    localparam [6:0] TRK_D1 = 7'h2A;
    localparam [6:0] TRK_D2 = 7'h2B;
    localparam [6:0] TRK_D3 = 7'h2C;

    localparam [15:0] CORR_EN = 16'h0001;
    localparam [15:0] TRK_EN = 16'h0002;
    localparam [15:0] RST_CNV = 16'h0010;
    localparam [15:0] RST_CORR = 16'h0020;
    localparam [15:0] RST_TRK = 16'h0040;
    localparam [15:0] RST_RPT = 16'h0080;

    localparam [15:0] READY = 16'h0001;
    localparam [15:0] WINDOW = 16'h0002;
    localparam [15:0] TRACKING = 16'h0004;
    localparam [15:0] CLEARING = 16'h0010;

    localparam [15:0] PING_DONE = 16'h0001;
    localparam [15:0] DETECTION = 16'h0002;
    localparam [15:0] TAG_ERROR = 16'h0004;
    localparam [15:0] OVERRUN = 16'h0008;
    localparam [15:0] ACCESS_ERROR = 16'h0080;

    // run settings
    real        period_ns = 8.333;
    string      test = "workload";
    string      case_dir = "tests/cases";
    integer     seed = 1;
    longint     watchdog_cycles = 0;

    // pads
    reg         clk = 1'b0;
    reg         cnv_clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    wire [11:0] cnv_data;
    wire [1:0]  cnv_chan;
    wire        cnv_iq;
    wire        cnv_frame;
    wire        cnv_ping;
    wire        spi_sclk;
    wire        spi_cs_n;
    wire        spi_mosi;
    wire        spi_miso;
    wire        irq;
    wire        rpt_clk;
    wire        rpt_valid;
    wire [15:0] rpt_data;

    // core cycle count, 0 from the second rising edge of clk after rst_n rises
    longint     cycle = -2;

    // converter clock, in picoseconds so that its edges can be predicted
    longint     cnv_phase_ps = 0;
    longint     cnv_high_ps = 62500;
    longint     cnv_period_ps = 125000;

    integer     misses = 0;
    integer     accesses = 0;
    integer     lanes = 8;
    integer     full_groups = 8;
    reg         reset_seen = 1'b0;
    integer     irq_rises = 0;
    integer     events_lost = 0;
    string      summary = "";

    merano_chip dut (
        .cnv_clk(cnv_clk),
        .cnv_data(cnv_data),
        .cnv_chan(cnv_chan),
        .cnv_iq(cnv_iq),
        .cnv_frame(cnv_frame),
        .cnv_ping(cnv_ping),
        .rpt_clk(rpt_clk),
        .rpt_data(rpt_data),
        .rpt_valid(rpt_valid),
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .irq(irq)
    );

    spi_master spi (
        .clk(clk),
        .rst_n(rst_n),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso)
    );

    converter_driver converter (
        .clk(clk),
        .cnv_clk(cnv_clk),
        .timestamp(cycle),
        .cnv_data(cnv_data),
        .cnv_chan(cnv_chan),
        .cnv_iq(cnv_iq),
        .cnv_frame(cnv_frame),
        .cnv_ping(cnv_ping)
    );

    report_monitor monitor (
        .clk(clk),
        .rst_n(rst_n),
        .rpt_clk(rpt_clk),
        .rpt_data(rpt_data),
        .rpt_valid(rpt_valid),
        .timestamp(cycle)
    );

    correlator_model model ();

    always @(posedge clk) begin
        if (rst_n) begin
            cycle = cycle + 1;
        end
    end

    always @(negedge rst_n) begin
        cycle = -2;
    end

    always @(posedge irq) begin
        irq_rises = irq_rises + 1;
    end

    // rpt_valid and irq are low for the whole reset
    always @(posedge clk) begin
        if (!rst_n && reset_seen) begin
            check_reset_outputs();
        end
    end

    task automatic check_reset_outputs;
        if (rpt_valid !== 1'b0 || irq !== 1'b0) begin
            miss($sformatf("rpt_valid %b and irq %b while rst_n is low", rpt_valid, irq));
        end
    endtask

    task automatic miss(input string text);
        misses = misses + 1;
        if (misses <= 30) begin
            $display("MISS: %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
        end
    endtask

    task automatic wait_cycles(input longint count);
        longint k;
        for (k = 0; k < count; k = k + 1) begin
            @(posedge clk);
        end
    endtask

    // returns 0.1 ns after the rising edge of clk that starts the given cycle
    task automatic wait_for_cycle(input longint target);
        while (cycle < target) begin
            @(posedge clk);
            #0.1;
        end
    endtask

    function automatic real cnv_rise_at_or_after(input real time_ns);
        longint t_ps;
        longint k;
        t_ps = longint'(time_ns * 1000.0);
        if (t_ps <= cnv_phase_ps) begin
            k = 0;
        end else begin
            k = (t_ps - cnv_phase_ps + cnv_period_ps - 1) / cnv_period_ps;
        end
        cnv_rise_at_or_after = (cnv_phase_ps + k * cnv_period_ps) / 1000.0;
    endfunction

    // register access
    task automatic reg_write(input [6:0] address, input [15:0] data);
        spi.write(address, data);
        accesses = accesses + 1;
    endtask

    task automatic reg_read(input [6:0] address, output [15:0] data);
        spi.read(address, data);
        accesses = accesses + 1;
    endtask

    task automatic reg_check(input [6:0] address, input [15:0] value, input [15:0] mask, input string what);
        reg [15:0] data;
        reg_read(address, data);
        if ((data & mask) !== (value & mask)) begin
            miss($sformatf("%s: register %h read %h, expected %h under mask %h", what, address, data, value, mask));
        end
    endtask

    task automatic read_status(output [15:0] data);
        reg_read(STATUS, data);
    endtask

    task automatic wait_ready;
        reg [15:0] data;
        integer polls;
        data = 16'd0;
        polls = 0;
        while (data[0] !== 1'b1 && polls < 200) begin
            reg_read(STATUS, data);
            polls = polls + 1;
            if (data[0] !== 1'b1 && data !== 16'h0000) begin
                miss($sformatf("STATUS read %h while the chip was not ready", data));
            end
        end
        if (data[0] !== 1'b1) begin
            miss("STATUS.READY never rose");
        end
    endtask

    task automatic wait_clear_done;
        reg [15:0] data;
        integer polls;
        data = CLEARING;
        polls = 0;
        while ((data & CLEARING) != 16'd0 && polls < 200) begin
            reg_read(STATUS, data);
            polls = polls + 1;
        end
        if ((data & CLEARING) != 16'd0 || data[0] !== 1'b1) begin
            miss($sformatf("STATUS %h after a block reset", data));
        end
    endtask

    task automatic discover;
        reg [15:0] data;
        reg_read(VERSION, data);
        lanes = data[7:0];
        if (data[15:8] != 8'h02 || (lanes != 6 && lanes != 8 && lanes != 10)) begin
            miss($sformatf("VERSION reads %h", data));
            lanes = 8;
        end
        full_groups = (64 + lanes - 1) / lanes;
        model.lanes = lanes;
    endtask

    // rst_n low for length ns at least, released a quarter period after a rising clk edge
    task automatic reset_pulse(input real length);
        real asserted_at;
        monitor.cut_allowed = 1'b1;
        rst_n = 1'b0;
        asserted_at = $realtime;
        // registers clear at once in silicon, but a simulator started in an arbitrary state may
        // see the clear only at the next clock edge, so the pads are judged once the reset has acted
        @(posedge clk);
        @(posedge clk);
        #1.0;
        reset_seen = 1'b1;
        check_reset_outputs();
        #(length - ($realtime - asserted_at));
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        monitor.cut_allowed = 1'b0;
        monitor.enabled = 1'b1;
        spi.checking = 1'b1;
    endtask

    task automatic start_chip;
        reset_pulse(500.0);
        wait_ready();
        discover();
    endtask

    task automatic block_reset(input [15:0] base, input [15:0] bits);
        reg_write(CTRL, base | bits);
        reg_write(CTRL, base);
    endtask

    task automatic finish_run;
        integer total;
        total = misses + spi.misses + monitor.misses + model.misses;
        $display("RUN %s: %0d reports (%0d detections, %0d tracks), %0d register accesses, %0d samples, %0d misses, cycle %0d",
                 test, monitor.seen_count, monitor.detections, monitor.tracks, accesses, converter.samples, total, cycle);
        if (summary.len() > 0) begin
            $write("%s", summary);
        end
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d misses in run %s", total, test);
        end
        $finish;
    endtask

    // extra reports show up within the quiet time
    task automatic collect_reports(input longint limit, input longint quiet);
        longint k;
        integer mismatches;
        k = 0;
        while (monitor.seen_count < monitor.expected_required && k < limit) begin
            @(posedge clk);
            k = k + 1;
        end
        wait_cycles(quiet);
        monitor.compare(mismatches);
    endtask

    // case files

    string      tokens [0:15];
    integer     token_count = 0;

    task automatic tokenize(input string line);
        integer k;
        integer start;
        byte    character;
        token_count = 0;
        start = -1;
        for (k = 0; k <= line.len(); k = k + 1) begin
            character = (k < line.len()) ? line.getc(k) : 8'h20;
            if (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D) begin
                if (start >= 0 && token_count < 16) begin
                    tokens[token_count] = line.substr(start, k - 1);
                    token_count = token_count + 1;
                end
                start = -1;
            end else if (start < 0) begin
                start = k;
            end
        end
    endtask

    task automatic load_expected(input string path);
        integer fd;
        integer status;
        integer k;
        string  line;
        reg [15:0] words [0:7];
        fd = $fopen(path, "r");
        if (fd == 0) begin
            miss($sformatf("cannot read %s", path));
        end else begin
            line = "";
            status = $fgets(line, fd);
            while (status > 0) begin
                tokenize(line);
                if (token_count > 0 && tokens[0].getc(0) != 8'h23) begin
                    for (k = 0; k < 8; k = k + 1) begin
                        words[k] = (k + 1 < token_count) ? 16'(tokens[k+1].atohex()) : 16'd0;
                    end
                    monitor.expect_report(token_count - 1, 16'(tokens[0].atohex()), words[0], words[1], words[2], words[3],
                                          words[4], words[5], words[6], words[7]);
                end
                line = "";
                status = $fgets(line, fd);
            end
            $fclose(fd);
        end
    endtask

    // CODE_EN writes of a case, by the core cycle of their 24th SPI edge
    longint     code_en_written [0:15];
    integer     code_en_writes = 0;

    // the detection reports fetched nearest before and after each CODE_EN write of a case, and the
    // track reports sent nearest to it, which show the margins of a write aimed at the sweep or at
    // the association
    task automatic show_code_en_writes;
        integer n;
        integer r;
        integer earlier;
        integer later;
        longint stamp;
        longint stamp_before;
        longint stamp_after;
        string  text;
        for (n = 0; n < code_en_writes; n = n + 1) begin
            earlier = -1;
            later = -1;
            stamp_before = 0;
            stamp_after = 0;
            for (r = 0; r < monitor.seen_count; r = r + 1) begin
                if (monitor.seen_word[r][0][15:12] == 4'h1) begin
                    stamp = {monitor.seen_word[r][1], monitor.seen_word[r][2]};
                    if (stamp <= code_en_written[n] && (earlier < 0 || stamp > stamp_before)) begin
                        earlier = r;
                        stamp_before = stamp;
                    end
                    if (stamp > code_en_written[n] && (later < 0 || stamp < stamp_after)) begin
                        later = r;
                        stamp_after = stamp;
                    end
                end
            end
            text = $sformatf("  CODE_EN write with its 24th edge in cycle %0d", code_en_written[n]);
            if (earlier >= 0 && code_en_written[n] - stamp_before < 2000) begin
                text = {text, $sformatf(", %0d cycles after the fetch of code %0d", code_en_written[n] - stamp_before,
                                        monitor.seen_word[earlier][0][5:0])};
            end
            if (later >= 0 && stamp_after - code_en_written[n] < 2000) begin
                text = {text, $sformatf(", %0d cycles before the fetch of code %0d", stamp_after - code_en_written[n],
                                        monitor.seen_word[later][0][5:0])};
            end
            earlier = -1;
            later = -1;
            for (r = 0; r < monitor.seen_count; r = r + 1) begin
                if (monitor.seen_word[r][0][15:12] == 4'h2) begin
                    if (monitor.seen_first[r] <= code_en_written[n]) begin
                        earlier = r;
                    end else if (later < 0) begin
                        later = r;
                    end
                end
            end
            if (earlier >= 0 && code_en_written[n] - monitor.seen_first[earlier] < 20000) begin
                text = {text, $sformatf(", %0d cycles after the track report of target %0d",
                                        code_en_written[n] - monitor.seen_first[earlier], monitor.seen_word[earlier][0][5:0])};
            end
            if (later >= 0 && monitor.seen_first[later] - code_en_written[n] < 20000) begin
                text = {text, $sformatf(", %0d cycles before the track report of target %0d",
                                        monitor.seen_first[later] - code_en_written[n], monitor.seen_word[later][0][5:0])};
            end
            summary = {summary, text, "\n"};
        end
        code_en_writes = 0;
    endtask

    // the testbench's own view of the listening window, for the tracking figure
    integer     case_window_len = 2048;
    reg         case_window_open = 1'b0;
    integer     case_window_pos = 0;
    longint     window_last_cycle = -1;
    reg         window_last_pending = 1'b0;

    task automatic run_case(input string name);
        integer fd;
        integer status;
        integer k;
        string  line;
        string  command;
        reg [15:0] data;
        reg [15:0] value;
        reg [15:0] mask;
        reg [95:0] sample_word;
        reg        ping;
        reg        first_sample;
        integer    fault;
        integer    first_word;
        real       target;
        real       last_target;
        longint    gap;
        longint    timeout;
        reg        done;
        longint    written;
        monitor.clear_lists();
        case_window_len = 2048;
        case_window_open = 1'b0;
        case_window_pos = 0;
        load_expected({case_dir, "/", name, ".exp"});
        fd = $fopen({case_dir, "/", name, ".stim"}, "r");
        if (fd == 0) begin
            miss($sformatf("cannot read %s/%s.stim", case_dir, name));
            finish_run();
        end
        start_chip();
        first_sample = 1'b1;
        last_target = 0.0;
        done = 1'b0;
        line = "";
        status = $fgets(line, fd);
        while (!done && status > 0) begin
            tokenize(line);
            command = (token_count == 0) ? "#" : tokens[0];
            if (command.getc(0) == 8'h23) begin
            end else if (command == "spi_w" && token_count == 3 && tokens[1].atohex() >= CODE_EN0
                         && tokens[1].atohex() <= CODE_EN3) begin
                fork
                    reg_write(7'(tokens[1].atohex()), 16'(tokens[2].atohex()));
                    begin
                        wait (spi.edges == 24);
                        written = cycle;
                    end
                join
                if (code_en_writes < 16) begin
                    code_en_written[code_en_writes] = written;
                    code_en_writes = code_en_writes + 1;
                end
            end else if (command == "spi_w" && token_count == 3) begin
                reg_write(7'(tokens[1].atohex()), 16'(tokens[2].atohex()));
                if (tokens[1].atohex() == WINDOW_LEN) begin
                    case_window_len = tokens[2].atohex() & 16'h3FFF;
                end
            end else if (command == "spi_r" && token_count == 4) begin
                value = 16'(tokens[2].atohex());
                mask = 16'(tokens[3].atohex());
                reg_read(7'(tokens[1].atohex()), data);
                if ((data & mask) !== (value & mask)) begin
                    miss($sformatf("register %s read %h, expected %h under mask %h", tokens[1], data, value, mask));
                end
            end else if ((command == "smp" && token_count == 11) || (command == "smp_tag" && token_count == 12)) begin
                gap = tokens[1].atoi();
                ping = (tokens[2].atohex() != 0);
                fault = -1;
                first_word = 3;
                if (command == "smp_tag") begin
                    fault = tokens[3].atoi();
                    first_word = 4;
                end
                for (k = 0; k < 8; k = k + 1) begin
                    sample_word[12*k +: 12] = 12'(tokens[k+first_word].atohex());
                end
                if (first_sample) begin
                    target = $realtime;
                end else begin
                    target = last_target + gap * period_ns;
                end
                if (target < $realtime) begin
                    target = $realtime;
                end
                // a gap clearly under eight converter periods stands for a frame that cuts
                // the previous sample, and a longer one waits for its eighth word
                converter.send(sample_word, ping, target, (gap * period_ns < 7.5 * 125.0), fault);
                last_target = target;
                first_sample = 1'b0;
                if (case_window_open) begin
                    case_window_pos = case_window_pos + 1;
                end else if (ping) begin
                    case_window_open = 1'b1;
                    case_window_pos = 0;
                end
                if (case_window_open && case_window_pos >= case_window_len - 1) begin
                    case_window_open = 1'b0;
                    window_last_pending = 1'b1;
                    fork
                        begin
                            converter.drain();
                            window_last_cycle = converter.last_word_cycle;
                            window_last_pending = 1'b0;
                        end
                    join_none
                end
            end else if (command == "wait" && token_count == 2) begin
                wait_cycles(tokens[1].atoi());
            end else if (command == "wait_irq" && token_count == 2) begin
                timeout = tokens[1].atoi();
                gap = 0;
                while (irq !== 1'b1 && gap < timeout) begin
                    @(posedge clk);
                    gap = gap + 1;
                end
                if (irq !== 1'b1) begin
                    miss($sformatf("irq stayed low for %0d cycles", timeout));
                end
            end else if (command == "end") begin
                done = 1'b1;
            end else begin
                miss($sformatf("unknown stimulus line: %s", line));
            end
            line = "";
            status = $fgets(line, fd);
        end
        $fclose(fd);
        if (!done) begin
            miss("stimulus has no end line");
        end
        collect_reports(200000, 4000);
        show_code_en_writes();
    endtask

    // several cases in one run, their names separated by commas, each after its own reset
    task automatic run_cases(input string names);
        integer k;
        integer start;
        string  name;
        start = 0;
        for (k = 0; k <= names.len(); k = k + 1) begin
            if (k == names.len() || names.getc(k) == 8'h2C) begin
                name = names.substr(start, k - 1);
                start = k + 1;
                run_case(name);
                if (name == "workload") begin
                    while (window_last_pending) begin
                        @(posedge clk);
                    end
                    workload_figures();
                end
            end
        end
    endtask

    // workload figures, read from the chip and checked against the pads
    task automatic workload_figures;
        reg [15:0] lag;
        reg [15:0] track_hi;
        reg [15:0] track_lo;
        reg [15:0] groups;
        longint    track;
        longint    lag_budget;
        integer    active_groups;
        longint    delay;
        reg_read(LAG_CYCLES, lag);
        reg_read(TRACK_CYCLES_HI, track_hi);
        reg_read(TRACK_CYCLES_LO, track_lo);
        reg_read(GROUPS, groups);
        track = {track_hi, track_lo};
        $display("FIGURE lag_cycles %0d", lag);
        $display("FIGURE track_cycles %0d", track);
        if (monitor.latency_max_clean >= 0) begin
            $display("FIGURE report_latency_cycles %0d", monitor.latency_max_clean);
        end else begin
            miss("no detection report left without contention, so the report latency was not measured");
        end
        active_groups = groups[3:0];
        if (active_groups == 0) begin
            active_groups = 1;
        end else if (active_groups > full_groups) begin
            active_groups = full_groups;
        end
        lag_budget = 3 * active_groups * 256 + 2 * lanes + 4;
        if (lag < 3 * active_groups * 256 || lag > lag_budget) begin
            miss($sformatf("LAG_CYCLES %0d outside %0d to %0d for %0d groups", lag, 3 * active_groups * 256, lag_budget, active_groups));
        end
        if (monitor.tracks == 0 || window_last_cycle < 0) begin
            miss("no track report after a closed window, so TRACK_CYCLES was not checked at the pads");
        end else begin
            delay = monitor.last_track_first - window_last_cycle;
            $display("last track report (target %0d) left %0d cycles after the window's last sample", monitor.last_track_target, delay);
            if (delay <= 0 || delay > track + 16) begin
                miss($sformatf("last track report %0d cycles after the window's last sample, TRACK_CYCLES %0d", delay, track));
            end
            if (monitor.last_track_target == 63 && delay < track) begin
                miss($sformatf("target 63 reported %0d cycles after the window's last sample, before its update at %0d", delay, track));
            end
        end
    endtask

    // own scenarios: one code with a clear reply in group 0

    reg         code_bit [0:254];
    integer     amplitude [0:7];
    integer     reply_start [0:3];
    integer     reply_count = 0;
    reg [15:0]  ctrl_base = 16'h0000;
    reg         previous_slow = 1'b0;
    reg         previous_lag = 1'b0;

    initial begin
        amplitude[0] = 480;
        amplitude[1] = 210;
        amplitude[2] = -350;
        amplitude[3] = 400;
        amplitude[4] = 260;
        amplitude[5] = -470;
        amplitude[6] = -430;
        amplitude[7] = -300;
        build_code();
    end

    // maximal-length sequence of 255 chips
    task automatic build_code;
        reg [7:0] state;
        integer k;
        state = 8'h01;
        for (k = 0; k < 255; k = k + 1) begin
            code_bit[k] = state[0];
            state = {state[0] ^ state[2] ^ state[3] ^ state[4], state[7:1]};
        end
    endtask

    // sample n of the plan: every reply whose 510 samples cover n
    function automatic [95:0] planned_sample(input integer n);
        reg [95:0] word;
        integer r;
        integer j;
        integer offset;
        integer value;
        for (j = 0; j < 8; j = j + 1) begin
            value = 0;
            for (r = 0; r < reply_count; r = r + 1) begin
                offset = n - reply_start[r];
                if (offset >= 0 && offset < 510) begin
                    value = code_bit[offset >> 1] ? value - amplitude[j] : value + amplitude[j];
                end
            end
            word[12*j +: 12] = 12'(value);
        end
        planned_sample = word;
    endfunction

    // code 63 carries the same sequence as code 0, so that a lag over every group also
    // declares target 63
    task automatic write_templates;
        integer k;
        integer low;
        integer written;
        reg_write(TMPL_ADDR, 16'h0000);
        reg_write(TMPL_D1, 16'h0000);
        reg_write(TMPL_D2, 16'h0000);
        written = -1;
        for (k = 0; k < 255; k = k + 1) begin
            low = code_bit[k] ? 1 : 0;
            if (low != written) begin
                reg_write(TMPL_D0, 16'(low));
                written = low;
            end
            reg_write(TMPL_D3, code_bit[k] ? 16'h8000 : 16'h0000);
            model.template_word[k] = {code_bit[k], 62'd0, code_bit[k]};
        end
        model.template_word[255] = 64'd0;
    endtask

    task automatic configure(input [15:0] ctrl, input integer window_len, input integer blanking, input integer doppler);
        ctrl_base = ctrl;
        reg_write(CTRL, ctrl);
        reg_write(GROUPS, 16'h0001);
        reg_write(DOPPLER_STEP, 16'(doppler));
        reg_write(THRESH, 16'h0810);
        reg_write(NOISE_MIN, 16'h1A00);
        reg_write(HOLD, 16'h0002);
        reg_write(XFRAC, 16'h4040);
        reg_write(WINDOW_LEN, 16'(window_len));
        reg_write(BLANKING, 16'(blanking));
        model.groups = 1;
        model.doppler_step = doppler;
        model.thr = 16;
        model.nshift = 8;
        model.noise_min = 16'h1A00;
        model.hold = 2;
        model.xfrac = 8'h40;
        model.window_len = window_len;
        model.blanking = blanking;
        model.corr_en = ctrl[0];
    endtask

    task automatic take_declarations;
        integer d;
        for (d = 0; d < model.declared_count; d = d + 1) begin
            monitor.expect_report(6, 16'b0011_1001, model.declared_word[d][0], 16'd0, 16'd0, model.declared_word[d][3],
                                  model.declared_word[d][4], model.declared_word[d][5], 16'd0, 16'd0);
        end
        model.declared_count = 0;
    endtask

    // frame of a sample: back to back, except 1,000 cycles after a sample that closed a window
    // or lies in the blanking, and a lag's length and 250 cycles after one that started a lag,
    // so that every lag and the per-ping clear end before the next sample
    function automatic real next_target;
        longint gap;
        gap = previous_lag ? 3 * 256 * model.groups + 2 * lanes + 254 : 1000;
        if (previous_slow) begin
            next_target = converter.frame_time + gap * period_ns;
        end else begin
            next_target = $realtime;
        end
    endfunction

    task automatic send_planned(input reg ping);
        reg [95:0] word;
        reg        started;
        reg        was_open;
        word = planned_sample(model.sample_count);
        converter.send(word, ping, next_target(), 1'b0, -1);
        was_open = model.window_open;
        model.sample(word, ping, started);
        previous_slow = started || (model.window_open && model.window_pos < model.blanking) || (was_open && !model.window_open);
        previous_lag = started;
        take_declarations();
    endtask

    // a ping whose acceptance is free, judged by STATUS.WINDOW and sent again when lost
    task automatic send_free_ping(input real target, output reg accepted);
        reg [95:0] word;
        reg [15:0] status;
        reg        started;
        word = planned_sample(model.sample_count);
        converter.send(word, 1'b1, target, 1'b0, -1);
        converter.drain();
        wait_cycles(40);
        read_status(status);
        accepted = (status & WINDOW) != 16'd0;
        if (accepted) begin
            model.sample(word, 1'b1, started);
            previous_slow = 1'b1;
            previous_lag = started;
            take_declarations();
        end
    endtask

    task automatic ping_after_reset(input string what);
        reg     accepted;
        integer tries;
        string  outcome;
        send_free_ping($realtime, accepted);
        tries = 1;
        while (!accepted && tries < 4) begin
            send_free_ping($realtime, accepted);
            tries = tries + 1;
        end
        if (!accepted) begin
            miss($sformatf("no ping opened a window after %s", what));
        end
        outcome = (tries == 1) ? "taken" : "lost whole, the next one taken";
        summary = {summary, $sformatf("  ping in the first cycle after %s: %s\n", what, outcome)};
    endtask

    task automatic settle_window(input longint cycles);
        wait_cycles(cycles);
        previous_slow = 1'b0;
    endtask

    task automatic check_events(input [15:0] value, input string what);
        reg_check(EVENTS, value, 16'h00FF, what);
        reg_write(EVENTS, 16'h00FF);
    endtask

    // resets

    // window probe: correlation off, a two-sample window
    task automatic configure_probe;
        configure(16'h0000, 2, 1, 0);
        reg_write(EVENTS, 16'h00FF);
    endtask

    task automatic close_probe_window;
        reg [15:0] status;
        reg        started;
        converter.send(96'd0, 1'b0, $realtime, 1'b0, -1);
        converter.drain();
        wait_cycles(60);
        read_status(status);
        if ((status & WINDOW) != 16'd0) begin
            miss("a two-sample window stayed open");
        end
    endtask

    // RST_CNV asserted or released around a ping sample, with offset from the frame edge
    // to the 24th SPI edge of the CTRL write
    task automatic cnv_reset_point(input reg release_point, input real offset, output reg whole);
        real       frame;
        real       last_word;
        real       edge24;
        real       start;
        reg [15:0] status;
        reg        must_be_whole;
        reg        must_be_lost;
        if (release_point) begin
            reg_write(CTRL, RST_CNV);
        end
        frame = cnv_rise_at_or_after($realtime + 2600.0 + ((offset < 0.0) ? -offset : 0.0));
        last_word = frame + 7.0 * cnv_period_ps / 1000.0;
        edge24 = frame + offset;
        start = edge24 - 50.0 - 23.0 * 100.0;
        fork
            converter.send(96'd0, 1'b1, frame, 1'b0, -1);
            begin
                #(start - $realtime);
                reg_write(CTRL, release_point ? 16'h0000 : RST_CNV);
            end
        join
        converter.drain();
        if (!release_point) begin
            reg_write(CTRL, 16'h0000);
        end
        wait_cycles(60);
        read_status(status);
        whole = (status & WINDOW) != 16'd0;
        if (release_point) begin
            must_be_lost = (edge24 >= last_word);
            must_be_whole = (edge24 + 800.0 <= frame);
        end else begin
            must_be_whole = (edge24 >= last_word + 100.0);
            must_be_lost = (frame >= edge24 + 500.0);
        end
        if (whole && must_be_lost) begin
            miss($sformatf("sample taken though RST_CNV covered it (offset %0.1f ns)", offset));
        end
        if (!whole && must_be_whole) begin
            miss($sformatf("sample lost though RST_CNV did not reach it (offset %0.1f ns)", offset));
        end
        if (whole) begin
            close_probe_window();
        end
        check_events(16'h0000, "events after a converter reset");
    endtask

    task automatic sweep_converter_resets;
        integer k;
        integer taken;
        reg     whole;
        string  pattern;
        configure_probe();
        pattern = "";
        taken = 0;
        for (k = 0; k < 16; k = k + 1) begin
            cnv_reset_point(1'b0, -500.0 + 125.0 * k + 3.1 * k, whole);
            pattern = {pattern, whole ? "W" : "-"};
            taken = taken + whole;
        end
        if (taken == 0 || taken == 16) begin
            miss("RST_CNV sweep did not cross the sample transfer");
        end
        summary = {summary, $sformatf("  RST_CNV asserted across a sample, offsets -500 ns up: %s (W whole, - lost)\n", pattern)};
        pattern = "";
        taken = 0;
        for (k = 0; k < 20; k = k + 1) begin
            cnv_reset_point(1'b1, -1500.0 + 125.0 * k + 3.1 * k, whole);
            pattern = {pattern, whole ? "W" : "-"};
            taken = taken + whole;
        end
        if (taken == 0 || taken == 20) begin
            miss("RST_CNV release sweep did not cross the sample transfer");
        end
        summary = {summary, $sformatf("  RST_CNV released across a sample, offsets -1500 ns up: %s\n", pattern)};
    endtask

    task automatic code_en_check(input [15:0] first, input [15:0] second, input [15:0] third, input [15:0] fourth,
                                 input string what);
        reg_check(CODE_EN0, first, 16'hFFFF, what);
        reg_check(CODE_EN1, second, 16'hFFFF, what);
        reg_check(CODE_EN2, third, 16'hFFFF, what);
        reg_check(CODE_EN3, fourth, 16'hFFFF, what);
    endtask

    task automatic reset_defaults_check(input string what);
        reg_check(CTRL, 16'h0000, 16'h00F3, what);
        reg_check(WINDOW_LEN, 16'h0800, 16'h3FFF, what);
        code_en_check(16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, what);
        reg_check(EVENTS, 16'h0000, 16'h00FF, what);
        reg_check(STATUS, READY, 16'h001F, what);
    endtask

    // rst_n falling in each converter cycle of a sample transfer
    task automatic sweep_reset_across_sample;
        integer k;
        real    frame;
        real    offset;
        for (k = 0; k < 12; k = k + 1) begin
            offset = -250.0 + 125.0 * k + 2.3 * k;
            frame = cnv_rise_at_or_after($realtime + 1000.0 + ((offset < 0.0) ? -offset : 0.0));
            fork
                converter.send(96'd0, 1'b1, frame, 1'b0, -1);
                begin
                    #(frame + offset - $realtime);
                    reset_pulse(500.0);
                end
            join
            converter.drain();
            wait_ready();
            reg_check(STATUS, READY, 16'h001F, "rst_n across a sample");
            reg_check(EVENTS, 16'h0000, 16'h00FF, "rst_n across a sample");
        end
        summary = {summary, "  rst_n in each converter cycle of a sample: 12 points, sample lost whole each time\n"};
    endtask

    // rst_n falling in each bit of an SPI write and in every fourth bit of a read
    task automatic sweep_reset_across_spi;
        integer bit_index;
        integer n;
        integer edge_number;
        reg [15:0] data;
        reg [15:0] id_value;
        for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin
            fork
                spi.write(WINDOW_LEN, 16'h0155);
                begin
                    if (bit_index == 0) begin
                        #25.0;
                    end else begin
                        wait (spi.edges == bit_index);
                        #25.0;
                    end
                    reset_pulse(500.0);
                end
            join
            wait_ready();
            reg_check(WINDOW_LEN, 16'h0800, 16'h3FFF, $sformatf("write cut by rst_n after edge %0d", bit_index));
            reg_check(CTRL, 16'h0000, 16'h00F3, "write cut by rst_n");
        end
        id_value = 16'h4D54;
        for (bit_index = 1; bit_index < 32; bit_index = bit_index + 4) begin
            fork
                reg_read(ID, data);
                begin
                    wait (spi.edges == bit_index);
                    #25.0;
                    reset_pulse(500.0);
                end
            join
            for (n = 0; n < 16; n = n + 1) begin
                edge_number = 32 - n;
                if (edge_number > bit_index && data[n] !== 1'b0) begin
                    miss($sformatf("read cut by rst_n after edge %0d returned %h", bit_index, data));
                end
                if (edge_number <= bit_index && data[n] !== id_value[n]) begin
                    miss($sformatf("read cut by rst_n after edge %0d returned %h before the reset", bit_index, data));
                end
            end
            wait_ready();
            reg_check(CTRL, 16'h0000, 16'h00F3, "read cut by rst_n");
        end
        summary = {summary, "  rst_n in each bit of a write and every fourth bit of a read: nothing written, reads zero after the cut\n"};
    endtask

    // samples up to the ping, the ping and the rest of its window
    task automatic detection_window(input integer ping_index);
        integer k;
        for (k = model.sample_count; k < ping_index; k = k + 1) begin
            send_planned(1'b0);
        end
        send_planned(1'b1);
        while (model.window_open) begin
            send_planned(1'b0);
        end
    endtask

    task automatic run_resets;
        reg [15:0] data;
        reg [15:0] status;
        reg        early_ready;
        longint    done_at;
        integer    k;
        string     outcome;

        // power-on reset with a read and a ping in the first cycle after it
        reset_pulse(500.0);
        fork
            reg_read(ID, data);
            converter.send(planned_sample(0), 1'b1, $realtime, 1'b0, -1);
        join
        if (data !== 16'h0000 && data !== 16'h4D54) begin
            miss($sformatf("ID read across the end of rst_n returned %h", data));
        end
        read_status(status);
        early_ready = status[0];
        wait_ready();
        discover();
        reg_read(STATUS, status);
        if ((status & WINDOW) != 16'd0) begin
            if (!early_ready) begin
                miss("ping taken while STATUS.READY was still low");
            end
            summary = {summary, "  ping in the first cycle after rst_n: taken\n"};
            reg_write(CTRL, RST_CORR);
            reg_write(CTRL, 16'h0000);
            wait_clear_done();
        end else begin
            summary = {summary, "  ping in the first cycle after rst_n: lost whole\n"};
        end
        check_events(16'h0000, "after power-on");

        // code enables that differ from their reset value, kept by every block reset; code 0 stays
        // enabled because the detections below use it
        reg_write(CODE_EN0, 16'hC3A5);
        reg_write(CODE_EN1, 16'h5A5A);
        reg_write(CODE_EN2, 16'hA5A5);
        reg_write(CODE_EN3, 16'h3C3C);

        // detection with RST_TRK, RST_CNV and RST_RPT each alone in mid-traffic
        write_templates();
        configure(CORR_EN, 12, 2, 0);
        model.reset_epoch();
        reply_count = 1;
        reply_start[0] = 515 + 6 - 509;
        for (k = 0; k < 515; k = k + 1) begin
            send_planned(1'b0);
            if (k == 5) begin
                block_reset(ctrl_base, RST_TRK);
                wait_clear_done();
                code_en_check(16'hC3A5, 16'h5A5A, 16'hA5A5, 16'h3C3C, "after RST_TRK alone");
            end
        end
        reg_write(CTRL, ctrl_base | RST_CNV);
        converter.send({8{12'h3E8}}, 1'b1, $realtime, 1'b0, -1);
        converter.drain();
        wait_cycles(40);
        reg_check(STATUS, READY, WINDOW | READY, "ping sent while RST_CNV is held");
        reg_write(CTRL, ctrl_base);
        ping_after_reset("RST_CNV");
        while (model.window_open) begin
            if (model.window_pos == 4) begin
                monitor.cut_allowed = 1'b1;
                reg_write(CTRL, ctrl_base | RST_RPT);
                monitor.quiet_required = 1'b1;
                reg_write(CTRL, ctrl_base);
                monitor.quiet_required = 1'b0;
                wait_cycles(20);
                monitor.cut_allowed = 1'b0;
            end
            // codes 32 to 47 are not correlated with one group, so the write changes no report
            if (model.window_pos == 6) begin
                reg_write(CODE_EN2, 16'h0FF0);
            end
            send_planned(1'b0);
        end
        settle_window(6000);
        check_events(DETECTION, "after the first detection");
        reg_check(CODE_EN2, 16'h0FF0, 16'hFFFF, "written while lags ran");

        // RST_CORR alone in a running window, then a ping at once and replies around sample 510
        reg_write(WINDOW_LEN, 16'd530);
        model.window_len = 530;
        reply_count = 0;
        send_planned(1'b1);
        for (k = 0; k < 3; k = k + 1) begin
            send_planned(1'b0);
        end
        block_reset(ctrl_base, RST_CORR);
        model.reset_epoch();
        reply_count = 2;
        reply_start[0] = 508 - 509;
        reply_start[1] = 520 - 509;
        ping_after_reset("RST_CORR");
        while (model.window_open) begin
            send_planned(1'b0);
        end
        settle_window(6000);
        check_events(DETECTION, "after RST_CORR");
        code_en_check(16'hC3A5, 16'h5A5A, 16'h0FF0, 16'h3C3C, "after RST_CORR alone");

        // every block reset together in a running window
        reg_write(WINDOW_LEN, 16'd12);
        model.window_len = 12;
        reply_count = 0;
        send_planned(1'b1);
        send_planned(1'b0);
        send_planned(1'b0);
        block_reset(ctrl_base, RST_CNV | RST_CORR | RST_TRK | RST_RPT);
        model.reset_epoch();
        ping_after_reset("all block resets");
        while (model.window_open) begin
            send_planned(1'b0);
        end
        settle_window(2000);
        wait_clear_done();
        check_events(16'h0000, "after all block resets");

        // rst_n in mid-traffic, a write in the first cycle after it
        fork
            begin
                for (k = 0; k < 6; k = k + 1) begin
                    send_planned(1'b0);
                end
            end
            begin
                wait_cycles(300);
                reset_pulse(500.0);
                reg_write(WINDOW_LEN, 16'h0123);
                read_status(status);
                early_ready = status[0];
            end
        join
        wait_ready();
        reg_read(WINDOW_LEN, data);
        if (data !== 16'h0800 && data !== 16'h0123) begin
            miss($sformatf("write across the end of rst_n left WINDOW_LEN at %h", data));
        end
        if (data === 16'h0123 && !early_ready) begin
            miss("write made while STATUS.READY was still low");
        end
        outcome = (data == 16'h0123) ? "made" : "lost whole";
        summary = {summary, $sformatf("  write in the first cycle after rst_n: %s\n", outcome)};
        reg_check(CTRL, 16'h0000, 16'h00F3, "after rst_n");
        reg_check(GROUPS, 16'(full_groups), 16'h000F, "after rst_n");
        reg_check(THRESH, 16'h0830, 16'h0FFF, "after rst_n");
        code_en_check(16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, "after rst_n");
        check_events(16'h0000, "after rst_n");

        // a code enable read in the first cycle after rst_n, then one written in the first cycle
        // after the next
        reg_write(CODE_EN1, 16'h1234);
        reset_pulse(500.0);
        reg_read(CODE_EN1, data);
        if (data !== 16'h0000 && data !== 16'hFFFF) begin
            miss($sformatf("CODE_EN1 read across the end of rst_n returned %h", data));
        end
        outcome = (data == 16'hFFFF) ? "reset value" : "zero";
        wait_ready();
        reset_pulse(500.0);
        reg_write(CODE_EN3, 16'h0F0F);
        read_status(status);
        early_ready = status[0];
        wait_ready();
        reg_read(CODE_EN3, data);
        if (data !== 16'hFFFF && data !== 16'h0F0F) begin
            miss($sformatf("write across the end of rst_n left CODE_EN3 at %h", data));
        end
        if (data === 16'h0F0F && !early_ready) begin
            miss("CODE_EN3 written while STATUS.READY was still low");
        end
        summary = {summary, $sformatf("  CODE_EN1 read in the first cycle after rst_n: %s\n", outcome)};
        outcome = (data == 16'h0F0F) ? "made" : "lost whole";
        summary = {summary, $sformatf("  CODE_EN3 write in the first cycle after rst_n: %s\n", outcome)};
        code_en_check(16'hFFFF, 16'hFFFF, 16'hFFFF, data, "after rst_n");
        reg_write(CODE_EN3, 16'hFFFF);

        // transfers cut by resets
        sweep_reset_across_sample();
        sweep_reset_across_spi();
        wait_ready();
        sweep_converter_resets();

        // a clean detection after all of it, over every group, where codes 0 and 63 peak at
        // window position 6 and start their tracks; a second reply peaks in the last window
        start_chip();
        configure(CORR_EN | TRK_EN, 9, 4, 0);
        reg_write(GROUPS, 16'(full_groups));
        model.groups = full_groups;
        reg_write(IRQ_MASK, PING_DONE);
        model.reset_epoch();
        reply_count = 2;
        reply_start[0] = 515 + 6 - 509;
        reply_start[1] = 528 + 6 - 509;
        previous_slow = 1'b0;
        detection_window(515);
        wait_irq_cycle(100000, done_at);
        expect_tracks(16'h2400, 1);
        check_events(DETECTION | PING_DONE, "final detection");

        track_cycles_pings();
        reset_in_result_cycle();

        // nothing of the cut pass may show in the next detection
        configure(CORR_EN, 12, 2, 0);
        reply_count = 1;
        reply_start[0] = 515 + 6 - 509;
        previous_slow = 1'b0;
        detection_window(515);
        settle_window(6000);
        check_events(DETECTION, "detection after rst_n in a result cycle");
        collect_reports(20000, 2000);
    endtask

    // core cycle in which irq is first seen high after a rising edge of clk, or -1
    task automatic wait_irq_cycle(input longint limit, output longint at);
        longint k;
        at = -1;
        for (k = 0; k < limit && at < 0; k = k + 1) begin
            @(posedge clk);
            #1.0;
            if (irq === 1'b1) begin
                at = cycle;
            end
        end
        if (at < 0) begin
            miss($sformatf("irq stayed low for %0d cycles", limit));
        end
    endtask

    // track reports of targets 0 and 63, compared in word 0 and the ping count
    task automatic expect_tracks(input [15:0] flags, input integer ping);
        monitor.expect_report(8, 16'h0081, flags, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'(ping));
        monitor.expect_report(8, 16'h0081, flags | 16'd63, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'(ping));
    endtask

    // a two-sample window with the correlator off, after which both tracks coast
    task automatic coast_ping(input integer ping, output longint last_word);
        send_planned(1'b1);
        send_planned(1'b0);
        converter.drain();
        last_word = converter.last_word_cycle;
        expect_tracks(16'h2200, ping);
    endtask

    // TRACK_CYCLES is D - W, with W the history write of the window's last sample, 5 to 7 cycles
    // after the converter edge of its eighth word, and D the status write of target 63, 3 cycles
    // before irq rises, and it must hold its value until D
    task automatic track_cycles_pings;
        longint    start;
        longint    offset;
        longint    last_word;
        longint    irq_at;
        longint    delay;
        longint    figure;
        longint    later;
        longint    aim;
        longint    margin;
        reg [15:0] low;
        reg [15:0] high;
        reg [15:0] held;

        // read latency, from a frame started 5 ns after a rising edge of clk
        start = cycle + 2;
        wait_for_cycle(start);
        #4.9;
        reg_read(TIMESTAMP_LO, low);
        offset = (longint'(low) - start) & 64'hFFFF;

        reg_write(CTRL, TRK_EN);
        reg_write(WINDOW_LEN, 16'd2);
        reg_write(BLANKING, 16'd1);
        model.corr_en = 1'b0;
        model.window_len = 2;
        model.blanking = 1;
        coast_ping(2, last_word);
        wait_irq_cycle(100000, irq_at);
        reg_read(TRACK_CYCLES_HI, high);
        reg_read(TRACK_CYCLES_LO, low);
        figure = {high, low};
        delay = irq_at - last_word;
        if (delay - figure < 7 || delay - figure > 11) begin
            miss($sformatf("TRACK_CYCLES %0d, irq %0d cycles after the last sample's eighth word", figure, delay));
        end
        check_events(PING_DONE, "first coasting ping");

        // the same work again, with TRACK_CYCLES_LO read about 12 cycles before the status write
        coast_ping(3, last_word);
        aim = last_word + delay - 3 - 12 - offset;
        if (aim <= cycle) begin
            miss("no time left to aim the read of TRACK_CYCLES");
        end
        wait_for_cycle(aim);
        #4.9;
        fork
            reg_read(TRACK_CYCLES_LO, held);
            wait_irq_cycle(100000, irq_at);
        join
        reg_read(TRACK_CYCLES_HI, high);
        reg_read(TRACK_CYCLES_LO, low);
        later = {high, low};
        margin = irq_at - 3 - (aim + offset);
        if (held !== figure[15:0] && held !== later[15:0]) begin
            miss($sformatf("TRACK_CYCLES_LO read %0d cycles before the ping's end returned %0d, the figure is %0d before and %0d after",
                           margin, held, figure, later));
        end
        if (margin < 2 || margin > 22) begin
            miss($sformatf("the read of TRACK_CYCLES_LO was taken %0d cycles before the status write of target 63, not in its update half", margin));
        end
        check_events(PING_DONE, "second coasting ping");
        summary = {summary, $sformatf("  TRACK_CYCLES %0d and %0d, irq %0d cycles after the eighth word; read %0d cycles before the last status write: %0d\n",
                                      figure, later, delay, margin, held)};
    endtask

    // rst_n falls in the cycle in which lane 0 drives its result of the pass that follows the one
    // declaring code 0, 257 cycles after the declaration's timestamp
    task automatic reset_in_result_cycle;
        integer    detections;
        integer    k;
        longint    stamp;
        configure(CORR_EN, 9, 4, 0);
        reg_write(GROUPS, 16'h0002);
        model.groups = 2;
        detections = monitor.detections;
        send_planned(1'b1);
        while (model.window_open) begin
            send_planned(1'b0);
        end
        for (k = 0; k < 40000 && monitor.detections == detections; k = k + 1) begin
            @(posedge clk);
        end
        if (monitor.detections == detections) begin
            miss("no detection in the window before the reset");
        end else begin
            stamp = {monitor.seen_word[monitor.seen_count-1][1], monitor.seen_word[monitor.seen_count-1][2]};
            wait_for_cycle(stamp + 257);
            #1.9;
            reset_pulse(500.0);
            model.reset_epoch();
            wait_ready();
            summary = {summary, $sformatf("  rst_n in cycle %0d, lane 0's result of the pass after the declaration at %0d\n", stamp + 257, stamp)};
        end
    endtask

    // registers and SPI

    task automatic check_patterns(input [6:0] address, input [15:0] mask, input [15:0] reset_value,
                                  input [15:0] first, input [15:0] second, input [15:0] third);
        reg_check(address, reset_value, mask, "reset value");
        reg_write(address, first);
        reg_check(address, first, mask, "first pattern written");
        reg_write(address, second);
        reg_check(address, second, mask, "second pattern written");
        reg_write(address, third);
        reg_check(address, third, mask, "third pattern written");
        reg_write(address, 16'h0000);
        reg_check(address, 16'h0000, mask, "zero written");
        reg_write(address, reset_value);
    endtask

    task automatic check_read_write(input [6:0] address, input [15:0] mask, input [15:0] reset_value);
        check_patterns(address, mask, reset_value, 16'hFFFF, 16'hA5A5, 16'h5A5A);
    endtask

    task automatic check_read_only(input [6:0] address, input [15:0] value, input [15:0] mask);
        reg_check(address, value, mask, "reset value");
        reg_write(address, ~value);
        reg_check(address, value, mask, "after a write to a read-only register");
    endtask

    task automatic read_track_word(input [9:0] address, output [63:0] word);
        reg [15:0] part;
        reg_write(TRK_ADDR, 16'(address));
        reg_read(TRK_D0, part);
        word[15:0] = part;
        reg_read(TRK_D1, part);
        word[31:16] = part;
        reg_read(TRK_D2, part);
        word[47:32] = part;
        reg_read(TRK_D3, part);
        word[63:48] = part;
        reg_check(TRK_ADDR, 16'(address + 1), 16'h03FF, "TRK_ADDR after a read of TRK_D3");
    endtask

    // the bracket of core cycles in which a read of TIMESTAMP_LO can take its value
    task automatic read_timestamp(output [15:0] low, output longint first, output longint last);
        fork
            reg_read(TIMESTAMP_LO, low);
            begin
                wait (spi.edges == 8);
                first = cycle;
                wait (spi.edges == 17);
                last = cycle;
            end
        join
    endtask

    task automatic check_timestamp;
        reg [15:0] low;
        reg [15:0] high;
        longint    first;
        longint    last;
        longint    value;
        read_timestamp(low, first, last);
        reg_read(TIMESTAMP_HI, high);
        value = {high, low};
        if (value < first || value > last) begin
            miss($sformatf("timestamp read %0d, the read ran from cycle %0d to %0d", value, first, last));
        end
    endtask

    // a tag error against a clear of EVENTS, with offset from the edge of the faulty eighth
    // word to the clear's 24th SPI edge
    task automatic event_point(input real offset, output reg kept);
        real       frame;
        real       edge24;
        real       start;
        integer    rises;
        reg [15:0] data;
        frame = cnv_rise_at_or_after($realtime + 1600.0 + ((offset < 0.0) ? -offset : 0.0));
        edge24 = frame + 7.0 * cnv_period_ps / 1000.0 + offset;
        start = edge24 - 50.0 - 23.0 * 100.0;
        rises = irq_rises;
        fork
            converter.send(96'd0, 1'b0, frame, 1'b0, 7);
            begin
                #(start - $realtime);
                reg_write(EVENTS, TAG_ERROR);
            end
        join
        converter.drain();
        wait_cycles(60);
        reg_read(EVENTS, data);
        kept = (data & TAG_ERROR) != 16'd0;
        if (kept && irq !== 1'b1) begin
            miss("TAG_ERROR set with its mask bit but irq low");
        end
        if (!kept && irq_rises == rises) begin
            miss($sformatf("TAG_ERROR lost against a clear of EVENTS (offset %0.2f ns)", offset));
            events_lost = events_lost + 1;
        end
        reg_write(EVENTS, 16'h00FF);
    endtask

    task automatic check_event_collision;
        real    early;
        real    late;
        real    middle;
        real    offset;
        reg     kept;
        integer points;
        integer kept_count;
        reg_write(IRQ_MASK, TAG_ERROR);
        reg_write(EVENTS, 16'h00FF);
        early = -1000.0;
        late = 2000.0;
        event_point(early, kept);
        if (!kept) begin
            miss("a clear well before the tag error removed it");
        end
        event_point(late, kept);
        if (kept) begin
            miss("a clear well after the tag error left it set");
        end
        while (late - early > 2.0) begin
            middle = (early + late) / 2.0;
            event_point(middle, kept);
            if (kept) begin
                early = middle;
            end else begin
                late = middle;
            end
        end
        points = 0;
        kept_count = 0;
        for (offset = early - 3.0 * period_ns; offset <= late + 3.0 * period_ns; offset = offset + period_ns / 4.0) begin
            event_point(offset, kept);
            points = points + 1;
            kept_count = kept_count + kept;
        end
        summary = {summary, $sformatf("  EVENTS clear against a tag error: %0d points around the meeting cycle, %0d kept, %0d lost\n", points, kept_count, events_lost)};
        reg_write(IRQ_MASK, 16'h0000);
    endtask

    // test_mode changes while clk and cnv_clk are both low, so that neither clock multiplexer
    // makes an edge of its own
    task automatic set_test_mode(input reg value);
        @(negedge cnv_clk);
        @(negedge clk);
        #1.0;
        test_mode = value;
    endtask

    // capture mode: clk clocks the converter and SPI sides, and spi_cs_n does not hold the SPI
    // side in reset, so a write and a ping sample made on clk edges reach the core
    task automatic check_capture_mode;
        configure(16'h0000, 2, 1, 0);
        reg_write(DOPPLER_STEP, 16'h0000);
        reg_write(EVENTS, 16'h00FF);
        converter.drain();
        // rpt_data[7:0] carry the scan chain ends while test_mode is high
        monitor.enabled = 1'b0;
        set_test_mode(1'b1);
        fork
            spi.capture_write(DOPPLER_STEP, 16'hC35A);
            converter.capture_send({8{12'h0A5}}, 1'b1);
        join
        wait_cycles(16);
        set_test_mode(1'b0);
        wait_cycles(8);
        monitor.enabled = 1'b1;
        reg_check(DOPPLER_STEP, 16'hC35A, 16'hFFFF, "write clocked by clk in capture mode");
        reg_check(STATUS, READY | WINDOW, 16'h001F, "ping sample clocked by clk in capture mode");
        check_events(16'h0000, "capture mode");
        close_probe_window();
        reg_write(DOPPLER_STEP, 16'h0000);
        summary = {summary, "  capture mode: a write and a ping sample clocked by clk were taken\n"};
    endtask

    task automatic run_spi;
        reg [15:0] data;
        reg [15:0] saved;
        reg [63:0] word_before [0:3];
        reg [63:0] word_during [0:3];
        reg [63:0] word_after [0:3];
        reg [9:0]  track_address [0:3];
        reg        seen_tracking;
        string     outcome;
        integer    k;
        integer    polls;
        longint    target;

        start_chip();
        check_timestamp();

        // reset values and read/write behaviour
        check_read_only(ID, 16'h4D54, 16'hFFFF);
        check_read_only(VERSION, {8'h02, 8'(lanes)}, 16'hFFFF);
        reg_check(STATUS, READY, 16'h001F, "reset value");
        reg_check(EVENTS, 16'h0000, 16'h00FF, "reset value");
        check_read_only(LAG_CYCLES, 16'h0000, 16'hFFFF);
        check_read_only(TRACK_CYCLES_HI, 16'h0000, 16'hFFFF);
        check_read_only(TRACK_CYCLES_LO, 16'h0000, 16'hFFFF);
        check_read_write(IRQ_MASK, 16'h00FF, 16'h0000);
        check_read_write(DOPPLER_STEP, 16'hFFFF, 16'h0000);
        check_read_write(WINDOW_LEN, 16'h3FFF, 16'h0800);
        check_read_write(BLANKING, 16'h3FFF, 16'h0010);
        check_read_write(THRESH, 16'h0FFF, 16'h0830);
        check_read_write(NOISE_MIN, 16'hFFFF, 16'h0100);
        check_read_write(HOLD, 16'h000F, 16'h0002);
        check_read_write(XFRAC, 16'hFFFF, 16'h4040);
        check_read_write(TURN, 16'h3FFF, 16'h0000);
        check_read_write(TMPL_ADDR, 16'h00FF, 16'h0000);
        check_read_write(TRK_ADDR, 16'h03FF, 16'h0000);
        check_read_write(CODE_EN0, 16'hFFFF, 16'hFFFF);
        check_read_write(CODE_EN1, 16'hFFFF, 16'hFFFF);
        check_read_write(CODE_EN2, 16'hFFFF, 16'hFFFF);
        check_read_write(CODE_EN3, 16'hFFFF, 16'hFFFF);
        reg_check(GROUPS, 16'(full_groups), 16'h000F, "reset value");
        reg_write(GROUPS, 16'h0001);
        reg_check(GROUPS, 16'h0001, 16'h000F, "one group written");
        reg_write(GROUPS, 16'(full_groups));
        reg_check(GROUPS, 16'(full_groups), 16'h000F, "all groups written");
        reg_check(CTRL, 16'h0000, 16'h00F3, "reset value");
        reg_write(CTRL, 16'h00F3);
        reg_check(CTRL, 16'h00F3, 16'h00F3, "every bit written");
        reg_write(CTRL, 16'h0000);
        reg_check(CTRL, 16'h0000, 16'h00F3, "zero written");
        wait_clear_done();
        check_patterns(7'h18, 16'hFFFF, 16'h0040, 16'hFFFF, 16'hA5A5, 16'h5A5A);
        check_patterns(7'h19, 16'hFFFF, 16'h1900, 16'hFFFF, 16'hA5A5, 16'h5A5A);
        check_patterns(7'h1A, 16'hFFFF, 16'h0100, 16'hFFFF, 16'hA5A5, 16'h5A5A);
        check_patterns(7'h1B, 16'h7FFF, 16'h0666, 16'h4000, 16'h2AAA, 16'h1555);
        check_patterns(7'h1C, 16'h7FFF, 16'h0100, 16'h7FFF, 16'h25A5, 16'h5A5A);
        check_patterns(7'h1D, 16'hFFFF, 16'h0100, 16'hFFFF, 16'hA5A5, 16'h5A5A);
        check_patterns(7'h1E, 16'h000F, 16'h0004, 16'h000F, 16'h0005, 16'h000A);
        check_patterns(7'h1F, 16'hFFFF, 16'h09C4, 16'h1FFF, 16'h1555, 16'h0AAA);
        reg_write(TMPL_D1, 16'h1234);
        reg_check(TMPL_D1, 16'h1234, 16'hFFFF, "TMPL_D1");
        reg_write(TMPL_D2, 16'hFEDC);
        reg_check(TMPL_D2, 16'hFEDC, 16'hFFFF, "TMPL_D2");

        // unmapped addresses read zero and take no write
        reg_write(7'h47, 16'hFFFF);
        reg_write(7'h26, 16'hFFFF);
        reg_write(7'h7F, 16'hFFFF);
        reg_check(7'h26, 16'h0000, 16'hFFFF, "unmapped address");
        reg_check(7'h27, 16'h0000, 16'hFFFF, "unmapped address");
        reg_check(7'h25, 16'h0000, 16'hFFFF, "unmapped address");
        reg_check(7'h2D, 16'h0000, 16'hFFFF, "unmapped address");
        reg_check(7'h47, 16'h0000, 16'hFFFF, "unmapped address");
        reg_check(7'h7F, 16'h0000, 16'hFFFF, "unmapped address");
        reg_check(WINDOW_LEN, 16'h0800, 16'h3FFF, "after writes to unmapped addresses");
        reg_check(CTRL, 16'h0000, 16'h00F3, "after writes to unmapped addresses");

        // frames cut short write nothing
        spi.cut_frame(8, {24'd0, 1'b0, WINDOW_LEN});
        spi.cut_frame(16, {16'd0, 1'b0, WINDOW_LEN, 8'h12});
        spi.cut_frame(23, {9'd0, 1'b0, WINDOW_LEN, 15'h091A});
        reg_check(WINDOW_LEN, 16'h0800, 16'h3FFF, "after frames cut short");
        reg_write(WINDOW_LEN, 16'h1234);
        reg_check(WINDOW_LEN, 16'h1234, 16'h3FFF, "full frame after cut ones");
        reg_write(WINDOW_LEN, 16'h0800);

        // templates written, read back and refused while CORR_EN is set
        reg_write(TMPL_ADDR, 16'h0040);
        for (k = 0; k < 2; k = k + 1) begin
            reg_write(TMPL_D0, 16'(16'h1100 + k));
            reg_write(TMPL_D1, 16'(16'h2200 + k));
            reg_write(TMPL_D2, 16'(16'h3300 + k));
            reg_write(TMPL_D3, 16'(16'h4400 + k));
        end
        reg_check(TMPL_ADDR, 16'h0042, 16'h00FF, "TMPL_ADDR after two template writes");
        reg_write(TMPL_ADDR, 16'h0040);
        for (k = 0; k < 2; k = k + 1) begin
            reg_check(TMPL_D0, 16'(16'h1100 + k), 16'hFFFF, "template read back");
            reg_check(TMPL_D1, 16'(16'h2200 + k), 16'hFFFF, "template read back");
            reg_check(TMPL_D2, 16'(16'h3300 + k), 16'hFFFF, "template read back");
            reg_check(TMPL_D3, 16'(16'h4400 + k), 16'hFFFF, "template read back");
        end
        reg_check(TMPL_ADDR, 16'h0042, 16'h00FF, "TMPL_ADDR after two template reads");
        check_events(16'h0000, "template access");
        reg_write(CTRL, CORR_EN);
        reg_write(TMPL_ADDR, 16'h0040);
        reg_write(TMPL_D0, 16'hAAAA);
        reg_write(TMPL_D1, 16'hBBBB);
        reg_write(TMPL_D2, 16'hCCCC);
        reg_write(TMPL_D3, 16'hDDDD);
        check_events(ACCESS_ERROR, "template write while CORR_EN is set");
        reg_write(TMPL_ADDR, 16'h0040);
        reg_check(TMPL_D0, 16'h0000, 16'hFFFF, "template read while CORR_EN is set");
        check_events(ACCESS_ERROR, "template read while CORR_EN is set");
        reg_write(CTRL, 16'h0000);
        reg_check(TMPL_D1, 16'hBBBB, 16'hFFFF, "TMPL_D1 after a refused read");
        reg_check(TMPL_D2, 16'hCCCC, 16'hFFFF, "TMPL_D2 after a refused read");
        reg_write(TMPL_ADDR, 16'h0040);
        reg_check(TMPL_D0, 16'h1100, 16'hFFFF, "template after a refused write");
        reg_check(TMPL_D1, 16'h2200, 16'hFFFF, "template after a refused write");
        reg_check(TMPL_D2, 16'h3300, 16'hFFFF, "template after a refused write");
        reg_check(TMPL_D3, 16'h4400, 16'hFFFF, "template after a refused write");
        check_events(16'h0000, "template access");

        // events, mask and irq
        converter.send(96'd0, 1'b0, $realtime, 1'b0, 3);
        converter.drain();
        wait_cycles(60);
        reg_check(EVENTS, TAG_ERROR, 16'h00FF, "tag error");
        if (irq !== 1'b0) begin
            miss("irq high with IRQ_MASK clear");
        end
        reg_write(IRQ_MASK, TAG_ERROR);
        wait_cycles(4);
        if (irq !== 1'b1) begin
            miss("irq low with TAG_ERROR set and enabled");
        end
        reg_write(EVENTS, 16'h0000);
        reg_write(EVENTS, 16'h00FB);
        reg_check(EVENTS, TAG_ERROR, 16'h00FF, "TAG_ERROR after writes of 0");
        reg_write(EVENTS, TAG_ERROR);
        reg_check(EVENTS, 16'h0000, 16'h00FF, "TAG_ERROR after a write of 1");
        wait_cycles(4);
        if (irq !== 1'b0) begin
            miss("irq high after the event was cleared");
        end
        reg_write(IRQ_MASK, 16'h0000);
        check_event_collision();

        // window status and a ping inside an open window
        configure(16'h0000, 4, 1, 0);
        converter.send(96'd0, 1'b1, $realtime, 1'b0, -1);
        converter.drain();
        wait_cycles(40);
        reg_check(STATUS, READY | WINDOW, 16'h001F, "window open");
        converter.send(96'd0, 1'b1, $realtime, 1'b0, -1);
        converter.send(96'd0, 1'b0, $realtime, 1'b0, -1);
        converter.drain();
        wait_cycles(40);
        reg_check(STATUS, READY | WINDOW, 16'h001F, "window after a ping inside it");
        converter.send(96'd0, 1'b0, $realtime, 1'b0, -1);
        converter.drain();
        wait_cycles(400);
        reg_check(STATUS, READY, 16'h001F, "window closed");
        check_events(OVERRUN, "ping inside a window");
        check_capture_mode();

        // track words read before, during and after tracking
        track_address[0] = 10'h3F0;
        track_address[1] = 10'h3F1;
        track_address[2] = 10'h000;
        track_address[3] = 10'h001;
        for (k = 0; k < 4; k = k + 1) begin
            read_track_word(track_address[k], word_before[k]);
        end
        configure(TRK_EN, 2, 1, 0);
        reg_write(IRQ_MASK, PING_DONE);
        converter.send(96'd0, 1'b1, $realtime, 1'b0, -1);
        converter.send(96'd0, 1'b0, $realtime, 1'b0, -1);
        seen_tracking = 1'b0;
        polls = 0;
        while (!seen_tracking && polls < 20 && irq !== 1'b1) begin
            read_status(data);
            seen_tracking = (data & TRACKING) != 16'd0;
            polls = polls + 1;
        end
        for (k = 0; k < 4; k = k + 1) begin
            read_track_word(track_address[k], word_during[k]);
        end
        target = cycle + 200000;
        while (irq !== 1'b1 && cycle < target) begin
            @(posedge clk);
        end
        if (irq !== 1'b1) begin
            miss("PING_DONE did not come within 200,000 cycles of the window");
        end
        reg_check(STATUS, READY, 16'h001F, "after tracking");
        for (k = 0; k < 4; k = k + 1) begin
            read_track_word(track_address[k], word_after[k]);
            if (word_during[k] !== word_before[k] && word_during[k] !== word_after[k]) begin
                miss($sformatf("track word %h read %h while tracking, %h before and %h after", track_address[k], word_during[k], word_before[k], word_after[k]));
            end
        end
        reg_read(TRACK_CYCLES_LO, data);
        reg_read(TRACK_CYCLES_HI, saved);
        outcome = seen_tracking ? "STATUS.TRACKING was seen" : "STATUS.TRACKING not caught";
        summary = {summary, $sformatf("  track words read while tracking: %s, TRACK_CYCLES %0d without targets\n", outcome, {saved, data})};
        if ({saved, data} == 32'd0) begin
            miss("TRACK_CYCLES still zero after a ping");
        end
        check_events(PING_DONE, "after tracking");
        reg_write(IRQ_MASK, 16'h0000);
        reg_write(CTRL, 16'h0000);

        // TIMESTAMP_HI holds the value latched by the read of TIMESTAMP_LO across a carry
        target = ((cycle + 70000) & ~64'hFFFF) - 250;
        if (target < cycle) begin
            target = target + 65536;
        end
        while (cycle < target) begin
            @(posedge clk);
        end
        check_timestamp();
        reg_check(TIMESTAMP_HI, 16'(target >> 16), 16'hFFFF, "TIMESTAMP_HI read again");
        collect_reports(1000, 1000);
    endtask

    // a reset from whatever state the simulator starts in, then a window opened by the
    // first sample

    task automatic run_random_start;
        integer k;
        rst_n = 1'b1;
        #1000.0;
        reset_pulse(500.0);
        wait_ready();
        discover();
        reg_check(ID, 16'h4D54, 16'hFFFF, "after a random start");
        reset_defaults_check("after a random start");
        write_templates();
        configure(CORR_EN, 530, 2, 0);
        model.reset_epoch();
        reply_count = 2;
        reply_start[0] = 300 - 509;
        reply_start[1] = 520 - 509;
        previous_slow = 1'b0;
        send_planned(1'b1);
        while (model.window_open) begin
            send_planned(1'b0);
        end
        settle_window(6000);
        check_events(DETECTION, "after the window");
        collect_reports(20000, 2000);
    endtask


    initial begin
        longint clk_high_ps;
        longint clk_low_ps;
        longint limit;
        integer value;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        if ($value$plusargs("test=%s", test)) begin
        end
        if ($value$plusargs("cases=%s", case_dir)) begin
        end
        seed = 1;
        for (value = 0; value < test.len(); value = value + 1) begin
            seed = seed * 31 + test.getc(value);
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if ($value$plusargs("watchdog_cycles=%d", limit)) begin
            watchdog_cycles = limit;
        end
        monitor.period_ns = period_ns;

        // cnv_clk within 0.4% of 125 ns with its own phase
        value = $urandom(seed);
        cnv_period_ps = 125000 + ($urandom % 1001) - 500;
        cnv_high_ps = cnv_period_ps / 2;
        cnv_phase_ps = 1000 + ($urandom % 125000);
        converter.low_time = (cnv_period_ps - cnv_high_ps) / 1000.0;
        clk_high_ps = longint'(period_ns * 500.0);
        clk_low_ps = longint'(period_ns * 1000.0) - clk_high_ps;
        fork
            forever begin
                #(clk_low_ps / 1000.0);
                clk = 1'b1;
                #(clk_high_ps / 1000.0);
                clk = 1'b0;
            end
            begin
                #(cnv_phase_ps / 1000.0);
                forever begin
                    cnv_clk = 1'b1;
                    #(cnv_high_ps / 1000.0);
                    cnv_clk = 1'b0;
                    #((cnv_period_ps - cnv_high_ps) / 1000.0);
                end
            end
        join_none

        if (watchdog_cycles == 0) begin
            watchdog_cycles = (test == "workload") ? 8000000 : 4000000;
        end
        fork
            begin
                #(watchdog_cycles * period_ns);
                miss($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));
                finish_run();
            end
        join_none

        $display("run %s, seed %0d, clk %0.3f ns, cnv_clk %0.3f ns", test, seed, period_ns, cnv_period_ps / 1000.0);
        if (test == "resets") begin
            run_resets();
        end else if (test == "spi") begin
            run_spi();
        end else if (test == "random_start") begin
            run_random_start();
        end else begin
            run_cases(test);
        end
        finish_run();
    end

endmodule
