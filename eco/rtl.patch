diff -ruN a/rtl/batch_ctrl.sv b/rtl/batch_ctrl.sv
--- a/rtl/batch_ctrl.sv
+++ b/rtl/batch_ctrl.sv
@@ -7,7 +7,7 @@
   input  logic        push_req,
   output logic        push_ack,
   input  logic        ctrl_req,
-  input  logic [2:0]  ctrl_cmd,
+  input  logic [3:0]  ctrl_cmd,
   output logic        ctrl_ack,
   input  logic [63:0] cfg_mask,
   input  logic [11:0] cfg_idle,
@@ -18,6 +18,7 @@
   input  logic [4:0]  cfg_features,
   input  logic [15:0] cfg_scale,
   output logic [15:0] status_mc,
+  output logic        snapshot,
 
   // queue
   output logic        push_write,
@@ -122,6 +123,7 @@
   assign arm_read_cmd = ctrl_new & ctrl_cmd[0] & ~ctrl_cmd[1];
   assign arm_write_cmd = ctrl_new & ctrl_cmd[1] & ~ctrl_cmd[0];
   assign clear_cmd = ctrl_new & ctrl_cmd[2];
+  assign snapshot = ctrl_new & ctrl_cmd[3];
   assign read_ok = ~armed & (pushed != 7'd0);
   // A write-back batch holds exactly one operation and needs the array for its gradient.
   assign write_ok = ~armed & ~running & (pushed == 7'd1) & desc_ready & resf_ready;
diff -ruN a/rtl/hoki_nda.sv b/rtl/hoki_nda.sv
--- a/rtl/hoki_nda.sv
+++ b/rtl/hoki_nda.sv
@@ -121,7 +121,7 @@
   logic [27:0] push_data;
   logic        push_ack;
   logic        ctrl_req;
-  logic [2:0]  ctrl_cmd;
+  logic [3:0]  ctrl_cmd;
   logic        ctrl_ack;
   logic [63:0] cfg_mask;
   logic [11:0] cfg_idle;
@@ -132,6 +132,7 @@
   logic [4:0]  cfg_features;
   logic [15:0] cfg_scale;
   logic [15:0] status_mc;
+  logic [3:0][19:0] traffic_held;
   logic        array_busy;
   logic        grad_valid;
 
@@ -159,6 +160,7 @@
     .cfg_features (cfg_features),
     .cfg_scale    (cfg_scale),
     .status_mc    (status_mc),
+    .traffic_held (traffic_held),
     .array_busy   (array_busy),
     .grad_valid   (grad_valid)
   );
@@ -284,6 +286,7 @@
     .cfg_features   (cfg_features),
     .cfg_scale      (cfg_scale),
     .status_mc      (status_mc),
+    .traffic_held   (traffic_held),
     .rdf_wr_en      (rdf_wr_en),
     .rdf_wr_data    (rdf_wr_data),
     .rdf_full       (rdf_full),
diff -ruN a/rtl/mc_core.sv b/rtl/mc_core.sv
--- a/rtl/mc_core.sv
+++ b/rtl/mc_core.sv
@@ -35,7 +35,7 @@
   input  logic [27:0]  push_data,
   output logic         push_ack,
   input  logic         ctrl_req,
-  input  logic [2:0]   ctrl_cmd,
+  input  logic [3:0]   ctrl_cmd,
   output logic         ctrl_ack,
   input  logic [63:0]  cfg_mask,
   input  logic [11:0]  cfg_idle,
@@ -46,6 +46,7 @@
   input  logic [4:0]   cfg_features,
   input  logic [15:0]  cfg_scale,
   output logic [15:0]  status_mc,
+  output logic [3:0][19:0] traffic_held,
 
   // CROSSINGS
   output logic         rdf_wr_en,
@@ -280,6 +281,7 @@
   logic        rd_overflow;
   logic        res_underflow;
   logic        rd_missing;
+  logic        snapshot;
 
   batch_ctrl u_batch (
     .clk            (clk),
@@ -298,6 +300,7 @@
     .cfg_features   (cfg_features),
     .cfg_scale      (cfg_scale),
     .status_mc      (status_mc),
+    .snapshot       (snapshot),
     .push_write     (push_write),
     .push_done      (push_done),
     .queue_full     (queue_full),
@@ -494,4 +497,15 @@
     .res_underflow  (res_underflow)
   );
 
+  // TRAFFIC COUNTERS
+  traffic_count u_traffic (
+    .clk        (clk),
+    .rst        (rst),
+    .issue_rd   (out_rd),
+    .issue_wr   (out_wr),
+    .issue_rank (out_rank),
+    .snapshot   (snapshot),
+    .held       (traffic_held)
+  );
+
 endmodule
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -14,7 +14,7 @@
   output logic [27:0] push_data,
   input  logic        push_ack,
   output logic        ctrl_req,
-  output logic [2:0]  ctrl_cmd,
+  output logic [3:0]  ctrl_cmd,
   input  logic        ctrl_ack,
 
   output logic [63:0] cfg_mask,
@@ -30,7 +30,8 @@
   input  logic [15:0] status_mc,                  // bits 3, 4 and 7 are not driven by clk_mc
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic        array_busy,
-  input  logic        grad_valid
+  input  logic        grad_valid,
+  input  logic [3:0][19:0] traffic_held
 );
 
   localparam logic [11:0] ADDR_ID          = 12'h000;
