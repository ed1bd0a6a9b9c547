--- a/rtl/spi_regs.v
+++ b/rtl/spi_regs.v
@@ -58,7 +58,7 @@
     localparam [15:0] ID_VALUE = 16'h4D54;
     localparam integer LANES_COUNT = LANES;
     localparam [7:0]  LANES_VALUE = LANES_COUNT[7:0];
-    localparam [15:0] VERSION_VALUE = {8'h02, LANES_VALUE};
+    localparam [15:0] VERSION_VALUE = {8'h03, LANES_VALUE};
     localparam integer GROUPS_COUNT = (64 + LANES - 1) / LANES;
     localparam [3:0]  GROUPS_RESET = GROUPS_COUNT[3:0];
 
@@ -167,6 +167,7 @@
     reg  [15:0] read_value;
     reg  [7:0]  events_clear;
     reg         access_error;
+    reg         writable;
 
 
     // spi clock domain
@@ -251,7 +252,20 @@
         endcase
     end
 
-    // template refusals
+    // registers that a write reaches; a write elsewhere changes nothing and is flagged
+    always @(*) begin
+        case (cmd_addr)
+            A_CTRL, A_EVENTS: writable = 1'b1;
+            A_IRQ_MASK, A_DOPPLER_STEP, A_WINDOW_LEN, A_BLANKING, A_THRESH, A_NOISE_MIN, A_HOLD: writable = 1'b1;
+            A_XFRAC, A_TURN, A_GROUPS: writable = 1'b1;
+            A_CODE_EN0, A_CODE_EN1, A_CODE_EN2, A_CODE_EN3: writable = 1'b1;
+            7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F: writable = 1'b1;
+            A_TMPL_ADDR, A_TMPL_D0, A_TMPL_D1, A_TMPL_D2, A_TMPL_D3, A_TRK_ADDR: writable = 1'b1;
+            default: writable = 1'b0;
+        endcase
+    end
+
+    // template refusals and writes that land nowhere
     always @(*) begin
         access_error = 1'b0;
         if (state_q == S_TMPL && spi_tmpl_refused)
@@ -260,6 +274,8 @@
             access_error = 1'b1;
         if (do_write && cmd_addr == A_TMPL_D3 && tmpl_blocked)
             access_error = 1'b1;
+        if (do_write && !writable)
+            access_error = 1'b1;
     end
 
     always @(*) begin
