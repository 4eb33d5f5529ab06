diff -ruN a/tb/hoki_nda_bench.svh b/tb/hoki_nda_bench.svh
--- a/tb/hoki_nda_bench.svh
+++ b/tb/hoki_nda_bench.svh
@@ -23,7 +23,7 @@
   localparam logic [11:0] REG_SCALE    = 12'h00B;
   localparam logic [11:0] REG_LINES    = 12'h00C;      // RD_LINES_RANK0, the first of four
   localparam logic [11:0] REG_UNLISTED = 12'h010;
-  localparam logic [31:0] ID_VALUE     = 32'h4E44_4101;
+  localparam logic [31:0] ID_VALUE     = 32'h4E44_4102;      // revision 0x02 from release 1.2
 
   localparam int ARMED          = 0;
   localparam int RUNNING        = 1;
@@ -805,6 +805,7 @@
   longint ack_cycle = 0;
 
   logic [19:0] lines_copy [LINE_KINDS];   // what 0x00C to 0x00F must read
+  bit          overflow_copy = 0;         // and their bit 31
   bit          lines_later = 0;           // an arm with SNAPSHOT leaves the reads to the caller
   longint      lines_from;
   longint      lines_to;
@@ -993,52 +994,83 @@
       return "unknown";
     foreach (lines[k])
       lines[k] = 20'(traffic.held_at(c, k, traffic.start[k]));
-    return lines_text(lines);
+    return $sformatf("%s overflow %0d", lines_text(lines), traffic.overflow_at(c, traffic.start));
   endfunction
 
