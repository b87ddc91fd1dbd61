diff --git a/rtl/io_tx.v b/rtl/io_tx.v
index eca962e..6b3d50c 100644
--- a/rtl/io_tx.v
+++ b/rtl/io_tx.v
@@ -4,6 +4,7 @@ module io_tx (
     input  wire         clk,
     input  wire         rst_n,
     input  wire         buf_rst_n,
+    input  wire         count_rst_n,
     input  wire         hs_open,
 
     // outbound buffer read side
@@ -18,7 +19,8 @@ module io_tx (
     output wire [127:0] io_out_hdr,
     output wire [511:0] io_out_data,
 
-    output wire [15:0]  lines_out_gray
+    output wire [15:0]  lines_out_gray,
+    output wire [15:0]  poisoned_gray
 );
 
     wire         running;
@@ -32,6 +34,10 @@ module io_tx (
     reg  [511:0] out_data;
     reg  [15:0]  count;
     reg  [15:0]  count_gray;
+    wire [15:0]  poisoned_next;
+    reg          poisoned_sent;
+    reg  [15:0]  poisoned_count;
+    reg  [15:0]  poisoned_count_gray;
 
     assign running = rst_n & buf_rst_n;
 
@@ -79,4 +85,30 @@ module io_tx (
 
     assign lines_out_gray = count_gray;
 
+    // Count the beats sent with ep set. The beat is registered first, so that
+    // io_out_ready reaches one new gate. The count is cleared only when all
+    // three resets are asserted, so that two resets that overlap inside the
+    // block clear nothing that the register file still counts from.
+    always @(posedge clk) begin
+        if (!count_rst_n) begin
+            poisoned_sent <= 1'b0;
+        end else begin
+            poisoned_sent <= sent & out_hdr[0];
+        end
+    end
+
+    assign poisoned_next = poisoned_count + {15'd0, poisoned_sent};
+
+    always @(posedge clk) begin
+        if (!count_rst_n) begin
+            poisoned_count      <= 16'd0;
+            poisoned_count_gray <= 16'd0;
+        end else begin
+            poisoned_count      <= poisoned_next;
+            poisoned_count_gray <= poisoned_next ^ (poisoned_next >> 1);
+        end
+    end
+
+    assign poisoned_gray = poisoned_count_gray;
+
 endmodule
diff --git a/rtl/ioc.v b/rtl/ioc.v
index 54f68c6..2307e25 100644
--- a/rtl/ioc.v
+++ b/rtl/ioc.v
@@ -110,6 +110,7 @@ module ioc #(
     wire         reg_rst_n;
     wire         buf_rst_n;
     wire         count_rst_n;
+    wire         io_count_rst_n;
 
     // low only while all three resets are low, as at power-on
     assign por_n = rst_mesh_n | rst_io_n | rst_reg_n;
@@ -185,6 +186,13 @@ module ioc #(
         .rst_out_n (count_rst_n)
     );
 
+    // power-on reset of the io event counter of poisoned beats
+    reset_sync u_io_count_rst (
+        .clk       (io_clk),
+        .rst_in_n  (por_n),
+        .rst_out_n (io_count_rst_n)
+    );
+
     // scan chains are stitched in the layout
     assign scan_out = 16'd0;
 
@@ -209,6 +217,7 @@ module ioc #(
     wire [511:0] xout_rd_data;
     wire         xout_rd_take;
     wire [15:0]  lines_out_gray;
+    wire [15:0]  poisoned_gray;
 
     // Bit 126 of the buffered header tells the issue side that every byte
     // enable is set, because the enables are read only at commit.
@@ -241,6 +250,7 @@ module ioc #(
         .clk            (io_clk),
         .rst_n          (io_rst_n),
         .buf_rst_n      (buf_rst_n),
+        .count_rst_n    (io_count_rst_n),
         .hs_open        (hs_open),
         .rd_valid       (xout_rd_valid),
         .rd_hdr         (xout_rd_hdr),
@@ -250,7 +260,8 @@ module ioc #(
         .io_out_ready   (io_out_ready),
         .io_out_hdr     (io_out_hdr),
         .io_out_data    (io_out_data),
-        .lines_out_gray (lines_out_gray)
+        .lines_out_gray (lines_out_gray),
+        .poisoned_gray  (poisoned_gray)
     );
 
     // ---------------------------------------------------------------------
@@ -779,6 +790,7 @@ module ioc #(
         .lines_in_gray         (lines_in_gray),
         .snoops_gray           (snoops_gray),
         .lines_out_gray        (lines_out_gray),
+        .poisoned_gray         (poisoned_gray),
         .bad_request_toggle    (bad_request_toggle),
         .switch_traffic_toggle (switch_traffic_toggle),
         .mesh_in_reset         (~mesh_rst_n),
diff --git a/rtl/regs.v b/rtl/regs.v
index 89ce279..1bac77c 100644
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -28,6 +28,7 @@ module regs (
     input  wire [15:0] lines_in_gray,
     input  wire [15:0] snoops_gray,
     input  wire [15:0] lines_out_gray,
+    input  wire [15:0] poisoned_gray,
     input  wire        bad_request_toggle,
     input  wire        switch_traffic_toggle,
     input  wire        mesh_in_reset,
@@ -43,6 +44,7 @@ module regs (
     localparam [2:0] ADDR_LINES_OUT = 3'd5;
     localparam [2:0] ADDR_SNOOPS    = 3'd6;
     localparam [2:0] ADDR_PARAM     = 3'd7;
+    localparam [5:0] WORD_POISONED  = 6'h08;
 
     genvar k;
 
@@ -58,21 +60,25 @@ module regs (
     wire [15:0] lines_in_sync;
     wire [15:0] snoops_sync;
     wire [15:0] lines_out_sync;
+    wire [15:0] poisoned_sync;
     wire        access;
     wire        mapped;
+    wire        poisoned_hit;
     wire [2:0]  index;
     wire        write_ctrl;
     wire        write_mode;
     wire        write_error;
     wire        mode_taken;
     wire        quiesced_now;
-    wire [4:0]  error_set;
+    wire [5:0]  error_set;
     wire [15:0] lines_in_step;
     wire [15:0] snoops_step;
     wire [15:0] lines_out_step;
+    wire [15:0] poisoned_step;
     wire [15:0] lines_in_delta;
     wire [15:0] snoops_delta;
     wire [15:0] lines_out_delta;
+    wire [15:0] poisoned_delta;
     reg  [31:0] read_value;
     reg         ack;
     reg  [31:0] rdata;
@@ -81,7 +87,7 @@ module regs (
     reg         quiesced;
     reg         quiesced_late;
     reg         mode_bit;
-    reg  [4:0]  error;
+    reg  [5:0]  error;
     reg         bad_request_seen;
     reg         switch_traffic_seen;
     reg         mesh_reset_seen;
@@ -89,15 +95,19 @@ module regs (
     reg  [15:0] lines_in_convert;
     reg  [15:0] snoops_convert;
     reg  [15:0] lines_out_convert;
+    reg  [15:0] poisoned_convert;
     reg  [15:0] lines_in_now;
     reg  [15:0] snoops_now;
     reg  [15:0] lines_out_now;
+    reg  [15:0] poisoned_now;
     reg  [15:0] lines_in_last;
     reg  [15:0] snoops_last;
     reg  [15:0] lines_out_last;
+    reg  [15:0] poisoned_last;
     reg  [31:0] lines_in_count;
     reg  [31:0] snoops_count;
     reg  [31:0] lines_out_count;
+    reg  [31:0] poisoned_count;
     integer     i;
 
     // The mode select is reset at power-on only, so that no reset of a single
@@ -188,6 +198,13 @@ module regs (
                 .d     (lines_out_gray[k]),
                 .q     (lines_out_sync[k])
             );
+
+            sync_bit u_sync_poisoned (
+                .clk   (clk),
+                .rst_n (1'b1),
+                .d     (poisoned_gray[k]),
+                .q     (poisoned_sync[k])
+            );
         end
     endgenerate
 
@@ -195,6 +212,7 @@ module regs (
     assign access      = reg_req & ~ack;
     assign mapped      = (reg_addr[7:5] == 3'd0);
     assign index       = reg_addr[4:2];
+    assign poisoned_hit = (reg_addr[7:2] == WORD_POISONED);
     assign write_ctrl  = access & reg_wr & mapped & (index == ADDR_CTRL);
     assign write_mode  = access & reg_wr & mapped & (index == ADDR_MODE);
     assign write_error = access & reg_wr & mapped & (index == ADDR_ERROR);
@@ -289,12 +307,13 @@ module regs (
     assign error_set[2] = bad_request_sync ^ bad_request_seen;
     assign error_set[3] = mesh_reset_sync & ~mesh_reset_seen & ~quiesced_late;
     assign error_set[4] = io_reset_sync & ~io_reset_seen & ~quiesced_late;
+    assign error_set[5] = (poisoned_delta != 16'd0);
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            error <= 5'd0;
+            error <= 6'd0;
         end else if (write_error) begin
-            error <= (error & ~reg_wdata[4:0]) | error_set;
+            error <= (error & ~reg_wdata[5:0]) | error_set;
         end else begin
             error <= error | error_set;
         end
@@ -305,10 +324,12 @@ module regs (
         lines_in_convert[15]  = lines_in_sync[15];
         snoops_convert[15]    = snoops_sync[15];
         lines_out_convert[15] = lines_out_sync[15];
+        poisoned_convert[15]  = poisoned_sync[15];
         for (i = 14; i >= 0; i = i - 1) begin
             lines_in_convert[i]  = lines_in_convert[i+1] ^ lines_in_sync[i];
             snoops_convert[i]    = snoops_convert[i+1] ^ snoops_sync[i];
             lines_out_convert[i] = lines_out_convert[i+1] ^ lines_out_sync[i];
+            poisoned_convert[i]  = poisoned_convert[i+1] ^ poisoned_sync[i];
         end
     end
 
@@ -316,6 +337,7 @@ module regs (
         lines_in_now  <= lines_in_convert;
         snoops_now    <= snoops_convert;
         lines_out_now <= lines_out_convert;
+        poisoned_now  <= poisoned_convert;
     end
 
     // Accumulate the change since the last cycle. No source counts 64 events
@@ -324,15 +346,18 @@ module regs (
     assign lines_in_step  = lines_in_now - lines_in_last;
     assign snoops_step    = snoops_now - snoops_last;
     assign lines_out_step = lines_out_now - lines_out_last;
+    assign poisoned_step  = poisoned_now - poisoned_last;
 
     assign lines_in_delta  = (lines_in_step[15:6] == 10'd0) ? lines_in_step : 16'd0;
     assign snoops_delta    = (snoops_step[15:6] == 10'd0) ? snoops_step : 16'd0;
     assign lines_out_delta = (lines_out_step[15:6] == 10'd0) ? lines_out_step : 16'd0;
+    assign poisoned_delta  = (poisoned_step[15:6] == 10'd0) ? poisoned_step : 16'd0;
 
     always @(posedge clk) begin
         lines_in_last  <= lines_in_now;
         snoops_last    <= snoops_now;
         lines_out_last <= lines_out_now;
+        poisoned_last  <= poisoned_now;
     end
 
     always @(posedge clk) begin
@@ -340,10 +365,12 @@ module regs (
             lines_in_count  <= 32'd0;
             snoops_count    <= 32'd0;
             lines_out_count <= 32'd0;
+            poisoned_count  <= 32'd0;
         end else begin
             lines_in_count  <= lines_in_count + {16'd0, lines_in_delta};
             snoops_count    <= snoops_count + {16'd0, snoops_delta};
             lines_out_count <= lines_out_count + {16'd0, lines_out_delta};
+            poisoned_count  <= poisoned_count + {16'd0, poisoned_delta};
         end
     end
 
@@ -355,13 +382,16 @@ module regs (
                 ADDR_CTRL:      read_value = {31'd0, quiesce_bit};
                 ADDR_MODE:      read_value = {31'd0, mode_bit};
                 ADDR_STATUS:    read_value = {29'd0, io_on_b_sync, mesh_on_b_sync, quiesced};
-                ADDR_ERROR:     read_value = {27'd0, error};
+                ADDR_ERROR:     read_value = {26'd0, error};
                 ADDR_LINES_IN:  read_value = lines_in_count;
                 ADDR_LINES_OUT: read_value = lines_out_count;
                 ADDR_SNOOPS:    read_value = snoops_count;
                 ADDR_PARAM:     read_value = {25'd0, param_depth};
             endcase
         end
+        if (poisoned_hit) begin
+            read_value = poisoned_count;
+        end
     end
 
 endmodule
