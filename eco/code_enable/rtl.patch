diff --git a/rtl/detector.v b/rtl/detector.v
index 73f8b7a..04c6f11 100644
--- a/rtl/detector.v
+++ b/rtl/detector.v
@@ -18,6 +18,7 @@ module detector #(
     input  wire [3:0]   cfg_hold,
     input  wire [7:0]   cfg_xfrac,
     input  wire [3:0]   cfg_groups,
+    input  wire [63:0]  cfg_code_en,
     output wire         peak_men,
     output wire         peak_wen,
     output wire         peak_ren,
@@ -87,6 +88,7 @@ module detector #(
     reg  [63:0] entry_word [0:LANES-1];
     reg  [5:0]  entry_code [0:LANES-1];
     reg         entry_declare [0:LANES-1];
+    reg         entry_enable [0:LANES-1];
     reg         entry_xflag [0:LANES-1];
     reg         entries_free;
 
@@ -171,6 +173,7 @@ module detector #(
     wire [63:0]  sum_entry;
     wire         sum_declare;
     wire         sum_xflag;
+    wire         sum_enable;
     wire [22:0]  noise_diff;
     wire [45:0]  noise_wide;
     wire [22:0]  noise_next;
@@ -210,6 +213,7 @@ module detector #(
     wire        start_clear;
     wire        sweep_declare;
     wire        sweep_stamp;
+    wire        sweep_enable;
     wire        meas_push;
     wire        query_start;
     wire        query_done;
@@ -385,6 +389,7 @@ module detector #(
     assign sum_entry = entry_word[sum_lane];
     assign sum_declare = entry_declare[sum_lane];
     assign sum_xflag = entry_xflag[sum_lane];
