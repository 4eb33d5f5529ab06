diff -ruN a/tb/hoki_nda_bench.svh b/tb/hoki_nda_bench.svh
--- a/tb/hoki_nda_bench.svh
+++ b/tb/hoki_nda_bench.svh
@@ -21,6 +21,8 @@
   localparam logic [11:0] REG_SEED     = 12'h009;
   localparam logic [11:0] REG_FEATURES = 12'h00A;
   localparam logic [11:0] REG_SCALE    = 12'h00B;
+  localparam logic [11:0] REG_LINES    = 12'h00C;      // RD_LINES_RANK0, the first of four
+  localparam logic [11:0] REG_UNLISTED = 12'h010;
   localparam logic [31:0] ID_VALUE     = 32'h4E44_4101;
 
   localparam int ARMED          = 0;
@@ -39,6 +41,8 @@
   localparam int MAC_ABORT      = 14;
   localparam int DESC_OVERFLOW  = 15;
 
+  localparam logic [3:0] CTRL_SNAPSHOT = 4'b1000;
+
   // CLOCKS AND RESETS
   logic clk_mc    = 0;
   logic clk_mac   = 0;
@@ -131,6 +135,7 @@
   hoki_dram_checker view;
   hoki_host         host;
   hoki_array_model  array;
+  hoki_traffic      traffic;
 
   string            test_name;
   int unsigned      seed;
@@ -619,6 +624,8 @@
           end
     end
     if (t == mc_reset_to) begin
+      // The lines of f to f + 2 go out, and the reset then clears them from the counters.
+      traffic.restart();
       if (mc_rise_late) begin
         mc_pin_value = 1;
         -> mc_pin_late;
@@ -640,6 +647,7 @@
       else if (!same_command(got, want))
         fail($sformatf("MISMATCH cycle %0d: expected %s, got %s", t, cmd_text(want), cmd_text(got)));
     end
+    traffic.step(t, got);
     if (got.valid) begin
       accel_log.push_back(got);
       accel_log_at.push_back(t);
@@ -793,6 +801,13 @@
   localparam int NO_MARKER = -1000;
   bit reg_cut = 0;
   int marker_offset = NO_MARKER;
+  longint req_cycle = 0;                // clk_mc cycles of the last request and its reg_ack
+  longint ack_cycle = 0;
+
+  logic [19:0] lines_copy [LINE_KINDS];   // what 0x00C to 0x00F must read
+  bit          lines_later = 0;           // an arm with SNAPSHOT leaves the reads to the caller
+  longint      lines_from;
+  longint      lines_to;
 
   // READ DATA IN EVERY CYCLE
   // reg_rdata carries data only while reg_ack answers a read, and it holds
@@ -823,6 +838,7 @@
     reg_write = write;
     reg_addr = addr;
     reg_wdata = wdata;