@@ -45,6 +46,10 @@
   localparam logic [11:0] ADDR_LFSR_SEED   = 12'h009;
   localparam logic [11:0] ADDR_FEATURES    = 12'h00A;
   localparam logic [11:0] ADDR_SCALE       = 12'h00B;
+  localparam logic [11:0] ADDR_RD_LINES_RANK0 = 12'h00C;
+  localparam logic [11:0] ADDR_RD_LINES_RANK1 = 12'h00D;
+  localparam logic [11:0] ADDR_WR_LINES_RANK0 = 12'h00E;
+  localparam logic [11:0] ADDR_WR_LINES_RANK1 = 12'h00F;
 
   localparam logic [31:0] BLOCK_ID     = 32'h4E44_4101;
   localparam logic [15:0] STATUS_RESET = 16'h0040;
@@ -121,9 +126,24 @@
 
   assign start = (state == IDLE) & req_in;
   assign is_push = write_in & (addr_in == ADDR_QUEUE_PUSH);
-  assign is_ctrl = write_in & (addr_in == ADDR_CTRL) & (wdata_in[2:0] != 3'd0);
+  assign is_ctrl = write_in & (addr_in == ADDR_CTRL) & (wdata_in[3:0] != 4'd0);
   assign local_done = start & ~is_push & ~is_ctrl;
 
+  // TRAFFIC COUNTS
+  // Copied from the clk_mc held set once the snapshot's acknowledge is synchronized; the held set
+  // was written in the same clk_mc cycle that raised the acknowledge and stays still until the
+  // next snapshot, which cannot start before this handshake ends.
+  logic [3:0][19:0] traffic;
+  logic             traffic_load;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      traffic <= '0;
+    end else if (traffic_load) begin
+      traffic <= traffic_held;
+    end
+  end
+
   // READ DATA
   logic [31:0] read_value;
 
@@ -139,6 +159,10 @@
       ADDR_LFSR_SEED:   read_value = {16'd0, cfg_seed};
       ADDR_FEATURES:    read_value = {27'd0, cfg_features};
       ADDR_SCALE:       read_value = {16'd0, cfg_scale};
+      ADDR_RD_LINES_RANK0: read_value = {12'd0, traffic[0]};
+      ADDR_RD_LINES_RANK1: read_value = {12'd0, traffic[1]};
+      ADDR_WR_LINES_RANK0: read_value = {12'd0, traffic[2]};
+      ADDR_WR_LINES_RANK1: read_value = {12'd0, traffic[3]};
       default:          read_value = 32'd0;
     endcase
   end
@@ -193,6 +217,7 @@
   assign push_done = (state == PUSH) & push_req & push_ack_sync;
   assign ctrl_raise = ((start & is_ctrl) | ((state == CTRL) & ~ctrl_req)) & ~ctrl_ack_sync;
   assign ctrl_done = (state == CTRL) & ctrl_req & ctrl_ack_sync;
+  assign traffic_load = ctrl_done & ctrl_cmd[3];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -209,7 +234,7 @@
       push_data <= wdata_in[27:0];
     end
     if (ctrl_raise) begin
-      ctrl_cmd <= wdata_in[2:0];
+      ctrl_cmd <= wdata_in[3:0];
     end
   end
 
diff -ruN a/rtl/traffic_count.sv b/rtl/traffic_count.sv
--- a/rtl/traffic_count.sv
+++ b/rtl/traffic_count.sv
@@ -0,0 +1,48 @@
+// Saturating line counters of the accelerator's reads and writes per rank, with the held set of the last snapshot.
+module traffic_count (
+  input  logic             clk,
+  input  logic             rst,
+
+  input  logic             issue_rd,
+  input  logic             issue_wr,
+  input  logic             issue_rank,
+  input  logic             snapshot,
+
+  output logic [3:0][19:0] held
+);
+
+  // LINE CLASS
+  // Index 0 and 1: reads from rank 0 and 1; 2 and 3: writes to rank 0 and 1.
+  logic [3:0] line;
+
+  assign line[0] = issue_rd & ~issue_rank;
+  assign line[1] = issue_rd & issue_rank;
+  assign line[2] = issue_wr & ~issue_rank;
+  assign line[3] = issue_wr & issue_rank;
+
+  // COUNTERS
+  // A line in the snapshot's own cycle starts the new interval.
+  logic [3:0][19:0] count;
+
+  for (genvar i = 0; i < 4; i++) begin : g_count
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        count[i] <= 20'd0;
+      end else if (snapshot) begin
+        count[i] <= {19'd0, line[i]};
+      end else if (line[i] && (count[i] != 20'hFFFFF)) begin
+        count[i] <= count[i] + 20'd1;
+      end
+    end
+  end
+
+  // HELD SET
+  // No reset: only a snapshot writes it, so a reset of clk_mc alone leaves the set that
+  // the register port may be copying.
+  always_ff @(posedge clk) begin
+    if (snapshot) begin
+      held <= count;
+    end
+  end
+
+endmodule
--- a/design.json
+++ b/design.json
@@ -28,6 +28,7 @@
     "rtl/batch_ctrl.sv",
     "rtl/rd_capture.sv",
     "rtl/wr_stage.sv",
+    "rtl/traffic_count.sv",
     "rtl/mc_core.sv",
     "rtl/bf16_mul.sv",
     "rtl/fp32_add.sv",