+    assign sum_enable = entry_enable[sum_lane];
     assign noise_diff = {1'b0, sum_value} - {1'b0, sum_entry[21:0]};
     assign noise_wide = {{23{noise_diff[22]}}, noise_diff} >> cfg_nshift;
     assign noise_next = {1'b0, sum_entry[21:0]} + noise_wide[22:0];
@@ -402,7 +407,7 @@ module detector #(
         if (!rst_n)
             det_valid <= 1'b0;
         else
-            det_valid <= pipe_declare || sweep_declare;
+            det_valid <= (pipe_declare && sum_enable) || (sweep_declare && sweep_enable);
     end
 
     always @(posedge clk) begin
@@ -530,6 +535,7 @@ module detector #(
     assign fetch_finish = (fetch_item_done && fetch_item_last) || fetch_skip;
     assign sweep_declare = fetch_mode == MODE_SWEEP && fetch_state == FETCH_FLAG && query_done;
     assign sweep_stamp = fetch_mode == MODE_SWEEP && fetch_grant;
+    assign sweep_enable = entry_enable[fetch_lane];
     assign meas_push = fetch_mode != MODE_CLEAR && fetch_state == FETCH_FLAG && query_done;
 
     always @(*) begin
@@ -607,8 +613,12 @@ module detector #(
             else if (update_entry && sum_lane == e[LANE_BITS-1:0])
                 entry_word[e] <= updated_word;
 
-            if (fetch_grant && fetch_lane == e[LANE_BITS-1:0])
+            // the code's enable is read with its word 0 and kept in the entry, because the
+            // next pass starts before this one declares
+            if (fetch_grant && fetch_lane == e[LANE_BITS-1:0]) begin
                 entry_code[e] <= fetch_code[5:0];
+                entry_enable[e] <= cfg_code_en[fetch_code[5:0]];
+            end
 
             if (fetch_eval && fetch_lane == e[LANE_BITS-1:0])
                 entry_declare[e] <= fetch_declare;
diff --git a/rtl/meas_assoc.v b/rtl/meas_assoc.v
index c34fee6..c62e32d 100644
--- a/rtl/meas_assoc.v
+++ b/rtl/meas_assoc.v
@@ -15,6 +15,7 @@ module meas_assoc (
     input  wire [13:0]  cfg_turn,
     input  wire [7:0]   cfg_sfrac,
     input  wire [7:0]   cfg_xfrac,
+    input  wire [63:0]  cfg_code_en,
 
     output reg          cand_men,
     output reg          cand_wen,
@@ -477,6 +478,7 @@ module meas_assoc (
     wire        inside_now;
     wire        acceptable;
     reg  [13:0] chosen_lag;
+    reg         target_enable;
     reg         load_mult;
     reg  [20:0] mcand;
     reg  [20:0] mplier;
@@ -641,6 +643,7 @@ module meas_assoc (
             reject_side <= 4'd0;
             gate_out <= 4'd0;
             chosen_lag <= 14'd0;
+            target_enable <= 1'b0;
             assoc_found <= 1'b0;
             assoc_x <= 24'd0;
             assoc_y <= 24'd0;
@@ -652,6 +655,7 @@ module meas_assoc (
             if (start_assoc) begin
                 cand_slot <= 2'd0;
                 cand_count <= 7'd0;
+                target_enable <= cfg_code_en[assoc_target];
                 assoc_found <= 1'b0;
                 assoc_x <= 24'd0;
                 assoc_y <= 24'd0;
@@ -681,7 +685,7 @@ module meas_assoc (
                 end else begin
                     cand_count <= cand_count + 7'd1;
                 end
-                if (cand_count == 7'd96 && acceptable && (!assoc_found || head[57:44] < chosen_lag)) begin
+                if (cand_count == 7'd96 && acceptable && target_enable && (!assoc_found || head[57:44] < chosen_lag)) begin
                     assoc_found <= 1'b1;
                     chosen_lag <= head[57:44];
                     assoc_x <= pos_x;
diff --git a/rtl/merano_core.v b/rtl/merano_core.v
index e02562b..8e7f10a 100644
--- a/rtl/merano_core.v
+++ b/rtl/merano_core.v
@@ -53,6 +53,7 @@ module merano_core #(
     wire [7:0]   cfg_sfrac;
     wire [13:0]  cfg_turn;
     wire [3:0]   cfg_groups;
+    wire [63:0]  cfg_code_en;
     wire [127:0] cfg_trk;
 
     // sample path
@@ -243,6 +244,7 @@ module merano_core #(
         .cfg_sfrac        (cfg_sfrac),
         .cfg_turn         (cfg_turn),
         .cfg_groups       (cfg_groups),
+        .cfg_code_en      (cfg_code_en),
         .cfg_trk          (cfg_trk),
         .blk_rst          (blk_rst),
         .irq              (irq),
@@ -459,6 +461,7 @@ module merano_core #(
         .cfg_hold         (cfg_hold),
         .cfg_xfrac        (cfg_xfrac),
         .cfg_groups       (cfg_groups),
+        .cfg_code_en      (cfg_code_en),
         .peak_men         (peak_men),
         .peak_wen         (peak_wen),
         .peak_ren         (peak_ren),
@@ -507,6 +510,7 @@ module merano_core #(
         .cfg_turn         (cfg_turn),
         .cfg_sfrac        (cfg_sfrac),
         .cfg_xfrac        (cfg_xfrac),
+        .cfg_code_en      (cfg_code_en),
         .cand_men         (cand_men),
         .cand_wen         (cand_wen),
         .cand_ren         (cand_ren),
diff --git a/rtl/spi_regs.v b/rtl/spi_regs.v
index 84bad2f..f7e2524 100644
--- a/rtl/spi_regs.v
+++ b/rtl/spi_regs.v
@@ -21,6 +21,7 @@ module spi_regs #(
     output wire [7:0]   cfg_sfrac,
     output wire [13:0]  cfg_turn,
     output wire [3:0]   cfg_groups,
+    output wire [63:0]  cfg_code_en,
     output wire [127:0] cfg_trk,
     output wire [3:0]   blk_rst,
     output wire         irq,
@@ -56,7 +57,7 @@ module spi_regs #(
     localparam [15:0] ID_VALUE = 16'h4D54;
     localparam integer LANES_COUNT = LANES;
     localparam [7:0]  LANES_VALUE = LANES_COUNT[7:0];
-    localparam [15:0] VERSION_VALUE = {8'h01, LANES_VALUE};
+    localparam [15:0] VERSION_VALUE = {8'h02, LANES_VALUE};
     localparam integer GROUPS_COUNT = (64 + LANES - 1) / LANES;
     localparam [3:0]  GROUPS_RESET = GROUPS_COUNT[3:0];
 
@@ -80,6 +81,10 @@ module spi_regs #(
     localparam [6:0] A_LAG_CYCLES = 7'h11;
     localparam [6:0] A_TRACK_CYCLES_HI = 7'h12;
     localparam [6:0] A_TRACK_CYCLES_LO = 7'h13;
+    localparam [6:0] A_CODE_EN0 = 7'h14;
+    localparam [6:0] A_CODE_EN1 = 7'h15;
+    localparam [6:0] A_CODE_EN2 = 7'h16;
+    localparam [6:0] A_CODE_EN3 = 7'h17;
     localparam [6:0] A_TMPL_ADDR = 7'h20;
     localparam [6:0] A_TMPL_D0 = 7'h21;
     localparam [6:0] A_TMPL_D1 = 7'h22;
@@ -121,6 +126,7 @@ module spi_regs #(
     reg  [13:0] turn_q;
     reg  [3:0]  groups_q;
     reg  [15:0] ts_hi_q;
+    reg  [15:0] code_en_q [0:3];
     reg  [15:0] trk_param_q [0:7];
     reg  [7:0]  tmpl_addr_q;
     reg  [63:0] tmpl_data_q;
@@ -192,6 +198,7 @@ module spi_regs #(
             A_LAG_CYCLES: read_value = lag_cycles;
             A_TRACK_CYCLES_HI: read_value = track_cycles[31:16];
             A_TRACK_CYCLES_LO: read_value = track_cycles[15:0];
+            A_CODE_EN0, A_CODE_EN1, A_CODE_EN2, A_CODE_EN3: read_value = code_en_q[cmd_addr[1:0]];
             7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F: read_value = trk_param_q[cmd_addr[2:0]];
             A_TMPL_ADDR: read_value = {8'd0, tmpl_addr_q};
             A_TMPL_D1: read_value = tmpl_data_q[31:16];
@@ -310,6 +317,10 @@ module spi_regs #(
             turn_q <= 14'h0000;
             groups_q <= GROUPS_RESET;
             ts_hi_q <= 16'h0000;
+            code_en_q[0] <= 16'hFFFF;
+            code_en_q[1] <= 16'hFFFF;
+            code_en_q[2] <= 16'hFFFF;
+            code_en_q[3] <= 16'hFFFF;
             tmpl_addr_q <= 8'h00;
             tmpl_data_q <= 64'd0;
             trk_addr_q <= 10'd0;
@@ -336,6 +347,7 @@ module spi_regs #(
                     A_XFRAC: xfrac_q <= cmd_wdata;
                     A_TURN: turn_q <= cmd_wdata[13:0];
                     A_GROUPS: groups_q <= cmd_wdata[3:0];
+                    A_CODE_EN0, A_CODE_EN1, A_CODE_EN2, A_CODE_EN3: code_en_q[cmd_addr[1:0]] <= cmd_wdata;
                     7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F: trk_param_q[cmd_addr[2:0]] <= cmd_wdata;
                     A_TMPL_ADDR: tmpl_addr_q <= cmd_wdata[7:0];
                     A_TMPL_D0: tmpl_data_q[15:0] <= cmd_wdata;
@@ -393,6 +405,7 @@ module spi_regs #(
     assign cfg_sfrac = xfrac_q[15:8];
     assign cfg_turn = turn_q;
     assign cfg_groups = groups_q;
+    assign cfg_code_en = {code_en_q[3], code_en_q[2], code_en_q[1], code_en_q[0]};
     assign cfg_trk = {trk_param_q[7], trk_param_q[6], trk_param_q[5], trk_param_q[4], trk_param_q[3], trk_param_q[2], trk_param_q[1], trk_param_q[0]};
 
     // the converter port stays in reset until the clear sequences after rst_n have ended
