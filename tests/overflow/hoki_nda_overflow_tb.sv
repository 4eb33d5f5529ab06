// Testbench of hoki_nda for COUNT_OVERFLOW, with the traffic counters preloaded near the ceiling.
module hoki_nda_overflow_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;

  `include "hoki_nda_bench.svh"

  localparam logic [19:0] LINE_FULL  = 20'hF_FFFF;
  localparam longint      STAMP_MASK = 64'h7_FFFF;
  localparam int          EDGE_TRIALS = 60;

  // DEPOSITS
  // Each deposit lands just after a rising edge of clk_mc, once the counters
  // have taken that edge, so the counter holds the value from the cycle that
  // the edge starts.
  task automatic deposit(input int k, input logic [19:0] value);
    // A full-rate run to 0xFFFFF lines takes about 4 ms, far beyond this bench.
    dut.u_mc.u_traffic.count[k] = value;
  endtask

  // While stamping, the counter of writes to rank 1 takes the number of the
  // cycle that just ended, so the held set names its copy cycle. The batches
  // here only read, so that counter sees no line.
  bit stamping = 0;

  always @(posedge clk_mc) begin
    if (stamping) begin
      #0.05;
      deposit(3, 20'((cycle - 1) & STAMP_MASK));
    end
  end

  task automatic stop_stamps();
    stamping = 0;
    @(posedge clk_mc);
    #0.05;
    deposit(3, '0);
    traffic.preload(3, 0);
  endtask

  // A deposit of 0xFFFFF into the counter of reads from rank 0, with no
  // SNAPSHOT in flight.
  task automatic fill_now();
    @(posedge clk_mc);
    #0.05;
    deposit(0, LINE_FULL);
    traffic.preload(0, longint'(LINE_FULL));
  endtask

  // A deposit made while a SNAPSHOT is in flight counts before or after its
  // copy, which only the copy cycle decides.
  bit     pending = 0;
  longint pending_cycle;
  longint pending_total;

  // SNAPSHOT WITH A KNOWN COPY CYCLE
  task automatic stamped_snapshot(input string where, output longint copy);
    logic [19:0] lines [LINE_KINDS];
    bit          overflow;
    longint      from;
    longint      to;
    longint      origin [LINE_KINDS];
    longint      want [LINE_KINDS];
    bit          want_overflow;
    reg_write_word(REG_CTRL, 32'(CTRL_SNAPSHOT));
    from = req_cycle;
    to = ack_cycle;
    read_lines(lines, overflow, where);
    lines_copy = lines;
    overflow_copy = overflow;
    copy = to - 1 - ((to - 2 - longint'(lines[3])) & STAMP_MASK);
    if (copy < from || copy >= to) begin
      fail($sformatf("%s: stamp %05h gives copy cycle %0d, outside %0d to %0d", where, lines[3], copy, from, to - 1));
      return;
    end
    origin = traffic.start;
    if (pending && pending_cycle < copy)
      origin[0] = pending_total - longint'(LINE_FULL);
    for (int k = 0; k < 3; k++)
      want[k] = traffic.held_at(copy, k, origin[k]);
    want_overflow = traffic.overflow_at(copy, origin);
    if (lines[0] != 20'(want[0]) || lines[1] != 20'(want[1]) || lines[2] != 20'(want[2]) || overflow != want_overflow)
      fail($sformatf("%s: lines %s overflow %0d with copy cycle %0d, expected %0d %0d %0d overflow %0d", where,
                     lines_text(lines), overflow, copy, want[0], want[1], want[2], want_overflow));
    traffic.take(copy);
    if (pending && pending_cycle >= copy)
      traffic.start[0] = pending_total - longint'(LINE_FULL);
    pending = 0;
  endtask

  // Reads from rank 0 in one long batch, with no host traffic. They keep to
  // ba 2, which the host closes after every rst_mc_n here.
  task automatic start_reads(input int row, input int operations);
    logic [27:0] op;
    host_quiet();
    configure('1, 32'h0, 16, LINE_CREDIT, 256, 16'h5A5A, 3, 16'h3E00);
    for (int k = 0; k < operations; k++) begin
      op = make_op(OP_READ_SAMPLES, 0, k % 4, 2, row + k, 31);
      put_samples(op, 128);
      push(op);
    end
    arm_ok(0);
  endtask

  function bit read_line_at(longint d);
    dram_cmd_t c;
    if (pred_tag[int'(d & 15)] != d)
      return 0;
    c = pred_ring[int'(d & 15)];
    return line_kind(c) == 0;
  endfunction

  // LOST LINE AROUND A COPY
  // The counter is filled just before the first line from 'delta' cycles
  // after the expected copy cycle on, so that this line is the first one
  // that can be lost. The latency from request to copy cycle is taken from
  // the trial before.
  task automatic edge_trial(input int delta, inout longint latency, output int relation);
    longint copy;
    longint raised;
    longint line;
    longint filled;
    line = -1;
    filled = -1;
    fork
      stamped_snapshot("overflow_edges, SNAPSHOT around a full counter", copy);
      begin
        @(posedge reg_req);
        raised = cycle;
        while (reg_ack !== 1'b1 && line < 0 && cycle < raised + 80) begin
          @(posedge clk_mc);
          #0.05;
          for (longint d = cycle; d < cycle + SNOOP_LAG; d++)
            if (read_line_at(d)) begin
              line = d >= raised + latency + delta ? d : -1;
              break;
            end
          if (line >= 0) begin
            deposit(0, LINE_FULL);
            filled = cycle - 1;
            pending = 1;
            pending_cycle = filled;
            pending_total = traffic.total[0];
          end
        end
      end
    join
    latency = copy - raised;
    relation = line >= 0 && filled < copy ? int'(line - copy) : 99;
    if (trace)
      $display("TRACE %0d edge trial: request %0d, filled after %0d, line %0d, copy %0d", cycle, raised, filled, line,
               copy);

    // The interval that this copy opened holds no lost line.
    stamped_snapshot("overflow_edges, SNAPSHOT of the next interval", copy);
    if (relation != 99 && overflow_copy)
      fail($sformatf("overflow_edges: COUNT_OVERFLOW set in the interval after a line %0d cycles from the copy",
                     relation));
  endtask

  task automatic test_overflow_edges();
    longint latency;
    int     relation;
    int     seen [3];
    seen = '{0, 0, 0};
    latency = 10;
    start_reads(16'h6100, 48);
    stamping = 1;
    fork
      run_batch(0, "overflow_edges batch");
      begin
        wait (replica.running);
        wait_mc(100);
        for (int trial = 0; trial < EDGE_TRIALS && replica.running; trial++) begin
          edge_trial(trial % 2 - 1, latency, relation);
          if (relation >= -1 && relation <= 1)
            seen[relation + 1]++;
          if (seen[0] >= 2 && seen[1] >= 2 && seen[2] >= 2)
            break;
        end
      end
    join
    $display("NOTE overflow_edges: lost line in the cycle before the copy %0d times, in it %0d, after it %0d", seen[0],
             seen[1], seen[2]);
    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
      fail("overflow_edges: the trials miss a line in the cycle before, in or after a copy cycle");
    stop_stamps();
  endtask

  // A saturated interval, closed by a SNAPSHOT, then lines lost in the next.
  task automatic saturated_interval(input string name);
    longint copy;
    int     rds;
    fill_now();
    rds = rd_count;
    while (rd_count < rds + 3)
      @(posedge clk_mc);
    stamped_snapshot($sformatf("%s, SNAPSHOT of a saturated interval", name), copy);
    if (lines_copy[0] != LINE_FULL || !overflow_copy)
      fail($sformatf("%s: saturated interval reads %05h overflow %0d", name, lines_copy[0], overflow_copy));
    fill_now();
    rds = rd_count;
    while (rd_count < rds + 3)
      @(posedge clk_mc);
  endtask

  task automatic test_overflow_resets();
    // rst_mc_n alone: the copy keeps the saturated interval, and the live
    // flag clears with the counters
    start_reads(16'h6200, 4);
    stamping = 1;
    fork
      run_batch(0, "overflow_resets, batch before rst_mc_n");
      begin
        wait (replica.running);
        wait_mc(100);
        saturated_interval("overflow_resets, rst_mc_n");
      end
    join
    stop_stamps();
    reset_during_reads();
    snapshot("overflow_resets, SNAPSHOT after rst_mc_n");
    if (overflow_copy)
      fail("overflow_resets: COUNT_OVERFLOW set after rst_mc_n cleared the live flag");

    // rst_reg_n alone: the copy clears, and the live flag in clk_mc stays
    start_reads(16'h6300, 4);
    stamping = 1;
    fork
      run_batch(0, "overflow_resets, batch before rst_reg_n");
      begin
        wait (replica.running);
        wait_mc(100);
        saturated_interval("overflow_resets, rst_reg_n");
      end
    join
    stop_stamps();
    for (int index = 1; index <= LINE_KINDS + 1; index++)
      read_at_reg_release(index % (LINE_KINDS + 1), "overflow_resets, first access after rst_reg_n");
    configure('1, 32'h0, 16, LINE_CREDIT, 256, 16'h5A5A, 3, 16'h3E00);
    snapshot("overflow_resets, SNAPSHOT after rst_reg_n");
    if (lines_copy[0] != LINE_FULL || !overflow_copy)
      fail($sformatf("overflow_resets: SNAPSHOT after rst_reg_n reads %05h overflow %0d, expected the full counter",
                     lines_copy[0], overflow_copy));
  endtask

  initial begin
    wait (run_group == 4);
    if (test_name == "overflow_edges")
      test_overflow_edges();
    else
      test_overflow_resets();
    test_done = 1;
  end

endmodule
