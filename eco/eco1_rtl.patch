diff -ruN a/rtl/rxfe_top.v b/rtl/rxfe_top.v
--- a/rtl/rxfe_top.v
+++ b/rtl/rxfe_top.v
@@ -525,6 +525,8 @@
     wire        seq_rsp_last;
 
     wire        auto_update;
+    wire [7:0]  lane_manual;
+    wire        control_written;
     wire [31:0] flat_floor;
     wire [31:0] eig_floor;
     wire [9:0]  target;
@@ -612,6 +614,8 @@
         .seq_rsp_data      (seq_rsp_data),
         .seq_rsp_last      (seq_rsp_last),
         .auto_update       (auto_update),
+        .lane_manual       (lane_manual),
+        .control_written   (control_written),
         .flat_floor        (flat_floor),
         .reg_addr          (reg_addr),
         .reg_rdata         (reg_rdata),
@@ -647,6 +651,8 @@
         .seq_rsp_data      (seq_rsp_data),
         .seq_rsp_last      (seq_rsp_last),
         .auto_update       (auto_update),
+        .lane_manual       (lane_manual),
+        .control_written   (control_written),
         .flat_floor        (flat_floor),
         .eig_floor         (eig_floor),
         .target            (target),
diff -ruN a/rtl/top_mgmt.v b/rtl/top_mgmt.v
--- a/rtl/top_mgmt.v
+++ b/rtl/top_mgmt.v
@@ -29,6 +29,8 @@
     output wire [31:0]     seq_rsp_data,
     output wire            seq_rsp_last,
     output reg             auto_update,
+    output reg  [7:0]      lane_manual,
+    output reg             control_written,
     output reg  [31:0]     flat_floor,
     output reg  [31:0]     eig_floor,
     output reg  [9:0]      target,
@@ -388,8 +390,9 @@
                       | ((header_address == ADDR_BLOCK_INFO) & (header_count == 4'd0));
     wire top_writable = (header_end <= 9'h004);
 
-    // A write refused for AUTO must be valid otherwise, so that a write that
-    // also misses a lane register still gets the lane's error status.
+    // A write refused for an automatic lane must be valid otherwise, so that
+    // a write that also misses a lane register still gets the lane's error
+    // status.
     wire shadow_range = (header_end <= LANE_FIR_I_END)
                       | ((header_address >= 8'h08) & (header_end <= LANE_FIR_Q_END))
                       | ((header_address >= 8'h10) & (header_end <= 9'h013));
@@ -399,7 +402,7 @@
                        | (to_top & op_commit)
                        | (to_top & op_read & !top_readable)
                        | (to_top & op_write & !top_writable);
-    wire request_refused = !request_error & to_lane & auto_update
+    wire request_refused = !request_error & to_lane & auto_update & !lane_manual[host_lane]
                          & (op_commit | (op_write & shadow_range));
     wire request_local   = request_error | request_refused | to_top;
     wire request_read    = !request_error & !request_refused & op_read;
@@ -534,16 +537,14 @@
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            auto_update <= 1'b1;
-            flat_floor  <= 32'd1;
-            eig_floor   <= 32'd1;
-            target      <= 10'd128;
+            flat_floor <= 32'd1;
+            eig_floor  <= 32'd1;
+            target     <= 10'd128;
         end else if (top_write) begin
             case (local_address)
-                ADDR_CONTROL:    auto_update <= in_head[0];
-                ADDR_FLAT_FLOOR: flat_floor  <= in_head;
-                ADDR_EIG_FLOOR:  eig_floor   <= in_head;
-                ADDR_TARGET:     target      <= in_head[9:0];
+                ADDR_FLAT_FLOOR: flat_floor <= in_head;
+                ADDR_EIG_FLOOR:  eig_floor  <= in_head;
+                ADDR_TARGET:     target     <= in_head[9:0];
                 default:         ;
             endcase
         end
@@ -561,13 +562,34 @@
             status_clear_mask <= in_head[15:0];
     end
 
+    // AUTO and LANE_MANUAL load together one edge after the CONTROL write,
+    // from the copy of the word in status_clear_mask. Loading from in_head
+    // would add endpoints to the worst setup path, which starts at
+    // in_read_slot. The next request is still decoded after the load.
+    always @(posedge clk) begin
+        if (!rst_n)
+            control_written <= 1'b0;
+        else
+            control_written <= top_write & (local_address == ADDR_CONTROL);
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            auto_update <= 1'b1;
+            lane_manual <= 8'd0;
+        end else if (control_written) begin
+            auto_update <= status_clear_mask[0];
+            lane_manual <= status_clear_mask[15:8];
+        end
+    end
+
     assign reg_addr = local_address;
 
     reg [31:0] top_rdata;
 
     always @(*) begin
         case (local_address)
-            ADDR_CONTROL:    top_rdata = {31'd0, auto_update};
+            ADDR_CONTROL:    top_rdata = {16'd0, lane_manual, 7'd0, auto_update};
             ADDR_FLAT_FLOOR: top_rdata = flat_floor;
             ADDR_EIG_FLOOR:  top_rdata = eig_floor;
             ADDR_TARGET:     top_rdata = {22'd0, target};
diff -ruN a/rtl/top_seq.v b/rtl/top_seq.v
--- a/rtl/top_seq.v
+++ b/rtl/top_seq.v
@@ -49,6 +49,8 @@
     input  wire [31:0]     seq_rsp_data,
     input  wire            seq_rsp_last,
     input  wire            auto_update,
+    input  wire [7:0]      lane_manual,
+    input  wire            control_written,
     /* verilator lint_off UNUSEDSIGNAL */
     input  wire [31:0]     flat_floor,
     /* verilator lint_on UNUSEDSIGNAL */
@@ -141,11 +143,27 @@
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            lane      <= 3'd0;
-            auto_lane <= 1'b0;
+            lane <= 3'd0;
         end else if (start_lane) begin
-            lane      <= next_lane;
-            auto_lane <= auto_update;
+            lane <= next_lane;
+        end
+    end
+
+    // auto_lane follows the current lane's automatic value. It takes a
+    // CONTROL write on the edge where top_mgmt loads it, from the same copy
+    // of the word, so start_burst decides with the value that the host
+    // decode sees in that cycle. After a lane change it is one edge late,
+    // which results_ready never sees.
+    wire [7:0] manual_written = status_clear_mask[15:8];
+
+    wire auto_lane_next = control_written ? (status_clear_mask[0] & !manual_written[lane])
+                                          : (auto_update & !lane_manual[lane]);
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            auto_lane <= 1'b0;
+        end else begin
+            auto_lane <= auto_lane_next;
         end
     end
 