-  task automatic read_lines(output logic [19:0] lines [LINE_KINDS], input string where);
+  function logic [31:0] line_register(int k);
+    return {overflow_copy, 11'd0, lines_copy[k]};
+  endfunction
+
+  function void clear_copy();
+    foreach (lines_copy[k])
+      lines_copy[k] = '0;
+    overflow_copy = 0;
+  endfunction
+
+  // The four registers carry one COUNT_OVERFLOW, so they must agree on it.
+  task automatic read_lines(output logic [19:0] lines [LINE_KINDS], output bit overflow, input string where);
     logic [31:0] data;
     for (int k = 0; k < LINE_KINDS; k++) begin
       reg_read_word(REG_LINES + 12'(k), data);
-      if (data[31:20] != 0)
-        fail($sformatf("%s: register 0x%03h reads %08h, above 20 bits", where, REG_LINES + 12'(k), data));
+      if (data[30:20] != 0)
+        fail($sformatf("%s: register 0x%03h reads %08h, reserved bits set", where, REG_LINES + 12'(k), data));
+      if (k == 0)
+        overflow = data[31];
+      else if (data[31] != overflow)
+        fail($sformatf("%s: register 0x%03h reads %08h, COUNT_OVERFLOW unlike 0x%03h", where, REG_LINES + 12'(k),
+                       data, REG_LINES));
       lines[k] = data[19:0];
     end
   endtask
 
   task automatic expect_lines(input string where);
     logic [19:0] lines [LINE_KINDS];
-    read_lines(lines, where);
-    if (lines[0] != lines_copy[0] || lines[1] != lines_copy[1] || lines[2] != lines_copy[2] || lines[3] != lines_copy[3])
-      fail($sformatf("%s: lines %s, expected %s", where, lines_text(lines), lines_text(lines_copy)));
+    bit          overflow;
+    read_lines(lines, overflow, where);
+    if (lines[0] != lines_copy[0] || lines[1] != lines_copy[1] || lines[2] != lines_copy[2] || lines[3] != lines_copy[3] ||
+        overflow != overflow_copy)
+      fail($sformatf("%s: lines %s overflow %0d, expected %s overflow %0d", where, lines_text(lines), overflow,
+                     lines_text(lines_copy), overflow_copy));
+  endtask
+
+  // Index 0 is ID and 1 to 4 are 0x00C to 0x00F.
+  task automatic expect_read(input int index, input string where);
+    if (index == 0)
+      expect_register(REG_ID, ID_VALUE, where);
+    else
+      read_line_register(index - 1, where);
   endtask
 
   task automatic read_line_register(input int k, input string where);
     logic [31:0] data;
     reg_read_word(REG_LINES + 12'(k), data);
-    if (data !== 32'(lines_copy[k]))
+    if (data !== line_register(k))
       fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", where, REG_LINES + 12'(k), data,
-                     32'(lines_copy[k])));
+                     line_register(k)));
   endtask
 
   task automatic take_lines(input longint from, input longint to, input string where);
     logic [19:0] lines [LINE_KINDS];
+    bit          overflow;
     longint      copy;
-    read_lines(lines, where);
+    read_lines(lines, overflow, where);
     lines_copy = lines;
+    overflow_copy = overflow;
     if (mc_frozen) begin
       // capture left the cycle process behind, so only the totals are known
       foreach (lines[k])
         if (longint'(lines[k]) != traffic.expected(k))
           fail($sformatf("%s: lines %s, expected %0d %0d %0d %0d", where, lines_text(lines), traffic.expected(0),
                          traffic.expected(1), traffic.expected(2), traffic.expected(3)));
+      if (overflow != traffic.expected_overflow())
+        fail($sformatf("%s: COUNT_OVERFLOW %0d, expected %0d", where, overflow, traffic.expected_overflow()));
       traffic.restart();
       return;
     end
-    copy = traffic.copy_cycle(from, to - 1, lines, traffic.start);
+    copy = traffic.copy_cycle(from, to - 1, lines, overflow, traffic.start);
     if (copy < 0) begin
-      fail($sformatf("%s: lines %s fit no copy cycle from %0d (%s) to %0d (%s)", where, lines_text(lines), from,
-                     model_text(from), to - 1, model_text(to - 1)));
+      fail($sformatf("%s: lines %s overflow %0d fit no copy cycle from %0d (%s) to %0d (%s)", where, lines_text(lines),
+                     overflow, from, model_text(from), to - 1, model_text(to - 1)));
       return;
     end
     traffic.take(copy);
@@ -1078,9 +1110,11 @@
     if (!mc_frozen && !traffic.quiet(from, ack_cycle - 1))
       fail($sformatf("final SNAPSHOT: lines driven between cycles %0d and %0d", from, ack_cycle - 1));
     take_lines(from, ack_cycle, "final SNAPSHOT");
-    $display("NOTE final SNAPSHOT: lines read rank0 %0d rank1 %0d, written rank0 %0d rank1 %0d", lines_copy[0],
-             lines_copy[1], lines_copy[2], lines_copy[3]);
-    expect_lines("final SNAPSHOT, second read");
+    $display("NOTE final SNAPSHOT: lines read rank0 %0d rank1 %0d, written rank0 %0d rank1 %0d, overflow %0d",
+             lines_copy[0], lines_copy[1], lines_copy[2], lines_copy[3], overflow_copy);
+    expect_register(REG_ID, ID_VALUE, "final SNAPSHOT, ID");
+    for (int k = 0; k < LINE_KINDS; k++)
+      read_line_register(k, "final SNAPSHOT, second read");
   endtask
 
   // STATUS
@@ -1400,17 +1434,19 @@
   // Resets with no batch running, which the host places with no command
   // predicted, so they can fall at any cycle.
   task automatic reset_during_reads();
-    for (int k = 0; k < LINE_KINDS; k++) begin
+    for (int k = 0; k <= LINE_KINDS; k++) begin
       fork
-        for (int j = 0; j < LINE_KINDS; j++)
-          read_line_register((k + j) % LINE_KINDS, "reset_mc, line register read across rst_mc_n");
+        for (int j = 0; j <= LINE_KINDS; j++)
+          expect_read((k + j) % (LINE_KINDS + 1), "reset_mc, register read across rst_mc_n");
         begin
           @(posedge reg_req);
           schedule_mc_reset(cycle + 3, 12, 2);
         end
       join
-      wait_cycle(mc_reset_to + 3);
-      read_line_register(k, "reset_mc, line register read as clk_mc leaves reset");
+      // A request raised from cycle u - 1 on is taken at the first clk_reg
+      // edge after clk_mc leaves reset, in u + 2 or u + 3.
+      wait_cycle(mc_reset_to - 1);
+      expect_read(k, "reset_mc, register read as clk_mc leaves reset");
     end
   endtask
 
@@ -1421,6 +1457,7 @@
   task automatic snapshot_against_reset(input int delay, input int row, output bit copied);
     longint      origin [LINE_KINDS];
     logic [19:0] lines [LINE_KINDS];
+    bit          overflow;
     longint      from;
     longint      fall;
     push(make_op(OP_LOAD_WEIGHTS, 0, row % 4, 2, row, 0));
@@ -1436,10 +1473,13 @@
         schedule_mc_reset(fall, 12, 2);
       end
     join
-    read_lines(lines, "reset_mc, SNAPSHOT against rst_mc_n");
+    read_lines(lines, overflow, "reset_mc, SNAPSHOT against rst_mc_n");
     lines_copy = lines;
+    overflow_copy = overflow;
     copied = lines[0] != 0 || lines[1] != 0 || lines[2] != 0 || lines[3] != 0;
-    if (copied && traffic.copy_cycle(from, fall + 2, lines, origin) < 0)
+    if (!copied && overflow)
+      fail("reset_mc: SNAPSHOT against rst_mc_n gives COUNT_OVERFLOW with no lines");
+    if (copied && traffic.copy_cycle(from, fall + 2, lines, overflow, origin) < 0)
       fail($sformatf("reset_mc: SNAPSHOT %0d cycles before rst_mc_n gives lines %s, neither zero nor the counts %s",
                      delay, lines_text(lines), model_text(from)));
     wait_cycle(mc_reset_to + 6);
@@ -1463,8 +1503,7 @@
     dram_cmd_t c;
     registers_reset();
     sticky_expect = '0;
-    foreach (lines_copy[k])
-      lines_copy[k] = '0;
+    clear_copy();
     for (int r = 0; r < 2; r++) begin
       c = make_cmd(CMD_PREAB, r, 0, 0, 0);
       host.add_script(c, mc_reset_to + 3 + SNOOP_LAG);
@@ -1998,6 +2037,24 @@
     rst_mac_n = 1;
   endtask
 
+  // The pin rises 1.5 ns after the read request, so clk_mac leaves reset
+  // just before the clk_reg edge that takes the read.
+  task automatic mac_reset_read(input int index);
+    @(negedge clk_mac);
+    rst_mac_n = 0;
+    array.reset_lanes();
+    repeat (12)
+      @(negedge clk_mac);
+    fork
+      expect_read(index, "reset_mac, read as clk_mac leaves reset");
+      begin
+        @(posedge reg_req);
+        #1.5;
+        rst_mac_n = 1;
+      end
+    join
+  endtask
+
   task automatic test_reset_mac();
     logic [27:0] op;
     int          rds;
@@ -2103,6 +2160,12 @@
     stream_position = 0;
     cut_sweep("reset_mac sweep", 2);
     expect_quiet("reset_mac end");
+
+    // ID and the counter registers as clk_mac leaves reset
+    snapshot("reset_mac, SNAPSHOT before the idle resets");
+    for (int index = 0; index <= LINE_KINDS; index++)
+      mac_reset_read(index);
+    wait_array_idle("reset_mac, after the idle resets");
   endtask
 
   // rst_reg_n alone: during a batch, and across a push and an arm.
@@ -2114,8 +2177,45 @@
       @(negedge clk_reg);
     rst_reg_n = 1;
     registers_reset();
-    foreach (lines_copy[k])
-      lines_copy[k] = '0;
+    clear_copy();
+  endtask
+
+  // A read raised with the release of rst_reg_n, which the register domain
+  // takes in its first cycle out of reset.
+  task automatic read_at_reg_release(input int index, input string where);
+    logic [11:0] addr;
+    logic [31:0] want;
+    int          waited;
+    addr = index == 0 ? REG_ID : REG_LINES + 12'(index - 1);
+    @(negedge clk_reg);
+    rst_reg_n = 0;
+    reg_req = 0;
+    repeat (2)
+      @(negedge clk_reg);
+    rst_reg_n = 1;
+    registers_reset();
+    clear_copy();
+    want = index == 0 ? ID_VALUE : line_register(index - 1);
+    reg_req = 1;
+    reg_write = 0;
+    reg_addr = addr;
+    waited = 0;
+    do begin
+      @(negedge clk_reg);
+      waited++;
+    end while (reg_ack !== 1'b1 && waited < 100);
+    if (reg_ack !== 1'b1)
+      fail($sformatf("%s: no reg_ack for the read of 0x%03h", where, addr));
+    else if (reg_rdata !== want)
+      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", where, addr, reg_rdata, want));
+    reg_req = 0;
+    waited = 0;
+    do begin
+      @(negedge clk_reg);
+      waited++;
+    end while (reg_ack !== 1'b0 && waited < 100);
+    if (reg_ack !== 1'b0)
+      fail("reg_ack stays high after reg_req fell");
   endtask
 
   // A request raised in cycle 'after' of a handshake is cut by rst_reg_n.
@@ -2140,6 +2240,7 @@
     longint      cut_to;
     longint      from;
     logic [19:0] lines [LINE_KINDS];
+    bit          overflow;
     longint      copy;
     string       what;
     origin = traffic.start;
@@ -2157,8 +2258,7 @@
       reg_req = 0;
       rst_reg_n = 1;
       registers_reset();
-      foreach (lines_copy[k])
-        lines_copy[k] = '0;
+      clear_copy();
     end
     else
       cut_write(REG_CTRL, 32'(CTRL_SNAPSHOT), after);
@@ -2166,19 +2266,20 @@
     read_line_register((after + LINE_KINDS) % LINE_KINDS, "reset_reg, first access after a cut SNAPSHOT");
     reg_write_word(REG_CTRL, 32'(CTRL_SNAPSHOT));
     from = req_cycle;
-    read_lines(lines, "reset_reg, SNAPSHOT after a cut one");
+    read_lines(lines, overflow, "reset_reg, SNAPSHOT after a cut one");
     lines_copy = lines;
+    overflow_copy = overflow;
     what = after < 0 ? "SNAPSHOT raised after rst_reg_n fell" :
                        $sformatf("SNAPSHOT cut %0d clk_reg cycles after its request", after);
     if (traffic.quiet(cut_from, cut_to))
       $display("NOTE reset_reg: no line near the %0s", what);
-    copy = traffic.copy_cycle(from, ack_cycle - 1, lines, origin);
+    copy = traffic.copy_cycle(from, ack_cycle - 1, lines, overflow, origin);
     if (copy >= 0)
       $display("NOTE reset_reg: %0s did not copy", what);
     for (longint c = cut_from; c <= cut_to && copy < 0; c++)
       if (traffic.known(c)) begin
         traffic.totals_at(c, origin);
-        copy = traffic.copy_cycle(from, ack_cycle - 1, lines, origin);
+        copy = traffic.copy_cycle(from, ack_cycle - 1, lines, overflow, origin);
         if (copy >= 0)
           $display("NOTE reset_reg: %0s copied in cycle %0d", what, c);
       end
@@ -2312,6 +2413,12 @@
     clear_errors();
     expect_lines("reset_reg, counters after other CTRL writes");
     expect_quiet("reset_reg end");
+
+    // ID and the counter registers in the first cycle after rst_reg_n
+    for (int index = 0; index <= LINE_KINDS; index++) begin
+      snapshot("reset_reg, SNAPSHOT before an idle reset");
+      read_at_reg_release((index + 1) % (LINE_KINDS + 1), "reset_reg, first access after rst_reg_n");
+    end
     capture_registers();
   endtask
 
@@ -3136,6 +3243,7 @@
       "reset_mc", "reset_mac", "reset_reg", "limits", "determinism": return 1;
       "protocol_cases", "reset_cases", "reset_fall": return 2;
       "every_bank", "write_cut", "capture": return 3;
+      "overflow_edges", "overflow_resets": return 4;
       default: return -1;
     endcase
   endfunction
diff -ruN a/tb/ref/hoki_replica_pkg.sv b/tb/ref/hoki_replica_pkg.sv
--- a/tb/ref/hoki_replica_pkg.sv
+++ b/tb/ref/hoki_replica_pkg.sv
@@ -633,15 +633,32 @@
       return n > LINE_MAX ? LINE_MAX : n;
     endfunction
 
-    // First cycle in [from, to] whose counts from 'origin' equal the held
-    // set, or -1.
-    function longint copy_cycle(longint from, longint to, logic [19:0] held [LINE_KINDS],
+    // COUNT_OVERFLOW that a copy in cycle c would hold. The first line of an
+    // interval restarts its counter at 1, so a line is lost exactly when more
+    // than LINE_MAX lines of its kind came before it in the interval.
+    function bit overflow_at(longint c, longint origin [LINE_KINDS]);
+      foreach (origin[k])
+        if (history[int'(c % LINE_HISTORY)][k] - origin[k] > LINE_MAX)
+          return 1;
+      return 0;
+    endfunction
+
+    function bit expected_overflow();
+      foreach (total[k])
+        if (total[k] - start[k] > LINE_MAX)
+          return 1;
+      return 0;
+    endfunction
+
+    // First cycle in [from, to] whose counts and flag from 'origin' equal the
+    // held set, or -1.
+    function longint copy_cycle(longint from, longint to, logic [19:0] held [LINE_KINDS], bit overflow,
                                 longint origin [LINE_KINDS]);
       bit fits;
       for (longint c = from; c <= to; c++) begin
         if (!known(c))
           continue;
-        fits = 1;
+        fits = overflow_at(c, origin) == overflow;
         foreach (held[k])
           fits &= held_at(c, k, origin[k]) == longint'(held[k]);
         if (fits)
@@ -650,6 +667,12 @@
       return -1;
     endfunction
 
+    // A counter set to 'value' at the edge after the last cycle stepped, as
+    // if its interval had held that many lines. No copy may be pending.
+    function void preload(int k, longint value);
+      start[k] = total[k] - value;
+    endfunction
+
     function void totals_at(longint c, output longint totals [LINE_KINDS]);
       foreach (totals[k])
         totals[k] = history[int'(c % LINE_HISTORY)][k];
diff -ruN a/tests/eco1/traffic_count_tb.sv b/tests/eco1/traffic_count_tb.sv
--- a/tests/eco1/traffic_count_tb.sv
+++ b/tests/eco1/traffic_count_tb.sv
@@ -2,9 +2,9 @@
 `timescale 1ns/1ps
 module traffic_count_tb;
 
-  // Saturation is tested here and not in the bench of the block: a full-rate
-  // run to 0xFFFFF lines takes about 4 ms there, and that bench may not
-  // reach inside dut to preload a counter.
+  // Saturation is tested here at full length: a full-rate run to 0xFFFFF
+  // lines takes about 4 ms in the bench of the block, which reaches the
+  // ceiling only through a preload.
   localparam int     KINDS      = 4;
   localparam longint LINE_MAX   = 64'hF_FFFF;
   localparam int     MAX_ERRORS = 10;
@@ -17,6 +17,7 @@
   logic issue_rank = 1'b0;
   logic snapshot = 1'b0;
   logic [3:0][19:0] held;
+  logic             held_overflow;
 
   always #0.5 clk = !clk;
 
@@ -27,17 +28,21 @@
     .issue_wr   (issue_wr),
     .issue_rank (issue_rank),
     .snapshot   (snapshot),
-    .held       (held)
+    .held       (held),
+    .held_overflow (held_overflow)
   );
 
   // MODEL
   longint count [KINDS];
   longint held_model [KINDS];
+  bit     overflow = 0;                 // live flag of the open interval
+  bit     held_overflow_model = 0;
   bit     held_known = 0;
   longint cycle = 0;
   int     errors = 0;
   int     snapshots = 0;
   int     saturated_copies = 0;
+  int     overflow_copies = 0;
 
   function void fail(string text);
     errors++;
@@ -57,6 +62,7 @@
     if (clear) begin
       foreach (count[k])
         count[k] = 0;
+      overflow = 0;
     end
     else if (copy) begin
       foreach (count[k]) begin
@@ -65,11 +71,16 @@
           saturated_copies++;
         count[k] = k == kind ? 1 : 0;
       end
+      held_overflow_model = overflow;
+      overflow_copies += overflow;
+      overflow = 0;
       held_known = 1;
       snapshots++;
     end
     else if (kind >= 0 && count[kind] < LINE_MAX)
       count[kind]++;
+    else if (kind >= 0)
+      overflow = 1;
     @(posedge clk);
     #0.1;
     cycle++;
@@ -82,6 +93,8 @@
     foreach (held_model[k])
       if (held[k] !== 20'(held_model[k]))
         fail($sformatf("held[%0d] is %05h, expected %05h", k, held[k], held_model[k]));
+    if (held_overflow !== held_overflow_model)
+      fail($sformatf("held_overflow is %b, expected %b", held_overflow, held_overflow_model));
   endfunction
 
   task automatic idle(input int n);
@@ -119,6 +132,8 @@
     drive(3, 1, 0);
     if (held[0] != 20'hF_FFFE || held[1] != 20'hF_FFFF || held[2] != 20'hF_FFFF || held[3] != 20'hF_FFFF)
       fail($sformatf("copy near the ceiling: %05h %05h %05h %05h", held[0], held[1], held[2], held[3]));
+    if (held_overflow !== 1'b1)
+      fail("copy near the ceiling: held_overflow clear after lost lines");
 
     // the counters restart below the ceiling
     drive(0, 0, 0);
@@ -126,6 +141,65 @@
     drive(-1, 1, 0);
     if (held[0] != 20'd1 || held[1] != 20'd1 || held[2] != 20'd0 || held[3] != 20'd1)
       fail($sformatf("copy after the ceiling: %05h %05h %05h %05h", held[0], held[1], held[2], held[3]));
+    if (held_overflow !== 1'b0)
+      fail("copy after the ceiling: held_overflow set with no line lost");
+  endtask
+
+  // Lines of the given kinds, interleaved at random, until each counter
+  // holds 'lines' more.
+  task automatic fill(input bit [KINDS-1:0] kinds, input longint lines);
+    longint left [KINDS];
+    int     kind;
+    foreach (left[k])
+      left[k] = kinds[k] ? lines : 0;
+    forever begin
+      kind = $urandom_range(KINDS - 1);
+      for (int j = 0; j < KINDS && left[kind] == 0; j++)
+        kind = (kind + 1) % KINDS;
+      if (left[kind] == 0)
+        break;
+      drive(kind, 0, 0);
+      left[kind]--;
+    end
+  endtask
+
+  task automatic expect_held(input longint want [KINDS], input bit want_overflow, input string where);
+    if (held[0] != 20'(want[0]) || held[1] != 20'(want[1]) || held[2] != 20'(want[2]) || held[3] != 20'(want[3]) ||
+        held_overflow !== want_overflow)
+      fail($sformatf("%s: held %05h %05h %05h %05h overflow %b, expected %05h %05h %05h %05h overflow %b", where,
+                     held[0], held[1], held[2], held[3], held_overflow, want[0], want[1], want[2], want[3],
+                     want_overflow));
+  endtask
+
+  // LOST LINES AROUND A COPY
+  // Each round fills its counters to exactly 0xFFFFF from a fresh interval.
+  task automatic lost_lines();
+    drive(-1, 1, 0);
+
+    // rd rank1 in the copy cycle and wr rank0 in the cycle after, with rd
+    // rank0 still counting beside them and no line lost
+    fill(4'b0110, LINE_MAX);
+    fill(4'b0001, 5);
+    idle(2);
+    drive(1, 1, 0);
+    drive(2, 0, 0);
+    expect_held('{5, LINE_MAX, LINE_MAX, 0}, 0, "line in the copy cycle and the next");
+    idle(2);
+    drive(-1, 1, 0);
+    expect_held('{0, 1, 1, 0}, 0, "interval after the copy");
+
+    // rd rank0 in the cycle before the copy, then wr rank1 lost in the new
+    // interval and cleared by the reset, which keeps the held flag
+    fill(4'b0001, LINE_MAX);
+    drive(0, 0, 0);
+    drive(-1, 1, 0);
+    expect_held('{LINE_MAX, 0, 0, 0}, 1, "line lost in the cycle before the copy");
+    fill(4'b1000, LINE_MAX + 1);
+    drive(-1, 0, 1);
+    expect_held('{LINE_MAX, 0, 0, 0}, 1, "held set after the reset");
+    idle(2);
+    drive(-1, 1, 0);
+    expect_held('{0, 0, 0, 0}, 0, "interval after the reset");
   endtask
 
   // RANDOM TRAFFIC
@@ -181,10 +255,12 @@
     end
 
     saturate();
+    lost_lines();
     random_traffic(200000);
 
     if (errors == 0)
-      $display("TRAFFIC PASS: %0d cycles, %0d copies, %0d counts copied at 0xFFFFF", cycle, snapshots, saturated_copies);
+      $display("TRAFFIC PASS: %0d cycles, %0d copies, %0d counts copied at 0xFFFFF, %0d with COUNT_OVERFLOW", cycle,
+               snapshots, saturated_copies, overflow_copies);
     else
       $display("TRAFFIC FAIL: %0d errors in %0d cycles", errors, cycle);
     $finish;
diff -ruN a/tests/eco2/hoki_nda_overflow_tb.sv b/tests/eco2/hoki_nda_overflow_tb.sv
--- a/tests/eco2/hoki_nda_overflow_tb.sv
+++ b/tests/eco2/hoki_nda_overflow_tb.sv
@@ -0,0 +1,258 @@
+// Testbench of hoki_nda for COUNT_OVERFLOW, with the traffic counters preloaded near the ceiling.
+module hoki_nda_overflow_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int LANES = 8;
+
+  `include "hoki_nda_bench.svh"
+
+  localparam logic [19:0] LINE_FULL  = 20'hF_FFFF;
+  localparam longint      STAMP_MASK = 64'h7_FFFF;
+  localparam int          EDGE_TRIALS = 60;
+
+  // DEPOSITS
+  // Each deposit lands just after a rising edge of clk_mc, once the counters
+  // have taken that edge, so the counter holds the value from the cycle that
+  // the edge starts.
+  task automatic deposit(input int k, input logic [19:0] value);
+    // A full-rate run to 0xFFFFF lines takes about 4 ms, far beyond this bench.
+    dut.u_mc.u_traffic.count[k] = value;
+  endtask
+
+  // While stamping, the counter of writes to rank 1 takes the number of the
+  // cycle that just ended, so the held set names its copy cycle. The batches
+  // here only read, so that counter sees no line.
+  bit stamping = 0;
+
+  always @(posedge clk_mc) begin
+    if (stamping) begin
+      #0.05;
+      deposit(3, 20'((cycle - 1) & STAMP_MASK));
+    end
+  end
+
+  task automatic stop_stamps();
+    stamping = 0;
+    @(posedge clk_mc);
+    #0.05;
+    deposit(3, '0);
+    traffic.preload(3, 0);
+  endtask
+
+  // A deposit of 0xFFFFF into the counter of reads from rank 0, with no
+  // SNAPSHOT in flight.
+  task automatic fill_now();
+    @(posedge clk_mc);
+    #0.05;
+    deposit(0, LINE_FULL);
+    traffic.preload(0, longint'(LINE_FULL));
+  endtask
+
+  // A deposit made while a SNAPSHOT is in flight counts before or after its
+  // copy, which only the copy cycle decides.
+  bit     pending = 0;
+  longint pending_cycle;
+  longint pending_total;
+
+  // SNAPSHOT WITH A KNOWN COPY CYCLE
+  task automatic stamped_snapshot(input string where, output longint copy);
+    logic [19:0] lines [LINE_KINDS];
+    bit          overflow;
+    longint      from;
+    longint      to;
+    longint      origin [LINE_KINDS];
+    longint      want [LINE_KINDS];
+    bit          want_overflow;
+    reg_write_word(REG_CTRL, 32'(CTRL_SNAPSHOT));
+    from = req_cycle;
+    to = ack_cycle;
+    read_lines(lines, overflow, where);
+    lines_copy = lines;
+    overflow_copy = overflow;
+    copy = to - 1 - ((to - 2 - longint'(lines[3])) & STAMP_MASK);
+    if (copy < from || copy >= to) begin
+      fail($sformatf("%s: stamp %05h gives copy cycle %0d, outside %0d to %0d", where, lines[3], copy, from, to - 1));
+      return;
+    end
+    origin = traffic.start;
+    if (pending && pending_cycle < copy)
+      origin[0] = pending_total - longint'(LINE_FULL);
+    for (int k = 0; k < 3; k++)
+      want[k] = traffic.held_at(copy, k, origin[k]);
+    want_overflow = traffic.overflow_at(copy, origin);
+    if (lines[0] != 20'(want[0]) || lines[1] != 20'(want[1]) || lines[2] != 20'(want[2]) || overflow != want_overflow)
+      fail($sformatf("%s: lines %s overflow %0d with copy cycle %0d, expected %0d %0d %0d overflow %0d", where,
+                     lines_text(lines), overflow, copy, want[0], want[1], want[2], want_overflow));
+    traffic.take(copy);
+    if (pending && pending_cycle >= copy)
+      traffic.start[0] = pending_total - longint'(LINE_FULL);
+    pending = 0;
+  endtask
+
+  // Reads from rank 0 in one long batch, with no host traffic. They keep to
+  // ba 2, which the host closes after every rst_mc_n here.
+  task automatic start_reads(input int row, input int operations);
+    logic [27:0] op;
+    host_quiet();
+    configure('1, 32'h0, 16, LINE_CREDIT, 256, 16'h5A5A, 3, 16'h3E00);
+    for (int k = 0; k < operations; k++) begin
+      op = make_op(OP_READ_SAMPLES, 0, k % 4, 2, row + k, 31);
+      put_samples(op, 128);
+      push(op);
+    end
+    arm_ok(0);
+  endtask
+
+  function bit read_line_at(longint d);
+    dram_cmd_t c;
+    if (pred_tag[int'(d & 15)] != d)
+      return 0;
+    c = pred_ring[int'(d & 15)];
+    return line_kind(c) == 0;
+  endfunction
+
+  // LOST LINE AROUND A COPY
+  // The counter is filled just before the first line from 'delta' cycles
+  // after the expected copy cycle on, so that this line is the first one
+  // that can be lost. The latency from request to copy cycle is taken from
+  // the trial before.
+  task automatic edge_trial(input int delta, inout longint latency, output int relation);
+    longint copy;
+    longint raised;
+    longint line;
+    longint filled;
+    line = -1;
+    filled = -1;
+    fork
+      stamped_snapshot("overflow_edges, SNAPSHOT around a full counter", copy);
+      begin
+        @(posedge reg_req);
+        raised = cycle;
+        while (reg_ack !== 1'b1 && line < 0 && cycle < raised + 80) begin
+          @(posedge clk_mc);
+          #0.05;
+          for (longint d = cycle; d < cycle + SNOOP_LAG; d++)
+            if (read_line_at(d)) begin
+              line = d >= raised + latency + delta ? d : -1;
+              break;
+            end
+          if (line >= 0) begin
+            deposit(0, LINE_FULL);
+            filled = cycle - 1;
+            pending = 1;
+            pending_cycle = filled;
+            pending_total = traffic.total[0];
+          end
+        end
+      end
+    join
+    latency = copy - raised;
+    relation = line >= 0 && filled < copy ? int'(line - copy) : 99;
+    if (trace)
+      $display("TRACE %0d edge trial: request %0d, filled after %0d, line %0d, copy %0d", cycle, raised, filled, line,
+               copy);
+
+    // The interval that this copy opened holds no lost line.
+    stamped_snapshot("overflow_edges, SNAPSHOT of the next interval", copy);
+    if (relation != 99 && overflow_copy)
+      fail($sformatf("overflow_edges: COUNT_OVERFLOW set in the interval after a line %0d cycles from the copy",
+                     relation));
+  endtask
+
+  task automatic test_overflow_edges();
+    longint latency;
+    int     relation;
+    int     seen [3];
+    seen = '{0, 0, 0};
+    latency = 10;
+    start_reads(16'h6100, 48);
+    stamping = 1;
+    fork
+      run_batch(0, "overflow_edges batch");
+      begin
+        wait (replica.running);
+        wait_mc(100);
+        for (int trial = 0; trial < EDGE_TRIALS && replica.running; trial++) begin
+          edge_trial(trial % 2 - 1, latency, relation);
+          if (relation >= -1 && relation <= 1)
+            seen[relation + 1]++;
+          if (seen[0] >= 2 && seen[1] >= 2 && seen[2] >= 2)
+            break;
+        end
+      end
+    join
+    $display("NOTE overflow_edges: lost line in the cycle before the copy %0d times, in it %0d, after it %0d", seen[0],
+             seen[1], seen[2]);
+    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
+      fail("overflow_edges: the trials miss a line in the cycle before, in or after a copy cycle");
+    stop_stamps();
+  endtask
+
+  // A saturated interval, closed by a SNAPSHOT, then lines lost in the next.
+  task automatic saturated_interval(input string name);
+    longint copy;
+    int     rds;
+    fill_now();
+    rds = rd_count;
+    while (rd_count < rds + 3)
+      @(posedge clk_mc);
+    stamped_snapshot($sformatf("%s, SNAPSHOT of a saturated interval", name), copy);
+    if (lines_copy[0] != LINE_FULL || !overflow_copy)
+      fail($sformatf("%s: saturated interval reads %05h overflow %0d", name, lines_copy[0], overflow_copy));
+    fill_now();
+    rds = rd_count;
+    while (rd_count < rds + 3)
+      @(posedge clk_mc);
+  endtask
+
+  task automatic test_overflow_resets();
+    // rst_mc_n alone: the copy keeps the saturated interval, and the live
+    // flag clears with the counters
+    start_reads(16'h6200, 4);
+    stamping = 1;
+    fork
+      run_batch(0, "overflow_resets, batch before rst_mc_n");
+      begin
+        wait (replica.running);
+        wait_mc(100);
+        saturated_interval("overflow_resets, rst_mc_n");
+      end
+    join
+    stop_stamps();
+    reset_during_reads();
+    snapshot("overflow_resets, SNAPSHOT after rst_mc_n");
+    if (overflow_copy)
+      fail("overflow_resets: COUNT_OVERFLOW set after rst_mc_n cleared the live flag");
+
+    // rst_reg_n alone: the copy clears, and the live flag in clk_mc stays
+    start_reads(16'h6300, 4);
+    stamping = 1;
+    fork
+      run_batch(0, "overflow_resets, batch before rst_reg_n");
+      begin
+        wait (replica.running);
+        wait_mc(100);
+        saturated_interval("overflow_resets, rst_reg_n");
+      end
+    join
+    stop_stamps();
+    for (int index = 1; index <= LINE_KINDS + 1; index++)
+      read_at_reg_release(index % (LINE_KINDS + 1), "overflow_resets, first access after rst_reg_n");
+    configure('1, 32'h0, 16, LINE_CREDIT, 256, 16'h5A5A, 3, 16'h3E00);
+    snapshot("overflow_resets, SNAPSHOT after rst_reg_n");
+    if (lines_copy[0] != LINE_FULL || !overflow_copy)
+      fail($sformatf("overflow_resets: SNAPSHOT after rst_reg_n reads %05h overflow %0d, expected the full counter",
+                     lines_copy[0], overflow_copy));
+  endtask
+
+  initial begin
+    wait (run_group == 4);
+    if (test_name == "overflow_edges")
+      test_overflow_edges();
+    else
+      test_overflow_resets();
+    test_done = 1;
+  end
+
+endmodule
diff -ruN a/tests/eco2/run.sh b/tests/eco2/run.sh
--- a/tests/eco2/run.sh
+++ b/tests/eco2/run.sh
@@ -0,0 +1,44 @@
+#!/bin/sh
+set -e
+
+cd "$(dirname "$0")/../.."
+
+simulate=${SIMULATE:-tools/simulate.sh}
+seed=1
+
+while [ $# -gt 0 ]; do
+  case "$1" in
+    --seed) seed=$2; shift 2 ;;
+    *) echo "usage: $0 [--seed N]" >&2; exit 2 ;;
+  esac
+done
+
+work=build/eco2/overflow
+mkdir -p $work
+
+# This bench deposits into registers inside dut, which the flattened design of the sign-off's
+# mutants does not have, so it runs here and not as a bench of the sign-off.
+rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
+status=0
+for test in overflow_edges overflow_resets; do
+  {
+    ls tb/models/*.sv
+    for file in $rtl; do echo "$file"; done
+    echo tb/ref/hoki_ddr5_pkg.sv
+    echo tb/ref/hoki_fp_pkg.sv
+    echo tb/ref/hoki_replica_pkg.sv
+    echo tb/hoki_dram_check_pkg.sv
+    echo tb/hoki_host_pkg.sv
+    echo tests/eco2/hoki_nda_overflow_tb.sv
+    echo -Itb
+    echo "+test=$test"
+  } > $work/$test.f
+  "$simulate" $work/$test.f hoki_nda_overflow_tb "$seed" rtl > $work/$test.log 2>&1 || true
+  echo "$test: $(grep -c '^ERROR' $work/$test.log || true) errors"
+  grep '^ERROR\|^NOTE overflow' $work/$test.log || true
+  if ! grep -q '^BENCH PASS' $work/$test.log || grep -q '^BENCH FAIL' $work/$test.log; then
+    tail -5 $work/$test.log
+    status=1
+  fi
+done
+exit $status
