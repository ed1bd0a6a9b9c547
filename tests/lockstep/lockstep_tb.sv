`timescale 1ns/1ps

module lockstep_tb #(
    parameter DEFAULT_CASE = ""
);

    localparam [6:0] VERSION = 7'h01;
    localparam [6:0] STATUS = 7'h03;

    // run settings
    real        period_ns = 8.333;
    string      name = "";
    string      case_dir = "tests/cases";
    integer     seed = 1;
    longint     watchdog_cycles = 8000000;
    longint     force_cycle = -1;
    integer     drop_declaration = 0;

    // pads shared by both copies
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

    // outputs of each copy
    wire        open_rpt_clk;
    wire [15:0] open_rpt_data;
    wire        open_rpt_valid;
    wire        open_spi_miso;
    wire        open_irq;
    wire        built_rpt_clk;
    wire [15:0] built_rpt_data;
    wire        built_rpt_valid;
    wire        built_spi_miso;
    wire        built_irq;

    longint     cycle = -2;
    longint     cnv_phase_ps = 0;
    longint     cnv_high_ps = 62500;
    longint     cnv_period_ps = 125000;

    // every unit gate held open, and the chip as built
`ifdef NO_UNIT_GATES_PARAM
    merano_chip open_chip (
`else
    merano_chip #(.UNIT_GATES_OPEN(1)) open_chip (
`endif
        .cnv_clk   (cnv_clk),
        .cnv_data  (cnv_data),
        .cnv_chan  (cnv_chan),
        .cnv_iq    (cnv_iq),
        .cnv_frame (cnv_frame),
        .cnv_ping  (cnv_ping),
        .rpt_clk   (open_rpt_clk),
        .rpt_data  (open_rpt_data),
        .rpt_valid (open_rpt_valid),
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (open_spi_miso),
        .irq       (open_irq)
    );

    merano_chip built_chip (
        .cnv_clk   (cnv_clk),
        .cnv_data  (cnv_data),
        .cnv_chan  (cnv_chan),
        .cnv_iq    (cnv_iq),
        .cnv_frame (cnv_frame),
        .cnv_ping  (cnv_ping),
        .rpt_clk   (built_rpt_clk),
        .rpt_data  (built_rpt_data),
        .rpt_valid (built_rpt_valid),
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (built_spi_miso),
        .irq       (built_irq)
    );

    // the stimulus follows the copy as built
    spi_master spi (
        .clk      (clk),
        .rst_n    (rst_n),
        .spi_sclk (spi_sclk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (built_spi_miso)
    );

    converter_driver converter (
        .clk       (clk),
        .cnv_clk   (cnv_clk),
        .timestamp (cycle),
        .cnv_data  (cnv_data),
        .cnv_chan  (cnv_chan),
        .cnv_iq    (cnv_iq),
        .cnv_frame (cnv_frame),
        .cnv_ping  (cnv_ping)
    );

    always @(posedge clk) begin
        if (rst_n) begin
            cycle = cycle + 1;
        end
    end

    always @(negedge rst_n) begin
        cycle = -2;
    end

    // a deliberate fault in the copy as built: its irq seen stuck high from one cycle on
    wire        built_irq_seen = built_irq | (force_cycle >= 0 && cycle >= force_cycle);

    // a deliberate fault inside the copy as built: one declaration never reaches the report port
    integer     declarations = 0;
    always @(posedge clk) begin
        if (built_chip.u_core.det_valid) begin
            declarations = declarations + 1;
        end
    end

    initial begin
        if ($value$plusargs("drop_declaration=%d", drop_declaration)) begin
        end
        if (drop_declaration > 0) begin
            wait (declarations == drop_declaration - 1 && built_chip.u_core.det_valid == 1'b0);
            @(posedge built_chip.u_core.det_valid);
            force built_chip.u_core.det_valid = 1'b0;
            @(posedge clk);
            #1.0;
            release built_chip.u_core.det_valid;
            $display("declaration %0d dropped in the copy as built, cycle %0d", drop_declaration, cycle);
        end
    end

    // every output of both copies on both edges of clk
    longint     compares = 0;
    reg         differed = 1'b0;

    task automatic differ(input string port, input [15:0] open_value, input [15:0] built_value);
        if (!differed) begin
            differed = 1'b1;
            $display("LOCKSTEP FAIL %s: cycle %0d (%0.3f ns), %s is %0h with the gates open and %0h as built",
                     name, cycle, $realtime, port, open_value, built_value);
            $fatal(1, "outputs differ");
        end
    endtask

    always @(posedge clk or negedge clk) begin
        compares = compares + 1;
        if (open_rpt_clk !== built_rpt_clk) differ("rpt_clk", 16'(open_rpt_clk), 16'(built_rpt_clk));
        if (open_rpt_valid !== built_rpt_valid) differ("rpt_valid", 16'(open_rpt_valid), 16'(built_rpt_valid));
        if (open_rpt_data !== built_rpt_data) differ("rpt_data", open_rpt_data, built_rpt_data);
        if (open_spi_miso !== built_spi_miso) differ("spi_miso", 16'(open_spi_miso), 16'(built_spi_miso));
        if (open_irq !== built_irq_seen) differ("irq", 16'(open_irq), 16'(built_irq_seen));
    end

    // reports of the copy as built, counted so that the run lasts as long as the case's own run
    integer     reports = 0;
    integer     words_left = 0;
    integer     required = 0;

    always @(posedge built_rpt_clk) begin
        if (rst_n && built_rpt_valid) begin
            if (words_left == 0) begin
                words_left = (built_rpt_data[15:12] == 4'h2) ? 8 : 6;
            end
            words_left = words_left - 1;
            if (words_left == 0) begin
                reports = reports + 1;
            end
        end
    end

    // register access
    task automatic reg_read(input [6:0] address, output [15:0] data);
        spi.read(address, data);
    endtask

    task automatic wait_cycles(input longint count);
        longint k;
        for (k = 0; k < count; k = k + 1) begin
            @(posedge clk);
        end
    endtask

    // the same reset, ready poll and VERSION read as the system testbench
    task automatic start_chip;
        reg [15:0] data;
        integer    polls;
        rst_n = 1'b0;
        #500.0;
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        data = 16'd0;
        polls = 0;
        while (data[0] !== 1'b1 && polls < 200) begin
            reg_read(STATUS, data);
            polls = polls + 1;
        end
        if (data[0] !== 1'b1) begin
            $fatal(1, "STATUS.READY never rose");
        end
        reg_read(VERSION, data);
    endtask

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

    task automatic count_required(input string path);
        integer fd;
        string  line;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $fatal(1, "cannot read %s", path);
        end
        line = "";
        while ($fgets(line, fd) > 0) begin
            tokenize(line);
            if (token_count > 0 && tokens[0].getc(0) != 8'h23 && !tokens[0].atohex()[15]) begin
                required = required + 1;
            end
            line = "";
        end
        $fclose(fd);
    endtask

    // the commands of a case, timed as the system testbench times them
    task automatic run_case;
        integer    fd;
        integer    k;
        string     line;
        string     command;
        reg [15:0] data;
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
        integer    commands;

        count_required({case_dir, "/", name, ".exp"});
        fd = $fopen({case_dir, "/", name, ".stim"}, "r");
        if (fd == 0) begin
            $fatal(1, "cannot read %s/%s.stim", case_dir, name);
        end
        start_chip();
        first_sample = 1'b1;
        last_target = 0.0;
        done = 1'b0;
        commands = 0;
        line = "";
        while (!done && $fgets(line, fd) > 0) begin
            tokenize(line);
            command = (token_count == 0) ? "#" : tokens[0];
            if (command.getc(0) == 8'h23) begin
            end else if (command == "spi_w" && token_count == 3) begin
                spi.write(7'(tokens[1].atohex()), 16'(tokens[2].atohex()));
            end else if (command == "spi_r" && token_count == 4) begin
                reg_read(7'(tokens[1].atohex()), data);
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
                target = first_sample ? $realtime : last_target + gap * period_ns;
                if (target < $realtime) begin
                    target = $realtime;
                end
                converter.send(sample_word, ping, target, (gap * period_ns < 7.5 * 125.0), fault);
                last_target = target;
                first_sample = 1'b0;
            end else if (command == "wait" && token_count == 2) begin
                wait_cycles(tokens[1].atoi());
            end else if (command == "wait_irq" && token_count == 2) begin
                timeout = tokens[1].atoi();
                gap = 0;
                while (built_irq !== 1'b1 && gap < timeout) begin
                    @(posedge clk);
                    gap = gap + 1;
                end
            end else if (command == "end") begin
                done = 1'b1;
            end else begin
                $fatal(1, "unknown stimulus line: %s", line);
            end
            commands = commands + 1;
            line = "";
        end
        $fclose(fd);
        if (!done) begin
            $fatal(1, "%s.stim has no end line", name);
        end

        // as long as the system testbench waits for the expected reports, then its quiet time
        k = 0;
        while (reports < required && k < 200000) begin
            @(posedge clk);
            k = k + 1;
        end
        wait_cycles(4000);
        $display("LOCKSTEP PASS %s: %0d commands, %0d of %0d required reports, %0d cycles, %0d comparisons",
                 name, commands, reports, required, cycle, compares);
    endtask

    initial begin
        longint clk_high_ps;
        longint clk_low_ps;
        integer value;
        name = DEFAULT_CASE;
        if ($value$plusargs("case=%s", name)) begin
        end
        if (name == "") begin
            $fatal(1, "no +case=NAME");
        end
        if ($value$plusargs("cases=%s", case_dir)) begin
        end
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        if ($value$plusargs("force_cycle=%d", force_cycle)) begin
        end
        if ($value$plusargs("watchdog_cycles=%d", watchdog_cycles)) begin
        end

        // converter clock as in the system testbench's run of this case alone
        seed = 1;
        for (value = 0; value < name.len(); value = value + 1) begin
            seed = seed * 31 + name.getc(value);
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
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
            begin
                #(watchdog_cycles * period_ns);
                $display("LOCKSTEP FAIL %s: still running after %0d cycles", name, watchdog_cycles);
                $fatal(1, "watchdog");
            end
        join_none

        $display("case %s, seed %0d, cnv_clk %0.3f ns", name, seed, cnv_period_ps / 1000.0);
        run_case();
        $finish;
    end

endmodule
