diff -ruN a/rtl/hoki_nda.sv b/rtl/hoki_nda.sv
--- a/rtl/hoki_nda.sv
+++ b/rtl/hoki_nda.sv
@@ -133,6 +133,7 @@
   logic [15:0] cfg_scale;
   logic [15:0] status_mc;
   logic [3:0][19:0] traffic_held;
+  logic             traffic_held_overflow;
   logic        array_busy;
   logic        grad_valid;
 
@@ -161,6 +162,7 @@
     .cfg_scale    (cfg_scale),
     .status_mc    (status_mc),
     .traffic_held (traffic_held),
+    .traffic_held_overflow (traffic_held_overflow),
     .array_busy   (array_busy),
     .grad_valid   (grad_valid)
   );
@@ -287,6 +289,7 @@
     .cfg_scale      (cfg_scale),
     .status_mc      (status_mc),
     .traffic_held   (traffic_held),
+    .traffic_held_overflow (traffic_held_overflow),
     .rdf_wr_en      (rdf_wr_en),
     .rdf_wr_data    (rdf_wr_data),
     .rdf_full       (rdf_full),
diff -ruN a/rtl/mc_core.sv b/rtl/mc_core.sv
--- a/rtl/mc_core.sv
+++ b/rtl/mc_core.sv
@@ -47,6 +47,7 @@
   input  logic [15:0]  cfg_scale,
   output logic [15:0]  status_mc,
   output logic [3:0][19:0] traffic_held,
+  output logic             traffic_held_overflow,
 
   // CROSSINGS
   output logic         rdf_wr_en,
@@ -505,7 +506,8 @@
     .issue_wr   (out_wr),
     .issue_rank (out_rank),
     .snapshot   (snapshot),
-    .held       (traffic_held)
+    .held       (traffic_held),
+    .held_overflow (traffic_held_overflow)
   );
 
 endmodule
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -31,7 +31,8 @@
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic        array_busy,
   input  logic        grad_valid,
-  input  logic [3:0][19:0] traffic_held
+  input  logic [3:0][19:0] traffic_held,
+  input  logic             traffic_held_overflow
 );
 
   localparam logic [11:0] ADDR_ID          = 12'h000;
@@ -51,7 +52,7 @@
   localparam logic [11:0] ADDR_WR_LINES_RANK0 = 12'h00E;
   localparam logic [11:0] ADDR_WR_LINES_RANK1 = 12'h00F;
 
-  localparam logic [31:0] BLOCK_ID     = 32'h4E44_4101;
+  localparam logic [31:0] BLOCK_ID     = 32'h4E44_4102;  // [7:0]: revision of release 1.2
   localparam logic [15:0] STATUS_RESET = 16'h0040;
 
   // PIN REGISTERS
@@ -134,13 +135,16 @@
   // was written in the same clk_mc cycle that raised the acknowledge and stays still until the
   // next snapshot, which cannot start before this handshake ends.
   logic [3:0][19:0] traffic;
+  logic             traffic_overflow;
   logic             traffic_load;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       traffic <= '0;
+      traffic_overflow <= 1'b0;
     end else if (traffic_load) begin
       traffic <= traffic_held;
+      traffic_overflow <= traffic_held_overflow;
     end
   end
 
@@ -159,10 +163,10 @@
       ADDR_LFSR_SEED:   read_value = {16'd0, cfg_seed};
       ADDR_FEATURES:    read_value = {27'd0, cfg_features};
       ADDR_SCALE:       read_value = {16'd0, cfg_scale};
-      ADDR_RD_LINES_RANK0: read_value = {12'd0, traffic[0]};
-      ADDR_RD_LINES_RANK1: read_value = {12'd0, traffic[1]};
-      ADDR_WR_LINES_RANK0: read_value = {12'd0, traffic[2]};
-      ADDR_WR_LINES_RANK1: read_value = {12'd0, traffic[3]};
+      ADDR_RD_LINES_RANK0: read_value = {traffic_overflow, 11'd0, traffic[0]};
+      ADDR_RD_LINES_RANK1: read_value = {traffic_overflow, 11'd0, traffic[1]};
+      ADDR_WR_LINES_RANK0: read_value = {traffic_overflow, 11'd0, traffic[2]};
+      ADDR_WR_LINES_RANK1: read_value = {traffic_overflow, 11'd0, traffic[3]};
       default:          read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/traffic_count.sv b/rtl/traffic_count.sv
--- a/rtl/traffic_count.sv
+++ b/rtl/traffic_count.sv
@@ -8,7 +8,8 @@
   input  logic             issue_rank,
   input  logic             snapshot,
 
-  output logic [3:0][19:0] held
+  output logic [3:0][19:0] held,
+  output logic             held_overflow
 );
 
   // LINE CLASS
@@ -36,12 +37,34 @@
     end
   end
 
+  // COUNT OVERFLOW
+  // A line for a counter that already holds all ones goes uncounted, outside the snapshot's
+  // own cycle, where the line restarts its counter. The live flag belongs to the open
+  // interval and restarts with the counters.
+  logic [3:0] lost;
+  logic       overflow;
+
+  for (genvar i = 0; i < 4; i++) begin : g_lost
+    assign lost[i] = line[i] & (count[i] == 20'hFFFFF);
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      overflow <= 1'b0;
+    end else if (snapshot) begin
+      overflow <= 1'b0;
+    end else if (|lost) begin
+      overflow <= 1'b1;
+    end
+  end
+
   // HELD SET
   // No reset: only a snapshot writes it, so a reset of clk_mc alone leaves the set that
-  // the register port may be copying.
+  // the register port may be copying. The held flag is the closed interval's.
   always_ff @(posedge clk) begin
     if (snapshot) begin
       held <= count;
+      held_overflow <= overflow;
     end
   end
 
