`timescale 1ns/1ps

// takes the place of merano_chip under the system testbench, which sees the copy as built at its pads
module merano_chip #(
    parameter LANES = 6
) (
    input  wire         cnv_clk,
    input  wire [11:0]  cnv_data,
    input  wire [1:0]   cnv_chan,
    input  wire         cnv_iq,
    input  wire         cnv_frame,
    input  wire         cnv_ping,
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         rpt_clk,
    output wire [15:0]  rpt_data,
    output wire         rpt_valid,
    output wire         spi_miso,
    output wire         irq
);

    import "DPI-C" function int lockstep_start_state(output int variables);
    import "DPI-C" function int lockstep_differing_state(input string expected, input int shown);

    // run settings
    string      name = "workload";
    longint     force_cycle = -1;
    integer     drop_declaration = 0;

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

    // every unit gate held open, and the chip as built
`ifdef NO_UNIT_GATES_PARAM
    merano_chip_copy #(.LANES(LANES)) open_chip (
`else
    merano_chip_copy #(.LANES(LANES), .UNIT_GATES_OPEN(1)) open_chip (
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

    merano_chip_copy #(.LANES(LANES)) built_chip (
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

    assign rpt_clk = built_rpt_clk;
    assign rpt_data = built_rpt_data;
    assign rpt_valid = built_rpt_valid;
    assign spi_miso = built_spi_miso;
    assign irq = built_irq;

    // core cycle count, as the testbench counts it, and an irq forced from one cycle on
    longint     cycle = -2;
    longint     clocks = 0;
    reg         forced = 1'b0;

    always @(posedge clk) begin
        clocks = clocks + 1;
        if (rst_n) begin
            cycle = cycle + 1;
        end
        if (force_cycle >= 0 && cycle == force_cycle) begin
            forced = 1'b1;
        end
    end

    always @(negedge rst_n) begin
        cycle = -2;
    end

    // start state
    // lockstep_main.cpp copies every variable of the copy as built into the held-open copy before the
    // first eval. Half a nanosecond in, before any clock edge, only the gate enables that UNIT_GATES_OPEN
    // sets may differ.
    integer     variables = 0;
    integer     started_apart = 0;
    integer     apart = 0;

    initial begin
        started_apart = lockstep_start_state(variables);
        #0.5;
        apart = lockstep_differing_state("gates_open .u_cg_", 10);
        if (apart != 0) begin
            fail($sformatf("the copies start apart in %0d variables", apart));
        end
    end

    // compare armed at the second rising edge of clk in the first reset, where the testbench
    // judges the pads after a start from an arbitrary state
    integer     reset_edges = 0;
    reg         armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n && !armed) begin
            reset_edges = reset_edges + 1;
            armed = reset_edges >= 2;
        end
    end

    // faults in the copy as built
    integer     declarations = 0;

    always @(posedge clk) begin
        if (built_chip.u_core.det_valid) begin
            declarations = declarations + 1;
        end
    end

    wire        built_irq_seen = built_irq | forced;

    initial begin
        if ($value$plusargs("test=%s", name)) begin
        end
        if ($value$plusargs("force_cycle=%d", force_cycle)) begin
        end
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

    task automatic fail(input string text);
        if (!differed) begin
            differed = 1'b1;
            $display("LOCKSTEP FAIL %s: cycle %0d (%0.3f ns), %s", name, cycle, $realtime, text);
            $fatal(1, "lock-step compare failed");
        end
    endtask

    task automatic differ(input string port, input [15:0] open_value, input [15:0] built_value);
        fail($sformatf("%s is %0h with the gates open and %0h as built", port, open_value, built_value));
    endtask

    always @(posedge clk or negedge clk) begin
        if (armed) begin
            compares = compares + 1;
            if (open_rpt_clk !== built_rpt_clk) differ("rpt_clk", 16'(open_rpt_clk), 16'(built_rpt_clk));
            if (open_rpt_valid !== built_rpt_valid) differ("rpt_valid", 16'(open_rpt_valid), 16'(built_rpt_valid));
            if (open_rpt_data !== built_rpt_data) differ("rpt_data", open_rpt_data, built_rpt_data);
            if (open_spi_miso !== built_spi_miso) differ("spi_miso", 16'(open_spi_miso), 16'(built_spi_miso));
            if (open_irq !== built_irq_seen) differ("irq", 16'(open_irq), 16'(built_irq_seen));
        end
    end

    integer     unit_resets = 0;
    integer     closed_resets = 0;

`ifndef NO_UNIT_GATES_PARAM
    // unit resets after the first falling edge of clk, and those that found the unit's gate closed
    reg  [4:0]  gates_closed = 5'd0;
    reg         sampled = 1'b0;

    always @(negedge clk) begin
        gates_closed = ~{built_chip.u_core.cg_trk_en_q, built_chip.u_core.cg_meas_en_q, built_chip.u_core.cg_rot_en_q,
                         built_chip.u_core.cg_det_en_q, built_chip.u_core.cg_rptq_en_q};
        sampled = 1'b1;
    end

    always @(negedge built_chip.u_core.rst_trk_n) begin
        if (sampled) begin
            unit_resets = unit_resets + 1;
            closed_resets = closed_resets + (gates_closed[4] ? 1 : 0);
        end
    end

    always @(negedge built_chip.u_core.rst_corr_n) begin
        if (sampled) begin
            unit_resets = unit_resets + 1;
            closed_resets = closed_resets + ((gates_closed[3:1] != 3'd0) ? 1 : 0);
        end
    end

    always @(negedge built_chip.u_core.rst_rpt_n) begin
        if (sampled) begin
            unit_resets = unit_resets + 1;
            closed_resets = closed_resets + (gates_closed[0] ? 1 : 0);
        end
    end

    // the held-open copy passes every edge of clk_core to each unit
    longint     core_edges = 0;
    longint     unit_edges [0:4] = '{0, 0, 0, 0, 0};

    always @(posedge open_chip.u_core.clk_core) core_edges = core_edges + 1;
    always @(posedge open_chip.u_core.clk_trk) unit_edges[0] = unit_edges[0] + 1;
    always @(posedge open_chip.u_core.clk_meas) unit_edges[1] = unit_edges[1] + 1;
    always @(posedge open_chip.u_core.clk_rot) unit_edges[2] = unit_edges[2] + 1;
    always @(posedge open_chip.u_core.clk_det) unit_edges[3] = unit_edges[3] + 1;
    always @(posedge open_chip.u_core.clk_rptq) unit_edges[4] = unit_edges[4] + 1;

    always @(negedge clk) begin
        for (integer k = 0; k < 5; k = k + 1) begin
            if (unit_edges[k] != core_edges) begin
                fail($sformatf("unit clock %0d of the held-open copy has %0d edges against %0d of clk_core",
                               k, unit_edges[k], core_edges));
            end
        end
    end
`endif

    final begin
        if (!differed && compares > 0) begin
            $display("LOCKSTEP PASS %s: %0d cycles, %0d comparisons, %0d unit resets of which %0d found the gate closed, %0d of %0d variables started apart",
                     name, clocks, compares, unit_resets, closed_resets, started_apart, variables);
        end
    end

endmodule