+    req_cycle = cycle;
     if (marker_offset != NO_MARKER) begin
       // clk_reg takes the request at its next rising edge.
       host.add_script(marker_cmd(), cycle + longint'($floor(($realtime + reg_period / 2.0 - mc_edge_time) / mc_period)) +
@@ -838,6 +854,7 @@
         break;
       end
     end while (reg_ack !== 1'b1 && rst_reg_n);
+    ack_cycle = cycle;
     if (!rst_reg_n) begin
       reg_req = 0;
       reg_cut = 1;
@@ -917,18 +934,31 @@
       sticky_expect[QUEUE_OVERFLOW] = 1;
   endtask
 
+  logic [3:0] arm_extra = '0;             // CTRL bits added to every arm
+
   task automatic arm(input bit write, output bit accepted);
-    arm_bits(write ? 2'b10 : 2'b01, accepted);
+    arm_bits((write ? 4'b0010 : 4'b0001) | arm_extra, accepted);
   endtask
 
-  task automatic arm_bits(input logic [1:0] ctrl, output bit accepted);
+  task automatic arm_bits(input logic [3:0] ctrl, output bit accepted);
+    longint from;
     reg_write_word(REG_CTRL, 32'(ctrl));
+    from = req_cycle;
     accepted = 0;
     if (reg_cut)
       return;
-    accepted = replica.arm(ctrl, settings_now(), 1);
-    if (!accepted)
+    if (ctrl[1:0] != 0)
+      accepted = replica.arm(ctrl[1:0], settings_now(), 1);
+    if (ctrl[1:0] != 0 && !accepted)
       sticky_expect[ARM_ERROR] = 1;
+    if (ctrl[2])
+      sticky_expect = '0;
+    if (ctrl[3]) begin
+      lines_from = from;
+      lines_to = ack_cycle;
+      if (!lines_later)
+        take_lines(from, ack_cycle, $sformatf("CTRL %01h", ctrl));
+    end
   endtask
 
   task automatic arm_ok(input bit write);
@@ -947,6 +977,112 @@
     repeat (n) @(negedge clk_reg);
   endtask
 
+  // TRAFFIC COUNTERS
+  // The copy cycle of a SNAPSHOT lies somewhere between its request and its
+  // reg_ack. A held set passes when one cycle in that window gives all four
+  // counts, and that cycle then starts the model's next interval. The sum of
+  // the intervals is thus held to the lines driven.
+
+  function string lines_text(logic [19:0] lines [LINE_KINDS]);
+    return $sformatf("%0d %0d %0d %0d", lines[0], lines[1], lines[2], lines[3]);
+  endfunction
+
+  function string model_text(longint c);
+    logic [19:0] lines [LINE_KINDS];
+    if (!traffic.known(c))
+      return "unknown";
+    foreach (lines[k])
+      lines[k] = 20'(traffic.held_at(c, k, traffic.start[k]));
+    return lines_text(lines);
+  endfunction
+
+  task automatic read_lines(output logic [19:0] lines [LINE_KINDS], input string where);
+    logic [31:0] data;
+    for (int k = 0; k < LINE_KINDS; k++) begin
+      reg_read_word(REG_LINES + 12'(k), data);
+      if (data[31:20] != 0)
+        fail($sformatf("%s: register 0x%03h reads %08h, above 20 bits", where, REG_LINES + 12'(k), data));
+      lines[k] = data[19:0];
+    end
+  endtask
+
+  task automatic expect_lines(input string where);
+    logic [19:0] lines [LINE_KINDS];
+    read_lines(lines, where);
+    if (lines[0] != lines_copy[0] || lines[1] != lines_copy[1] || lines[2] != lines_copy[2] || lines[3] != lines_copy[3])
+      fail($sformatf("%s: lines %s, expected %s", where, lines_text(lines), lines_text(lines_copy)));
+  endtask
+
+  task automatic read_line_register(input int k, input string where);
+    logic [31:0] data;
+    reg_read_word(REG_LINES + 12'(k), data);
+    if (data !== 32'(lines_copy[k]))
+      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", where, REG_LINES + 12'(k), data,
+                     32'(lines_copy[k])));
+  endtask
+
+  task automatic take_lines(input longint from, input longint to, input string where);
+    logic [19:0] lines [LINE_KINDS];
+    longint      copy;
+    read_lines(lines, where);
+    lines_copy = lines;
+    if (mc_frozen) begin
+      // capture left the cycle process behind, so only the totals are known
+      foreach (lines[k])
+        if (longint'(lines[k]) != traffic.expected(k))
+          fail($sformatf("%s: lines %s, expected %0d %0d %0d %0d", where, lines_text(lines), traffic.expected(0),
+                         traffic.expected(1), traffic.expected(2), traffic.expected(3)));
+      traffic.restart();
+      return;
+    end
+    copy = traffic.copy_cycle(from, to - 1, lines, traffic.start);
+    if (copy < 0) begin
+      fail($sformatf("%s: lines %s fit no copy cycle from %0d (%s) to %0d (%s)", where, lines_text(lines), from,
+                     model_text(from), to - 1, model_text(to - 1)));
+      return;
+    end
+    traffic.take(copy);
+    if (trace)
+      $display("TRACE %0d lines %s from copy cycle %0d", cycle, lines_text(lines), copy);
+  endtask
+
+  task automatic snapshot(input string where);
+    reg_write_word(REG_CTRL, 32'(CTRL_SNAPSHOT));
+    if (!reg_cut)
+      take_lines(req_cycle, ack_cycle, where);
+  endtask
+
+  // Snapshots back to back while the replica runs a batch.
+  int both_ranks = 0;                       // intervals with reads of both ranks
+  int intervals = 0;
+
+  task automatic snapshots_in_batch(input string where);
+    while (replica.running && !finished) begin
+      snapshot(where);
+      intervals++;
+      if (lines_copy[0] != 0 && lines_copy[1] != 0)
+        both_ranks++;
+    end
+  endtask
+
+  // With traffic stopped the window holds no line, so the counts are exact.
+  task automatic final_lines();
+    longint limit;
+    longint from;
+    limit = cycle + 40000;
+    while (replica.running && !mc_frozen && cycle < limit)
+      @(posedge clk_mc);
+    wait_mc(SNOOP_LAG + 4);
+    reg_write_word(REG_CTRL, 32'(CTRL_SNAPSHOT));
+    from = req_cycle;
+    if (!mc_frozen && !traffic.quiet(from, ack_cycle - 1))
+      fail($sformatf("final SNAPSHOT: lines driven between cycles %0d and %0d", from, ack_cycle - 1));
+    take_lines(from, ack_cycle, "final SNAPSHOT");
+    $display("NOTE final SNAPSHOT: lines read rank0 %0d rank1 %0d, written rank0 %0d rank1 %0d", lines_copy[0],
+             lines_copy[1], lines_copy[2], lines_copy[3]);
+    expect_lines("final SNAPSHOT, second read");
+  endtask
+
   // STATUS
   task automatic read_status(output logic [15:0] status);
     logic [31:0] data;
@@ -1243,21 +1379,83 @@
   // host is silent in u + 2 and sends a PREsb of ba_first in u + 3, the first
   // cycle that it surely takes.
   task automatic pulse_mc_reset(input int length, input int ba_first);
-    dram_cmd_t c;
-    longint    from;
     while (pred_tag[int'((cycle + 4) & 15)] == cycle + 4 && pred_ring[int'((cycle + 4) & 15)].valid)
       @(posedge clk_mc);
-    from = cycle + 2;
+    schedule_mc_reset(cycle + 2, length, ba_first);
+    while (cycle <= mc_reset_to + 6)
+      @(posedge clk_mc);
+  endtask
+
+  function void schedule_mc_reset(longint from, int length, int ba_first);
     sticky_expect = '0;
     mc_reset_from = from;
     mc_reset_to = from + length;
     track_from = mc_reset_to + 3;
     host_pause_from = mc_reset_to - 1;
     host_pause_to = mc_reset_to + 3;
-    c = make_cmd(CMD_PRESB, 0, 0, ba_first, 0);
-    host.add_script(c, mc_reset_to + 3 + SNOOP_LAG);
-    while (cycle <= mc_reset_to + 6)
-      @(posedge clk_mc);
+    host.add_script(make_cmd(CMD_PRESB, 0, 0, ba_first, 0), mc_reset_to + 3 + SNOOP_LAG);
+  endfunction
+
+  // RST_MC_N AROUND THE COUNTER REGISTERS
+  // Resets with no batch running, which the host places with no command
+  // predicted, so they can fall at any cycle.
+  task automatic reset_during_reads();
+    for (int k = 0; k < LINE_KINDS; k++) begin
+      fork
+        for (int j = 0; j < LINE_KINDS; j++)
+          read_line_register((k + j) % LINE_KINDS, "reset_mc, line register read across rst_mc_n");
+        begin
+          @(posedge reg_req);
+          schedule_mc_reset(cycle + 3, 12, 2);
+        end
+      join
+      wait_cycle(mc_reset_to + 3);
+      read_line_register(k, "reset_mc, line register read as clk_mc leaves reset");
+    end
+  endtask
+
+  // A short batch leaves lines in the counters, and a SNAPSHOT then meets a
+  // reset 'delay' cycles after its request. Its registers must give either
+  // the counts up to the copy or, with the request taken again after the
+  // reset, zero.
+  task automatic snapshot_against_reset(input int delay, input int row, output bit copied);
+    longint      origin [LINE_KINDS];
+    logic [19:0] lines [LINE_KINDS];
+    longint      from;
+    longint      fall;
+    push(make_op(OP_LOAD_WEIGHTS, 0, row % 4, 2, row, 0));
+    arm_ok(0);
+    run_batch(1, "reset_mc, batch before a SNAPSHOT");
+    origin = traffic.start;
+    fork
+      reg_write_word(REG_CTRL, 32'(CTRL_SNAPSHOT));
+      begin
+        @(posedge reg_req);
+        from = cycle;
+        fall = cycle + delay;
+        schedule_mc_reset(fall, 12, 2);
+      end
+    join
+    read_lines(lines, "reset_mc, SNAPSHOT against rst_mc_n");
+    lines_copy = lines;
+    copied = lines[0] != 0 || lines[1] != 0 || lines[2] != 0 || lines[3] != 0;
+    if (copied && traffic.copy_cycle(from, fall + 2, lines, origin) < 0)
+      fail($sformatf("reset_mc: SNAPSHOT %0d cycles before rst_mc_n gives lines %s, neither zero nor the counts %s",
+                     delay, lines_text(lines), model_text(from)));
+    wait_cycle(mc_reset_to + 6);
+  endtask
+
+  task automatic snapshot_reset_sweep();
+    int copies;
+    bit copied;
+    copies = 0;
+    for (int delay = 2; delay <= 32; delay += 6) begin
+      snapshot_against_reset(delay, 16'h7A00 + delay, copied);
+      copies += copied;
+      $display("NOTE reset_mc: SNAPSHOT %0d cycles before rst_mc_n %0s", delay, copied ? "copied" : "taken again");
+    end
+    if (copies == 0 || copies == 6)
+      fail($sformatf("reset_mc: %0d of 6 SNAPSHOTs against rst_mc_n copied, the sweep misses the copy cycle", copies));
   endtask
 
   // INITIAL RESET AND REGISTERS
@@ -1265,6 +1463,8 @@
     dram_cmd_t c;
     registers_reset();
     sticky_expect = '0;
+    foreach (lines_copy[k])
+      lines_copy[k] = '0;
     for (int r = 0; r < 2; r++) begin
       c = make_cmd(CMD_PREAB, r, 0, 0, 0);
       host.add_script(c, mc_reset_to + 3 + SNOOP_LAG);
@@ -1474,6 +1674,7 @@
   // another runs, a marker that must do nothing, and a CLEAR_GRAD mid-batch.
   task automatic test_host_mix();
     int          wide;
+    bit          accepted;
     logic [27:0] batch_a [$];
     logic [27:0] batch_b [$];
     logic [27:0] op;
@@ -1525,6 +1726,9 @@
       op = make_op(OP_READ_SAMPLES, 0, k + 1, k % 3, 16'h4011 + k, 11);
       put_samples(op, 128);
       batch_b.push_back(op);
+      op = make_op(OP_READ_SAMPLES, 1, k, 0, 16'h4021 + k, 1);
+      put_samples(op, 128);
+      batch_b.push_back(op);
     end
     foreach (batch_a[i])
       host.shared_rows.push_back({2'b00, batch_a[i][20:5]});
@@ -1546,7 +1750,9 @@
         reg_write_word(REG_SEED, 32'h0);
         foreach (batch_b[i])
           push(batch_b[i]);
-        arm_ok(0);
+        arm_bits(4'b1001, accepted);
+        if (!accepted)
+          fail("host_mix: the replica refused ARM_READ with SNAPSHOT");
         settle_reg(3);
         expect_status(16'h0003, 16'h0003, "host_mix, batch B armed while A runs");
         marker(1);
@@ -1559,6 +1765,7 @@
           read_status(status);
           expect_register(REG_ID, ID_VALUE, "host_mix, ID during batch A");
         end
+        snapshots_in_batch("host_mix, SNAPSHOT in batch A");
       end
     join
     if (!replica.armed)
@@ -1575,8 +1782,12 @@
       begin
         wait_mc(100);
         push(make_op(OP_WRITE_GRAD, 0, 2, 2, 16'h3200, 0));
+        snapshots_in_batch("host_mix, SNAPSHOT in batch B");
       end
     join
+    $display("NOTE host_mix: %0d SNAPSHOT intervals in the batches, %0d with reads of both ranks", intervals, both_ranks);
+    if (both_ranks == 0)
+      fail("host_mix: no SNAPSHOT interval with reads of both ranks");
     reg_write_word(REG_PROB, 32'd100);
     reg_write_word(REG_SEED, 32'hBEEF);
     write_back(1, "host_mix write-back");
@@ -1644,6 +1855,7 @@
   // at IDLE_WINDOW 0.
   task automatic test_one_pair();
     logic [27:0] op;
+    int          wrs;
     host_normal();
     configure(banks_with_ba(4'b0001), 32'h0, 16, LINE_CREDIT, 256, 16'h0C0C, 7, 16'h3D4D);
     op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0500, 3);
@@ -1665,7 +1877,18 @@
       end
     join
     report_rate("one_pair", 0);
-    write_back(1, "one_pair write-back");
+    // a SNAPSHOT amid the write-back leaves four different counts for the end
+    fork
+      write_back(1, "one_pair write-back");
+      begin
+        while (!replica.running || !replica.run_write)
+          @(posedge clk_mc);
+        wrs = wr_count;
+        while (wr_count < wrs + 20)
+          @(posedge clk_mc);
+        snapshot("one_pair, SNAPSHOT in the write-back");
+      end
+    join
     expect_quiet("one_pair end");
 
     stream_position = 0;
@@ -1753,6 +1976,13 @@
     join
     write_back(1, "reset_mc write-back");
     expect_quiet("reset_mc end");
+
+    snapshot("reset_mc, SNAPSHOT before the resets");
+    reset_during_reads();
+    snapshot_reset_sweep();
+    push(make_op(OP_LOAD_WEIGHTS, 0, 1, 2, 16'h7B00, 1));
+    arm_ok(0);
+    run_batch(1, "reset_mc, batch after the resets");
   endtask
 
   // rst_mac_n alone, once in a read batch and once in a write-back.
@@ -1789,15 +2019,19 @@
       run_batch(1, "reset_mac read batch");
       begin
         rds = rd_count;
+        snapshot("reset_mac, SNAPSHOT before rst_mac_n");
         while (rd_count < rds + 40)
           @(posedge clk_mc);
         mac_reset_pulse(12);
         // status read in the first register cycles after the reset ends
         settle_reg(1);
         expect_status(16'h4010, 16'h4000, "reset_mac, just after the reset");
+        expect_lines("reset_mac, just after the reset");
       end
     join
     expect_quiet("reset_mac, after the cut batch");
+    // the cut batch counts on both sides of the reset
+    snapshot("reset_mac, SNAPSHOT after the cut batch");
     // the gradient reads +0 after rst_mac_n, also while GRAD_VALID is 0
     push(make_op(OP_WRITE_GRAD, 0, 1, 1, 16'h3580, 0));
     write_back(1, "reset_mac write-back of the cleared gradient");
@@ -1880,6 +2114,8 @@
       @(negedge clk_reg);
     rst_reg_n = 1;
     registers_reset();
+    foreach (lines_copy[k])
+      lines_copy[k] = '0;
   endtask
 
   // A request raised in cycle 'after' of a handshake is cut by rst_reg_n.
@@ -1894,6 +2130,65 @@
     reg_reset_pulse(4);
   endtask
 
+  // A SNAPSHOT cut by rst_reg_n copies once or not at all, so the next one
+  // counts from its copy cycle or from the previous copy. With 'after' at
+  // -1 the request rises one clk_reg cycle after the pin falls, while the
+  // register domain is not yet in reset.
+  task automatic cut_snapshot(input int after);
+    longint      origin [LINE_KINDS];
+    longint      cut_from;
+    longint      cut_to;
+    longint      from;
+    logic [19:0] lines [LINE_KINDS];
+    longint      copy;
+    string       what;
+    origin = traffic.start;
+    cut_from = cycle;
+    if (after < 0) begin
+      @(negedge clk_reg);
+      rst_reg_n = 0;
+      @(negedge clk_reg);
+      reg_req = 1;
+      reg_write = 1;
+      reg_addr = REG_CTRL;
+      reg_wdata = 32'(CTRL_SNAPSHOT);
+      repeat (3)
+        @(negedge clk_reg);
+      reg_req = 0;
+      rst_reg_n = 1;
+      registers_reset();
+      foreach (lines_copy[k])
+        lines_copy[k] = '0;
+    end
+    else
+      cut_write(REG_CTRL, 32'(CTRL_SNAPSHOT), after);
+    cut_to = cycle;
+    read_line_register((after + LINE_KINDS) % LINE_KINDS, "reset_reg, first access after a cut SNAPSHOT");
+    reg_write_word(REG_CTRL, 32'(CTRL_SNAPSHOT));
+    from = req_cycle;
+    read_lines(lines, "reset_reg, SNAPSHOT after a cut one");
+    lines_copy = lines;
+    what = after < 0 ? "SNAPSHOT raised after rst_reg_n fell" :
+                       $sformatf("SNAPSHOT cut %0d clk_reg cycles after its request", after);
+    if (traffic.quiet(cut_from, cut_to))
+      $display("NOTE reset_reg: no line near the %0s", what);
+    copy = traffic.copy_cycle(from, ack_cycle - 1, lines, origin);
+    if (copy >= 0)
+      $display("NOTE reset_reg: %0s did not copy", what);
+    for (longint c = cut_from; c <= cut_to && copy < 0; c++)
+      if (traffic.known(c)) begin
+        traffic.totals_at(c, origin);
+        copy = traffic.copy_cycle(from, ack_cycle - 1, lines, origin);
+        if (copy >= 0)
+          $display("NOTE reset_reg: %0s copied in cycle %0d", what, c);
+      end
+    if (copy < 0)
+      fail($sformatf("reset_reg: lines %s after a cut SNAPSHOT fit neither the previous copy nor a copy by the cut one",
+                     lines_text(lines)));
+    else
+      traffic.take(copy);
+  endtask
+
   task automatic test_reset_reg();
     logic [27:0] op;
     logic [27:0] late_op;
@@ -1905,7 +2200,7 @@
     put_weights(op);
     push(op);
     push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
-    for (int k = 1; k < 4; k++) begin
+    for (int k = 1; k < 5; k++) begin
       op = make_op(OP_READ_SAMPLES, 0, k, 0, 16'h7400 + k, 31);
       put_samples(op, 128);
       push(op);
@@ -1914,7 +2209,8 @@
     fork
       run_batch(1, "reset_reg batch");
       begin
-        wait_mc(200);
+        wait_mc(50);
+        snapshot("reset_reg, SNAPSHOT before rst_reg_n");
         cut_write(REG_MASK1, 32'hFFFF_FFFF, 1);
         // a request raised in the same cycle as the release
         reg_req = 1;
@@ -1930,7 +2226,11 @@
           @(negedge clk_reg);
         while (reg_ack !== 1'b0);
         expect_status(16'(1 << RUNNING), 16'(1 << RUNNING), "reset_reg, batch still running");
+        expect_lines("reset_reg, counters after rst_reg_n");
+        cut_snapshot(-1);
+        cut_snapshot(0);
         expect_settings("reset_reg, after rst_reg_n");
+        snapshot("reset_reg, SNAPSHOT after rst_reg_n");
       end
     join
     expect_quiet("reset_reg, after the batch");
@@ -1940,6 +2240,7 @@
     late_op = make_op(OP_READ_SAMPLES, 0, 1, 1, 16'h7500, 15);
     put_samples(late_op, 128);
     cut_write(REG_PUSH, 32'(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0)), 0);
+    read_line_register(0, "reset_reg, first access after a cut push");
     settle_reg(20);
     read_status(status);
     if (status[QUEUE_EMPTY])
@@ -1955,6 +2256,7 @@
 
     // arm cut
     cut_write(REG_CTRL, 32'd1, 1);
+    read_line_register(1, "reset_reg, first access after a cut arm");
     settle_reg(20);
     read_status(status);
     if (status[ARMED])
@@ -1981,8 +2283,10 @@
     join
 
     // ARM_WRITE cut while it waits for the result FIFO
+    snapshot("reset_reg, SNAPSHOT before the cut ARM_WRITE");
     configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'h4545, 3, 16'h3E00);
     cut_write(REG_CTRL, 32'd2, 2);
+    read_line_register(2, "reset_reg, first access after a cut ARM_WRITE");
     settle_reg(80);
     read_status(status);
     if (status[ARMED]) begin
@@ -2004,6 +2308,9 @@
     run_batch(1, "reset_reg write-back");
     if (grad_lines_done != '1)
       fail($sformatf("reset_reg: write-back left lines out (%016h)", grad_lines_done));
+    // only a SNAPSHOT loads the copy again
+    clear_errors();
+    expect_lines("reset_reg, counters after other CTRL writes");
     expect_quiet("reset_reg end");
     capture_registers();
   endtask
@@ -2017,6 +2324,7 @@
     test_mode = 1;
     settle_reg(8);
     reg_reset_pulse(2);
+    read_line_register(3, "capture mode, first access after rst_reg_n");
     settle_reg(2);
     expect_register(REG_ID, ID_VALUE, "capture mode, ID after rst_reg_n");
     expect_register(REG_CTRL, 32'h0, "capture mode, CTRL after rst_reg_n");
@@ -2026,6 +2334,11 @@
     expect_settings("capture mode, after two writes");
     reg_reset_pulse(1);
     expect_settings("capture mode, after a second rst_reg_n");
+    expect_lines("capture mode, counters after rst_reg_n");
+
+    // back to functional mode for the final counts
+    test_mode = 0;
+    settle_reg(8);
   endtask
 
   // Register map, queue limits, refused arms and every sticky bit.
@@ -2036,10 +2349,14 @@
     logic [15:0] status;
 
     host_normal();
-    expect_register(12'h00C, 32'h0, "unlisted address");
+    expect_register(REG_UNLISTED, 32'h0, "unlisted address");
     expect_register(12'hFFF, 32'h0, "unlisted address");
-    reg_write_word(12'h00C, 32'hFFFF_FFFF);
-    expect_register(12'h00C, 32'h0, "unlisted address after a write");
+    reg_write_word(REG_UNLISTED, 32'hFFFF_FFFF);
+    expect_register(REG_UNLISTED, 32'h0, "unlisted address after a write");
+    expect_lines("limits, counters before any SNAPSHOT");
+    for (int k = 0; k < LINE_KINDS; k++)
+      reg_write_word(REG_LINES + 12'(k), 32'hFFFF_FFFF);
+    expect_lines("limits, counters after writes");
     reg_write_word(REG_ID, 32'h0);
     expect_register(REG_ID, ID_VALUE, "ID after a write");
     expect_register(REG_CTRL, 32'h0, "CTRL");
@@ -2112,7 +2429,9 @@
         op = make_op(OP_READ_SAMPLES, 0, 0, 0, 16'h7600, 0);
         push(op);
         arm_ok(0);
-        arm(0, accepted);
+        lines_later = 1;
+        arm_bits(4'b1001, accepted);
+        lines_later = 0;
         if (accepted)
           fail("limits: the replica took a second arm");
         push(make_op(OP_WRITE_GRAD, 0, 1, 1, 16'h3900, 0));
@@ -2121,13 +2440,16 @@
           fail("limits: the replica took ARM_WRITE during a batch");
         settle_reg(4);
         expect_status(16'h1007, 16'h1003, "limits, refused arms during a batch");
+        take_lines(lines_from, lines_to, "limits, SNAPSHOT with a refused arm");
       end
     join
     run_batch(1, "limits, batch armed during the batch of 64");
     sticky_expect[RD_MISSING] = 1;
+    arm_extra = CTRL_SNAPSHOT;
     write_back(1, "limits write-back");
+    arm_extra = '0;
     expect_quiet("limits, after the write-back");
-    clear_errors();
+    arm_bits(4'b1100, accepted);
     settle_reg(4);
     expect_status(16'hFF00, 16'h0000, "limits, after the second CLEAR_ERRORS");
 
@@ -2496,6 +2818,7 @@
       wait_mc(k);
       grad_zero_after_cut = 1;
       mac_reset_pulse(12);
+      read_line_register(cuts % LINE_KINDS, $sformatf("%s, first access after rst_mac_n", name));
       wait_batch_end($sformatf("%s, write-back cut %0d cycles after its fourth WR", name, k));
       wait_array_idle(name);
       settle_reg(4);
@@ -2543,6 +2866,7 @@
     int            offset;
     int            fits;
     bit            seen [16][64];
+    logic [15:0]   status;
 
     host_quiet();
     configure('1, '1, 16, LINE_CREDIT, 256, 16'hCAFE, 3, 16'h3E00);
@@ -2570,7 +2894,7 @@
       if (predicted(d))
         stream[d] = pred_ring[int'(d & 15)];
     probe = new replica;
-    for (longint d = now + SNOOP_LAG; d < now + 400; d++) begin
+    for (longint d = now + SNOOP_LAG; d < now + 400 || (probe.running && d < now + 20000); d++) begin
       dram_cmd_t c;
       c = probe.step(d, empty);
       if (c.valid)
@@ -2611,6 +2935,21 @@
              fits, offset);
     if (fits != 1)
       fail($sformatf("capture: %0d offsets of the stream fit the pins after 63 triggers, expected exactly one", fits));
+
+    // The batch ends in functional mode on the same stream, since every snoop
+    // stays empty, so its remaining lines are those of the stream.
+    foreach (stream[d])
+      if (d >= now && line_kind(stream[d]) >= 0)
+        traffic.add(line_kind(stream[d]), 1);
+    test_mode = 0;
+    settle_reg(8);
+    for (int i = 0; i < 400; i++) begin
+      read_status(status);
+      if (!status[RUNNING])
+        break;
+    end
+    if (status[RUNNING])
+      fail("capture: the write-back does not end after test mode");
   endtask
 
   // RESET CASES
@@ -2904,6 +3243,7 @@
     host = new(seed * 7919 + 17);
     replica = new();
     replica.reset(mc_reset_to + 3);
+    traffic = new();
     self_test();
 
     fork
@@ -2915,6 +3255,8 @@
 
     start_up();
     main();
+    if (!finished)
+      final_lines();
 
     end_stream();
     $display("STATS cycles %0d accel RD %0d WR %0d ACT %0d PREpb %0d, samples %0d, bad ops %0d", cycle,
diff -ruN a/tb/ref/hoki_replica_pkg.sv b/tb/ref/hoki_replica_pkg.sv
--- a/tb/ref/hoki_replica_pkg.sv
+++ b/tb/ref/hoki_replica_pkg.sv
@@ -563,4 +563,112 @@
     endfunction
   endclass
 
+  // TRAFFIC COUNTERS
+  // Lines are counted in the order of the registers 0x00C to 0x00F.
+  localparam int     LINE_KINDS   = 4;
+  localparam longint LINE_MAX     = 64'hF_FFFF;
+  localparam int     LINE_HISTORY = 16384;             // cycles
+
+  function automatic int line_kind(dram_cmd_t c);
+    if (!c.valid)
+      return -1;
+    if (c.code == CMD_RD || c.code == CMD_RDA)
+      return int'(c.rank);
+    if (c.code == CMD_WR || c.code == CMD_WRA)
+      return 2 + int'(c.rank);
+    return -1;
+  endfunction
+
+  // Lines seen at the accel_ port, with the totals before every recent cycle,
+  // so that a held set can be matched to the copy cycle it came from.
+  class hoki_traffic;
+    longint total   [LINE_KINDS];                      // since power-up
+    longint start   [LINE_KINDS];                      // total where the running interval began
+    longint history [LINE_HISTORY][LINE_KINDS];
+    longint history_tag [LINE_HISTORY];
+
+    function new();
+      foreach (total[k]) begin
+        total[k] = 0;
+        start[k] = 0;
+      end
+      foreach (history_tag[i])
+        history_tag[i] = -1;
+    endfunction
+
+    function void step(longint t, dram_cmd_t c);
+      int k;
+      history_tag[int'(t % LINE_HISTORY)] = t;
+      foreach (total[j])
+        history[int'(t % LINE_HISTORY)][j] = total[j];
+      k = line_kind(c);
+      if (k >= 0)
+        total[k]++;
+    endfunction
+
+    function void add(int k, longint n);
+      total[k] += n;
+    endfunction
+
+    // A new interval from the lines so far, after a reset of the counters or
+    // a copy of known totals.
+    function void restart();
+      start = total;
+    endfunction
+
+    function bit known(longint c);
+      return c >= 0 && history_tag[int'(c % LINE_HISTORY)] == c;
+    endfunction
+
+    // Counts that a copy in cycle c would hold, counted from 'origin'.
+    function longint held_at(longint c, int k, longint origin);
+      longint n;
+      n = history[int'(c % LINE_HISTORY)][k] - origin;
+      return n > LINE_MAX ? LINE_MAX : n;
+    endfunction
+
+    function longint expected(int k);
+      longint n;
+      n = total[k] - start[k];
+      return n > LINE_MAX ? LINE_MAX : n;
+    endfunction
+
+    // First cycle in [from, to] whose counts from 'origin' equal the held
+    // set, or -1.
+    function longint copy_cycle(longint from, longint to, logic [19:0] held [LINE_KINDS],
+                                longint origin [LINE_KINDS]);
+      bit fits;
+      for (longint c = from; c <= to; c++) begin
+        if (!known(c))
+          continue;
+        fits = 1;
+        foreach (held[k])
+          fits &= held_at(c, k, origin[k]) == longint'(held[k]);
+        if (fits)
+          return c;
+      end
+      return -1;
+    endfunction
+
+    function void totals_at(longint c, output longint totals [LINE_KINDS]);
+      foreach (totals[k])
+        totals[k] = history[int'(c % LINE_HISTORY)][k];
+    endfunction
+
+    // The held set came from cycle c, which starts the next interval.
+    function void take(longint c);
+      foreach (start[k])
+        start[k] = history[int'(c % LINE_HISTORY)][k];
+    endfunction
+
+    function bit quiet(longint from, longint to);
+      if (!known(from) || !known(to))
+        return 0;
+      foreach (total[k])
+        if (history[int'(from % LINE_HISTORY)][k] != history[int'(to % LINE_HISTORY)][k])
+          return 0;
+      return 1;
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/tests/eco1/run.sh b/tests/eco1/run.sh
--- a/tests/eco1/run.sh
+++ b/tests/eco1/run.sh
@@ -0,0 +1,29 @@
+#!/bin/sh
+set -e
+
+cd "$(dirname "$0")/../.."
+
+simulate=${SIMULATE:-tools/simulate.sh}
+seed=1
+counter=rtl/traffic_count.sv
+
+while [ $# -gt 0 ]; do
+  case "$1" in
+    --seed) seed=$2; shift 2 ;;
+    --rtl) counter=$2; shift 2 ;;
+    *) echo "usage: $0 [--seed N] [--rtl traffic_count.sv]" >&2; exit 2 ;;
+  esac
+done
+
+work=build/eco1/traffic_count
+mkdir -p $work
+
+# The bench comes first because its timescale then holds for the files without one.
+{
+  echo tests/eco1/traffic_count_tb.sv
+  echo "$counter"
+} > $work/files.f
+
+"$simulate" $work/files.f traffic_count_tb "$seed" rtl > $work/seed$seed.log 2>&1 || true
+grep '^TRAFFIC\|^ERROR' $work/seed$seed.log || tail -20 $work/seed$seed.log
+grep -q '^TRAFFIC PASS' $work/seed$seed.log
diff -ruN a/tests/eco1/traffic_count_tb.sv b/tests/eco1/traffic_count_tb.sv
--- a/tests/eco1/traffic_count_tb.sv
+++ b/tests/eco1/traffic_count_tb.sv
@@ -0,0 +1,193 @@
+// Testbench of the traffic counters, driven at their own ports.
+`timescale 1ns/1ps
+module traffic_count_tb;
+
+  // Saturation is tested here and not in the bench of the block: a full-rate
+  // run to 0xFFFFF lines takes about 4 ms there, and that bench may not
+  // reach inside dut to preload a counter.
+  localparam int     KINDS      = 4;
+  localparam longint LINE_MAX   = 64'hF_FFFF;
+  localparam int     MAX_ERRORS = 10;
+
+  // CLOCK AND DUT
+  logic clk = 1'b0;
+  logic rst = 1'b0;
+  logic issue_rd = 1'b0;
+  logic issue_wr = 1'b0;
+  logic issue_rank = 1'b0;
+  logic snapshot = 1'b0;
+  logic [3:0][19:0] held;
+
+  always #0.5 clk = !clk;
+
+  traffic_count dut (
+    .clk        (clk),
+    .rst        (rst),
+    .issue_rd   (issue_rd),
+    .issue_wr   (issue_wr),
+    .issue_rank (issue_rank),
+    .snapshot   (snapshot),
+    .held       (held)
+  );
+
+  // MODEL
+  longint count [KINDS];
+  longint held_model [KINDS];
+  bit     held_known = 0;
+  longint cycle = 0;
+  int     errors = 0;
+  int     snapshots = 0;
+  int     saturated_copies = 0;
+
+  function void fail(string text);
+    errors++;
+    if (errors <= MAX_ERRORS)
+      $display("ERROR cycle %0d: %s", cycle, text);
+  endfunction
+
+  // Inputs of one cycle, driven after its rising edge: kind is -1 for no
+  // line, else rd rank0, rd rank1, wr rank0, wr rank1.
+  task automatic drive(input int kind, input bit copy, input bit clear);
+    issue_rd = kind == 0 || kind == 1;
+    issue_wr = kind == 2 || kind == 3;
+    issue_rank = kind == 1 || kind == 3;
+    snapshot = copy;
+    rst = clear;
+    @(negedge clk);
+    if (clear) begin
+      foreach (count[k])
+        count[k] = 0;
+    end
+    else if (copy) begin
+      foreach (count[k]) begin
+        held_model[k] = count[k];
+        if (count[k] == LINE_MAX)
+          saturated_copies++;
+        count[k] = k == kind ? 1 : 0;
+      end
+      held_known = 1;
+      snapshots++;
+    end
+    else if (kind >= 0 && count[kind] < LINE_MAX)
+      count[kind]++;
+    @(posedge clk);
+    #0.1;
+    cycle++;
+    check();
+  endtask
+
+  function void check();
+    if (!held_known)
+      return;
+    foreach (held_model[k])
+      if (held[k] !== 20'(held_model[k]))
+        fail($sformatf("held[%0d] is %05h, expected %05h", k, held[k], held_model[k]));
+  endfunction
+
+  task automatic idle(input int n);
+    repeat (n)
+      drive(-1, 0, 0);
+  endtask
+
+  // SATURATION
+  // Each kind gets its own total, in a random order with random gaps: one
+  // line short of the ceiling, exactly at it, and past it twice.
+  task automatic saturate();
+    longint left [KINDS];
+    longint total;
+    int     kind;
+    left[0] = LINE_MAX - 1;
+    left[1] = LINE_MAX;
+    left[2] = LINE_MAX + 17;
+    left[3] = 2 * LINE_MAX;
+    total = 0;
+    foreach (left[k])
+      total += left[k];
+    while (total > 0) begin
+      kind = $urandom_range(KINDS - 1);
+      while (left[kind] == 0)
+        kind = (kind + 1) % KINDS;
+      if ($urandom_range(15) == 0)
+        drive(-1, 0, 0);
+      drive(kind, 0, 0);
+      left[kind]--;
+      total--;
+    end
+    idle(3);
+
+    // copy at the ceiling, with a line of wr rank1 in the copy cycle
+    drive(3, 1, 0);
+    if (held[0] != 20'hF_FFFE || held[1] != 20'hF_FFFF || held[2] != 20'hF_FFFF || held[3] != 20'hF_FFFF)
+      fail($sformatf("copy near the ceiling: %05h %05h %05h %05h", held[0], held[1], held[2], held[3]));
+
+    // the counters restart below the ceiling
+    drive(0, 0, 0);
+    drive(1, 0, 0);
+    drive(-1, 1, 0);
+    if (held[0] != 20'd1 || held[1] != 20'd1 || held[2] != 20'd0 || held[3] != 20'd1)
+      fail($sformatf("copy after the ceiling: %05h %05h %05h %05h", held[0], held[1], held[2], held[3]));
+  endtask
+
+  // RANDOM TRAFFIC
+  // Lines in most cycles, a copy about every 40 and a reset about every 3000.
+  task automatic random_traffic(input int cycles);
+    int kind;
+    bit copy;
+    bit clear;
+    for (int i = 0; i < cycles; i++) begin
+      kind = $urandom_range(9) < 7 ? $urandom_range(KINDS - 1) : -1;
+      copy = $urandom_range(39) == 0;
+      clear = !copy && $urandom_range(2999) == 0;
+      if (clear)
+        kind = -1;
+      drive(kind, copy, clear);
+    end
+  endtask
+
+  initial begin
+    int seed;
+    if ($value$plusargs("seed=%d", seed))
+      void'($urandom(seed));
+    foreach (count[k]) begin
+      count[k] = 0;
+      held_model[k] = 0;
+    end
+    @(posedge clk);
+    #0.1;
+
+    // reset, then a copy of nothing
+    drive(-1, 0, 1);
+    drive(-1, 0, 1);
+    idle(2);
+    drive(-1, 1, 0);
+    idle(2);
+
+    // a reset clears the counters and keeps the held set
+    for (int i = 0; i < 40; i++)
+      drive(i % KINDS, 0, 0);
+    drive(-1, 1, 0);
+    for (int i = 0; i < 12; i++)
+      drive(KINDS - 1 - i % KINDS, 0, 0);
+    drive(-1, 0, 1);
+    idle(3);
+    drive(2, 0, 0);
+    drive(-1, 1, 0);
+
+    // a line in the copy cycle of each kind
+    for (int k = 0; k < KINDS; k++) begin
+      drive(k, 1, 0);
+      drive(k, 0, 0);
+      drive(-1, 1, 0);
+    end
+
+    saturate();
+    random_traffic(200000);
+
+    if (errors == 0)
+      $display("TRAFFIC PASS: %0d cycles, %0d copies, %0d counts copied at 0xFFFFF", cycle, snapshots, saturated_copies);
+    else
+      $display("TRAFFIC FAIL: %0d errors in %0d cycles", errors, cycle);
+    $finish;
+  end
+
+endmodule
