--- a/rtl/bfr.sv
+++ b/rtl/bfr.sv
@@ -96,6 +96,7 @@
   logic [15:0]   cfg_codebook;
   logic [7:0]    cfg_bw;
   logic [511:0]  cfg_segmask;
+  logic          cfg_drop_busy;
 
   logic [7:0]    err_event;
   logic [7:0]    done_event;
@@ -145,6 +146,7 @@
     .cfg_codebook (cfg_codebook),
     .cfg_bw       (cfg_bw),
     .cfg_segmask  (cfg_segmask),
+    .cfg_drop_busy(cfg_drop_busy),
     .err_event    (err_event),
     .done_event   (done_event),
     .map_valid    (map_valid),
@@ -188,6 +190,7 @@
     .cfg_codebook  (cfg_codebook),
     .cfg_bw        (cfg_bw),
     .cfg_segmask   (cfg_segmask),
+    .cfg_drop_busy (cfg_drop_busy),
     .wr_en         (wr_en),
     .wr_user       (wr_user),
     .wr_addr       (wr_addr),
--- a/rtl/bfr_ingress.sv
+++ b/rtl/bfr_ingress.sv
@@ -16,6 +16,7 @@
   input  logic [15:0]  cfg_codebook,
   input  logic [7:0]   cfg_bw,
   input  logic [511:0] cfg_segmask,
+  input  logic         cfg_drop_busy,
 
   output logic         wr_en,
   output logic [2:0]   wr_user,
@@ -108,18 +109,28 @@
   // --------------------------------------------------------------------------
   logic [7:0] buf_filling;
   logic       in_report;
+  logic       dropping;
   logic       head_is_header;
   logic       head_user_empty;
+  logic       drop_header;
+  logic       head_drop;
 
+  // With drop_busy set, a header whose buffer is busy is taken and dropped
+  // with the rest of its packet instead of holding the stream.
   assign head_is_header  = ~in_report;
   assign head_user_empty = ~buf_filling[head_tid] & ~buf_full[head_tid];
-  assign head_take       = head_valid & (in_report | head_user_empty);
+  assign drop_header     = head_is_header & ~head_user_empty & cfg_drop_busy;
+  assign head_drop       = head_is_header ? drop_header : dropping;
+  assign head_take       = head_valid & (in_report | head_user_empty | cfg_drop_busy);
 
   always_ff @(posedge clk) begin
-    if (!rst_n)
+    if (!rst_n) begin
       in_report <= 1'b0;
-    else if (head_take)
+      dropping  <= 1'b0;
+    end else if (head_take) begin
       in_report <= ~head_last;
+      dropping  <= ~head_last & head_drop;
+    end
   end
 
   // --------------------------------------------------------------------------
@@ -135,7 +146,7 @@
     if (!rst_n)
       s1_valid <= 1'b0;
     else
-      s1_valid <= head_take;
+      s1_valid <= head_take & ~head_drop;
   end
 
   always_ff @(posedge clk) begin
@@ -259,13 +270,15 @@
     end else begin
       err_event <= '0;
       for (int user = 0; user < 8; user++) begin
-        if (head_take && head_is_header && head_tid == 3'(user))
+        if (head_take && head_is_header && !drop_header && head_tid == 3'(user))
           buf_filling[user] <= 1'b1;
         if (report_end && wr_user == 3'(user)) begin
           buf_filling[user] <= 1'b0;
           buf_full[user]    <= report_good;
           err_event[user]   <= ~report_good;
         end
+        if (head_take && drop_header && head_tid == 3'(user))
+          err_event[user] <= 1'b1;
         if (buf_release[user])
           buf_full[user] <= 1'b0;
       end
--- a/rtl/bfr_regs.sv
+++ b/rtl/bfr_regs.sv
@@ -21,6 +21,7 @@
   output logic [15:0]  cfg_codebook,
   output logic [7:0]   cfg_bw,
   output logic [511:0] cfg_segmask,
+  output logic         cfg_drop_busy,
 
   // Events and map state
   input  logic [7:0]   err_event,
@@ -32,10 +33,12 @@
   output logic         irq
 );
 
-  localparam logic [15:0] ID_CODE = 16'hBF01;
+  localparam logic [15:0] ID_CODE  = 16'hBF01;
+  localparam logic [3:0]  REVISION = 4'd1;
 
   // Register offsets
   localparam logic [11:0] ADDR_ID        = 12'h000;
+  localparam logic [11:0] ADDR_CTRL      = 12'h004;
   localparam logic [11:0] ADDR_ERR       = 12'h008;
   localparam logic [11:0] ADDR_DONE      = 12'h00C;
   localparam logic [11:0] ADDR_IRQ       = 12'h010;
@@ -51,6 +54,7 @@
   logic [7:0]  err_status;
   logic [7:0]  done_status;
   logic [15:0] irq_enable;
+  logic        drop_busy;
   logic [3:0]  stage_cfg    [8];
   logic [31:0] stage_seg_lo [8];
   logic [31:0] stage_seg_hi [8];
@@ -100,7 +104,8 @@
       endcase
     end else begin
       case (reg_addr)
-        ADDR_ID:        read_value = {ID_CODE, 12'd0, 4'(LANES)};
+        ADDR_ID:        read_value = {ID_CODE, 8'd0, REVISION, 4'(LANES)};
+        ADDR_CTRL:      read_value = {31'd0, drop_busy};
         ADDR_ERR:       read_value = {24'd0, err_status};
         ADDR_DONE:      read_value = {24'd0, done_status};
         ADDR_IRQ:       read_value = {16'd0, irq_enable};
@@ -134,6 +139,7 @@
       err_status  <= '0;
       done_status <= '0;
       irq_enable  <= '0;
+      drop_busy   <= 1'b0;
     end else begin
       if (write && reg_addr == ADDR_ERR) begin
         err_status <= (err_status & ~reg_wdata[7:0]) | err_event;
@@ -150,6 +156,10 @@
       if (write && reg_addr == ADDR_IRQ) begin
         irq_enable <= reg_wdata[15:0];
       end
+
+      if (write && reg_addr == ADDR_CTRL) begin
+        drop_busy <= reg_wdata[0];
+      end
     end
   end
 
@@ -182,6 +192,8 @@
     end
   end
 
+  assign cfg_drop_busy = drop_busy;
+
   // Committed configuration outputs
   always_comb begin
     for (int u = 0; u < 8; u++) begin
