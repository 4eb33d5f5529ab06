// Testbench of the traffic counters, driven at their own ports.
`timescale 1ns/1ps
module traffic_count_tb;

  // Saturation is tested here at full length: a full-rate run to 0xFFFFF
  // lines takes about 4 ms in the bench of the block, which reaches the
  // ceiling only through a preload.
  localparam int     KINDS      = 4;
  localparam longint LINE_MAX   = 64'hF_FFFF;
  localparam int     MAX_ERRORS = 10;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b0;
  logic issue_rd = 1'b0;
  logic issue_wr = 1'b0;
  logic issue_rank = 1'b0;
  logic snapshot = 1'b0;
  logic [3:0][19:0] held;
  logic             held_overflow;

  always #0.5 clk = !clk;

  traffic_count dut (
    .clk        (clk),
    .rst        (rst),
    .issue_rd   (issue_rd),
    .issue_wr   (issue_wr),
    .issue_rank (issue_rank),
    .snapshot   (snapshot),
    .held       (held),
    .held_overflow (held_overflow)
  );

  // MODEL
  longint count [KINDS];
  longint held_model [KINDS];
  bit     overflow = 0;                 // live flag of the open interval
  bit     held_overflow_model = 0;
  bit     held_known = 0;
  longint cycle = 0;
  int     errors = 0;
  int     snapshots = 0;
  int     saturated_copies = 0;
  int     overflow_copies = 0;

  function void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Inputs of one cycle, driven after its rising edge: kind is -1 for no
  // line, else rd rank0, rd rank1, wr rank0, wr rank1.
  task automatic drive(input int kind, input bit copy, input bit clear);
    issue_rd = kind == 0 || kind == 1;
    issue_wr = kind == 2 || kind == 3;
    issue_rank = kind == 1 || kind == 3;
    snapshot = copy;
    rst = clear;
    @(negedge clk);
    if (clear) begin
      foreach (count[k])
        count[k] = 0;
      overflow = 0;
    end
    else if (copy) begin
      foreach (count[k]) begin
        held_model[k] = count[k];
        if (count[k] == LINE_MAX)
          saturated_copies++;
        count[k] = k == kind ? 1 : 0;
      end
      held_overflow_model = overflow;
      overflow_copies += overflow;
      overflow = 0;
      held_known = 1;
      snapshots++;
    end
    else if (kind >= 0 && count[kind] < LINE_MAX)
      count[kind]++;
    else if (kind >= 0)
      overflow = 1;
    @(posedge clk);
    #0.1;
    cycle++;
    check();
  endtask

  function void check();
    if (!held_known)
      return;
    foreach (held_model[k])
      if (held[k] !== 20'(held_model[k]))
        fail($sformatf("held[%0d] is %05h, expected %05h", k, held[k], held_model[k]));
    if (held_overflow !== held_overflow_model)
      fail($sformatf("held_overflow is %b, expected %b", held_overflow, held_overflow_model));
  endfunction

  task automatic idle(input int n);
    repeat (n)
      drive(-1, 0, 0);
  endtask

  // SATURATION
  // Each kind gets its own total, in a random order with random gaps: one
  // line short of the ceiling, exactly at it, and past it twice.
  task automatic saturate();
    longint left [KINDS];
    longint total;
    int     kind;
    left[0] = LINE_MAX - 1;
    left[1] = LINE_MAX;
    left[2] = LINE_MAX + 17;
    left[3] = 2 * LINE_MAX;
    total = 0;
    foreach (left[k])
      total += left[k];
    while (total > 0) begin
      kind = $urandom_range(KINDS - 1);
      while (left[kind] == 0)
        kind = (kind + 1) % KINDS;
      if ($urandom_range(15) == 0)
        drive(-1, 0, 0);
      drive(kind, 0, 0);
      left[kind]--;
      total--;
    end
    idle(3);

    // copy at the ceiling, with a line of wr rank1 in the copy cycle
    drive(3, 1, 0);
    if (held[0] != 20'hF_FFFE || held[1] != 20'hF_FFFF || held[2] != 20'hF_FFFF || held[3] != 20'hF_FFFF)
      fail($sformatf("copy near the ceiling: %05h %05h %05h %05h", held[0], held[1], held[2], held[3]));
    if (held_overflow !== 1'b1)
      fail("copy near the ceiling: held_overflow clear after lost lines");

    // the counters restart below the ceiling
    drive(0, 0, 0);
    drive(1, 0, 0);
    drive(-1, 1, 0);
    if (held[0] != 20'd1 || held[1] != 20'd1 || held[2] != 20'd0 || held[3] != 20'd1)
      fail($sformatf("copy after the ceiling: %05h %05h %05h %05h", held[0], held[1], held[2], held[3]));
    if (held_overflow !== 1'b0)
      fail("copy after the ceiling: held_overflow set with no line lost");
  endtask

  // Lines of the given kinds, interleaved at random, until each counter
  // holds 'lines' more.
  task automatic fill(input bit [KINDS-1:0] kinds, input longint lines);
    longint left [KINDS];
    int     kind;
    foreach (left[k])
      left[k] = kinds[k] ? lines : 0;
    forever begin
      kind = $urandom_range(KINDS - 1);
      for (int j = 0; j < KINDS && left[kind] == 0; j++)
        kind = (kind + 1) % KINDS;
      if (left[kind] == 0)
        break;
      drive(kind, 0, 0);
      left[kind]--;
    end
  endtask

  task automatic expect_held(input longint want [KINDS], input bit want_overflow, input string where);
    if (held[0] != 20'(want[0]) || held[1] != 20'(want[1]) || held[2] != 20'(want[2]) || held[3] != 20'(want[3]) ||
        held_overflow !== want_overflow)
      fail($sformatf("%s: held %05h %05h %05h %05h overflow %b, expected %05h %05h %05h %05h overflow %b", where,
                     held[0], held[1], held[2], held[3], held_overflow, want[0], want[1], want[2], want[3],
                     want_overflow));
  endtask

  // LOST LINES AROUND A COPY
  // Each round fills its counters to exactly 0xFFFFF from a fresh interval.
  task automatic lost_lines();
    drive(-1, 1, 0);

    // rd rank1 in the copy cycle and wr rank0 in the cycle after, with rd
    // rank0 still counting beside them and no line lost
    fill(4'b0110, LINE_MAX);
    fill(4'b0001, 5);
    idle(2);
    drive(1, 1, 0);
    drive(2, 0, 0);
    expect_held('{5, LINE_MAX, LINE_MAX, 0}, 0, "line in the copy cycle and the next");
    idle(2);
    drive(-1, 1, 0);
    expect_held('{0, 1, 1, 0}, 0, "interval after the copy");

    // rd rank0 in the cycle before the copy, then wr rank1 lost in the new
    // interval and cleared by the reset, which keeps the held flag
    fill(4'b0001, LINE_MAX);
    drive(0, 0, 0);
    drive(-1, 1, 0);
    expect_held('{LINE_MAX, 0, 0, 0}, 1, "line lost in the cycle before the copy");
    fill(4'b1000, LINE_MAX + 1);
    drive(-1, 0, 1);
    expect_held('{LINE_MAX, 0, 0, 0}, 1, "held set after the reset");
    idle(2);
    drive(-1, 1, 0);
    expect_held('{0, 0, 0, 0}, 0, "interval after the reset");
  endtask

  // RANDOM TRAFFIC
  // Lines in most cycles, a copy about every 40 and a reset about every 3000.
  task automatic random_traffic(input int cycles);
    int kind;
    bit copy;
    bit clear;
    for (int i = 0; i < cycles; i++) begin
      kind = $urandom_range(9) < 7 ? $urandom_range(KINDS - 1) : -1;
      copy = $urandom_range(39) == 0;
      clear = !copy && $urandom_range(2999) == 0;
      if (clear)
        kind = -1;
      drive(kind, copy, clear);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    foreach (count[k]) begin
      count[k] = 0;
      held_model[k] = 0;
    end
    @(posedge clk);
    #0.1;

    // reset, then a copy of nothing
    drive(-1, 0, 1);
    drive(-1, 0, 1);
    idle(2);
    drive(-1, 1, 0);
    idle(2);

    // a reset clears the counters and keeps the held set
    for (int i = 0; i < 40; i++)
      drive(i % KINDS, 0, 0);
    drive(-1, 1, 0);
    for (int i = 0; i < 12; i++)
      drive(KINDS - 1 - i % KINDS, 0, 0);
    drive(-1, 0, 1);
    idle(3);
    drive(2, 0, 0);
    drive(-1, 1, 0);

    // a line in the copy cycle of each kind
    for (int k = 0; k < KINDS; k++) begin
      drive(k, 1, 0);
      drive(k, 0, 0);
      drive(-1, 1, 0);
    end

    saturate();
    lost_lines();
    random_traffic(200000);

    if (errors == 0)
      $display("TRAFFIC PASS: %0d cycles, %0d copies, %0d counts copied at 0xFFFFF, %0d with COUNT_OVERFLOW", cycle,
               snapshots, saturated_copies, overflow_copies);
    else
      $display("TRAFFIC FAIL: %0d errors in %0d cycles", errors, cycle);
    $finish;
  end

endmodule
