  import hoki_ddr5_pkg::*;
  import hoki_fp_pkg::*;
  import hoki_replica_pkg::*;
  import hoki_dram_check_pkg::*;
  import hoki_host_pkg::*;

  // The array's line rate follows its lanes, so the read credits do too.
  // RATE 73 of 256 is 97% of the line rate at eight lanes.
  localparam int LINE_CREDIT = 32'h0400 | (73 * LANES / 8);
  // At d = 64 seven lanes take a line every 5.0 cycles, which RATE 63 outruns.
  localparam int SHORT_CREDIT = LANES == 7 ? 32'h0400 | 58 : LINE_CREDIT;

  // REGISTER MAP
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CTRL     = 12'h001;
  localparam logic [11:0] REG_STATUS   = 12'h002;
  localparam logic [11:0] REG_PUSH     = 12'h003;
  localparam logic [11:0] REG_MASK0    = 12'h004;
  localparam logic [11:0] REG_MASK1    = 12'h005;
  localparam logic [11:0] REG_IDLE     = 12'h006;
  localparam logic [11:0] REG_CREDIT   = 12'h007;
  localparam logic [11:0] REG_PROB     = 12'h008;
  localparam logic [11:0] REG_SEED     = 12'h009;
  localparam logic [11:0] REG_FEATURES = 12'h00A;
  localparam logic [11:0] REG_SCALE    = 12'h00B;
  localparam logic [11:0] REG_LINES    = 12'h00C;      // RD_LINES_RANK0, the first of four
  localparam logic [11:0] REG_UNLISTED = 12'h010;
  localparam logic [31:0] ID_VALUE     = 32'h4E44_4103;      // revision 0x03 from release 1.3

  localparam int ARMED          = 0;
  localparam int RUNNING        = 1;
  localparam int WRITE_BATCH    = 2;
  localparam int ARRAY_BUSY     = 3;
  localparam int GRAD_VALID     = 4;
  localparam int QUEUE_FULL     = 5;
  localparam int QUEUE_EMPTY    = 6;
  localparam int RD_OVERFLOW    = 8;
  localparam int RES_UNDERFLOW  = 9;
  localparam int RD_MISSING     = 10;
  localparam int BAD_OP         = 11;
  localparam int ARM_ERROR      = 12;
  localparam int QUEUE_OVERFLOW = 13;
  localparam int MAC_ABORT      = 14;
  localparam int DESC_OVERFLOW  = 15;

  localparam logic [3:0] CTRL_SNAPSHOT = 4'b1000;

  // CLOCKS AND RESETS
  logic clk_mc    = 0;
  logic clk_mac   = 0;
  logic clk_reg   = 0;
  logic clk_scan  = 0;
  logic rst_mc_n  = 0;
  logic rst_mac_n = 0;
  logic rst_reg_n = 0;

  real  mc_period;
  real  mac_period;
  real  mac_phase;
  real  reg_period;

  // DUT PORTS
  logic [3:0]   snoop_valid = '0;
  logic [15:0]  snoop_cmd   = '0;
  logic [3:0]   snoop_rank  = '0;
  logic [19:0]  snoop_bank  = '0;
  logic [71:0]  snoop_row   = '0;
  logic [43:0]  snoop_col   = '0;
  wire  [3:0]   accel_valid;
  wire  [15:0]  accel_cmd;
  wire  [3:0]   accel_rank;
  wire  [19:0]  accel_bank;
  wire  [71:0]  accel_row;
  wire  [43:0]  accel_col;
  logic [255:0] rank0_rd_data  = '0;
  logic         rank0_rd_valid = 0;
  logic [255:0] rank1_rd_data  = '0;
  logic         rank1_rd_valid = 0;
  wire  [255:0] rank0_wr_data;
  wire          rank0_wr_valid;
  wire  [255:0] rank1_wr_data;
  wire          rank1_wr_valid;
  logic         reg_req   = 0;
  logic         reg_write = 0;
  logic [11:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         test_mode = 1;            // falls at 1 ps, with scan_en
  logic         scan_en   = 1;
  logic         capture_trigger = 0;

  hoki_nda dut (
    .clk_mc          (clk_mc),
    .rst_mc_n        (rst_mc_n),
    .snoop_valid     (snoop_valid),
    .snoop_cmd       (snoop_cmd),
    .snoop_rank      (snoop_rank),
    .snoop_bank      (snoop_bank),
    .snoop_row       (snoop_row),
    .snoop_col       (snoop_col),
    .accel_valid     (accel_valid),
    .accel_cmd       (accel_cmd),
    .accel_rank      (accel_rank),
    .accel_bank      (accel_bank),
    .accel_row       (accel_row),
    .accel_col       (accel_col),
    .rank0_rd_data   (rank0_rd_data),
    .rank0_rd_valid  (rank0_rd_valid),
    .rank1_rd_data   (rank1_rd_data),
    .rank1_rd_valid  (rank1_rd_valid),
    .rank0_wr_data   (rank0_wr_data),
    .rank0_wr_valid  (rank0_wr_valid),
    .rank1_wr_data   (rank1_wr_data),
    .rank1_wr_valid  (rank1_wr_valid),
    .clk_mac         (clk_mac),
    .rst_mac_n       (rst_mac_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk_scan        (clk_scan),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .capture_trigger (capture_trigger),
    .scan_in         ('0),
    .scan_out        ()
  );

  // MODELS
  hoki_replica      replica;
  hoki_dram_checker dram_check;
  hoki_dram_checker view;
  hoki_host         host;
  hoki_array_model  array;
  hoki_traffic      traffic;

  // A cut SNAPSHOT and the one after it can fit more than one pair of copy
  // cycles when lines arrive in both windows. The pairs that end in other
  // totals are kept as further origins of the traffic model until a later
  // SNAPSHOT decides.
  typedef longint   line_totals_t [LINE_KINDS];
  line_totals_t     other_origins [$];

  string            test_name;
  int unsigned      seed;
  int unsigned      rng;
  int               errors;
  int               max_errors;
  bit               finished;
  bit               trace;
  longint           inject_at = -1;     // DRAM cycle of a deliberately illegal host RD

  // BENCH FAILURE
  function void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
    if (errors >= max_errors && !finished) begin
      finished = 1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function int unsigned random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function int below(int n);
    return int'(random() % n);
  endfunction

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", mc_period))
      mc_period = 1.1765;
    forever #(mc_period / 2.0) clk_mc = ~clk_mc;
  end

  initial begin
    int picoseconds;
    mac_period = 1.0;
    mac_phase = 0.0;
    if ($value$plusargs("mac_period_ps=%d", picoseconds))
      mac_period = real'(picoseconds) / 1000.0;
    if ($value$plusargs("mac_phase_ps=%d", picoseconds))
      mac_phase = real'(picoseconds) / 1000.0;
    #(mac_phase + 0.101);
    forever #(mac_period / 2.0) clk_mac = ~clk_mac;
  end

  initial begin
    int picoseconds;
    reg_period = 10.0;
    if ($value$plusargs("reg_period_ps=%d", picoseconds))
      reg_period = real'(picoseconds) / 1000.0;
    // 301 ps keeps every clk_reg edge off the 4 ps grid of the clk_mc edges.
    #0.301;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // The test pins fall at 1 ps, before any clock edge. A flop cleared from them
  // then sees its clear arrive after power-up, as a level clear acts in silicon,
  // where a clear held from time 0 would never fire in an edge-triggered RTL flop.
  initial begin
    #0.001;
    test_mode = 0;
    scan_en = 0;
  end

  initial begin
    string name;
    void'($value$plusargs("test=%s", name));
    #0.7;
    // capture_cold starts from a power-up with clk_scan never run
    if (name != "capture_cold")
      forever #5.0 clk_scan = ~clk_scan;
  end

  longint cycle = 0;
  longint mac_edges = 0;

  realtime mc_edge_time = 0;

  always @(posedge clk_mc) begin
    cycle <= cycle + 1;
    mc_edge_time = $realtime;
  end

  always @(posedge clk_mac)
    mac_edges <= mac_edges + 1;

  // CYCLE RECORDS
  // Rings indexed by DRAM cycle: host commands as they reach the DRAM, and
  // the replica's prediction of the accelerator's command.
  dram_cmd_t host_ring [16][4];
  longint    host_tag  [16];
  dram_cmd_t pred_ring [16];
  bit        pred_open [16];
  longint    pred_tag  [16];
  int        pred_line [64];

  // Accelerator commands as they left the pins, and why the replica's
  // candidate waited in each DRAM cycle, for the directed cases
  int        why_ring [64];
  dram_cmd_t accel_log [$];
  longint    accel_log_at [$];

  // PHY read data and expected write data, rings indexed by port cycle
  logic [255:0] rd_word    [2][64];
  bit           rd_flag    [2][64];
  longint       rd_tag     [2][64];
  bit           wr_due     [2][64];
  bit           wr_maybe   [2][64];
  int           wr_line    [2][64];
  int           wr_half    [2][64];
  longint       wr_key     [2][64];
  longint       wr_tag     [2][64];

  // DRAM CONTENTS
  logic [511:0] dram [longint];

  function longint dram_key(int r, logic [4:0] b, logic [17:0] row, logic [10:0] col);
    return longint'({1'(r), b, row, col});
  endfunction

  function logic [511:0] dram_read(longint key);
    logic [511:0] data;
    if (dram.exists(key))
      return dram[key];
    for (int w = 0; w < 16; w++)
      data[32 * w +: 32] = 32'(key * 2654435761 + w * 40503);
    return data;
  endfunction

  // RESET AND WINDOW CONTROL (clk_mc cycles)
  // At power-up rst_mc_n rises in cycle 40 (47 ns), after the register domain
  // has reset its requests (its reset acts by the fourth clk_reg edge).
  longint mc_reset_from   = 0;
  longint mc_reset_to     = 40;
  longint track_from      = 43;
  longint tolerate_to     = -1;
  longint checks_from     = 50;
  longint host_pause_from = 0;
  longint host_pause_to   = 43;

  // The reset pin normally moves at the falling edge, in the middle of its
  // cycle. A late edge moves it 5 ps after the rising edge that ends the
  // cycle, which the synchronizer takes one cycle later: the slow phase of a
  // pin that changes close to that edge.
  bit     mc_fall_late    = 0;
  bit     mc_rise_late    = 0;
  bit     mc_f2_open      = 0;      // the command predicted for f + 2 may go out or not
  int     mc_f2_sent      = -1;     // whether it went out, or -1 with none predicted
  event   mc_pin_late;
  logic   mc_pin_value;

  always @(mc_pin_late) begin
    #(mc_period / 2.0 + 0.005);
    rst_mc_n = mc_pin_value;
  end

  // BATCH BOOKKEEPING
  int           mac_cut_batch = -1;
  logic [511:0] grad_expect [64];
  bit           grad_expect_valid = 0;
  bit           grad_zero_after_cut = 0;
  int           grad_lines_zero = 0;
  bit [63:0]    grad_lines_done = '0;
  int           bad_ops = 0;

  // FIGURES
  int     rd_count = 0;
  int     wr_count = 0;
  int     window_first_rd = -1;
  int     window_start_rd = 0;
  longint window_start_edges = 0;
  longint window_start_cycle = 0;
  int     window_last_rd = 0;
  longint window_last_edges = 0;
  longint window_last_cycle = 0;
  int     drop_valid_rd = -1;       // number of the accelerator RD whose second word comes without rd_valid
  int unsigned stream_sum = 0;
  longint stream_commands = 0;
  longint stream_origin = -1;
  longint origins [$];
  int     stream_batch = 0;

  // COVERAGE OF THE HOST AROUND THE ACCELERATOR
  int     offset_any  [17];         // host command at -8..8 cycles from an accelerator command
  int     offset_wide [17];         // the same for rank-wide and refresh commands on its rank

  // SETTING REGISTERS AS WRITTEN
  logic [31:0] reg_mask0;
  logic [31:0] reg_mask1;
  logic [11:0] reg_idle;
  logic [13:0] reg_credit;
  logic [8:0]  reg_prob;
  logic [15:0] reg_seed;
  logic [4:0]  reg_features;
  logic [15:0] reg_scale;
  logic [15:0] sticky_expect;

  function void registers_reset();
    reg_mask0 = '0;
    reg_mask1 = '0;
    reg_idle = 12'd16;
    reg_credit = 14'h0449;
    reg_prob = 9'd64;
    reg_seed = 16'hACE1;
    reg_features = 5'd7;
    reg_scale = 16'h3F80;
  endfunction

  function hoki_settings_t settings_now();
    hoki_settings_t s;
    s.mask_rank0 = reg_mask0;
    s.mask_rank1 = reg_mask1;
    s.idle_window = reg_idle;
    s.rate = reg_credit[7:0];
    s.depth = reg_credit[13:8];
    s.write_prob = reg_prob;
    s.seed = reg_seed;
    s.features = reg_features;
    s.scale = reg_scale;
    return s;
  endfunction

  // ACCELERATOR PORTS
  function bit same_command(dram_cmd_t got, dram_cmd_t want);
    if (got.valid != want.valid)
      return 0;
    if (!got.valid)
      return 1;
    if (got.code != want.code || got.rank != want.rank || got.bank != want.bank || got.slot != want.slot)
      return 0;
    if (got.code == CMD_ACT && got.row != want.row)
      return 0;
    if ((got.code == CMD_RD || got.code == CMD_WR) && got.col != want.col)
      return 0;
    return 1;
  endfunction

  function dram_cmd_t accel_now();
    dram_cmd_t got;
    dram_cmd_t c;
    int        count;
    got = NO_CMD;
    count = 0;
    if ($isunknown({accel_valid, accel_cmd, accel_rank, accel_bank, accel_row, accel_col}))
      fail("accel_ outputs are unknown");
    for (int s = 0; s < 4; s++) begin
      c = slot_command(accel_valid, accel_cmd, accel_rank, accel_bank, accel_row, accel_col, s);
      if (c.valid) begin
        count++;
        got = c;
      end
      else if (c.code != 0 || c.rank != 0 || c.bank != 0 || c.row != 0 || c.col != 0)
        fail($sformatf("idle accel_ slot %0d has fields that are not 0", s));
    end
    if (count > 1)
      fail($sformatf("%0d accel_ slots valid in one cycle", count));
    return got;
  endfunction

  // HOST COMMAND ON THE SNOOP PORT
  task automatic drive_snoop(dram_cmd_t cmds [4]);
    logic [3:0]  valid;
    logic [15:0] code;
    logic [3:0]  rank;
    logic [19:0] bank;
    logic [71:0] row;
    logic [43:0] col;
    for (int s = 0; s < 4; s++) begin
      if (cmds[s].valid) begin
        valid[s] = 1;
        code[4 * s +: 4] = cmds[s].code;
        rank[s] = cmds[s].rank;
        bank[5 * s +: 5] = cmds[s].bank;
        row[18 * s +: 18] = cmds[s].row;
        col[11 * s +: 11] = cmds[s].col;
      end
      else begin
        // Fields of an empty slot carry noise, which the block must ignore.
        valid[s] = 0;
        code[4 * s +: 4] = 4'(random());
        rank[s] = 1'(random());
        bank[5 * s +: 5] = 5'(random());
        row[18 * s +: 18] = 18'(random());
        col[11 * s +: 11] = 11'(random());
      end
    end
    snoop_valid = valid;
    snoop_cmd = code;
    snoop_rank = rank;
    snoop_bank = bank;
    snoop_row = row;
    snoop_col = col;
  endtask

  function logic [255:0] noise();
    logic [255:0] data;
    for (int w = 0; w < 8; w++)
      data[32 * w +: 32] = random();
    return data;
  endfunction

  function void schedule_read(int r, longint c, logic [255:0] data, bit valid);
    rd_word[r][int'(c & 63)] = data;
    rd_flag[r][int'(c & 63)] = valid;
    rd_tag[r][int'(c & 63)] = c;
  endfunction

  // Port cycles of the data of a read at CK q.
  function void host_read_data(int r, longint q);
    longint first;
    longint last;
    first = (q + RL) / 4 + PHY_READ;
    last = (q + RL + BURST - 1) / 4 + PHY_READ;
    for (longint c = first; c <= last; c++)
      schedule_read(r, c, noise(), 1);
  endfunction

  function void expect_write(int r, longint c, int line, int half, longint key, bit maybe);
    wr_due[r][int'(c & 63)] = 1;
    wr_maybe[r][int'(c & 63)] = maybe;
    wr_line[r][int'(c & 63)] = line;
    wr_half[r][int'(c & 63)] = half;
    wr_key[r][int'(c & 63)] = key;
    wr_tag[r][int'(c & 63)] = c;
  endfunction

  // WRITE DATA OF CYCLE t
  function void check_writes(longint t);
    logic         valid;
    logic [255:0] data;
    bit           due;
    int           line;
    int           half;
    logic [511:0] stored;
    for (int r = 0; r < 2; r++) begin
      valid = r == 0 ? rank0_wr_valid : rank1_wr_valid;
      data = r == 0 ? rank0_wr_data : rank1_wr_data;
      due = wr_tag[r][int'(t & 63)] == t && wr_due[r][int'(t & 63)];
      if ($isunknown(valid)) begin
        fail($sformatf("rank%0d_wr_valid is unknown", r));
        continue;
      end
      if (valid && !due) begin
        fail($sformatf("rank%0d_wr_valid in a cycle with no accelerator write", r));
        continue;
      end
      if (!due)
        continue;
      if (!valid) begin
        if (!wr_maybe[r][int'(t & 63)])
          fail($sformatf("rank%0d_wr_valid missing for line %0d, word %0d", r, wr_line[r][int'(t & 63)],
                         wr_half[r][int'(t & 63)]));
        continue;
      end
      line = wr_line[r][int'(t & 63)];
      half = wr_half[r][int'(t & 63)];
      stored = dram_read(wr_key[r][int'(t & 63)]);
      stored[256 * half +: 256] = data;
      dram[wr_key[r][int'(t & 63)]] = stored;
      if (half == 1)
        grad_lines_done[line] = 1;
      if (data == '0)
        grad_lines_zero++;
      if (grad_zero_after_cut) begin
        // Data missing from the result FIFO is counted in its 128-bit words.
        for (int q = 0; q < 2; q++)
          if (data[128 * q +: 128] != '0 && data[128 * q +: 128] != grad_expect[line][256 * half + 128 * q +: 128])
            fail($sformatf("write-back line %0d word %0d: quarter %0d is %032h, neither the gradient (%032h) nor zero",
                           line, half, q, data[128 * q +: 128], grad_expect[line][256 * half + 128 * q +: 128]));
      end
      else if (grad_expect_valid && data != grad_expect[line][256 * half +: 256]) begin
        for (int e = 0; e < 8; e++)
          if (data[32 * e +: 32] != grad_expect[line][256 * half + 32 * e +: 32]) begin
            fail($sformatf("write-back line %0d word %0d: g[%0d] expected %08h, got %08h", line, half,
                           16 * line + 8 * half + e, grad_expect[line][256 * half + 32 * e +: 32],
                           data[32 * e +: 32]));
            break;
          end
      end
    end
  endfunction

  // ARRAY MODEL FEED
  function void feed_array(logic [27:0] op);
    hoki_settings_t s;
    logic [511:0]   data;
    int             lines;
    s = replica.settings;
    lines = op_lines(op);
    case (op_type(op))
      OP_CLEAR_GRAD:
        array.clear_grad();
      OP_LOAD_WEIGHTS:
        for (int i = 0; i < lines; i++) begin
          data = dram_read(dram_key(int'(op[25]), line_bank(op, i), {2'b00, op[20:5]}, line_col(i)));
          array.load_weight_line(i, data);
        end
      OP_READ_SAMPLES:
        for (int i = 0; i < lines; i++) begin
          data = dram_read(dram_key(int'(op[25]), line_bank(op, i), {2'b00, op[20:5]}, line_col(i)));
          array.sample_line(data, features_d(s.features), s.scale);
        end
      default: begin
        array.order_point();
        for (int line = 0; line < 64; line++)
          grad_expect[line] = array.grad_line(line);
        grad_expect_valid = array.grad_known;
      end
    endcase
  endfunction

  // Checksum of one batch's commands, with cycles counted from its first.
  function void end_stream();
    if (stream_origin >= 0)
      $display("STREAM batch %0d commands %0d checksum %08h", stream_batch, stream_commands, stream_sum);
    stream_batch++;
    stream_sum = 0;
    stream_commands = 0;
    stream_origin = -1;
  endfunction

  function void count_offsets(dram_cmd_t cmds [4], dram_cmd_t accel, int index);
    for (int s = 0; s < 4; s++)
      if (is_command(cmds[s])) begin
        offset_any[index]++;
        if (cmds[s].rank == accel.rank && (cmds[s].code == CMD_PREAB || cmds[s].code == CMD_PRESB ||
                                           cmds[s].code == CMD_REFAB || cmds[s].code == CMD_REFSB))
          offset_wide[index]++;
      end
  endfunction

  // Negative case of the checker: a host RD to a closed bank.
  function void inject_read(inout dram_cmd_t cmds [4], input longint t);
    for (int s = 0; s < 3; s++)
      if (!cmds[s].valid && !cmds[s + 1].valid && view.bus_free(4 * t + s) && view.bus_free(4 * t + s + 1))
        for (int b = 0; b < 32; b++)
          if (!view.bank_open(1, b)) begin
            cmds[s] = make_cmd(CMD_RD, 1, b / 4, b % 4, 0);
            cmds[s].slot = 2'(s);
            $display("NOTE injected %s in DRAM cycle %0d", cmd_text(cmds[s]), t);
            return;
          end
  endfunction

  // ONE CLK_MC CYCLE
  // Runs at the falling edge: outputs of cycle t are read, the checker takes
  // DRAM cycle t, the host chooses its commands for DRAM cycle t + 6, the
  // replica predicts the accelerator for that cycle, and inputs are driven.
  dram_cmd_t next_snoop [4];

  function void mc_cycle();
    longint    t;
    dram_cmd_t got;
    dram_cmd_t want;
    dram_cmd_t merged [4];
    dram_cmd_t cmds [4];
    string     message;
    longint    key;
    logic [511:0] data;
    int        r;

    t = cycle;

    // RESET PIN
    // The commands for DRAM cycles t and t + 1 still go out, the one for
    // t + 2 is none by the choice of t, and later ones are dropped. Write
    // data due in the next five cycles may go out or not, later data must not.
    if (t == mc_reset_from) begin
      if (mc_fall_late) begin
        mc_pin_value = 0;
        -> mc_pin_late;
      end
      else
        rst_mc_n = 0;
      replica.reset(mc_reset_to + 3);
      array.lose_samples();
      mc_f2_sent = -1;
      if (pred_tag[int'((t + 2) & 15)] == t + 2 && pred_ring[int'((t + 2) & 15)].valid) begin
        if (!mc_f2_open)
          fail("rst_mc_n asserted where the replica predicts a command two cycles later");
        pred_open[int'((t + 2) & 15)] = 1;
      end
      for (longint d = t + 3; d <= t + SNOOP_LAG; d++)
        if (pred_tag[int'(d & 15)] == d)
          pred_ring[int'(d & 15)] = NO_CMD;
      tolerate_to = t + 5;
      for (longint c = t; c < t + 64; c++)
        for (int k = 0; k < 2; k++)
          if (wr_tag[k][int'(c & 63)] == c) begin
            wr_maybe[k][int'(c & 63)] = 1;
            if (c > tolerate_to)
              wr_due[k][int'(c & 63)] = 0;
          end
    end
    if (t == mc_reset_to) begin
      // The lines of f to f + 2 go out, and the reset then clears them from the counters.
      traffic.restart();
      other_origins.delete();
      if (mc_rise_late) begin
        mc_pin_value = 1;
        -> mc_pin_late;
      end
      else
        rst_mc_n = 1;
    end

    // ACCELERATOR OUTPUT OF CYCLE t
    got = NO_CMD;
    want = pred_tag[int'(t & 15)] == t ? pred_ring[int'(t & 15)] : NO_CMD;
    if (t >= checks_from) begin
      got = accel_now();
      if (want.valid && pred_open[int'(t & 15)]) begin
        mc_f2_sent = got.valid;
        if (got.valid && !same_command(got, want))
          fail($sformatf("MISMATCH cycle %0d: expected %s or none, got %s", t, cmd_text(want), cmd_text(got)));
      end
      else if (!same_command(got, want))
        fail($sformatf("MISMATCH cycle %0d: expected %s, got %s", t, cmd_text(want), cmd_text(got)));
    end
    traffic.step(t, got);
    if (got.valid) begin
      accel_log.push_back(got);
      accel_log_at.push_back(t);
    end
    if (trace && (got.valid || want.valid))
      $display("TRACE %0d accel %s | replica %s", t, cmd_text(got), cmd_text(want));
    while (origins.size() > 0 && origins[0] <= t) begin
      end_stream();
      stream_origin = origins.pop_front();
    end
    if (got.valid) begin
      stream_sum = stream_sum * 31 + 32'({got.code, got.rank, got.bank, got.slot, got.row[15:0], got.col}) +
                   32'(t - stream_origin);
      stream_commands++;
    end

    // CHECKER: DRAM CYCLE t
    for (int s = 0; s < 4; s++)
      merged[s] = host_tag[int'(t & 15)] == t ? host_ring[int'(t & 15)][s] : NO_CMD;
    for (int s = 0; s < 4; s++) begin
      if (is_command(merged[s])) begin
        message = dram_check.check(merged[s], 4 * t + s);
        if (message != "")
          fail($sformatf("DRAM timing, host %s at cycle %0d: %s", cmd_text(merged[s]), t, message));
        dram_check.apply(merged[s], 4 * t + s);
        if (trace)
          $display("TRACE %0d host %s", t, cmd_text(merged[s]));
        if (is_read_burst(merged[s].code))
          host_read_data(int'(merged[s].rank), 4 * t + s);
      end
      if (got.valid && int'(got.slot) == s) begin
        message = dram_check.check(got, 4 * t + s);
        if (message != "")
          fail($sformatf("DRAM timing, accelerator %s at cycle %0d: %s", cmd_text(got), t, message));
        dram_check.apply(got, 4 * t + s);
      end
    end

    // DATA OF ACCELERATOR COLUMN COMMANDS
    if (got.valid && got.code == CMD_RD) begin
      r = int'(got.rank);
      key = dram_key(r, got.bank, dram_check.open_row(r, int'(got.bank)), got.col);
      data = dram_read(key);
      rd_count++;
      schedule_read(r, (4 * t + got.slot + RL) / 4 + PHY_READ, data[255:0], 1);
      schedule_read(r, (4 * t + got.slot + RL) / 4 + PHY_READ + 1, data[511:256], rd_count != drop_valid_rd);
      if (window_first_rd >= 0 && rd_count == window_first_rd) begin
        window_start_rd = rd_count;
        window_start_edges = mac_edges;
        window_start_cycle = t;
      end
      window_last_rd = rd_count;
      window_last_edges = mac_edges;
      window_last_cycle = t;
    end
    if (got.valid && got.code == CMD_WR) begin
      r = int'(got.rank);
      key = dram_key(r, got.bank, dram_check.open_row(r, int'(got.bank)), got.col);
      wr_count++;
      expect_write(r, (4 * t + got.slot + WL) / 4 - PHY_WRITE, pred_line[int'(t & 63)], 0, key, t <= tolerate_to);
      expect_write(r, (4 * t + got.slot + WL) / 4 - PHY_WRITE + 1, pred_line[int'(t & 63)], 1, key, t <= tolerate_to);
    end
    if (t >= checks_from)
      check_writes(t);

    // HOST: DRAM CYCLE t + 6
    view.copy_from(dram_check);
    for (longint d = t + 1; d <= t + 5; d++)
      for (int s = 0; s < 4; s++) begin
        if (host_tag[int'(d & 15)] == d && is_command(host_ring[int'(d & 15)][s]))
          view.apply(host_ring[int'(d & 15)][s], 4 * d + s);
        if (pred_tag[int'(d & 15)] == d && pred_ring[int'(d & 15)].valid && int'(pred_ring[int'(d & 15)].slot) == s)
          view.apply(pred_ring[int'(d & 15)], 4 * d + s);
      end
    host.paused = t >= host_pause_from && t < host_pause_to;
    host.decide(t + SNOOP_LAG, view, cmds);
    if (t + SNOOP_LAG == inject_at)
      inject_read(cmds, t + SNOOP_LAG);
    for (int i = 0; i < host.script.size(); i++)
      if (host.script_at[i] <= t + SNOOP_LAG)
        fail($sformatf("the host could not place %s in DRAM cycle %0d", cmd_text(host.script[i]), t + SNOOP_LAG));
    for (int s = 0; s < 4; s++)
      host_ring[int'((t + SNOOP_LAG) & 15)][s] = cmds[s];
    host_tag[int'((t + SNOOP_LAG) & 15)] = t + SNOOP_LAG;
    for (int k = 1; k <= 8; k++)
      if (pred_tag[int'((t + SNOOP_LAG - k) & 15)] == t + SNOOP_LAG - k && pred_ring[int'((t + SNOOP_LAG - k) & 15)].valid)
        count_offsets(cmds, pred_ring[int'((t + SNOOP_LAG - k) & 15)], 8 + k);

    // REPLICA: DRAM CYCLE t + 6
    want = NO_CMD;
    if (t >= track_from) begin
      if (trace && replica.running)
        $display("TRACE %0d replica before: credits %0d accumulator %0d lfsr %04h", t + SNOOP_LAG, replica.credits,
                 replica.accumulator, replica.lfsr);
      want = replica.step(t + SNOOP_LAG, cmds);
      why_ring[int'((t + SNOOP_LAG) & 63)] = replica.running && !want.valid ? replica.last_wait : -1;
      if (trace && replica.running && !want.valid)
        $display("TRACE %0d replica waits: op %0d line %0d, %s, reason %0d", t + SNOOP_LAG, replica.op_index,
                 replica.line, cmd_text(replica.last_candidate), replica.last_wait);
      if (replica.ev_start)
        origins.push_back(replica.first_cycle);
      if (replica.ev_current && !replica.ev_bad_op && mac_cut_batch != replica.batches)
        feed_array(replica.ev_op);
      if (replica.ev_bad_op) begin
        bad_ops++;
        sticky_expect[BAD_OP] = 1;
      end
      if (want.valid && (want.code == CMD_RD || want.code == CMD_WR))
        pred_line[int'((t + SNOOP_LAG) & 63)] = replica.ev_line;
      if (want.valid)
        for (int k = 0; k <= 8; k++)
          if (host_tag[int'((t + SNOOP_LAG - k) & 15)] == t + SNOOP_LAG - k)
            count_offsets(host_ring[int'((t + SNOOP_LAG - k) & 15)], want, 8 - k);
    end
    pred_ring[int'((t + SNOOP_LAG) & 15)] = want;
    pred_open[int'((t + SNOOP_LAG) & 15)] = 0;
    pred_tag[int'((t + SNOOP_LAG) & 15)] = t + SNOOP_LAG;

    // INPUTS OF CYCLE t
    next_snoop = cmds;
    for (int k = 0; k < 2; k++) begin
      bit           valid;
      logic [255:0] word;
      valid = rd_tag[k][int'(t & 63)] == t && rd_flag[k][int'(t & 63)];
      word = rd_tag[k][int'(t & 63)] == t ? rd_word[k][int'(t & 63)] : noise();
      if (k == 0) begin
        rank0_rd_valid = valid;
        rank0_rd_data = word;
      end
      else begin
        rank1_rd_valid = valid;
        rank1_rd_data = word;
      end
    end
  endfunction

  // The cycle process stops while capture mode holds the block's clocks.
  bit mc_frozen = 0;

  always @(negedge clk_mc) begin
    if (replica != null && !finished && !mc_frozen) begin
      mc_cycle();
      drive_snoop(next_snoop);
    end
  end

  // REGISTER PORT
  // Four-phase handshake, driven and sampled at the falling edge of clk_reg.
  // A marker can be scripted against the cycle in which clk_reg takes the
  // next request.
  localparam int NO_MARKER = -1000;
  bit reg_cut = 0;
  int marker_offset = NO_MARKER;
  longint req_cycle = 0;                // clk_mc cycles of the last request and its reg_ack
  longint ack_cycle = 0;

  logic [19:0] lines_copy [LINE_KINDS];   // what 0x00C to 0x00F must read
  bit          overflow_copy = 0;         // and their bit 31
  bit          lines_later = 0;           // an arm with SNAPSHOT leaves the reads to the caller
  longint      lines_from;
  longint      lines_to;

  // READ DATA IN EVERY CYCLE
  // reg_rdata carries data only while reg_ack answers a read, and it holds
  // still for the whole acknowledgement.
  bit          rdata_watch = 0;
  bit          ack_before = 0;
  logic [31:0] rdata_before = '0;

  always @(negedge clk_reg) begin
    if (rdata_watch && !finished) begin
      if ($isunknown(reg_ack) || $isunknown(reg_rdata))
        fail($sformatf("reg_ack or reg_rdata unknown (%b, %08h)", reg_ack, reg_rdata));
      else if (!(reg_ack && !reg_write) && reg_rdata != 0)
        fail($sformatf("reg_rdata %08h outside the acknowledgement of a read", reg_rdata));
      else if (reg_ack && !reg_write && ack_before && reg_rdata != rdata_before)
        fail($sformatf("reg_rdata moves from %08h to %08h during reg_ack", rdata_before, reg_rdata));
    end
    ack_before = reg_ack === 1'b1 && !reg_write;
    rdata_before = reg_rdata;
  end

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    reg_cut = 0;
    @(negedge clk_reg);
    reg_req = 1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    req_cycle = cycle;
    if (marker_offset != NO_MARKER) begin
      // clk_reg takes the request at its next rising edge.
      host.add_script(marker_cmd(), cycle + longint'($floor(($realtime + reg_period / 2.0 - mc_edge_time) / mc_period)) +
                      marker_offset + SNOOP_LAG);
      marker_offset = NO_MARKER;
    end
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", addr));
        break;
      end
    end while (reg_ack !== 1'b1 && rst_reg_n);
    ack_cycle = cycle;
    if (!rst_reg_n) begin
      reg_req = 0;
      reg_cut = 1;
      rdata = 'x;
      return;
    end
    rdata = reg_rdata;
    if ($isunknown(rdata) && !write)
      fail($sformatf("reg_rdata unknown for 0x%03h", addr));
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > 100) begin
        fail("reg_ack stays high after reg_req fell");
        break;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
    if (reg_cut)
      return;
    case (addr)
      REG_MASK0:    reg_mask0 = data;
      REG_MASK1:    reg_mask1 = data;
      REG_IDLE:     reg_idle = data[11:0];
      REG_CREDIT:   reg_credit = data[13:0];
      REG_PROB:     reg_prob = data[8:0];
      REG_SEED:     reg_seed = data[15:0];
      REG_FEATURES: reg_features = data[4:0];
      REG_SCALE:    reg_scale = data[15:0];
      default: ;
    endcase
  endtask

  task automatic reg_read_word(input logic [11:0] addr, output logic [31:0] data);
    reg_access(0, addr, '0, data);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string where);
    logic [31:0] data;
    reg_read_word(addr, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", where, addr, data, value));
  endtask

  function logic [31:0] setting_value(logic [11:0] addr);
    case (addr)
      REG_MASK0:    return reg_mask0;
      REG_MASK1:    return reg_mask1;
      REG_IDLE:     return 32'(reg_idle);
      REG_CREDIT:   return 32'(reg_credit);
      REG_PROB:     return 32'(reg_prob);
      REG_SEED:     return 32'(reg_seed);
      REG_FEATURES: return 32'(reg_features);
      REG_SCALE:    return 32'(reg_scale);
      default:      return '0;
    endcase
  endfunction

  task automatic expect_settings(input string where);
    for (logic [11:0] addr = REG_MASK0; addr <= REG_SCALE; addr++)
      expect_register(addr, setting_value(addr), where);
  endtask

  task automatic push(input logic [27:0] op);
    bit accepted;
    reg_write_word(REG_PUSH, 32'(op));
    if (reg_cut)
      return;
    accepted = replica.push(op);
    if (!accepted)
      sticky_expect[QUEUE_OVERFLOW] = 1;
  endtask

  logic [3:0] arm_extra = '0;             // CTRL bits added to every arm
  localparam int SKIPPED_ARM_CYCLES = 10;   // clk_reg cycles, against about 25 for a gradient

  task automatic arm(input bit write, output bit accepted);
    arm_bits((write ? 4'b0010 : 4'b0001) | arm_extra, accepted);
  endtask

  task automatic arm_bits(input logic [3:0] ctrl, output bit accepted);
    longint from;
    reg_write_word(REG_CTRL, 32'(ctrl));
    from = req_cycle;
    accepted = 0;
    if (reg_cut)
      return;
    if (ctrl[1:0] != 0)
      accepted = replica.arm(ctrl[1:0], settings_now(), 1);
    // A write-back that will skip its operation gets no gradient, so its arm
    // is acknowledged as soon as it is stored, like an ARM_READ.
    if (accepted && ctrl[1] && replica.armed_skip &&
        real'(ack_cycle - from) * mc_period > SKIPPED_ARM_CYCLES * reg_period)
      fail($sformatf("ARM_WRITE of an operation that will be skipped: reg_ack after %0d clk_mc cycles",
                     ack_cycle - from));
    if (ctrl[1:0] != 0 && !accepted)
      sticky_expect[ARM_ERROR] = 1;
    if (ctrl[2])
      sticky_expect = '0;
    if (ctrl[3]) begin
      lines_from = from;
      lines_to = ack_cycle;
      if (!lines_later)
        take_lines(from, ack_cycle, $sformatf("CTRL %01h", ctrl));
    end
  endtask

  task automatic arm_ok(input bit write);
    bit accepted;
    arm(write, accepted);
    if (!accepted)
      fail("an arm that should be accepted was refused by the replica's rules");
  endtask

  task automatic clear_errors();
    reg_write_word(REG_CTRL, 32'd4);
    sticky_expect = '0;
  endtask

  task automatic settle_reg(input int n);
    repeat (n) @(negedge clk_reg);
  endtask

  // TRAFFIC COUNTERS
  // The copy cycle of a SNAPSHOT lies somewhere between its request and its
  // reg_ack. A held set passes when one cycle in that window gives all four
  // counts, and that cycle then starts the model's next interval. The sum of
  // the intervals is thus held to the lines driven.

  function bit same_totals(longint a [LINE_KINDS], longint b [LINE_KINDS]);
    foreach (a[k])
      if (a[k] != b[k])
        return 0;
    return 1;
  endfunction

  function string lines_text(logic [19:0] lines [LINE_KINDS]);
    return $sformatf("%0d %0d %0d %0d", lines[0], lines[1], lines[2], lines[3]);
  endfunction

  function string model_text(longint c);
    logic [19:0] lines [LINE_KINDS];
    if (!traffic.known(c))
      return "unknown";
    foreach (lines[k])
      lines[k] = 20'(traffic.held_at(c, k, traffic.start[k]));
    return $sformatf("%s overflow %0d", lines_text(lines), traffic.overflow_at(c, traffic.start));
  endfunction

  function logic [31:0] line_register(int k);
    return {overflow_copy, 11'd0, lines_copy[k]};
  endfunction

  function void clear_copy();
    foreach (lines_copy[k])
      lines_copy[k] = '0;
    overflow_copy = 0;
  endfunction

  // The four registers carry one COUNT_OVERFLOW, so they must agree on it.
  task automatic read_lines(output logic [19:0] lines [LINE_KINDS], output bit overflow, input string where);
    logic [31:0] data;
    for (int k = 0; k < LINE_KINDS; k++) begin
      reg_read_word(REG_LINES + 12'(k), data);
      if (data[30:20] != 0)
        fail($sformatf("%s: register 0x%03h reads %08h, reserved bits set", where, REG_LINES + 12'(k), data));
      if (k == 0)
        overflow = data[31];
      else if (data[31] != overflow)
        fail($sformatf("%s: register 0x%03h reads %08h, COUNT_OVERFLOW unlike 0x%03h", where, REG_LINES + 12'(k),
                       data, REG_LINES));
      lines[k] = data[19:0];
    end
  endtask

  task automatic expect_lines(input string where);
    logic [19:0] lines [LINE_KINDS];
    bit          overflow;
    read_lines(lines, overflow, where);
    if (lines[0] != lines_copy[0] || lines[1] != lines_copy[1] || lines[2] != lines_copy[2] || lines[3] != lines_copy[3] ||
        overflow != overflow_copy)
      fail($sformatf("%s: lines %s overflow %0d, expected %s overflow %0d", where, lines_text(lines), overflow,
                     lines_text(lines_copy), overflow_copy));
  endtask

  // Index 0 is ID and 1 to 4 are 0x00C to 0x00F.
  task automatic expect_read(input int index, input string where);
    if (index == 0)
      expect_register(REG_ID, ID_VALUE, where);
    else
      read_line_register(index - 1, where);
  endtask

  task automatic read_line_register(input int k, input string where);
    logic [31:0] data;
    reg_read_word(REG_LINES + 12'(k), data);
    if (data !== line_register(k))
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", where, REG_LINES + 12'(k), data,
                     line_register(k)));
  endtask

  task automatic take_lines(input longint from, input longint to, input string where);
    logic [19:0] lines [LINE_KINDS];
    bit          overflow;
    longint      copy;
    read_lines(lines, overflow, where);
    lines_copy = lines;
    overflow_copy = overflow;
    if (mc_frozen) begin
      // capture left the cycle process behind, so only the totals are known
      foreach (lines[k])
        if (longint'(lines[k]) != traffic.expected(k))
          fail($sformatf("%s: lines %s, expected %0d %0d %0d %0d", where, lines_text(lines), traffic.expected(0),
                         traffic.expected(1), traffic.expected(2), traffic.expected(3)));
      if (overflow != traffic.expected_overflow())
        fail($sformatf("%s: COUNT_OVERFLOW %0d, expected %0d", where, overflow, traffic.expected_overflow()));
      traffic.restart();
      other_origins.delete();
      return;
    end
    copy = traffic.copy_cycle(from, to - 1, lines, overflow, traffic.start);
    if (other_origins.size() > 0) begin
      line_totals_t origins [$];
      longint       fit;
      longint       totals [LINE_KINDS];
      longint       first [LINE_KINDS];
      bit           seen;
      origins = other_origins;
      other_origins.delete();
      if (copy >= 0)
        traffic.totals_at(copy, first);
      foreach (origins[i]) begin
        fit = traffic.copy_cycle(from, to - 1, lines, overflow, origins[i]);
        if (fit < 0)
          continue;
        if (copy < 0) begin
          copy = fit;
          traffic.totals_at(copy, first);
          $display("NOTE %s: the lines fit an origin left open by a cut SNAPSHOT", where);
          continue;
        end
        traffic.totals_at(fit, totals);
        seen = same_totals(totals, first);
        foreach (other_origins[k])
          seen |= same_totals(totals, other_origins[k]);
        if (!seen)
          other_origins.push_back(totals);
      end
    end
    if (copy < 0) begin
      fail($sformatf("%s: lines %s overflow %0d fit no copy cycle from %0d (%s) to %0d (%s)", where, lines_text(lines),
                     overflow, from, model_text(from), to - 1, model_text(to - 1)));
      return;
    end
    traffic.take(copy);
    if (trace)
      $display("TRACE %0d lines %s from copy cycle %0d", cycle, lines_text(lines), copy);
  endtask

  task automatic snapshot(input string where);
    reg_write_word(REG_CTRL, 32'(CTRL_SNAPSHOT));
    if (!reg_cut)
      take_lines(req_cycle, ack_cycle, where);
  endtask

  // Snapshots back to back while the replica runs a batch.
  int both_ranks = 0;                       // intervals with reads of both ranks
  int intervals = 0;

  task automatic snapshots_in_batch(input string where);
    while (replica.running && !finished) begin
      snapshot(where);
      intervals++;
      if (lines_copy[0] != 0 && lines_copy[1] != 0)
        both_ranks++;
    end
  endtask

  // With traffic stopped the window holds no line, so the counts are exact.
  task automatic final_lines();
    longint limit;
    longint from;
    limit = cycle + 40000;
    while (replica.running && !mc_frozen && cycle < limit)
      @(posedge clk_mc);
    wait_mc(SNOOP_LAG + 4);
    reg_write_word(REG_CTRL, 32'(CTRL_SNAPSHOT));
    from = req_cycle;
    if (!mc_frozen && !traffic.quiet(from, ack_cycle - 1))
      fail($sformatf("final SNAPSHOT: lines driven between cycles %0d and %0d", from, ack_cycle - 1));
    take_lines(from, ack_cycle, "final SNAPSHOT");
    $display("NOTE final SNAPSHOT: lines read rank0 %0d rank1 %0d, written rank0 %0d rank1 %0d, overflow %0d",
             lines_copy[0], lines_copy[1], lines_copy[2], lines_copy[3], overflow_copy);
    expect_register(REG_ID, ID_VALUE, "final SNAPSHOT, ID");
    for (int k = 0; k < LINE_KINDS; k++)
      read_line_register(k, "final SNAPSHOT, second read");
  endtask

  // STATUS
  task automatic read_status(output logic [15:0] status);
    logic [31:0] data;
    reg_read_word(REG_STATUS, data);
    if (data[31:16] != 0 || data[7] != 0)
      fail($sformatf("STATUS reserved bits set: %08h", data));
    status = data[15:0];
  endtask

  task automatic expect_status(input logic [15:0] mask, input logic [15:0] value, input string where);
    logic [15:0] status;
    read_status(status);
    if ((status & mask) != (value & mask))
      fail($sformatf("%s: STATUS %04h, expected %04h under mask %04h", where, status, value & mask, mask));
  endtask

  task automatic wait_array_idle(input string where);
    logic [15:0] status;
    for (int i = 0; i < 400; i++) begin
      read_status(status);
      if (!status[ARRAY_BUSY])
        return;
      if (status[RD_OVERFLOW] && !sticky_expect[RD_OVERFLOW]) begin
        fail($sformatf("%s: read FIFO overflow, STATUS %04h", where, status));
        return;
      end
    end
    fail($sformatf("%s: ARRAY_BUSY stays set, STATUS %04h", where, status));
  endtask

  // Bits that follow from the state once the array is idle.
  task automatic expect_quiet(input string where);
    logic [15:0] value;
    logic [15:0] mask;
    wait_array_idle(where);
    settle_reg(4);
    value = '0;
    value[GRAD_VALID] = array.grad_valid;
    value[QUEUE_FULL] = replica.queue_count() >= QUEUE_DEPTH;
    value[QUEUE_EMPTY] = replica.queue_count() == 0;
    value[ARMED] = replica.armed;
    value[WRITE_BATCH] = replica.armed && replica.armed_write;
    value[15:8] = sticky_expect[15:8];
    mask = 16'hFF7F;
    expect_status(mask, value, where);
  endtask

  // BATCH CONTROL
  // The test sequence moves on rising edges, so that it never races the
  // cycle process, which runs on falling edges.
  task automatic wait_mc(input int n);
    repeat (n) @(posedge clk_mc);
  endtask

  task automatic marker(input bit rank);
    host.marker_rank = rank;
    host.marker_wanted = 1;
    while (host.marker_wanted)
      @(posedge clk_mc);
  endtask

  task automatic wait_batch_end(input string where);
    longint limit;
    limit = cycle + 40000;
    while (replica.running) begin
      @(posedge clk_mc);
      if (cycle > limit) begin
        fail($sformatf("%s: the batch does not end", where));
        return;
      end
    end
    wait_mc(SNOOP_LAG + 20);
  endtask

  task automatic run_batch(input bit rank, input string where);
    int batches_before;
    batches_before = replica.batches;
    marker(rank);
    wait_mc(2);
    if (replica.batches == batches_before)
      fail($sformatf("%s: the marker started no batch in the replica", where));
    wait_batch_end(where);
  endtask

  // Write-back batch: WRITE_GRAD is already pushed.
  task automatic write_back(input bit rank, input string where);
    logic [15:0] status;
    read_status(status);
    $display("NOTE %s: STATUS %04h before ARM_WRITE", where, status);
    if (status[RD_OVERFLOW] && !sticky_expect[RD_OVERFLOW])
      fail($sformatf("%s: read FIFO overflow in the read batch, STATUS %04h", where, status));
    grad_lines_zero = 0;
    grad_lines_done = '0;
    arm_ok(1);
    run_batch(rank, where);
    if (grad_lines_done != '1)
      fail($sformatf("%s: write-back left lines out (%016h)", where, grad_lines_done));
  endtask

  // TEST DATA
  // Sample elements come as a stream, with the label at element d - 1 of
  // every sample.
  int stream_position = 0;
  int special_per_mille = 0;

  function logic [15:0] random_bf16(int low, int high);
    int pick;
    pick = below(1000);
    if (pick < special_per_mille / 2)
      return {1'(random()), 8'd0, 7'(random())};
    if (pick < special_per_mille)
      return {1'(random()), 8'hFF, 7'(random())};
    if (pick < special_per_mille + 10)
      return 16'h0000;
    return {1'(random()), 8'(low + below(high - low + 1)), 7'(random())};
  endfunction

  function void put_samples(logic [27:0] op, int d);
    logic [511:0] data;
    for (int i = 0; i < op_lines(op); i++) begin
      for (int e = 0; e < 32; e++) begin
        if (stream_position % d == d - 1)
          data[16 * e +: 16] = below(2) == 0 ? 16'h0000 : BF16_ONE;
        else
          data[16 * e +: 16] = random_bf16(122, 127);
        stream_position++;
      end
      dram[dram_key(int'(op[25]), line_bank(op, i), {2'b00, op[20:5]}, line_col(i))] = data;
    end
  endfunction

  function void patch_element(logic [27:0] op, int element, logic [15:0] value);
    longint       key;
    logic [511:0] data;
    key = dram_key(int'(op[25]), line_bank(op, element / 32), {2'b00, op[20:5]}, line_col(element / 32));
    data = dram_read(key);
    data[16 * (element % 32) +: 16] = value;
    dram[key] = data;
  endfunction

  function void put_weights(logic [27:0] op);
    logic [511:0] data;
    for (int i = 0; i < op_lines(op); i++) begin
      for (int e = 0; e < 32; e++)
        data[16 * e +: 16] = random_bf16(119, 124);
      dram[dram_key(int'(op[25]), line_bank(op, i), {2'b00, op[20:5]}, line_col(i))] = data;
    end
  endfunction

  function logic [31:0] banks_with_ba(bit [3:0] ba_set);
    logic [31:0] mask;
    for (int b = 0; b < 32; b++)
      mask[b] = ba_set[b % 4];
    return mask;
  endfunction

  // SELF-TESTS OF THE MODELS
  // Each illegal stream must be flagged by the checker.
  function bit checker_flags(dram_cmd_t first, longint p1, dram_cmd_t second, longint p2, string what);
    hoki_dram_checker probe;
    string            message;
    probe = new();
    void'(probe.check(first, p1));
    probe.apply(first, p1);
    message = probe.check(second, p2);
    if (message == "") begin
      fail($sformatf("checker self-test: %s was not flagged", what));
      return 0;
    end
    return 1;
  endfunction

  function dram_cmd_t make_cmd(logic [3:0] code, int r, int bg, int ba, int row);
    dram_cmd_t c;
    c = NO_CMD;
    c.valid = 1;
    c.code = code;
    c.rank = 1'(r);
    c.bank = {3'(bg), 2'(ba)};
    c.row = 18'(row);
    return c;
  endfunction

  // Dot pass of one sample at d = 64 with 2^24 at element 'big' and 1.0 at
  // two others, so that the rounding shows which partial sums they meet in.
  function logic [31:0] dot_probe(int lanes, int big, int one_a, int one_b);
    hoki_array_model probe;
    logic [15:0]     x [];
    probe = new(lanes);
    x = new[64];
    foreach (x[j])
      x[j] = 16'h0000;
    probe.weight[big] = 16'h4580;
    x[big] = 16'h4580;
    probe.weight[one_a] = BF16_ONE;
    x[one_a] = BF16_ONE;
    probe.weight[one_b] = BF16_ONE;
    x[one_b] = BF16_ONE;
    return probe.dot(x, 64);
  endfunction

  function void self_test();
    hoki_dram_checker probe;
    int               flagged;
    dram_cmd_t        act;
    dram_cmd_t        rd;
    int               last;

    // checker: pairs of commands that break one rule each
    flagged = 0;
    act = make_cmd(CMD_ACT, 0, 0, 0, 5);
    rd = make_cmd(CMD_RD, 0, 0, 0, 0);
    flagged += checker_flags(act, 100, make_cmd(CMD_ACT, 0, 0, 1, 5), 101, "command bus, second CK of a two-CK command");
    flagged += checker_flags(act, 100, make_cmd(CMD_ACT, 0, 1, 0, 5), 100 + T_RRD_S - 1, "tRRD_S");
    flagged += checker_flags(act, 100, make_cmd(CMD_ACT, 0, 0, 1, 5), 100 + T_RRD_L - 1, "tRRD_L");
    flagged += checker_flags(act, 100, rd, 100 + T_RCD - 1, "tRCD");
    flagged += checker_flags(act, 100, make_cmd(CMD_PREPB, 0, 0, 0, 0), 100 + T_RAS - 1, "tRAS");
    flagged += checker_flags(act, 100, make_cmd(CMD_ACT, 0, 0, 0, 6), 400, "ACT to an open bank");
    flagged += checker_flags(make_cmd(CMD_PREPB, 0, 0, 0, 0), 100, rd, 200, "RD to a closed bank");
    flagged += checker_flags(make_cmd(CMD_REFAB, 0, 0, 0, 0), 100, act, 100 + T_RFC1 - 1, "tRFC1");
    flagged += checker_flags(make_cmd(CMD_REFSB, 0, 0, 2, 0), 100, make_cmd(CMD_ACT, 0, 5, 2, 1), 100 + T_RFCSB - 1, "tRFCsb");
    flagged += checker_flags(make_cmd(CMD_MRR, 0, 0, 0, 0), 100, make_cmd(CMD_MRR, 1, 0, 0, 0), 101, "command bus, one CK");
    probe = new();
    probe.apply(act, 0);
    probe.apply(make_cmd(CMD_ACT, 0, 1, 0, 5), 8);
    probe.apply(make_cmd(CMD_ACT, 0, 0, 1, 5), 20);
    probe.apply(rd, 100);
    flagged += probe.check(make_cmd(CMD_RD, 0, 0, 1, 0), 100 + T_CCD_L - 1) != "";
    flagged += probe.check(make_cmd(CMD_RD, 0, 1, 0, 0), 100 + T_CCD_S - 1) != "";
    flagged += probe.check(make_cmd(CMD_PREPB, 0, 0, 0, 0), 100 + T_RTP - 1) != "";
    probe.apply(make_cmd(CMD_WR, 0, 1, 0, 0), 200);
    flagged += probe.check(make_cmd(CMD_RD, 0, 1, 0, 0), 200 + WL + BURST + T_WTR_L - 1) != "";
    flagged += probe.check(make_cmd(CMD_RD, 0, 0, 0, 0), 200 + WL + BURST + T_WTR_S - 1) != "";
    flagged += probe.check(make_cmd(CMD_WR, 0, 1, 0, 0), 200 + T_CCD_LWR - 1) != "";
    flagged += probe.check(make_cmd(CMD_PREPB, 0, 1, 0, 0), 200 + WL + BURST + T_WR - 1) != "";
    flagged += probe.check(make_cmd(CMD_MRR, 0, 0, 0, 0), 200 + WL - RL + 4) != "";
    probe = new();
    for (int i = 0; i < 4; i++)
      probe.apply(make_cmd(CMD_ACT, 0, 2 * i, 0, 1), 10 * i);
    flagged += probe.check(make_cmd(CMD_ACT, 0, 1, 1, 1), T_FAW - 1) != "";
    flagged += probe.check(make_cmd(CMD_REFAB, 0, 0, 0, 0), 400) != "";
    if (flagged != 20)
      fail($sformatf("checker self-test: %0d of 20 illegal streams flagged", flagged));

    // arithmetic
    if (fp32_add(32'h3F80_0000, 32'h3F80_0000) != 32'h4000_0000)
      fail("fp32_add 1 + 1");
    if (fp32_add(32'h3F80_0000, 32'h3380_0000) != 32'h3F80_0000)
      fail("fp32_add tie to even, down");
    if (fp32_add(32'h3F80_0001, 32'h3380_0000) != 32'h3F80_0002)
      fail("fp32_add tie to even, up");
    if (fp32_add(32'h3F80_0000, 32'hBF80_0000) != 32'h0000_0000)
      fail("fp32_add x - x is +0");
    if (fp32_add(32'h0080_0001, 32'h8080_0000) != 32'h0000_0000)
      fail("fp32_add result below the smallest normal");
    if (fp32_add(32'h7F7F_FFFF, 32'h7F7F_FFFF) != 32'h7F7F_FFFF)
      fail("fp32_add overflow");
    if (fp32_add(32'h7F80_0000, 32'h3F80_0000) != 32'h7F7F_FFFF)
      fail("fp32_add infinity read as the largest finite value");
    if (fp32_add(32'h0000_1234, 32'h3F80_0000) != 32'h3F80_0000)
      fail("fp32_add subnormal read as zero");
    if (fp32_add(32'h4B80_0000, 32'hBF80_0000) != 32'h4B7F_FFFF)
      fail("fp32_add cancellation");
    if (bf16_mul(16'h3FC0, 16'h3FC0) != 32'h4010_0000)
      fail("bf16_mul 1.5 x 1.5");
    if (bf16_mul(16'h0080, 16'h0080) != 32'h0000_0000)
      fail("bf16_mul underflow");
    if (bf16_mul(16'h7F00, 16'hFF00) != 32'hFF7F_FFFF)
      fail("bf16_mul overflow keeps the sign");
    if (bf16_round(32'h3F80_8000) != 16'h3F80 || bf16_round(32'h3F81_8000) != 16'h3F82)
      fail("bf16_round ties to even");
    if (bf16_round(32'h7F7F_FFFF) != 16'h7F7F)
      fail("bf16_round overflow");
    if (sigmoid_entry(128) != 16'h3F02 || sigmoid_entry(127) != 16'h3EFC)
      fail("sigmoid table entries 127 and 128");
    if (sigmoid_index(32'h0000_0000) != 128 || sigmoid_index(32'hBD80_0000) != 127 || sigmoid_index(32'h4180_0000) != 255 ||
        sigmoid_index(32'hC180_0000) != 0 || sigmoid_index(32'h3D80_0000) != 129)
      fail("sigmoid index");

    // array model: lane and partial-sum order at 6, 7 and 8 lanes, with the
    // last dot cycle only partly used below 8 lanes
    for (int n = 6; n <= 8; n++) begin
      last = n * ((64 + n - 1) / n - 1);
      if (dot_probe(n, 0, n, 2 * n) != 32'h4B80_0000 || dot_probe(n, 0, 2 * n, 3 * n) != 32'h4B80_0001 ||
          dot_probe(n, 0, last, n * ((last / n) % 4 == 1 ? 1 : 2)) != 32'h4B80_0001)
        fail($sformatf("array model: summation order at %0d lanes", n));
    end
  endfunction

  // RESETS DURING TRAFFIC
  // rst_mc_n is driven by the cycle process at the cycles given here. The
  // pin falls in a cycle f whose f + 2 has no predicted command and
  // rises in cycle u. The tracker takes snoops from u + 2 or u + 3, so the
  // host is silent in u + 2 and sends a PREsb of ba_first in u + 3, the first
  // cycle that it surely takes.
  task automatic pulse_mc_reset(input int length, input int ba_first);
    while (pred_tag[int'((cycle + 4) & 15)] == cycle + 4 && pred_ring[int'((cycle + 4) & 15)].valid)
      @(posedge clk_mc);
    schedule_mc_reset(cycle + 2, length, ba_first);
    while (cycle <= mc_reset_to + 6)
      @(posedge clk_mc);
  endtask

  function void schedule_mc_reset(longint from, int length, int ba_first);
    sticky_expect = '0;
    mc_reset_from = from;
    mc_reset_to = from + length;
    track_from = mc_reset_to + 3;
    host_pause_from = mc_reset_to - 1;
    host_pause_to = mc_reset_to + 3;
    host.add_script(make_cmd(CMD_PRESB, 0, 0, ba_first, 0), mc_reset_to + 3 + SNOOP_LAG);
  endfunction

  // RST_MC_N AROUND THE COUNTER REGISTERS
  // Resets with no batch running, which the host places with no command
  // predicted, so they can fall at any cycle.
  task automatic reset_during_reads();
    for (int k = 0; k <= LINE_KINDS; k++) begin
      fork
        for (int j = 0; j <= LINE_KINDS; j++)
          expect_read((k + j) % (LINE_KINDS + 1), "reset_mc, register read across rst_mc_n");
        begin
          @(posedge reg_req);
          schedule_mc_reset(cycle + 3, 12, 2);
        end
      join
      // A request raised from cycle u - 1 on is taken at the first clk_reg
      // edge after clk_mc leaves reset, in u + 2 or u + 3.
      wait_cycle(mc_reset_to - 1);
      expect_read(k, "reset_mc, register read as clk_mc leaves reset");
    end
  endtask

  // A short batch leaves lines in the counters, and a SNAPSHOT then meets a
  // reset 'delay' cycles after its request. Its registers must give either
  // the counts up to the copy or, with the request taken again after the
  // reset, zero.
  task automatic snapshot_against_reset(input int delay, input int row, output bit copied);
    longint      origin [LINE_KINDS];
    logic [19:0] lines [LINE_KINDS];
    bit          overflow;
    longint      from;
    longint      fall;
    push(make_op(OP_LOAD_WEIGHTS, 0, row % 4, 2, row, 0));
    arm_ok(0);
    run_batch(1, "reset_mc, batch before a SNAPSHOT");
    origin = traffic.start;
    fork
      reg_write_word(REG_CTRL, 32'(CTRL_SNAPSHOT));
      begin
        @(posedge reg_req);
        from = cycle;
        fall = cycle + delay;
        schedule_mc_reset(fall, 12, 2);
      end
    join
    read_lines(lines, overflow, "reset_mc, SNAPSHOT against rst_mc_n");
    lines_copy = lines;
    overflow_copy = overflow;
    copied = lines[0] != 0 || lines[1] != 0 || lines[2] != 0 || lines[3] != 0;
    if (!copied && overflow)
      fail("reset_mc: SNAPSHOT against rst_mc_n gives COUNT_OVERFLOW with no lines");
    if (copied && traffic.copy_cycle(from, fall + 2, lines, overflow, origin) < 0)
      fail($sformatf("reset_mc: SNAPSHOT %0d cycles before rst_mc_n gives lines %s, neither zero nor the counts %s",
                     delay, lines_text(lines), model_text(from)));
    wait_cycle(mc_reset_to + 6);
  endtask

  task automatic snapshot_reset_sweep();
    int copies;
    bit copied;
    copies = 0;
    for (int delay = 2; delay <= 32; delay += 6) begin
      snapshot_against_reset(delay, 16'h7A00 + delay, copied);
      copies += copied;
      $display("NOTE reset_mc: SNAPSHOT %0d cycles before rst_mc_n %0s", delay, copied ? "copied" : "taken again");
    end
    if (copies == 0 || copies == 6)
      fail($sformatf("reset_mc: %0d of 6 SNAPSHOTs against rst_mc_n copied, the sweep misses the copy cycle", copies));
  endtask

  // INITIAL RESET AND REGISTERS
  task automatic start_up();
    dram_cmd_t c;
    registers_reset();
    sticky_expect = '0;
    clear_copy();
    for (int r = 0; r < 2; r++) begin
      c = make_cmd(CMD_PREAB, r, 0, 0, 0);
      host.add_script(c, mc_reset_to + 3 + SNOOP_LAG);
    end
    #25;
    rst_reg_n = 1;
    #22;
    rst_mac_n = 1;
    while (cycle < checks_from)
      @(posedge clk_mc);
    rdata_watch = 1;
    expect_register(REG_ID, ID_VALUE, "ID after reset");
    expect_status(16'hFF7F, 16'h0040, "STATUS after reset");
  endtask

  // Setting registers as the bench knows them, without writing them.
  function void shadow_config(logic [31:0] mask0, logic [31:0] mask1, int idle, int credit, int prob,
                              int lfsr_seed, int features, logic [15:0] scale);
    reg_mask0 = mask0;
    reg_mask1 = mask1;
    reg_idle = 12'(idle);
    reg_credit = 14'(credit);
    reg_prob = 9'(prob);
    reg_seed = 16'(lfsr_seed);
    reg_features = 5'(features);
    reg_scale = scale;
  endfunction

  task automatic configure(input logic [31:0] mask0, input logic [31:0] mask1, input int idle, input int credit,
                           input int prob, input int lfsr_seed, input int features, input logic [15:0] scale);
    reg_write_word(REG_MASK0, mask0);
    reg_write_word(REG_MASK1, mask1);
    reg_write_word(REG_IDLE, 32'(idle));
    reg_write_word(REG_CREDIT, 32'(credit));
    reg_write_word(REG_PROB, 32'(prob));
    reg_write_word(REG_SEED, 32'(lfsr_seed));
    reg_write_word(REG_FEATURES, 32'(features));
    reg_write_word(REG_SCALE, 32'(scale));
  endtask

  function void host_normal();
    if ($test$plusargs("quiet_host"))
      return;
    if (!$value$plusargs("host_load=%d", host.load[1]))
      host.load[1] = 300;
    host.banks[1] = '1;
    host.misc_load = 20;
    host.refsb_period[1] = 300;
    host.refab_period[1] = 1600;
    host.refsb_ba[1] = 4'b1111;
    host.start_refresh(1, cycle);
  endfunction

  task automatic report_rate(input string name, input bit main);
    int     lines;
    longint mac_cycles;
    lines = window_last_rd - window_start_rd;
    mac_cycles = window_last_edges - window_start_edges;
    if (main) begin
      $display("FIGURE lines %0d", lines);
      $display("FIGURE mac_cycles %0d", mac_cycles);
      $display("FIGURE lanes %0d", LANES);
    end
    $display("RATE %s lines %0d mac_cycles %0d clk_mc_cycles %0d rate %0.4f", name, lines, mac_cycles,
             window_last_cycle - window_start_cycle, real'(lines) * 32.0 / (real'(mac_cycles) * real'(LANES)));
  endtask

  function void open_window(int first_rd);
    window_first_rd = rd_count + first_rd;
    window_start_rd = window_first_rd;
    window_last_rd = window_first_rd;
    window_start_edges = 0;
    window_last_edges = 0;
  endfunction

  // TESTS
  // Sustained read workload at d = 256, then the write-back.
  task automatic test_workload();
    logic [27:0] weights;
    logic [27:0] samples [7];
    logic [27:0] grad_op;

    host_normal();
    host.refsb_period[0] = 250;
    host.refsb_ba[0] = 4'b1100;
    host.start_refresh(0, cycle);
    configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 64, 16'hACE1, 7, 16'h3D4D);

    weights = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0100, 3);
    put_weights(weights);
    for (int k = 0; k < 7; k++) begin
      samples[k] = make_op(OP_READ_SAMPLES, 0, (k + 1) % 4, (k + 1) / 4, 16'h1000 + k, 31);
      put_samples(samples[k], 256);
    end
    grad_op = make_op(OP_WRITE_GRAD, 0, 0, 1, 16'h3000, 0);

    push(weights);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    for (int k = 0; k < 7; k++)
      push(samples[k]);
    arm_ok(0);
    settle_reg(3);
    expect_status(16'h0007, 16'h0001, "workload, armed");
    open_window(72);
    fork
      run_batch(1, "workload read batch");
      begin
        wait_mc(300);
        expect_status(16'h0006, 16'h0002, "workload, running");
        push(grad_op);
      end
    join
    report_rate("workload", 1);
    write_back(1, "workload write-back");
    expect_quiet("workload end");
  endtask

  // BF16 of a value that it holds exactly.
  function logic [15:0] bf16_exact(real value);
    logic [63:0] bits;
    if (value == 0.0)
      return 16'h0000;
    bits = $realtobits(value);
    return {bits[63], 8'(int'(bits[62:52]) - 1023 + 127), bits[51:45]};
  endfunction

  // Samples of d = 64 whose z runs through every entry of the sigmoid
  // table: w[0] is 1.0, w[1] to w[62] are too small to move z out of its
  // 1/16 step, and x[0] = (2j + 1) / 32 gives index j + 128.
  function void put_sweep(logic [27:0] op, int first_sample);
    logic [511:0] data;
    int           n;
    int           j;
    for (int i = 0; i < op_lines(op); i++) begin
      n = first_sample + i / 2;
      for (int e = 0; e < 32; e++) begin
        j = 32 * (i % 2) + e;
        if (j == 63)
          data[16 * e +: 16] = below(2) == 0 ? 16'h0000 : BF16_ONE;
        else if (j == 0 && n < 256)
          data[16 * e +: 16] = bf16_exact(real'(2 * (n - 128) + 1) / 32.0);
        else
          data[16 * e +: 16] = random_bf16(122, 127);
      end
      dram[dram_key(int'(op[25]), line_bank(op, i), {2'b00, op[20:5]}, line_col(i))] = data;
    end
  endfunction

  // Read rate at d = 64, the smallest sample, with the sweep of the table.
  task automatic test_rate_d64();
    logic [27:0]  op;
    logic [511:0] data;
    host_normal();
    configure(banks_with_ba(4'b0011), 32'h0, 16, SHORT_CREDIT, 256, 16'h0001, 1, 16'h3F80);
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0200, 0);
    for (int i = 0; i < 2; i++) begin
      for (int e = 0; e < 32; e++)
        data[16 * e +: 16] = random_bf16(100, 105);
      if (i == 0)
        data[15:0] = BF16_ONE;
      else
        data[511:496] = 16'h0000;
      dram[dram_key(0, line_bank(op, i), {2'b00, op[20:5]}, line_col(i))] = data;
    end
    push(op);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    for (int k = 0; k < 9; k++) begin
      op = make_op(OP_READ_SAMPLES, 0, (k + 1) % 4, ((k + 1) / 4) % 2, 16'h2000 + k, 31);
      put_sweep(op, 32 * k);
      push(op);
    end
    arm_ok(0);
    open_window(66);
    fork
      run_batch(1, "rate_d64 read batch");
      begin
        wait_mc(200);
        push(make_op(OP_WRITE_GRAD, 0, 2, 1, 16'h3100, 0));
      end
    join
    report_rate("rate_d64", 0);
    write_back(1, "rate_d64 write-back");
    expect_quiet("rate_d64 end");
  endtask

  // Host traffic moves between the ranks so that both are sometimes idle.
  bit phases_on = 0;

  task automatic host_phases();
    phases_on = 1;
    while (phases_on && !finished) begin
      host.load[1] = 300;
      host.load[0] = 0;
      wait_mc(220);
      host.load[1] = 0;
      host.load[0] = 450;
      wait_mc(40);
      host.load[0] = 0;
      wait_mc(140);
    end
    host.load[0] = 0;
    host.load[1] = 300;
  endtask

  // Host traffic on both ranks, with every kind of host command around the
  // accelerator's, register accesses during batches, a batch armed while
  // another runs, a marker that must do nothing, and a CLEAR_GRAD mid-batch.
  task automatic test_host_mix();
    int          wide;
    bit          accepted;
    logic [27:0] batch_a [$];
    logic [27:0] batch_b [$];
    logic [27:0] op;
    logic [15:0] status;

    host_normal();
    host.misc_load = 40;
    host.banks[0] = '1;
    host.may_close[0] = 1;
    host.refsb_period[0] = 60;
    host.refsb_ba[0] = 4'b1000;
    host.refab_period[0] = 1500;
    host.start_refresh(0, cycle);
    special_per_mille = 8;
    configure(banks_with_ba(4'b0111), banks_with_ba(4'b0001), 16, 32'h0400 | (70 * LANES / 8), 100, 16'h1234, 3, 16'hBE00);

    // batch A: weights, then samples that run over operation boundaries
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0300, 1);
    put_weights(op);
    batch_a.push_back(op);
    batch_a.push_back(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    op = make_op(OP_READ_SAMPLES, 0, 1, 0, 16'h4000, 2);
    put_samples(op, 128);
    batch_a.push_back(op);
    op = make_op(OP_READ_SAMPLES, 0, 2, 1, 16'h4001, 4);
    put_samples(op, 128);
    batch_a.push_back(op);
    op = make_op(OP_READ_SAMPLES, 1, 0, 0, 16'h4002, 7);
    put_samples(op, 128);
    batch_a.push_back(op);
    batch_a.push_back(make_op(OP_READ_SAMPLES, 0, 3, 3, 16'h4003, 3));
    op = make_op(OP_READ_SAMPLES, 0, 1, 0, 16'h4004, 15);
    put_samples(op, 128);
    batch_a.push_back(op);
    op = make_op(OP_READ_SAMPLES, 0, 3, 2, 16'h4005, 31);
    put_samples(op, 128);
    batch_a.push_back(op);
    op = make_op(OP_READ_SAMPLES, 0, 0, 2, 16'h4006, 31);
    put_samples(op, 128);
    batch_a.push_back(op);

    // batch B: an incomplete sample that the CLEAR_GRAD after it drops
    op = make_op(OP_READ_SAMPLES, 0, 0, 1, 16'h4010, 6);
    put_samples(op, 128);
    stream_position = (stream_position + 127) / 128 * 128;
    batch_b.push_back(op);
    batch_b.push_back(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    for (int k = 0; k < 3; k++) begin
      op = make_op(OP_READ_SAMPLES, 0, k + 1, k % 3, 16'h4011 + k, 11);
      put_samples(op, 128);
      batch_b.push_back(op);
      op = make_op(OP_READ_SAMPLES, 1, k, 0, 16'h4021 + k, 1);
      put_samples(op, 128);
      batch_b.push_back(op);
    end
    foreach (batch_a[i])
      host.shared_rows.push_back({2'b00, batch_a[i][20:5]});

    foreach (batch_a[i])
      push(batch_a[i]);
    arm_ok(0);
    fork
      host_phases();
      begin
        run_batch(1, "host_mix batch A");
        phases_on = 0;
      end
      begin
        wait_mc(50);
        // new settings apply to batch B only
        reg_write_word(REG_IDLE, 32'd3);
        reg_write_word(REG_CREDIT, 32'h0400 | (64 * LANES / 8));
        reg_write_word(REG_SEED, 32'h0);
        foreach (batch_b[i])
          push(batch_b[i]);
        arm_bits(4'b1001, accepted);
        if (!accepted)
          fail("host_mix: the replica refused ARM_READ with SNAPSHOT");
        settle_reg(3);
        expect_status(16'h0003, 16'h0003, "host_mix, batch B armed while A runs");
        marker(1);
        if (!replica.running || !replica.armed)
          fail("host_mix: the marker during batch A was not in batch A");
        reg_write_word(REG_PROB, 32'd300);
        reg_write_word(REG_SCALE, 32'h3E80);
        expect_settings("host_mix, settings written during batch A");
        for (int i = 0; i < 5; i++) begin
          read_status(status);
          expect_register(REG_ID, ID_VALUE, "host_mix, ID during batch A");
        end
        snapshots_in_batch("host_mix, SNAPSHOT in batch A");
      end
    join
    if (!replica.armed)
      fail("host_mix: batch B is not armed after A");
    read_status(status);
    if (status[RD_OVERFLOW])
      fail($sformatf("host_mix: read FIFO overflow in batch A, STATUS %04h", status));
    fork
      host_phases();
      begin
        run_batch(0, "host_mix batch B");
        phases_on = 0;
      end
      begin
        wait_mc(100);
        push(make_op(OP_WRITE_GRAD, 0, 2, 2, 16'h3200, 0));
        snapshots_in_batch("host_mix, SNAPSHOT in batch B");
      end
    join
    $display("NOTE host_mix: %0d SNAPSHOT intervals in the batches, %0d with reads of both ranks", intervals, both_ranks);
    if (both_ranks == 0)
      fail("host_mix: no SNAPSHOT interval with reads of both ranks");
    reg_write_word(REG_PROB, 32'd100);
    reg_write_word(REG_SEED, 32'hBEEF);
    write_back(1, "host_mix write-back");
    expect_quiet("host_mix end");

    for (int s = 0; s < 4; s++)
      if (host.two_ck_slot[s] == 0)
        fail($sformatf("host_mix: no host two-CK command in slot %0d", s));
    if (replica.rd_slot_taken == 0)
      fail("host_mix: the host never took the aligned read slot from a ready RD");
    if (host.issued[CMD_REFAB] == 0 || host.issued[CMD_REFSB] == 0 || host.issued[CMD_PREAB] == 0 ||
        host.issued[CMD_PRESB] == 0)
      fail("host_mix: a rank-wide host command is missing");
    wide = 0;
    for (int k = 0; k <= 16; k++) begin
      $display("COVER host commands %0d cycles after an accelerator command: %0d, rank-wide or refresh on its rank: %0d",
               k - 8, offset_any[k], offset_wide[k]);
      if (offset_any[k] == 0)
        fail($sformatf("host_mix: no host command %0d cycles from an accelerator command", k - 8));
      if (k >= 2 && k <= 8)
        wide += offset_wide[k];
    end
    // The host cannot aim at decisions it does not know yet, so these are
    // counted together.
    if (wide < 6)
      fail($sformatf("host_mix: %0d rank-wide or refresh commands in the six cycles before a decision", wide));
  endtask

  // All-bank refresh on the rank the accelerator reads.
  task automatic test_refab_rate();
    logic [27:0] op;
    host_normal();
    host.may_close[0] = 1;
    configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'h0BAD, 7, 16'h3D4D);
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0400, 3);
    put_weights(op);
    push(op);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    for (int k = 0; k < 5; k++) begin
      op = make_op(OP_READ_SAMPLES, 0, (k + 1) % 4, (k + 1) / 4, 16'h5000 + k, 31);
      put_samples(op, 256);
      push(op);
    end
    arm_ok(0);
    open_window(72);
    fork
      run_batch(1, "refab_rate batch");
      begin
        wait_mc(500);
        host.refab_period[0] = 100000;
        host.next_refab[0] = cycle;
        wait_mc(10);
        push(make_op(OP_WRITE_GRAD, 0, 1, 0, 16'h3300, 0));
      end
    join
    if (host.refreshes[0] == 0)
      fail("refab_rate: no REFab reached the accelerator's rank");
    report_rate("refab_rate", 0);
    expect_quiet("refab_rate, after the read batch");
    write_back(1, "refab_rate write-back");
    expect_quiet("refab_rate end");
  endtask

  // Every operation on one bank pair, each in another row, then every bank
  // at IDLE_WINDOW 0.
  task automatic test_one_pair();
    logic [27:0] op;
    int          wrs;
    host_normal();
    configure(banks_with_ba(4'b0001), 32'h0, 16, LINE_CREDIT, 256, 16'h0C0C, 7, 16'h3D4D);
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0500, 3);
    put_weights(op);
    push(op);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    for (int k = 0; k < 12; k++) begin
      op = make_op(OP_READ_SAMPLES, 0, 0, 0, 16'h6000 + k, 7);
      put_samples(op, 256);
      push(op);
    end
    arm_ok(0);
    open_window(24);
    fork
      run_batch(1, "one_pair batch");
      begin
        wait_mc(200);
        push(make_op(OP_WRITE_GRAD, 0, 0, 0, 16'h3400, 0));
      end
    join
    report_rate("one_pair", 0);
    // a SNAPSHOT amid the write-back leaves four different counts for the end
    fork
      write_back(1, "one_pair write-back");
      begin
        while (!replica.running || !replica.run_write)
          @(posedge clk_mc);
        wrs = wr_count;
        while (wr_count < wrs + 20)
          @(posedge clk_mc);
        snapshot("one_pair, SNAPSHOT in the write-back");
      end
    join
    expect_quiet("one_pair end");

    stream_position = 0;
    test_every_bank();
  endtask

  // rst_mc_n alone in the middle of a read batch.
  task automatic test_reset_mc();
    logic [27:0] op;
    bit          accepted;
    dram_cmd_t   c;
    int          rds;

    host_normal();
    configure(banks_with_ba(4'b1101), 32'h0, 16, LINE_CREDIT, 256, 16'h7777, 3, 16'h3E00);
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0600, 1);
    put_weights(op);
    push(op);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    for (int k = 1; k < 4; k++) begin
      op = make_op(OP_READ_SAMPLES, 0, k, 0, 16'h7000 + k, 15);
      put_samples(op, 128);
      push(op);
    end
    arm_ok(0);
    // a refused arm leaves a sticky bit for the reset to clear
    arm(0, accepted);
    settle_reg(4);
    expect_status(16'hFF00, 16'h1000, "reset_mc, ARM_ERROR before the reset");
    marker(1);
    rds = rd_count;
    while (rd_count < rds + 40)
      @(posedge clk_mc);

    // The PREsb of ba 3 during the reset must be lost, so the banks of ba 3
    // stay UNKNOWN afterwards.
    c = make_cmd(CMD_PRESB, 0, 0, 3, 0);
    host.add_script(c, cycle + 12 + SNOOP_LAG);
    sticky_expect = '0;
    stream_position = 0;
    fork
      pulse_mc_reset(20, 2);
      begin
        wait_mc(6);
        push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
      end
    join
    // The host closes the rows that the cut batch left open while scan_en
    // is 1 in functional mode. The tracker must still take this PREsb, or
    // the first operation below waits on UNKNOWN banks.
    c = make_cmd(CMD_PRESB, 0, 0, 0, 0);
    host.add_script(c, cycle + 30 + SNOOP_LAG);
    wait_mc(10);
    scan_en = 1;
    wait_mc(50);
    scan_en = 0;
    wait_mc(10);
    settle_reg(4);
    expect_status(16'hFF57, 16'h0000, "reset_mc, after the reset");

    op = make_op(OP_READ_SAMPLES, 0, 1, 0, 16'h7102, 15);
    put_samples(op, 128);
    push(op);
    op = make_op(OP_READ_SAMPLES, 0, 1, 2, 16'h7100, 15);
    put_samples(op, 128);
    push(op);
    op = make_op(OP_READ_SAMPLES, 0, 2, 3, 16'h7101, 15);
    put_samples(op, 128);
    push(op);
    arm_ok(0);
    fork
      run_batch(1, "reset_mc batch after the reset");
      begin
        rds = rd_count;
        while (rd_count < rds + 64)
          @(posedge clk_mc);
        wait_mc(60);
        if (rd_count != rds + 64)
          fail("reset_mc: reads of banks that were never seen closed after the reset");
        c = make_cmd(CMD_PRESB, 0, 0, 3, 0);
        host.add_script(c, cycle + SNOOP_LAG + 1);
        wait_mc(10);
        push(make_op(OP_WRITE_GRAD, 0, 0, 2, 16'h3500, 0));
      end
    join
    write_back(1, "reset_mc write-back");
    expect_quiet("reset_mc end");

    snapshot("reset_mc, SNAPSHOT before the resets");
    reset_during_reads();
    snapshot_reset_sweep();
    push(make_op(OP_LOAD_WEIGHTS, 0, 1, 2, 16'h7B00, 1));
    arm_ok(0);
    run_batch(1, "reset_mc, batch after the resets");
  endtask

  // rst_mac_n alone, once in a read batch and once in a write-back.
  task automatic mac_reset_pulse(input int length);
    @(negedge clk_mac);
    rst_mac_n = 0;
    array.reset_lanes();
    if (replica.running)
      mac_cut_batch = replica.batches;
    sticky_expect[MAC_ABORT] = replica.running;
    repeat (length)
      @(negedge clk_mac);
    rst_mac_n = 1;
  endtask

  // The pin rises 1.5 ns after the read request, so clk_mac leaves reset
  // just before the clk_reg edge that takes the read.
  task automatic mac_reset_read(input int index);
    @(negedge clk_mac);
    rst_mac_n = 0;
    array.reset_lanes();
    repeat (12)
      @(negedge clk_mac);
    fork
      expect_read(index, "reset_mac, read as clk_mac leaves reset");
      begin
        @(posedge reg_req);
        #1.5;
        rst_mac_n = 1;
      end
    join
  endtask

  task automatic test_reset_mac();
    logic [27:0] op;
    int          rds;
    int          wrs;

    host_normal();
    configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'h2222, 3, 16'h3E00);
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0700, 1);
    put_weights(op);
    push(op);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    for (int k = 1; k < 4; k++) begin
      op = make_op(OP_READ_SAMPLES, 0, k, 0, 16'h7200 + k, 15);
      put_samples(op, 128);
      push(op);
    end
    arm_ok(0);
    fork
      run_batch(1, "reset_mac read batch");
      begin
        rds = rd_count;
        snapshot("reset_mac, SNAPSHOT before rst_mac_n");
        while (rd_count < rds + 40)
          @(posedge clk_mc);
        mac_reset_pulse(12);
        // status read in the first register cycles after the reset ends
        settle_reg(1);
        expect_status(16'h4010, 16'h4000, "reset_mac, just after the reset");
        expect_lines("reset_mac, just after the reset");
      end
    join
    expect_quiet("reset_mac, after the cut batch");
    // the cut batch counts on both sides of the reset
    snapshot("reset_mac, SNAPSHOT after the cut batch");
    // the gradient reads +0 after rst_mac_n, also while GRAD_VALID is 0
    push(make_op(OP_WRITE_GRAD, 0, 1, 1, 16'h3580, 0));
    write_back(1, "reset_mac write-back of the cleared gradient");
    clear_errors();
    settle_reg(4);
    expect_status(16'hFF00, 16'h0000, "reset_mac, after CLEAR_ERRORS");

    // FEATURES 1 and SCALE +0 are also the array's own values after its
    // reset. The first READ_SAMPLES must still take them as its settings.
    stream_position = 0;
    reg_write_word(REG_FEATURES, 32'd1);
    reg_write_word(REG_SCALE, 32'h0);
    op = make_op(OP_READ_SAMPLES, 0, 3, 1, 16'h7280, 1);
    put_samples(op, 64);
    push(op);
    arm_ok(0);
    run_batch(1, "reset_mac, samples at the array's reset settings");
    expect_quiet("reset_mac, after the samples at the reset settings");

    // d = 512 after the reset, so the write-back covers g[504] to g[511]
    // as well; RATE 32 and DEPTH 1 keep the reads below the array's rate.
    stream_position = 0;
    reg_write_word(REG_FEATURES, 32'd15);
    reg_write_word(REG_SCALE, 32'h3E00);
    reg_write_word(REG_CREDIT, 32'h0120);
    // All 512 weights are loaded, since the memory keeps no defined value for words it never got.
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 1, 16'h0780, 7);
    put_weights(op);
    push(op);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    for (int k = 0; k < 2; k++) begin
      op = make_op(OP_READ_SAMPLES, 0, k, 1, 16'h7300 + k, 15);
      put_samples(op, 512);
      push(op);
    end
    arm_ok(0);
    fork
      run_batch(1, "reset_mac batch after the reset");
      begin
        wait_mc(100);
        push(make_op(OP_WRITE_GRAD, 0, 2, 1, 16'h3600, 0));
      end
    join
    write_back(1, "reset_mac write-back");
    expect_quiet("reset_mac after the write-back");

    // second write-back, cut by rst_mac_n
    push(make_op(OP_WRITE_GRAD, 0, 3, 1, 16'h3700, 0));
    grad_lines_zero = 0;
    grad_lines_done = '0;
    arm_ok(1);
    fork
      run_batch(1, "reset_mac cut write-back");
      begin
        wrs = wr_count;
        while (wr_count < wrs + 8)
          @(posedge clk_mc);
        grad_zero_after_cut = 1;
        mac_reset_pulse(12);
        sticky_expect[RES_UNDERFLOW] = 1;
      end
    join
    if (grad_lines_zero < 40)
      fail($sformatf("reset_mac: only %0d zero words written after the reset", grad_lines_zero));
    expect_quiet("reset_mac, after the cut write-back");

    // cuts in every phase of a line
    clear_errors();
    stream_position = 0;
    cut_sweep("reset_mac sweep", 2);
    expect_quiet("reset_mac end");

    // ID and the counter registers as clk_mac leaves reset
    snapshot("reset_mac, SNAPSHOT before the idle resets");
    for (int index = 0; index <= LINE_KINDS; index++)
      mac_reset_read(index);
    wait_array_idle("reset_mac, after the idle resets");
  endtask

  // rst_reg_n alone: during a batch, and across a push and an arm.
  task automatic reg_reset_pulse(input int length);
    @(negedge clk_reg);
    rst_reg_n = 0;
    reg_req = 0;
    repeat (length)
      @(negedge clk_reg);
    rst_reg_n = 1;
    registers_reset();
    clear_copy();
  endtask

  // A read raised with the release of rst_reg_n, which the register domain
  // takes in its first cycle out of reset.
  task automatic read_at_reg_release(input int index, input string where);
    logic [11:0] addr;
    logic [31:0] want;
    int          waited;
    addr = index == 0 ? REG_ID : REG_LINES + 12'(index - 1);
    @(negedge clk_reg);
    rst_reg_n = 0;
    reg_req = 0;
    repeat (2)
      @(negedge clk_reg);
    rst_reg_n = 1;
    registers_reset();
    clear_copy();
    want = index == 0 ? ID_VALUE : line_register(index - 1);
    reg_req = 1;
    reg_write = 0;
    reg_addr = addr;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack !== 1'b1)
      fail($sformatf("%s: no reg_ack for the read of 0x%03h", where, addr));
    else if (reg_rdata !== want)
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", where, addr, reg_rdata, want));
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
    if (reg_ack !== 1'b0)
      fail("reg_ack stays high after reg_req fell");
  endtask

  // A request raised in cycle 'after' of a handshake is cut by rst_reg_n.
  task automatic cut_write(input logic [11:0] addr, input logic [31:0] data, input int after);
    @(negedge clk_reg);
    reg_req = 1;
    reg_write = 1;
    reg_addr = addr;
    reg_wdata = data;
    repeat (after)
      @(negedge clk_reg);
    reg_reset_pulse(4);
  endtask

  // A SNAPSHOT cut by rst_reg_n copies once or not at all, so the next one
  // counts from its copy cycle or from the previous copy. With 'after' at
  // -1 the request rises one clk_reg cycle after the pin falls, while the
  // register domain is not yet in reset.
  task automatic cut_snapshot(input int after);
    longint      origin [LINE_KINDS];
    longint      cut_from;
    longint      cut_to;
    longint      from;
    logic [19:0] lines [LINE_KINDS];
    bit          overflow;
    longint      copy;
    string       what;
    line_totals_t starts [$];
    longint      start_cycles [$];
    longint      first [LINE_KINDS];
    origin = traffic.start;
    cut_from = cycle;
    if (after < 0) begin
      @(negedge clk_reg);
      rst_reg_n = 0;
      @(negedge clk_reg);
      reg_req = 1;
      reg_write = 1;
      reg_addr = REG_CTRL;
      reg_wdata = 32'(CTRL_SNAPSHOT);
      repeat (3)
        @(negedge clk_reg);
      reg_req = 0;
      rst_reg_n = 1;
      registers_reset();
      clear_copy();
    end
    else
      cut_write(REG_CTRL, 32'(CTRL_SNAPSHOT), after);
    cut_to = cycle;
    read_line_register((after + LINE_KINDS) % LINE_KINDS, "reset_reg, first access after a cut SNAPSHOT");
    reg_write_word(REG_CTRL, 32'(CTRL_SNAPSHOT));
    from = req_cycle;
    read_lines(lines, overflow, "reset_reg, SNAPSHOT after a cut one");
    lines_copy = lines;
    overflow_copy = overflow;
    what = after < 0 ? "SNAPSHOT raised after rst_reg_n fell" :
                       $sformatf("SNAPSHOT cut %0d clk_reg cycles after its request", after);
    if (traffic.quiet(cut_from, cut_to))
      $display("NOTE reset_reg: no line near the %0s", what);

    // origins: the previous copy (and any origins still open), or a copy by
    // the cut SNAPSHOT in any cycle of the cut
    starts.push_back(origin);
    start_cycles.push_back(-1);
    foreach (other_origins[i]) begin
      starts.push_back(other_origins[i]);
      start_cycles.push_back(-1);
    end
    other_origins.delete();
    for (longint c = cut_from; c <= cut_to; c++)
      if (traffic.known(c)) begin
        traffic.totals_at(c, origin);
        starts.push_back(origin);
        start_cycles.push_back(c);
      end

    // the first copy cycle that fits, and the totals of any other fit
    copy = -1;
    foreach (starts[i]) begin
      longint fit;
      bit     seen;
      fit = traffic.copy_cycle(from, ack_cycle - 1, lines, overflow, starts[i]);
      if (fit < 0)
        continue;
      if (copy < 0) begin
        copy = fit;
        if (start_cycles[i] < 0)
          $display("NOTE reset_reg: %0s did not copy", what);
        else
          $display("NOTE reset_reg: %0s copied in cycle %0d", what, start_cycles[i]);
        continue;
      end
      traffic.totals_at(fit, origin);
      traffic.totals_at(copy, first);
      seen = same_totals(origin, first);
      foreach (other_origins[k])
        seen |= same_totals(origin, other_origins[k]);
      if (!seen) begin
        other_origins.push_back(origin);
        $display("NOTE reset_reg: %0s also fits other lines at copy cycle %0d, kept until the next SNAPSHOT", what,
                 fit);
      end
    end
    if (copy < 0)
      fail($sformatf("reset_reg: lines %s after a cut SNAPSHOT fit neither the previous copy nor a copy by the cut one",
                     lines_text(lines)));
    else
      traffic.take(copy);
  endtask

  task automatic test_reset_reg();
    logic [27:0] op;
    logic [27:0] late_op;
    logic [15:0] status;

    host_normal();
    configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'h3333, 3, 16'h3E00);
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0800, 1);
    put_weights(op);
    push(op);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    for (int k = 1; k < 5; k++) begin
      op = make_op(OP_READ_SAMPLES, 0, k, 0, 16'h7400 + k, 31);
      put_samples(op, 128);
      push(op);
    end
    arm_ok(0);
    fork
      run_batch(1, "reset_reg batch");
      begin
        wait_mc(50);
        snapshot("reset_reg, SNAPSHOT before rst_reg_n");
        cut_write(REG_MASK1, 32'hFFFF_FFFF, 1);
        // a request raised in the same cycle as the release
        reg_req = 1;
        reg_write = 0;
        reg_addr = REG_ID;
        do
          @(negedge clk_reg);
        while (reg_ack !== 1'b1);
        if (reg_rdata !== ID_VALUE)
          fail($sformatf("reset_reg: first read after the reset gives %08h", reg_rdata));
        reg_req = 0;
        do
          @(negedge clk_reg);
        while (reg_ack !== 1'b0);
        expect_status(16'(1 << RUNNING), 16'(1 << RUNNING), "reset_reg, batch still running");
        expect_lines("reset_reg, counters after rst_reg_n");
        cut_snapshot(-1);
        cut_snapshot(0);
        expect_settings("reset_reg, after rst_reg_n");
        snapshot("reset_reg, SNAPSHOT after rst_reg_n");
      end
    join
    expect_quiet("reset_reg, after the batch");

    // push cut: STATUS tells whether it happened
    stream_position = 0;
    late_op = make_op(OP_READ_SAMPLES, 0, 1, 1, 16'h7500, 15);
    put_samples(late_op, 128);
    cut_write(REG_PUSH, 32'(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0)), 0);
    read_line_register(0, "reset_reg, first access after a cut push");
    settle_reg(20);
    read_status(status);
    if (status[QUEUE_EMPTY])
      $display("NOTE reset_reg: the cut push was dropped");
    else
      $display("NOTE reset_reg: the cut push was done");
    if (!status[QUEUE_EMPTY])
      void'(replica.push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0)));
    else
      push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    push(late_op);
    configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'h4444, 3, 16'h3E00);

    // arm cut
    cut_write(REG_CTRL, 32'd1, 1);
    read_line_register(1, "reset_reg, first access after a cut arm");
    settle_reg(20);
    read_status(status);
    if (status[ARMED])
      $display("NOTE reset_reg: the cut arm was done");
    else
      $display("NOTE reset_reg: the cut arm was dropped");
    if (status[ARMED]) begin
      // the working copies are the settings written before the cut
      shadow_config(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'h4444, 3, 16'h3E00);
      if (!replica.arm(2'b01, settings_now(), 1))
        fail("reset_reg: the replica refused the arm that STATUS shows");
      registers_reset();
    end
    else begin
      configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'h4444, 3, 16'h3E00);
      arm_ok(0);
    end
    fork
      run_batch(1, "reset_reg batch after the reset");
      begin
        wait_mc(100);
        push(make_op(OP_WRITE_GRAD, 0, 2, 1, 16'h3800, 0));
      end
    join

    // ARM_WRITE cut while it waits for the result FIFO
    snapshot("reset_reg, SNAPSHOT before the cut ARM_WRITE");
    configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'h4545, 3, 16'h3E00);
    cut_write(REG_CTRL, 32'd2, 2);
    read_line_register(2, "reset_reg, first access after a cut ARM_WRITE");
    settle_reg(80);
    read_status(status);
    if (status[ARMED]) begin
      $display("NOTE reset_reg: the cut ARM_WRITE was done");
      if (!status[WRITE_BATCH])
        fail("reset_reg: the armed batch after a cut ARM_WRITE is not a write-back");
      shadow_config(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'h4545, 3, 16'h3E00);
      if (!replica.arm(2'b10, settings_now(), 1))
        fail("reset_reg: the replica refused the ARM_WRITE that STATUS shows");
      registers_reset();
    end
    else begin
      $display("NOTE reset_reg: the cut ARM_WRITE was dropped");
      configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'h4545, 3, 16'h3E00);
      arm_ok(1);
    end
    grad_lines_zero = 0;
    grad_lines_done = '0;
    run_batch(1, "reset_reg write-back");
    if (grad_lines_done != '1)
      fail($sformatf("reset_reg: write-back left lines out (%016h)", grad_lines_done));
    // only a SNAPSHOT loads the copy again
    clear_errors();
    expect_lines("reset_reg, counters after other CTRL writes");
    expect_quiet("reset_reg end");

    // ID and the counter registers in the first cycle after rst_reg_n
    for (int index = 0; index <= LINE_KINDS; index++) begin
      snapshot("reset_reg, SNAPSHOT before an idle reset");
      read_at_reg_release((index + 1) % (LINE_KINDS + 1), "reset_reg, first access after rst_reg_n");
    end
    capture_registers();
  endtask

  // CAPTURE MODE
  // The register domain runs on clk_scan and rst_reg_n acts without its
  // synchronizer. The fast clocks stop without capture_trigger edges, so the
  // block stays idle and the cycle process keeps comparing its outputs.
  task automatic capture_registers();
    settle_reg(2);
    test_mode = 1;
    settle_reg(8);
    reg_reset_pulse(2);
    read_line_register(3, "capture mode, first access after rst_reg_n");
    settle_reg(2);
    expect_register(REG_ID, ID_VALUE, "capture mode, ID after rst_reg_n");
    expect_register(REG_CTRL, 32'h0, "capture mode, CTRL after rst_reg_n");
    expect_settings("capture mode, reset values");
    reg_write_word(REG_SEED, 32'h0000_5A5A);
    reg_write_word(REG_FEATURES, 32'h0000_0013);
    expect_settings("capture mode, after two writes");
    reg_reset_pulse(1);
    expect_settings("capture mode, after a second rst_reg_n");
    expect_lines("capture mode, counters after rst_reg_n");

    // back to functional mode for the final counts
    test_mode = 0;
    settle_reg(8);
  endtask

  // Register map, queue limits, refused arms and every sticky bit.
  task automatic test_limits();
    logic [27:0] op;
    logic [27:0] ops [$];
    bit          accepted;
    logic [15:0] status;

    host_normal();
    expect_register(REG_UNLISTED, 32'h0, "unlisted address");
    expect_register(12'hFFF, 32'h0, "unlisted address");
    reg_write_word(REG_UNLISTED, 32'hFFFF_FFFF);
    expect_register(REG_UNLISTED, 32'h0, "unlisted address after a write");
    expect_lines("limits, counters before any SNAPSHOT");
    for (int k = 0; k < LINE_KINDS; k++)
      reg_write_word(REG_LINES + 12'(k), 32'hFFFF_FFFF);
    expect_lines("limits, counters after writes");
    reg_write_word(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CTRL, 32'h0, "CTRL");
    expect_settings("reset values");
    for (logic [11:0] addr = REG_MASK0; addr <= REG_SCALE; addr++)
      reg_write_word(addr, 32'hFFFF_FFFF);
    expect_settings("all ones");

    // nothing pushed
    arm(0, accepted);
    settle_reg(4);
    expect_status(16'hFF00, 16'h1000, "limits, arm with an empty queue");
    clear_errors();
    settle_reg(4);
    expect_status(16'hFF00, 16'h0000, "limits, after CLEAR_ERRORS");

    // CTRL without an arm bit, both arm bits, ARM_WRITE of two operations
    reg_write_word(REG_CTRL, 32'd0);
    settle_reg(4);
    expect_status(16'hFF00, 16'h0000, "limits, CTRL write of 0");
    configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'h5555, 1, 16'h3F00);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    arm_bits(2'b11, accepted);
    settle_reg(4);
    expect_status(16'hFF07, 16'h1000, "limits, both arm bits");
    clear_errors();
    push(make_op(OP_WRITE_GRAD, 0, 1, 1, 16'h3980, 0));
    arm(1, accepted);
    settle_reg(4);
    expect_status(16'hFF07, 16'h1000, "limits, ARM_WRITE of two operations");
    clear_errors();
    // a WRITE_GRAD in a read batch is skipped
    arm_ok(0);
    run_batch(1, "limits, WRITE_GRAD in a read batch");
    if (bad_ops != 1)
      fail("limits: the WRITE_GRAD of a read batch was not skipped");
    expect_quiet("limits, after the skipped WRITE_GRAD");
    clear_errors();

    // full queue
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 1, 16'h0900, 0);
    put_weights(op);
    ops.push_back(op);
    ops.push_back(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    ops.push_back(make_op(OP_READ_SAMPLES, 0, 3, 3, 16'h0901, 0));
    for (int k = 0; k < 8; k++) begin
      op = make_op(OP_READ_SAMPLES, 0, k % 4, k / 4, 16'h7600 + k, 0);
      put_samples(op, 64);
    end
    // w[3] and x[3] of one sample at the largest value, with label 0: the
    // product, z and, after three repeats, g[3] saturate.
    patch_element(make_op(OP_LOAD_WEIGHTS, 0, 0, 1, 16'h0900, 0), 3, 16'h7F7F);
    patch_element(make_op(OP_READ_SAMPLES, 0, 3, 0, 16'h7603, 0), 3, 16'h7F7F);
    patch_element(make_op(OP_READ_SAMPLES, 0, 3, 0, 16'h7603, 0), 63, 16'h0000);
    for (int k = 0; k < 61; k++)
      ops.push_back(make_op(OP_READ_SAMPLES, 0, k % 4, (k / 4) % 2, 16'h7600 + k % 8, 0));
    foreach (ops[i])
      push(ops[i]);
    settle_reg(4);
    expect_status(16'h2060, 16'h0020, "limits, 64 operations pushed");
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    settle_reg(4);
    expect_status(16'h2060, 16'h2020, "limits, push to a full queue");
    arm_ok(0);
    drop_valid_rd = rd_count + 20;
    fork
      run_batch(1, "limits, batch of 64");
      begin
        wait_mc(100);
        op = make_op(OP_READ_SAMPLES, 0, 0, 0, 16'h7600, 0);
        push(op);
        arm_ok(0);
        lines_later = 1;
        arm_bits(4'b1001, accepted);
        lines_later = 0;
        if (accepted)
          fail("limits: the replica took a second arm");
        push(make_op(OP_WRITE_GRAD, 0, 1, 1, 16'h3900, 0));
        arm(1, accepted);
        if (accepted)
          fail("limits: the replica took ARM_WRITE during a batch");
        settle_reg(4);
        expect_status(16'h1007, 16'h1003, "limits, refused arms during a batch");
        take_lines(lines_from, lines_to, "limits, SNAPSHOT with a refused arm");
      end
    join
    run_batch(1, "limits, batch armed during the batch of 64");
    sticky_expect[RD_MISSING] = 1;
    arm_extra = CTRL_SNAPSHOT;
    write_back(1, "limits write-back");
    arm_extra = '0;
    expect_quiet("limits, after the write-back");
    arm_bits(4'b1100, accepted);
    settle_reg(4);
    expect_status(16'hFF00, 16'h0000, "limits, after the second CLEAR_ERRORS");

    // read FIFO overflow: credits far above the array's rate at d = 1024
    configure(banks_with_ba(4'b0011), 32'h0, 16, 32'h3FFF, 256, 16'h5555, 31, 16'h3F00);
    for (int k = 0; k < 2; k++) begin
      op = make_op(OP_READ_SAMPLES, 0, k + 2, 0, 16'h7700 + k, 31);
      put_samples(op, 1024);
      push(op);
    end
    arm_ok(0);
    run_batch(1, "limits, overflow batch");
    settle_reg(6);
    read_status(status);
    $display("NOTE limits: STATUS %04h after the overflow batch, DESC_OVERFLOW %0d", status, status[DESC_OVERFLOW]);
    expect_status(16'h7F00, 16'h0100, "limits, read FIFO overflow");
    clear_errors();
    settle_reg(4);
    expect_status(16'hFF00, 16'h0000, "limits, after the third CLEAR_ERRORS");
  endtask

  // A shorter workload, run at several clk_mac phases and periods.
  task automatic test_determinism();
    logic [27:0] op;
    host_normal();
    host.refsb_period[0] = 250;
    host.refsb_ba[0] = 4'b1100;
    host.start_refresh(0, cycle);
    configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 128, 16'h9999, 3, 16'h3D4D);
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0A00, 1);
    put_weights(op);
    push(op);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    for (int k = 0; k < 4; k++) begin
      op = make_op(OP_READ_SAMPLES, 0, (k + 1) % 4, (k + 1) / 4, 16'h7800 + k, 15);
      put_samples(op, 128);
      push(op);
    end
    arm_ok(0);
    open_window(36);
    fork
      run_batch(1, "determinism read batch");
      begin
        wait_mc(100);
        push(make_op(OP_WRITE_GRAD, 0, 2, 1, 16'h3A00, 0));
      end
    join
    report_rate("determinism", 0);
    write_back(1, "determinism write-back");
    expect_quiet("determinism end");
  endtask

  // DIRECTED CASES
  // The counterexamples of the protocol models, in the part's timing. Host
  // traffic and refresh are stopped, so that each case meets exactly the
  // situation that it names. Every command is still compared with the
  // replica and checked by the DRAM checker.
  function void host_quiet();
    for (int r = 0; r < 2; r++) begin
      host.load[r] = 0;
      host.refsb_period[r] = 0;
      host.refab_period[r] = 0;
    end
    host.misc_load = 0;
  endfunction

  function dram_cmd_t marker_cmd();
    return make_cmd(CMD_MRW, 1, 0, 0, MARKER_MR);
  endfunction

  // The cycle now running, read just after its rising edge.
  task automatic now_cycle(output longint now);
    @(posedge clk_mc);
    #0.001;
    now = cycle;
  endtask

  task automatic wait_cycle(input longint c);
    while (cycle < c)
      @(posedge clk_mc);
  endtask

  function dram_cmd_t accel_at(longint t);
    for (int i = accel_log.size() - 1; i >= 0 && accel_log_at[i] >= t; i--)
      if (accel_log_at[i] == t)
        return accel_log[i];
    return NO_CMD;
  endfunction

  function int accel_count(longint from, longint to, logic [3:0] code, int bank);
    int n;
    n = 0;
    for (int i = accel_log.size() - 1; i >= 0 && accel_log_at[i] >= from; i--)
      if (accel_log_at[i] <= to && accel_log[i].code == code && (bank < 0 || int'(accel_log[i].bank) == bank))
        n++;
    return n;
  endfunction

  function void expect_accel(longint t, logic [3:0] code, int bank, int slot, string where);
    dram_cmd_t c;
    c = accel_at(t);
    if (!c.valid || c.code != code || int'(c.bank) != bank || int'(c.slot) != slot)
      fail($sformatf("%s: DRAM cycle %0d has %s, expected %s of bg%0d ba%0d in slot %0d", where, t, cmd_text(c),
                     cmd_name(code), bank / 4, bank % 4, slot));
  endfunction

  function void expect_wait(longint t, int why, string where);
    dram_cmd_t c;
    c = accel_at(t);
    if (c.valid)
      fail($sformatf("%s: DRAM cycle %0d has %s, expected none", where, t, cmd_text(c)));
    else if (why_ring[int'(t & 63)] != why)
      fail($sformatf("%s: the replica's candidate in DRAM cycle %0d waits for reason %0d, not %0d", where, t,
                     why_ring[int'(t & 63)], why));
  endfunction

  function bit predicted(longint d);
    return pred_tag[int'(d & 15)] == d && pred_ring[int'(d & 15)].valid;
  endfunction

  // Case 1, and case 2 for a PREpb: the batch's first line needs a PREpb in
  // bank group 0, and bank group 1 is closed and ready for ACT. With the
  // marker in slot 3 the PREpb moves to slot 1.
  task automatic case_precharge(input bit spill);
    logic [27:0] op;
    longint      now;
    longint      act_at;
    longint      m;
    string       where;
    where = spill ? "case 2, PREpb after a slot-3 spill" : "case 1, repeated precharge";
    op = make_op(OP_READ_SAMPLES, 0, 0, 2, spill ? 16'h0D10 : 16'h0D00, 1);
    put_samples(op, features_d(reg_features));
    push(op);
    arm_ok(0);
    now_cycle(now);
    host.add_script(make_cmd(CMD_PREAB, 0, 0, 0, 0), now + 8);
    act_at = now + 8 + 15;
    host.add_script(make_cmd(CMD_ACT, 0, 0, 2, 18'h2_0D00), act_at);
    m = act_at + 30;
    host.add_script(marker_cmd(), m, spill ? 3 : 0);
    wait_cycle(m + 4);
    expect_accel(m + 1, CMD_PREPB, 2, spill ? 1 : 0, where);
    expect_accel(m + 2, CMD_ACT, 6, 0, where);
    wait_batch_end(where);
  endtask

  // Case 2 for ACT and RD: a two-CK command of the other rank in slot 3 of
  // the cycle before the accelerator's command is ready.
  task automatic case_spill();
    logic [27:0] op;
    longint      now;
    longint      m;
    op = make_op(OP_READ_SAMPLES, 0, 1, 2, 16'h0D20, 1);
    put_samples(op, features_d(reg_features));
    push(op);
    arm_ok(0);
    now_cycle(now);
    host.add_script(make_cmd(CMD_PREAB, 0, 0, 0, 0), now + 8);
    m = now + 8 + 16;
    host.add_script(marker_cmd(), m, 3);
    // The ACT in slot 1 of m + 1 makes line 0 ready for RD in m + 16 exactly.
    host.add_script(make_cmd(CMD_MRW, 1, 0, 0, 5), m + 15, 3);
    wait_cycle(m + 20);
    expect_accel(m + 1, CMD_ACT, 10, 1, "case 2, ACT after a slot-3 spill");
    expect_wait(m + 16, WAIT_SLOT, "case 2, RD after a slot-3 spill");
    expect_accel(m + 17, CMD_RD, 10, 0, "case 2, RD after a slot-3 spill");
    wait_batch_end("case 2");
  endtask

  // Case 3: a host RD in slot 0 of T - 2 holds the write-back's WR of T,
  // whose burst would follow the read burst without a free cycle.
  task automatic case_read_before_write();
    logic [27:0] op;
    longint      now;
    longint      m;
    reg_write_word(REG_IDLE, 32'd1);
    reg_write_word(REG_PROB, 32'd256);
    now_cycle(now);
    host.add_script(make_cmd(CMD_PREAB, 0, 0, 0, 0), now + 8);
    host.add_script(make_cmd(CMD_ACT, 0, 4, 1, 16'h0D30), now + 24);
    host.add_script(make_cmd(CMD_ACT, 0, 5, 1, 16'h0D30), now + 27);
    host.add_script(make_cmd(CMD_ACT, 0, 7, 3, 18'h2_0D30), now + 30);
    wait_cycle(now + 40);
    push(make_op(OP_WRITE_GRAD, 0, 2, 1, 16'h0D30, 0));
    grad_lines_zero = 0;
    grad_lines_done = '0;
    arm_ok(1);
    now_cycle(now);
    m = now + 10;
    host.add_script(make_cmd(CMD_RD, 0, 7, 3, 0), m - 1, 0);
    host.add_script(marker_cmd(), m, 1);
    wait_cycle(m + 4);
    expect_wait(m + 1, WAIT_BUS, "case 3, WR after a host RD");
    expect_accel(m + 2, CMD_WR, 17, 2, "case 3, WR after a host RD");
    wait_batch_end("case 3");
    if (grad_lines_done != '1)
      fail($sformatf("case 3: write-back left lines out (%016h)", grad_lines_done));
    reg_write_word(REG_IDLE, 32'd16);
    reg_write_word(REG_PROB, 32'd64);
  endtask

  // Case 6: a marker snooped in cycle m, with the arm still crossing into
  // clk_mc. A sweep with skipped operations finds the first marker cycle
  // that sees the arm; markers one and three cycles earlier must start
  // nothing, and the batch waits for the next marker.
  task automatic marker_against_arm(input int offset, input logic [27:0] op, output bit started);
    bit          accepted;
    logic [15:0] status;
    push(op);
    marker_offset = offset;
    arm_bits(2'b01, accepted);
    settle_reg(3);
    read_status(status);
    started = !status[ARMED];
  endtask

  task automatic case_marker_before_arm();
    logic [27:0] op;
    bit          started;
    int          first;
    int          offset;

    // operations outside the mask are skipped, so the sweep sends no command
    reg_write_word(REG_MASK1, 32'd0);
    op = make_op(OP_READ_SAMPLES, 1, 3, 3, 16'h0D40, 0);
    first = -1;
    for (offset = 0; offset < 16; offset++) begin
      marker_against_arm(offset, op, started);
      sticky_expect[BAD_OP] = 1;
      if (started) begin
        replica.armed = 0;
        replica.armed_ops.delete();
        if (first < 0)
          first = offset;
      end
      else begin
        if (first >= 0)
          fail($sformatf("case 6: a marker %0d cycles after the request missed an arm that one %0d cycles after it saw",
                         offset, first));
        run_batch(1, "case 6, skipped operation");
      end
      wait_mc(20);
    end
    $display("NOTE case 6: the first marker to start the batch was snooped %0d cycles after clk_reg took the request",
             first);
    if (first < 3) begin
      fail("case 6: no marker before the arm's store was reached");
      return;
    end
    for (int k = 1; k <= 3; k += 2) begin
      op = make_op(OP_READ_SAMPLES, 0, 3, 2, 16'h0D50 + k, 0);
      put_samples(op, features_d(reg_features));
      marker_against_arm(first - k, op, started);
      if (started)
        fail($sformatf("case 6: a marker %0d cycles before the first that sees the arm started the batch", k));
      wait_mc(40);
      run_batch(1, "case 6, batch after a later marker");
    end
  endtask

  task automatic test_protocol_cases();
    host_quiet();
    stream_position = 0;
    configure('1, '1, 16, LINE_CREDIT, 64, 16'h0D0D, 1, 16'h3E00);
    case_precharge(0);
    case_precharge(1);
    case_spill();
    case_read_before_write();
    case_marker_before_arm();
    expect_quiet("protocol cases end");
  endtask

  // EVERY BANK
  // Every bank of both ranks once, with operations of every length and
  // CLEAR_GRAD and LOAD_WEIGHTS between them, under host traffic on both
  // ranks at IDLE_WINDOW 0, so that the host's commands bind the
  // accelerator's timers in every bank group.
  task automatic test_every_bank();
    logic [27:0] op;
    logic [27:0] ops [$];
    bit [63:0]   opened;
    int          first;
    first = accel_log.size();
    opened = '0;
    host_normal();
    host.load[0] = 150;
    host.load[1] = 150;
    host.banks[0] = '1;
    host.may_close[0] = 1;
    host.refsb_period[0] = 300;
    host.refsb_ba[0] = 4'b1111;
    host.start_refresh(0, cycle);
    configure('1, '1, 0, LINE_CREDIT, 256, 16'h0F0F, 1, 16'h3E00);
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0F00, 0);
    put_weights(op);
    ops.push_back(op);
    ops.push_back(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    for (int k = 0; k < 32; k++) begin
      op = make_op(OP_READ_SAMPLES, k / 16, (k / 4) % 4, k % 4, 16'h0F10 + k, k % 4);
      put_samples(op, 64);
      ops.push_back(op);
      if (k % 8 == 3)
        ops.push_back(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
      if (k % 8 == 6) begin
        op = make_op(OP_LOAD_WEIGHTS, k / 16, (k + 1) % 4, (k + 2) % 4, 16'h0F40 + k, 0);
        put_weights(op);
        ops.push_back(op);
      end
    end
    foreach (ops[i])
      push(ops[i]);
    arm_ok(0);
    marker(1);
    wait_mc(200);
    push(make_op(OP_WRITE_GRAD, 1, 3, 3, 16'h0F80, 0));
    wait_batch_end("every_bank read batch");
    for (int i = first; i < accel_log.size(); i++)
      if (accel_log[i].code == CMD_ACT)
        opened[{accel_log[i].rank, accel_log[i].bank}] = 1;
    for (int b = 0; b < 64; b++)
      if (!opened[b])
        fail($sformatf("every_bank: no accelerator ACT in rank %0d bg%0d ba%0d", b / 32, (b / 4) % 8, b % 4));
    write_back(1, "every_bank write-back");
    expect_quiet("every_bank end");
  endtask

  // WRITE-BACKS CUT BY RST_MAC_N
  // The cut moves over 17 cycles from a WR, a whole period of the WR
  // pattern, so that the crossing's clear meets the result FIFO reads in
  // every phase of a line. A step of 2 is enough, because the clear can cut
  // the four reads of a line in any of three cycles. Every 128-bit word
  // written must be the gradient's or zero. RES_UNDERFLOW may or may not be
  // set, since the specification leaves open whether a write after the cut
  // still looks at the result FIFO. The gradient comes from samples with a
  // weight and a label whose exponent field is 255, read as the largest
  // finite value.
  task automatic cut_sweep(input string name, input int step);
    logic [27:0] op;
    logic [15:0] status;
    int          wrs;
    int          cuts;
    int          underflows;
    configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'h5EED, 3, 16'h3E00);
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0B00, 1);
    put_weights(op);
    patch_element(op, 5, 16'hFF85);
    push(op);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    op = make_op(OP_READ_SAMPLES, 0, 1, 0, 16'h0B01, 7);
    put_samples(op, 128);
    patch_element(op, 127, 16'h7F80);
    push(op);
    arm_ok(0);
    run_batch(1, $sformatf("%s read batch", name));
    expect_quiet($sformatf("%s, after the read batch", name));
    cuts = 0;
    underflows = 0;
    for (int k = 0; k < 17; k += step) begin
      push(make_op(OP_WRITE_GRAD, 0, 2, 1, 16'h0B10 + k, 0));
      grad_zero_after_cut = 0;
      arm_ok(1);
      wrs = wr_count;
      marker(1);
      while (wr_count < wrs + 4)
        @(posedge clk_mc);
      wait_mc(k);
      grad_zero_after_cut = 1;
      mac_reset_pulse(12);
      read_line_register(cuts % LINE_KINDS, $sformatf("%s, first access after rst_mac_n", name));
      wait_batch_end($sformatf("%s, write-back cut %0d cycles after its fourth WR", name, k));
      wait_array_idle(name);
      settle_reg(4);
      read_status(status);
      cuts++;
      underflows += status[RES_UNDERFLOW];
      sticky_expect[RES_UNDERFLOW] = status[RES_UNDERFLOW];
      expect_quiet($sformatf("%s, after the cut at %0d", name, k));
      clear_errors();
    end
    $display("NOTE %s: RES_UNDERFLOW after %0d of %0d cut write-backs", name, underflows, cuts);
  endtask

  task automatic test_write_cut();
    host_normal();
    cut_sweep("write_cut", 1);
  endtask

  // CAPTURE PULSES
  // A write-back batch runs with no host command on either rank when
  // test_mode rises. The cycle process stops, and the replica's stream is
  // carried on with empty snoops. After each capture_trigger edge the pins
  // must show that stream advanced by exactly two cycles: accel_ the
  // command of the block's current cycle, and rankN_wr_valid the WRs of 12
  // and 13 cycles before it.
  function bit pins_match(dram_cmd_t stream [longint], longint x);
    dram_cmd_t want;
    dram_cmd_t got;
    bit        wr_want;
    got = accel_now();
    want = stream.exists(x) ? stream[x] : NO_CMD;
    if (!same_command(got, want))
      return 0;
    wr_want = (stream.exists(x - 12) && stream[x - 12].code == CMD_WR && stream[x - 12].valid) ||
              (stream.exists(x - 13) && stream[x - 13].code == CMD_WR && stream[x - 13].valid);
    return (rank0_wr_valid | rank1_wr_valid) == wr_want;
  endfunction

  task automatic test_capture();
    hoki_replica   probe;
    dram_cmd_t     stream [longint];
    dram_cmd_t     empty [4];
    longint        now;
    int            wrs;
    int            offset;
    int            fits;
    bit            seen [16][64];
    logic [15:0]   status;

    host_quiet();
    configure('1, '1, 16, LINE_CREDIT, 256, 16'hCAFE, 3, 16'h3E00);
    push(make_op(OP_WRITE_GRAD, 0, 1, 2, 16'h0C00, 0));
    grad_lines_zero = 0;
    grad_lines_done = '0;
    arm_ok(1);
    wrs = wr_count;
    marker(1);
    while (wr_count < wrs + 6)
      @(posedge clk_mc);

    // the stream the block follows from here, with every snoop empty
    now_cycle(now);
    mc_frozen = 1;
    foreach (empty[i])
      empty[i] = NO_CMD;
    drive_snoop(empty);
    rank0_rd_valid = 0;
    rank1_rd_valid = 0;
    foreach (accel_log[i])
      if (accel_log_at[i] >= now - 16)
        stream[accel_log_at[i]] = accel_log[i];
    for (longint d = now; d <= now + SNOOP_LAG - 1; d++)
      if (predicted(d))
        stream[d] = pred_ring[int'(d & 15)];
    probe = new replica;
    for (longint d = now + SNOOP_LAG; d < now + 400 || (probe.running && d < now + 20000); d++) begin
      dram_cmd_t c;
      c = probe.step(d, empty);
      if (c.valid)
        stream[d] = c;
    end
    test_mode = 1;

    // The block runs on for a few edges after test_mode rises. Each offset
    // that the pins allow is followed through the triggers.
    wait_mc(12);
    @(negedge clk_mc);
    foreach (seen[o, k])
      seen[o][k] = 0;
    for (int o = 0; o < 16; o++)
      seen[o][0] = pins_match(stream, now + o);
    for (int k = 1; k < 64; k++) begin
      capture_trigger = 1;
      wait_mc(6);
      capture_trigger = 0;
      wait_mc(6);
      @(negedge clk_mc);
      for (int o = 0; o < 16; o++)
        seen[o][k] = pins_match(stream, now + o + 2 * k);
    end
    fits = 0;
    offset = -1;
    for (int o = 0; o < 16; o++) begin
      bit all;
      all = 1;
      for (int k = 0; k < 64; k++)
        all &= seen[o][k];
      if (all) begin
        fits++;
        offset = o;
      end
    end
    $display("NOTE capture: %0d offsets fit 63 triggers at two edges each, the last %0d cycles after test_mode rose",
             fits, offset);
    if (fits != 1)
      fail($sformatf("capture: %0d offsets of the stream fit the pins after 63 triggers, expected exactly one", fits));

    // The batch ends in functional mode on the same stream, since every snoop
    // stays empty, so its remaining lines are those of the stream.
    foreach (stream[d])
      if (d >= now && line_kind(stream[d]) >= 0)
        traffic.add(line_kind(stream[d]), 1);
    test_mode = 0;
    settle_reg(8);
    for (int i = 0; i < 400; i++) begin
      read_status(status);
      if (!status[RUNNING])
        break;
    end
    if (status[RUNNING])
      fail("capture: the write-back does not end after test mode");
  endtask

  // RESET CASES
  // rst_mc_n falls in cycle f and rises after 'length' cycles, each edge at
  // the phase given. The replica takes the snoops from cycle 'track' on.
  task automatic reset_at(input longint f, input int length, input bit fall_late, input bit rise_late,
                          input bit f2_open, input longint track);
    mc_fall_late = fall_late;
    mc_rise_late = rise_late;
    mc_f2_open = f2_open;
    sticky_expect = '0;
    stream_position = 0;
    mc_reset_from = f;
    mc_reset_to = f + length;
    track_from = track;
    host_pause_from = mc_reset_to - 1;
    host_pause_to = mc_reset_to + 3;
    while (cycle <= mc_reset_to + 6)
      @(posedge clk_mc);
    mc_fall_late = 0;
    mc_rise_late = 0;
    mc_f2_open = 0;
  endtask

  // A read batch of 16 lines on rank 0 that has issued a few commands.
  task automatic start_reset_batch(input int pair, input int ba, input int row);
    logic [27:0] op;
    int          rds;
    op = make_op(OP_READ_SAMPLES, 0, pair, ba, row, 7);
    put_samples(op, features_d(reg_features));
    push(op);
    arm_ok(0);
    rds = rd_count;
    marker(1);
    while (rd_count < rds + 2)
      @(posedge clk_mc);
  endtask

  // Case 4: rst_mc_n falls in cycle f where the replica predicts a command
  // for f + 2, or none there and one for f + 3.
  task automatic case_reset_fall(input bit at_f2, input bit late, output int sent);
    longint now;
    longint f;
    string  where;
    where = $sformatf("case 4, fall with a command predicted for f + %0d, %s phase", at_f2 ? 2 : 3,
                      late ? "slow" : "fast");
    start_reset_batch(at_f2 ? 0 : 1, late ? 1 : 0, 16'h0E00 + 2 * at_f2 + late);
    f = -1;
    for (int tries = 0; tries < 200 && f < 0; tries++) begin
      now_cycle(now);
      for (longint c = now + 1; c <= now + 2 && f < 0; c++)
        if (at_f2 ? predicted(c + 2) : (!predicted(c + 2) && predicted(c + 3)))
          f = c;
    end
    if (f < 0) begin
      fail($sformatf("%s: no such cycle in the batch", where));
      return;
    end
    // The PREab comes late enough for the tRAS of the last ACT before the reset.
    host.add_script(make_cmd(CMD_PREAB, 0, 0, 0, 0), f + 20 + 3 + SNOOP_LAG + 10);
    reset_at(f, 20, late, 0, at_f2, f + 20 + 3);
    sent = mc_f2_sent;
    if (sent < 0)
      $display("NOTE %s: no command predicted for f + 2", where);
    else
      $display("NOTE %s: the command of f + 2 was %0s", where, sent == 1 ? "sent" : "dropped");
    if (at_f2 && sent < 0)
      fail($sformatf("%s: the predicted command of f + 2 was not seen", where));
    wait_mc(20);
    expect_status(16'hFF47, 16'h0040, where);
  endtask

  // Case 5: a PREpb of the operation's first bank snooped in cycle u + 2 or
  // u + 3 after rst_mc_n rises in cycle u, and no other precharge.
  task automatic case_reset_rise(input int offset, input bit late, output int acts);
    logic [27:0] op;
    longint      now;
    longint      f;
    longint      u;
    longint      start;
    string       where;
    where = $sformatf("case 5, PREpb in u + %0d, %s phase", offset, late ? "slow" : "fast");
    now_cycle(now);
    f = now + 3;
    u = f + 20;
    host.add_script(make_cmd(CMD_PREPB, 0, 4, 2, 0), u + offset + SNOOP_LAG);
    reset_at(f, 20, 0, late, 0, late ? u + 3 : u + 2);
    op = make_op(OP_READ_SAMPLES, 0, 2, 2, 16'h0E10 + 2 * offset + late, 1);
    put_samples(op, features_d(reg_features));
    push(op);
    arm_ok(0);
    start = cycle;
    marker(1);
    wait_mc(60);
    acts = accel_count(start, cycle, CMD_ACT, 18);
    $display("NOTE %s: %0d ACT of bg4 ba2", where, acts);
    now_cycle(now);
    host.add_script(make_cmd(CMD_PREAB, 0, 0, 0, 0), now + 8);
    wait_batch_end(where);
  endtask

  // Case 7: rows open in both banks of the operation, a reset, and a batch
  // with nothing sent to the rank: no command until a PREab, and the ACT
  // tRP after it.
  task automatic case_reset_open();
    logic [27:0] op;
    longint      now;
    longint      start;
    longint      pre_at;
    longint      f;
    int          first;
    start_reset_batch(3, 1, 16'h0E20);
    while (predicted(cycle + 4))
      @(posedge clk_mc);
    f = cycle + 2;
    reset_at(f, 20, 0, 0, 0, f + 20 + 3);
    // IDLE_WINDOW 0, so that the PREab does not hold the ACT beyond tRP
    reg_write_word(REG_IDLE, 32'd0);
    op = make_op(OP_READ_SAMPLES, 0, 3, 1, 16'h0E21, 1);
    put_samples(op, features_d(reg_features));
    push(op);
    arm_ok(0);
    start = cycle;
    marker(1);
    wait_mc(100);
    if (accel_count(start, cycle, CMD_ACT, -1) + accel_count(start, cycle, CMD_PREPB, -1) +
        accel_count(start, cycle, CMD_RD, -1) != 0)
      fail("case 7: the accelerator sent a command to banks that no precharge named after the reset");
    now_cycle(now);
    pre_at = now + 8;
    host.add_script(make_cmd(CMD_PREAB, 0, 0, 0, 0), pre_at, 0);
    wait_batch_end("case 7");
    first = -1;
    foreach (accel_log[i])
      if (first < 0 && accel_log_at[i] > pre_at && accel_log[i].code == CMD_ACT)
        first = i;
    if (first < 0)
      fail("case 7: no ACT after the PREab");
    else if (4 * accel_log_at[first] + accel_log[first].slot != 4 * pre_at + T_RP)
      fail($sformatf("case 7: first ACT at CK %0d, the PREab at CK %0d", 4 * accel_log_at[first] + accel_log[first].slot,
                     4 * pre_at));
  endtask

  // Case 4 alone, since it fails on the RTL: with the slow phase the
  // command of f + 3 still goes out.
  task automatic test_reset_fall();
    int sent [2];
    int unused;
    host_quiet();
    configure('1, '1, 16, LINE_CREDIT, 64, 16'h0E0E, 1, 16'h3E00);
    for (int late = 0; late < 2; late++)
      case_reset_fall(1, late, sent[late]);
    if (sent[0] == sent[1])
      fail($sformatf("case 4: the command of f + 2 was %0s at both phases", sent[0] == 1 ? "sent" : "dropped"));
    for (int late = 0; late < 2; late++)
      case_reset_fall(0, late, unused);
    expect_quiet("case 4 end");
  endtask

  task automatic test_reset_cases();
    int acts [2][2];
    host_quiet();
    configure('1, '1, 16, LINE_CREDIT, 64, 16'h0E0E, 1, 16'h3E00);
    for (int offset = 2; offset <= 3; offset++)
      for (int late = 0; late < 2; late++)
        case_reset_rise(offset, late, acts[offset - 2][late]);
    if (acts[0][0] == 0 || acts[0][1] != 0 || acts[1][0] == 0 || acts[1][1] == 0)
      fail($sformatf("case 5: ACT counts %0d and %0d (u + 2), %0d and %0d (u + 3) at the fast and slow phases",
                     acts[0][0], acts[0][1], acts[1][0], acts[1][1]));
    case_reset_open();
    expect_quiet("reset cases end");
  endtask

  // TEST DISPATCH
  // The runs are spread over four processes, one per group of tests. The
  // simulator makes one C++ function of each process with the tasks that it
  // calls, and a single one grew too large for the compiler.
  int run_group = -1;
  bit test_done = 0;

  // LINE RATE
  // Paced reads of long samples at a given RATE and DEPTH, for the largest
  // clean settings at each d and LANES. Sample operations go round the first
  // +banks pairs and banks of rank 0 with a new row each, and the weights sit
  // on rank 1.
  int rate_sample_ops = 0;
  int rate_weight_ops = 0;

  function logic [27:0] rate_samples(int lines, int banks, int d);
    logic [27:0] op;
    int          combo;
    combo = rate_sample_ops % banks;
    op = make_op(OP_READ_SAMPLES, 0, combo % 4, combo / 4, 16'h1000 + rate_sample_ops, lines / 2 - 1);
    put_samples(op, d);
    rate_sample_ops++;
    return op;
  endfunction

  function logic [27:0] rate_weights(int lines);
    logic [27:0] op;
    op = make_op(OP_LOAD_WEIGHTS, 1, rate_weight_ops % 4, (rate_weight_ops / 4) % 4, 16'h0100 + rate_weight_ops,
                 lines / 2 - 1);
    put_weights(op);
    rate_weight_ops++;
    return op;
  endfunction

  // A batch written as a list such as S32,C,S24,L28: sample lines, CLEAR_GRAD
  // and weight lines.
  function automatic void rate_list(string spec, int banks, int d, ref logic [27:0] ops [$]);
    string item;
    int    from;
    int    lines;
    from = 0;
    for (int i = 0; i <= spec.len(); i++)
      if (i == spec.len() || spec.getc(i) == ",") begin
        item = spec.substr(from, i - 1);
        from = i + 1;
        lines = item.substr(1, item.len() - 1).atoi();
        if (item.getc(0) == "S" && lines > 0 && lines <= 64)
          ops.push_back(rate_samples(lines, banks, d));
        else if (item.getc(0) == "L" && lines > 0 && lines <= 64)
          ops.push_back(rate_weights(lines));
        else if (item == "C")
          ops.push_back(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
        else
          fail($sformatf("line_rate: batch item '%s' not understood", item));
      end
  endfunction

  // The batch's last RD can come later than run_batch waits for.
  task automatic rate_batch(input string where);
    int batches_before;
    batches_before = replica.batches;
    marker(1);
    wait_mc(2);
    if (replica.batches == batches_before)
      fail($sformatf("%s: the marker started no batch in the replica", where));
    while (replica.running && !finished)
      @(posedge clk_mc);
    wait_mc(SNOOP_LAG + 20);
  endtask

  task automatic test_line_rate();
    logic [27:0] ops [$];
    logic [15:0] status;
    string       spec;
    int          d;
    int          rate;
    int          depth;
    int          samples;
    int          banks;
    int          first;
    int          split;
    real         cycles;

    if (!$value$plusargs("d=%d", d))
      d = 1024;
    if (!$value$plusargs("rate=%d", rate))
      rate = LINE_CREDIT & 255;
    if (!$value$plusargs("depth=%d", depth))
      depth = 1;
    if (!$value$plusargs("samples=%d", samples))
      samples = 4;
    if (!$value$plusargs("banks=%d", banks))
      banks = 16;
    if ($test$plusargs("host_load"))
      host_normal();
    $display("NOTE line_rate: d %0d, RATE %0d, DEPTH %0d, LANES %0d, banks %0d", d, rate, depth, LANES, banks);
    configure('1, '1, 16, depth << 8 | rate, 64, 16'hACE1, d / 32 - 1, 16'hBF00);

    // OPERATIONS
    if ($value$plusargs("batch=%s", spec)) begin
      push(rate_weights(32));
      push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
      arm_ok(0);
      rate_batch("line_rate weights");
      wait_array_idle("line_rate weights");
      first = d / 32;
    end
    else begin
      ops.push_back(rate_weights(32));
      ops.push_back(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
      for (int left = samples * d / 32; left > 0; left -= 64)
        ops.push_back(rate_samples(left < 64 ? left : 64, banks, d));
      first = 32 + d / 32;
    end

    // READ BATCHES
    // The parts of a list such as S64,S64|C,S64 are batches of their own,
    // each armed once the array is idle.
    open_window(first);
    forever begin
      if (spec != "") begin
        split = 0;
        while (split < spec.len() && spec.getc(split) != "|")
          split++;
        rate_list(spec.substr(0, split - 1), banks, d, ops);
        spec = split < spec.len() ? spec.substr(split + 1, spec.len() - 1) : "";
      end
      foreach (ops[i])
        push(ops[i]);
      ops.delete();
      arm_ok(0);
      rate_batch("line_rate read batch");
      if (spec == "")
        break;
      wait_array_idle("line_rate read batch");
    end
    report_rate("line_rate", 1);
    cycles = real'(window_last_edges - window_start_edges) / real'(window_last_rd - window_start_rd);
    $display("NOTE line_rate: %0.2f clk_mac cycles a line", cycles);

    // DROPPED LINES
    wait_mc(200);
    read_status(status);
    if (status[RD_OVERFLOW])
      fail($sformatf("line_rate: RD_OVERFLOW at RATE %0d DEPTH %0d, STATUS %04h", rate, depth, status));
    wait_array_idle("line_rate");
    push(make_op(OP_WRITE_GRAD, 0, 0, 1, 16'h3000, 0));
    write_back(1, "line_rate write-back");
    expect_quiet("line_rate end");
  endtask

  // SKIPPED WRITE-BACKS
  // A write-back whose operation its batch will skip gets no gradient, so the
  // read batch and the write-back after it must find the array and the result
  // FIFO as they were.
  function logic [31:0] pair_banks(int pair, int ba);
    return (32'd1 << (8 * pair + ba)) | (32'd1 << (8 * pair + 4 + ba));
  endfunction

  task automatic write_skip_settings();
    configure(pair_banks(0, 0) | pair_banks(1, 1) | pair_banks(2, 2) | pair_banks(3, 3),
              pair_banks(0, 1) | pair_banks(1, 2) | pair_banks(3, 0), 16, 32'h0400 | (67 * LANES / 8), 256, 16'h5C1F,
              7, 16'h3E00);
  endtask

  // The marker of each batch goes to the other rank, which leaves its own
  // rank's idle window alone.
  task automatic skip_then_write(input logic [27:0] skipped_op, input bit reg_reset, input logic [27:0] samples,
                                 input logic [27:0] grad_op, input string where);
    bit accepted;
    int bad_before;

    push(skipped_op);
    if (reg_reset)
      reg_reset_pulse(2);
    arm(1, accepted);
    if (!accepted || !replica.armed_skip)
      fail($sformatf("%s: the replica has no skipped write-back armed", where));
    bad_before = bad_ops;
    run_batch(!skipped_op[25], {where, ", skipped batch"});
    if (bad_ops != bad_before + 1)
      fail($sformatf("%s: the write-back's operation was not skipped", where));
    expect_quiet({where, ", after the skipped batch"});
    clear_errors();
    if (reg_reset)
      write_skip_settings();

    put_samples(samples, 256);
    push(samples);
    arm_ok(0);
    run_batch(!samples[25], {where, ", read batch"});
    expect_quiet({where, ", after the read batch"});

    push(grad_op);
    write_back(!grad_op[25], {where, ", write-back"});
    expect_quiet({where, ", after the write-back"});
  endtask

  task automatic test_write_skip();
    logic [27:0] op;

    host_quiet();
    write_skip_settings();
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0500, 15);
    put_weights(op);
    push(op);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    op = make_op(OP_READ_SAMPLES, 0, 1, 1, 16'h0510, 15);
    put_samples(op, 256);
    push(op);
    arm_ok(0);
    run_batch(1, "write_skip, first read batch");
    expect_quiet("write_skip, after the first read batch");

    skip_then_write(make_op(OP_WRITE_GRAD, 1, 2, 3, 16'h0520, 0), 0, make_op(OP_READ_SAMPLES, 1, 1, 2, 16'h0530, 15),
                    make_op(OP_WRITE_GRAD, 1, 3, 0, 16'h0540, 0), "write_skip, WRITE_GRAD on unshared banks");
    skip_then_write(make_op(OP_READ_SAMPLES, 0, 1, 1, 16'h0550, 0), 0, make_op(OP_READ_SAMPLES, 0, 2, 2, 16'h0560, 15),
                    make_op(OP_WRITE_GRAD, 0, 3, 3, 16'h0570, 0), "write_skip, READ_SAMPLES in a write-back");
    skip_then_write(make_op(OP_WRITE_GRAD, 1, 3, 0, 16'h0580, 0), 1, make_op(OP_READ_SAMPLES, 1, 0, 1, 16'h0590, 15),
                    make_op(OP_WRITE_GRAD, 0, 0, 0, 16'h05A0, 0), "write_skip, ARM_WRITE after rst_reg_n");
  endtask

  // CAPTURE FROM POWER-UP
  // In capture_cold clk_scan stays low from power-up, so the scan side of each
  // clock controller keeps its power-up state. A read batch at RATE 1 waits
  // for its credits with no host command, and the cycle process stops. A
  // capture session between two RDs moves the later commands by the clk_mc
  // cycles that it held back, less the pulses that it gave. The first session
  // has no trigger and measures the controllers' own delay at entry and exit.
  localparam int COLD_SESSIONS = 7;

  dram_cmd_t   cold_stream [$];
  longint      cold_stream_at [$];
  int          cold_next = 0;
  longint      cold_offset = 0;        // cycles from the stream to the pins
  bit          cold_moved = 0;         // a session has moved the offset
  logic [27:0] cold_op;

  // One clk_mc cycle with the cycle process stopped: the pins against the
  // moved stream, and the PHY's data for each RD.
  task automatic cold_cycle(input bit in_session, input string where);
    dram_cmd_t    got;
    logic [511:0] data;
    longint       first;
    bit           valid;
    logic [255:0] word;
    int           r;

    @(negedge clk_mc);
    got = accel_now();
    if ((rank0_wr_valid | rank1_wr_valid) !== 1'b0)
      fail($sformatf("%s: write data in a read batch", where));
    if (got.valid) begin
      if (in_session)
        fail($sformatf("%s: %s at the pins in capture mode", where, cmd_text(got)));
      else if (cold_next >= cold_stream.size())
        fail($sformatf("%s: %s beyond the batch's stream", where, cmd_text(got)));
      else if (!same_command(got, cold_stream[cold_next]))
        fail($sformatf("%s: cycle %0d has %s where the stream has %s", where, cycle, cmd_text(got),
                       cmd_text(cold_stream[cold_next])));
      else if (!cold_moved && cycle - cold_stream_at[cold_next] != cold_offset)
        fail($sformatf("%s: %s %0d cycles after the stream, expected %0d", where, cmd_text(got),
                       cycle - cold_stream_at[cold_next], cold_offset));
      if (cold_next < cold_stream.size())
        cold_offset = cycle - cold_stream_at[cold_next];
      cold_moved = 0;
      cold_next++;
      if (line_kind(got) >= 0)
        traffic.add(line_kind(got), 1);
      if (got.code == CMD_RD) begin
        r = int'(got.rank);
        data = dram_read(dram_key(r, got.bank, {2'b00, cold_op[20:5]}, got.col));
        first = (4 * cycle + got.slot + RL) / 4 + PHY_READ;
        schedule_read(r, first, data[255:0], 1);
        schedule_read(r, first + 1, data[511:256], 1);
      end
    end

    for (int k = 0; k < 2; k++) begin
      valid = rd_tag[k][int'(cycle & 63)] == cycle && rd_flag[k][int'(cycle & 63)];
      word = rd_tag[k][int'(cycle & 63)] == cycle ? rd_word[k][int'(cycle & 63)] : noise();
      if (k == 0) begin
        rank0_rd_valid = valid;
        rank0_rd_data = word;
      end
      else begin
        rank1_rd_valid = valid;
        rank1_rd_data = word;
      end
    end
  endtask

  // test_mode and capture_trigger change at falling edges of clk_mc. 'held'
  // is the number of cycles from the rise of test_mode to its fall.
  task automatic cold_session(input int triggers, output longint held);
    longint from;
    string  where;
    where = $sformatf("capture_cold, session of %0d triggers", triggers);
    from = cycle;
    test_mode = 1;
    repeat (6)
      cold_cycle(1, where);
    for (int k = 0; k < triggers; k++) begin
      capture_trigger = 1;
      repeat (3 + below(4))
        cold_cycle(1, where);
      capture_trigger = 0;
      repeat (3 + below(4))
        cold_cycle(1, where);
    end
    repeat (8)
      cold_cycle(1, where);
    test_mode = 0;
    held = cycle - from;
  endtask

  task automatic test_capture_cold();
    hoki_replica probe;
    dram_cmd_t   stream [longint];
    dram_cmd_t   empty [4];
    longint      now;
    longint      start;
    longint      limit;
    longint      held;
    longint      earlier;
    longint      latency;
    longint      pulses;
    string       where;

    host_quiet();
    configure(pair_banks(0, 2), '0, 16, 32'h0401, 64, 16'hC01D, 7, 16'h3E00);
    cold_op = make_op(OP_READ_SAMPLES, 0, 0, 2, 16'h0D00, COLD_SESSIONS / 2);
    put_samples(cold_op, 256);
    push(cold_op);
    arm_ok(0);
    start = cycle;
    marker(1);
    limit = cycle + 200;
    while (accel_count(start, cycle, CMD_ACT, -1) < 2 && cycle < limit)
      @(posedge clk_mc);
    wait_mc(4);

    // the stream that the block follows from here, with every snoop empty
    now_cycle(now);
    mc_frozen = 1;
    foreach (empty[i])
      empty[i] = NO_CMD;
    drive_snoop(empty);
    for (longint d = now; d <= now + SNOOP_LAG - 1; d++)
      if (predicted(d))
        stream[d] = pred_ring[int'(d & 15)];
    probe = new replica;
    for (longint d = now + SNOOP_LAG; probe.running && d < now + 20000; d++) begin
      dram_cmd_t c;
      c = probe.step(d, empty);
      if (c.valid)
        stream[d] = c;
    end
    foreach (stream[d]) begin
      cold_stream.push_back(stream[d]);
      cold_stream_at.push_back(d);
      if (stream[d].code != CMD_RD)
        fail($sformatf("capture_cold: %s in the stream after the ACTs", cmd_text(stream[d])));
    end
    if (cold_stream.size() != COLD_SESSIONS + 1 || accel_count(start, now, CMD_ACT, -1) != 2)
      fail($sformatf("capture_cold: %0d ACTs before the sessions and %0d RDs after them, expected 2 and %0d",
                     accel_count(start, now, CMD_ACT, -1), cold_stream.size(), COLD_SESSIONS + 1));

    // one session after each RD, clear of its data
    latency = 0;
    for (int s = 0; s < COLD_SESSIONS && !finished; s++) begin
      where = $sformatf("capture_cold, session of %0d triggers", s);
      repeat (24)
        cold_cycle(0, where);
      earlier = cold_offset;
      cold_session(s, held);
      cold_moved = 1;
      limit = cycle + 1000;
      while (cold_moved && cycle < limit && !finished)
        cold_cycle(0, where);
      if (cold_moved) begin
        fail($sformatf("%s: no command after it", where));
        break;
      end
      if (s == 0) begin
        latency = cold_offset - earlier - held;
        $display("NOTE capture_cold: test mode for %0d cycles held the batch for %0d", held, cold_offset - earlier);
      end
      else begin
        pulses = earlier + held + latency - cold_offset;
        $display("NOTE capture_cold: %0d triggers in %0d cycles of test mode, %0d clk_mc pulses", s, held, pulses);
        if (pulses != 2 * s)
          fail($sformatf("%s: %0d clk_mc pulses, expected %0d", where, pulses, 2 * s));
      end
    end

    // the last RD and its data
    limit = cycle + 1000;
    while (cold_next < cold_stream.size() && cycle < limit && !finished)
      cold_cycle(0, "capture_cold, last RD");
    repeat (24)
      cold_cycle(0, "capture_cold, last RD");
    if (cold_next != cold_stream.size())
      fail($sformatf("capture_cold: %0d of %0d RDs seen", cold_next, cold_stream.size()));
    wait_array_idle("capture_cold end");
    expect_status(16'hFF6F, 16'h0040, "capture_cold end");
  endtask

  // PUSH HELD BY SCAN_EN
  // In functional mode scan_en holds the queue, so a QUEUE_PUSH gets no
  // reg_ack until scan_en falls. Host traffic runs throughout, and the batch
  // after the push shows that the tracker kept following it.
  localparam int SCAN_HOLD = 400;           // clk_reg cycles with the push held
  localparam int SCAN_RELEASE_ACK = 40;     // clk_reg cycles from the fall of scan_en to reg_ack

  task automatic test_push_scan_en();
    logic [27:0] op;
    logic [27:0] samples;
    int          held;
    int          waited;
    int          rd_before;

    host_normal();
    configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'h5CA7, 7, 16'h3E00);

    // weights and a cleared gradient
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0600, 15);
    put_weights(op);
    push(op);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    arm_ok(0);
    run_batch(1, "push_scan_en, weights");
    expect_quiet("push_scan_en, after the weights");

    // push raised with scan_en at 1
    samples = make_op(OP_READ_SAMPLES, 0, 1, 1, 16'h0610, 15);
    put_samples(samples, 256);
    @(negedge clk_reg);
    scan_en = 1;
    settle_reg(4);
    held = 0;
    waited = 0;
    fork
      push(samples);
      begin
        wait (reg_req === 1'b1);
        while (held < SCAN_HOLD && !finished) begin
          @(negedge clk_reg);
          held++;
          if (reg_ack === 1'b1) begin
            fail($sformatf("push_scan_en: reg_ack for the QUEUE_PUSH with scan_en at 1, %0d clk_reg cycles after reg_req",
                           held));
            break;
          end
        end
        scan_en = 0;
        while (reg_ack !== 1'b1 && waited < 3000 && !finished) begin
          @(negedge clk_reg);
          waited++;
        end
      end
    join
    $display("NOTE push_scan_en: push held for %0d clk_reg cycles, reg_ack %0d cycles after scan_en fell", held, waited);
    if (waited > SCAN_RELEASE_ACK)
      fail($sformatf("push_scan_en: reg_ack for the QUEUE_PUSH %0d clk_reg cycles after scan_en fell, limit %0d", waited,
                     SCAN_RELEASE_ACK));
    expect_status(16'h0047, 16'h0000, "push_scan_en, after the push");

    // the operation runs once
    rd_before = rd_count;
    arm_ok(0);
    run_batch(1, "push_scan_en, read batch");
    if (rd_count - rd_before != op_lines(samples))
      fail($sformatf("push_scan_en: %0d RDs in the read batch, expected %0d", rd_count - rd_before, op_lines(samples)));
    expect_quiet("push_scan_en, after the read batch");

    // gradient of the held push
    push(make_op(OP_WRITE_GRAD, 0, 2, 1, 16'h0620, 0));
    write_back(1, "push_scan_en, write-back");
    expect_quiet("push_scan_en end");
  endtask

  // PUSH DURING A CUT ARM_WRITE
  // An ARM_WRITE waits for the result FIFO, and a rst_reg_n in that wait
  // lets a QUEUE_PUSH through to clk_mc. The arm holds only the WRITE_GRAD
  // counted when clk_mc took it, so the READ_SAMPLES pushed meanwhile must
  // stay in the queue for the next batch.
  localparam int ARM_POLLS = 100;           // STATUS reads while the cut arm completes

  task automatic test_arm_write_reset();
    logic [27:0]    op;
    logic [27:0]    grad_op;
    logic [27:0]    late_op;
    hoki_settings_t taken;
    logic [15:0]    status;
    int             waited;
    int             polls;
    int             rd_before;

    host_normal();
    configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'hA3C5, 7, 16'h3D4D);

    // read batch of four operations of 64 lines
    op = make_op(OP_LOAD_WEIGHTS, 0, 0, 0, 16'h0700, 15);
    put_weights(op);
    push(op);
    push(make_op(OP_CLEAR_GRAD, 0, 0, 0, 0, 0));
    for (int k = 0; k < 4; k++) begin
      op = make_op(OP_READ_SAMPLES, 0, (k + 1) % 4, (k + 1) / 4, 16'h0710 + k, 31);
      put_samples(op, 256);
      push(op);
    end
    grad_op = make_op(OP_WRITE_GRAD, 0, 2, 1, 16'h0720, 0);
    late_op = make_op(OP_READ_SAMPLES, 0, 3, 1, 16'h0730, 15);
    put_samples(late_op, 256);
    arm_ok(0);
    fork
      run_batch(1, "arm_write_reset, read batch");
      begin
        wait_mc(300);
        push(grad_op);
      end
    join

    // ARM_WRITE cut by rst_reg_n, with a push raised during the reset
    taken = settings_now();
    @(negedge clk_reg);
    reg_req = 1;
    reg_write = 1;
    reg_addr = REG_CTRL;
    reg_wdata = 32'd2;
    settle_reg(2);
    rst_reg_n = 0;
    reg_req = 0;
    settle_reg(2);
    reg_req = 1;
    reg_addr = REG_PUSH;
    reg_wdata = 32'(late_op);
    settle_reg(1);
    rst_reg_n = 1;
    registers_reset();
    clear_copy();
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail("arm_write_reset: no reg_ack for the QUEUE_PUSH raised during rst_reg_n");
    reg_req = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge clk_reg);
      waited++;
    end

    // The case needs the push taken before the arm completes.
    read_status(status);
    if (status[ARMED])
      fail($sformatf("arm_write_reset: STATUS %04h, the ARM_WRITE completed before the push was taken", status));

    // the cut arm completes once the gradient is in
    polls = 0;
    while (polls < ARM_POLLS && !status[ARMED]) begin
      read_status(status);
      polls++;
    end
    $display("NOTE arm_write_reset: STATUS %04h after the cut ARM_WRITE, %0d STATUS reads after the push", status, polls);
    if (!status[ARMED] || !status[WRITE_BATCH])
      fail($sformatf("arm_write_reset: STATUS %04h, the cut ARM_WRITE did not complete", status));
    if (status[ARM_ERROR] || status[QUEUE_EMPTY])
      fail($sformatf("arm_write_reset: STATUS %04h with the write-back armed, expected ARM_ERROR 0 and QUEUE_EMPTY 0",
                     status));
    if (!replica.arm(2'b10, taken, 1))
      fail("arm_write_reset: the replica refuses the ARM_WRITE that STATUS shows");
    if (!replica.push(late_op))
      fail("arm_write_reset: the replica's queue refuses the READ_SAMPLES");

    // write-back of the WRITE_GRAD alone
    grad_lines_zero = 0;
    grad_lines_done = '0;
    run_batch(1, "arm_write_reset, write-back");
    if (grad_lines_done != '1)
      fail($sformatf("arm_write_reset: write-back left lines out (%016h)", grad_lines_done));
    settle_reg(4);
    read_status(status);
    if (status[QUEUE_EMPTY] || status[BAD_OP])
      fail($sformatf({"arm_write_reset: STATUS %04h after the write-back, expected QUEUE_EMPTY 0 and BAD_OP 0 ",
                      "with the READ_SAMPLES pushed during the arm's wait left for the next batch"}, status));
    expect_quiet("arm_write_reset, after the write-back");

    // the READ_SAMPLES in a batch of its own
    configure(banks_with_ba(4'b0011), 32'h0, 16, LINE_CREDIT, 256, 16'hA3C5, 7, 16'h3D4D);
    rd_before = rd_count;
    arm_ok(0);
    run_batch(1, "arm_write_reset, late read batch");
    if (rd_count - rd_before != op_lines(late_op))
      fail($sformatf("arm_write_reset: %0d RDs in the late read batch, expected %0d", rd_count - rd_before,
                     op_lines(late_op)));
    expect_quiet("arm_write_reset, after the late read batch");
    push(make_op(OP_WRITE_GRAD, 0, 1, 1, 16'h0740, 0));
    write_back(1, "arm_write_reset, second write-back");
    expect_quiet("arm_write_reset end");
  endtask

  function int group_of(string name);
    case (name)
      "workload", "rate_d64", "host_mix", "refab_rate", "one_pair": return 0;
      "reset_mc", "reset_mac", "reset_reg", "limits", "determinism": return 1;
      "protocol_cases", "reset_cases", "reset_fall": return 2;
      "every_bank", "write_cut", "capture": return 3;
      "overflow_edges", "overflow_resets": return 4;
      "write_skip", "capture_cold", "push_scan_en", "arm_write_reset": return 5;
      "line_rate": return 6;
      default: return -1;
    endcase
  endfunction

  initial begin
    wait (run_group == 0);
    if (test_name == "workload")
      test_workload();
    else if (test_name == "rate_d64")
      test_rate_d64();
    else if (test_name == "host_mix")
      test_host_mix();
    else if (test_name == "refab_rate")
      test_refab_rate();
    else
      test_one_pair();
    test_done = 1;
  end

  initial begin
    wait (run_group == 1);
    if (test_name == "reset_mc")
      test_reset_mc();
    else if (test_name == "reset_mac")
      test_reset_mac();
    else if (test_name == "reset_reg")
      test_reset_reg();
    else if (test_name == "limits")
      test_limits();
    else
      test_determinism();
    test_done = 1;
  end

  initial begin
    wait (run_group == 2);
    if (test_name == "protocol_cases")
      test_protocol_cases();
    else if (test_name == "reset_cases")
      test_reset_cases();
    else
      test_reset_fall();
    test_done = 1;
  end

  initial begin
    wait (run_group == 3);
    if (test_name == "every_bank")
      test_every_bank();
    else if (test_name == "write_cut")
      test_write_cut();
    else
      test_capture();
    test_done = 1;
  end

  initial begin
    wait (run_group == 6);
    test_line_rate();
    test_done = 1;
  end

  initial begin
    wait (run_group == 5);
    if (test_name == "write_skip")
      test_write_skip();
    else if (test_name == "push_scan_en")
      test_push_scan_en();
    else if (test_name == "arm_write_reset")
      test_arm_write_reset();
    else
      test_capture_cold();
    test_done = 1;
  end

  task automatic main();
    run_group = group_of(test_name);
    if (run_group < 0)
      fail($sformatf("unknown test %s", test_name));
    else
      wait (test_done);
  endtask

  // MAIN SEQUENCE
  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    trace = $test$plusargs("trace");
    if ($test$plusargs("inject_illegal"))
      inject_at = 700;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 40;
    rng = 32'h9E37_79B9 ^ seed;
    errors = 0;
    finished = 0;
    special_per_mille = 0;
    stream_position = 0;
    stream_sum = 0;
    stream_batch = 0;
    foreach (host_tag[i])
      host_tag[i] = -1;
    foreach (pred_tag[i])
      pred_tag[i] = -1;
    foreach (rd_tag[r, i])
      rd_tag[r][i] = -1;
    foreach (wr_tag[r, i])
      wr_tag[r][i] = -1;
    foreach (pred_line[i])
      pred_line[i] = 0;
    foreach (grad_expect[i])
      grad_expect[i] = '0;
    foreach (offset_any[i]) begin
      offset_any[i] = 0;
      offset_wide[i] = 0;
    end
    dram_check = new();
    view = new();
    array = new(LANES);
    host = new(seed * 7919 + 17);
    replica = new();
    replica.reset(mc_reset_to + 3);
    traffic = new();
    self_test();

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
      end
    join_none

    start_up();
    main();
    if (!finished)
      final_lines();

    end_stream();
    $display("STATS cycles %0d accel RD %0d WR %0d ACT %0d PREpb %0d, samples %0d, bad ops %0d", cycle,
             replica.issued[CMD_RD], replica.issued[CMD_WR], replica.issued[CMD_ACT], replica.issued[CMD_PREPB],
             array.samples, bad_ops);
    $display("STATS host two-CK commands by slot %0d %0d %0d %0d, refreshes %0d %0d, aligned read slot taken %0d",
             host.two_ck_slot[0], host.two_ck_slot[1], host.two_ck_slot[2], host.two_ck_slot[3], host.refreshes[0],
             host.refreshes[1], replica.rd_slot_taken);
    if (errors == 0 && !finished) begin
      finished = 1;
      $display("BENCH PASS");
    end
    $finish;
  end
