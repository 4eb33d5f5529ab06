// Cycle-exact replica of the accelerator's command stream, as a host would keep it.
package hoki_replica_pkg;
  import hoki_ddr5_pkg::*;

  localparam int BANK_UNKNOWN = 0;
  localparam int BANK_CLOSED  = 1;
  localparam int BANK_OPEN    = 2;
  localparam int QUEUE_DEPTH  = 64;
  localparam longint QUIET_CYCLES = 16;
  localparam int MARKER_MR    = 127;

  // OPERATION TYPES
  localparam int OP_READ_SAMPLES = 0;
  localparam int OP_LOAD_WEIGHTS = 1;
  localparam int OP_CLEAR_GRAD   = 2;
  localparam int OP_WRITE_GRAD   = 3;

  // REASONS A CANDIDATE WAITS
  localparam int WAIT_NONE   = 0;
  localparam int WAIT_WINDOW = 1;
  localparam int WAIT_SLOT   = 2;
  localparam int WAIT_TIMING = 3;
  localparam int WAIT_BUS    = 4;
  localparam int WAIT_OWN    = 5;
  localparam int WAIT_CREDIT = 6;
  localparam int WAIT_LFSR   = 7;
  localparam int WAIT_STATE  = 8;

  // data bus flags
  localparam bit [3:0] RD_BUSY  = 4'b0001;
  localparam bit [3:0] WR_BUSY  = 4'b0010;
  localparam bit [3:0] RD_BLOCK = 4'b0100;
  localparam bit [3:0] WR_BLOCK = 4'b1000;

  typedef struct packed {
    logic [31:0] mask_rank1;
    logic [31:0] mask_rank0;
    logic [11:0] idle_window;
    logic [7:0]  rate;
    logic [5:0]  depth;
    logic [8:0]  write_prob;
    logic [15:0] seed;
    logic [4:0]  features;
    logic [15:0] scale;
  } hoki_settings_t;

  function automatic int op_type(logic [27:0] op);
    return int'(op[27:26]);
  endfunction

  function automatic int op_lines(logic [27:0] op);
    case (op[27:26])
      2'd2:    return 0;
      2'd3:    return 64;
      default: return 2 * (int'(op[4:0]) + 1);
    endcase
  endfunction

  function automatic logic [27:0] make_op(int kind, int rank, int pair, int ba, int row, int count);
    return {2'(kind), 1'(rank), 2'(pair), 2'(ba), 16'(row), 5'(count)};
  endfunction

  function automatic int features_d(logic [4:0] features);
    return 32 * ((features == 0 ? 1 : int'(features)) + 1);
  endfunction

  // Bank of line i of an operation.
  function automatic logic [4:0] line_bank(logic [27:0] op, int i);
    return {op[24:23], 1'(i % 2), op[22:21]};
  endfunction

  function automatic logic [10:0] line_col(int i);
    return 11'((i / 2) * 16);
  endfunction

  class hoki_replica;
    // TRACKED STATE
    int          state       [2][32];
    logic [17:0] open_row    [2][32];
    longint      act_ready   [2][32];
    longint      col_ready   [2][32];
    longint      pre_ready   [2][32];
    longint      rd_ready_s  [2];
    longint      wr_ready_s  [2];
    longint      act_ready_s [2];
    longint      recent_act  [2][4];     // [0] is the newest
    longint      rd_ready_l  [2][8];
    longint      wr_ready_l  [2][8];
    longint      act_ready_l [2][8];
    bit [3:0]    bus_flags   [2][64];
    longint      bus_tag     [2][64];
    longint      last_access [2];
    bit          spill;
    longint      last_rd;
    longint      last_wr;
    longint      quiet_until;

    // BATCHES
    logic [27:0]    pushed [$];
    bit             armed;
    bit             armed_write;
    bit             armed_skip;        // the armed write-back's operation will be skipped
    logic [27:0]    armed_ops [$];
    hoki_settings_t armed_settings;
    bit             running;
    bit             run_write;
    logic [27:0]    ops [$];
    hoki_settings_t settings;
    longint         first_cycle;
    int             op_index;
    int             line;
    bit             fresh;
    int             credits;
    int             accumulator;
    logic [15:0]    lfsr;
    int             batches;

    // EVENTS OF THE LAST STEP
    bit          ev_start;
    bit          ev_current;
    logic [27:0] ev_op;
    bit          ev_bad_op;
    int          ev_line;

    // COVERAGE
    dram_cmd_t last_candidate;
    int        last_wait;
    int wait_count [9];
    int rd_slot_taken;
    int issued [16];

    function new();
      reset(0);
      batches = 0;
      foreach (wait_count[i])
        wait_count[i] = 0;
      foreach (issued[i])
        issued[i] = 0;
      rd_slot_taken = 0;
    endfunction

    // rst_mc_n: the tracker forgets every bank, and batches and pushes are lost.
    function void reset(longint release_cycle);
      foreach (state[r, b]) begin
        state[r][b] = BANK_UNKNOWN;
        open_row[r][b] = '0;
        act_ready[r][b] = 0;
        col_ready[r][b] = 0;
        pre_ready[r][b] = 0;
      end
      foreach (rd_ready_s[r]) begin
        rd_ready_s[r] = 0;
        wr_ready_s[r] = 0;
        act_ready_s[r] = 0;
        last_access[r] = NEVER;
      end
      foreach (recent_act[r, i])
        recent_act[r][i] = NEVER;
      foreach (rd_ready_l[r, g]) begin
        rd_ready_l[r][g] = 0;
        wr_ready_l[r][g] = 0;
        act_ready_l[r][g] = 0;
      end
      foreach (bus_flags[r, i]) begin
        bus_flags[r][i] = 4'd0;
        bus_tag[r][i] = -1;
      end
      spill = 0;
      last_rd = NEVER;
      last_wr = NEVER;
      quiet_until = release_cycle + QUIET_CYCLES;
      pushed.delete();
      armed_ops.delete();
      ops.delete();
      armed = 0;
      armed_skip = 0;
      running = 0;
      clear_events();
    endfunction

    function void clear_events();
      ev_start = 0;
      ev_current = 0;
      ev_op = '0;
      ev_bad_op = 0;
      ev_line = -1;
    endfunction

    // REGISTER SIDE
    function int queue_count();
      return pushed.size() + (armed ? armed_ops.size() : 0) + (running ? ops.size() - op_index : 0);
    endfunction

    function bit push(logic [27:0] op);
      if (queue_count() >= QUEUE_DEPTH)
        return 0;
      pushed.push_back(op);
      return 1;
    endfunction

    // ctrl holds CTRL bits 1 and 0. ready is 0 while a crossing is not ready.
    function bit arm(logic [1:0] ctrl, hoki_settings_t values, bit ready);
      bit write;
      write = ctrl[1];
      if (ctrl == 2'b11 || armed || pushed.size() == 0)
        return 0;
      if (write && (running || pushed.size() != 1 || !ready))
        return 0;
      armed = 1;
      armed_write = write;
      armed_skip = write && skipped(pushed[0], 1, values);
      armed_ops = pushed;
      armed_settings = values;
      pushed.delete();
      return 1;
    endfunction

    // DATA BUS FLAGS
    function bit [3:0] flags(int r, longint c);
      return bus_tag[r][int'(c & 63)] == c ? bus_flags[r][int'(c & 63)] : 4'd0;
    endfunction

    function void set_flags(int r, longint c, bit [3:0] f);
      if (bus_tag[r][int'(c & 63)] != c) begin
        bus_tag[r][int'(c & 63)] = c;
        bus_flags[r][int'(c & 63)] = 4'd0;
      end
      bus_flags[r][int'(c & 63)] |= f;
    endfunction

    function void burst(int r, longint x, bit write);
      longint first;
      longint last;
      first = x / 4;
      last = (x + BURST - 1) / 4;
      for (longint c = first; c <= last; c++)
        set_flags(r, c, write ? WR_BUSY : RD_BUSY);
      for (longint c = first - 1; c <= last + 1; c++)
        set_flags(r, c, write ? RD_BLOCK : WR_BLOCK);
    endfunction

    // STATE UPDATE
    function void close_bank(int r, int b, longint ready);
      state[r][b] = BANK_CLOSED;
      act_ready[r][b] = later(act_ready[r][b], ready);
    endfunction

    function longint later(longint x, longint v);
      return x < v ? v : x;
    endfunction

    function void update(dram_cmd_t c, longint q);
      int r;
      int b;
      int g;
      r = int'(c.rank);
      b = int'(c.bank);
      g = int'(c.bank[4:2]);
      case (c.code)
        CMD_ACT: begin
          if (state[r][b] != BANK_UNKNOWN) begin
            state[r][b] = BANK_OPEN;
            open_row[r][b] = c.row;
          end
          act_ready[r][b] = later(act_ready[r][b], q + T_RC);
          col_ready[r][b] = later(col_ready[r][b], q + T_RCD);
          pre_ready[r][b] = later(pre_ready[r][b], q + T_RAS);
          act_ready_s[r] = later(act_ready_s[r], q + T_RRD_S);
          act_ready_l[r][g] = later(act_ready_l[r][g], q + T_RRD_L);
          for (int i = 3; i > 0; i--)
            recent_act[r][i] = recent_act[r][i - 1];
          recent_act[r][0] = q;
        end
        CMD_RD, CMD_RDA, CMD_MRR: begin
          if (c.code != CMD_MRR)
            pre_ready[r][b] = later(pre_ready[r][b], q + T_RTP);
          rd_ready_s[r] = later(rd_ready_s[r], q + T_CCD_S);
          if (c.code == CMD_MRR)
            g = 0;
          rd_ready_l[r][g] = later(rd_ready_l[r][g], q + T_CCD_L);
          burst(r, q + RL, 0);
          if (c.code == CMD_RDA && state[r][b] != BANK_UNKNOWN)
            state[r][b] = BANK_CLOSED;
          if (c.code == CMD_RDA)
            act_ready[r][b] = later(act_ready[r][b], q + T_RTP + T_RP);
        end
        CMD_WR, CMD_WRA, CMD_WRP: begin
          pre_ready[r][b] = later(pre_ready[r][b], q + WL + BURST + T_WR);
          wr_ready_s[r] = later(wr_ready_s[r], q + T_CCD_S);
          rd_ready_s[r] = later(rd_ready_s[r], q + WL + BURST + T_WTR_S);
          wr_ready_l[r][g] = later(wr_ready_l[r][g], q + T_CCD_LWR);
          rd_ready_l[r][g] = later(rd_ready_l[r][g], q + WL + BURST + T_WTR_L);
          if (c.code != CMD_WRP)
            burst(r, q + WL, 1);
          if (c.code == CMD_WRA && state[r][b] != BANK_UNKNOWN)
            state[r][b] = BANK_CLOSED;
          if (c.code == CMD_WRA)
            act_ready[r][b] = later(act_ready[r][b], q + WL + BURST + T_WR + T_RP);
        end
        CMD_PREPB:
          close_bank(r, b, q + T_RP);
        CMD_PRESB:
          for (int group = 0; group < 8; group++)
            close_bank(r, group * 4 + int'(c.bank[1:0]), q + T_RP);
        CMD_PREAB:
          for (int bank = 0; bank < 32; bank++)
            close_bank(r, bank, q + T_RP);
        CMD_REFAB:
          for (int bank = 0; bank < 32; bank++)
            close_bank(r, bank, q + T_RFC1);
        CMD_REFSB:
          for (int group = 0; group < 8; group++)
            close_bank(r, group * 4 + int'(c.bank[1:0]), q + T_RFCSB);
        default: ;
      endcase
    endfunction

    // COMMAND CHOICE
    function bit in_mask(int r, int b);
      return r == 0 ? settings.mask_rank0[b] : settings.mask_rank1[b];
    endfunction

    // An operation that a batch of this kind, on these settings, skips with BAD_OP.
    function bit skipped(logic [27:0] op, bit write, hoki_settings_t s);
      logic [31:0] mask;
      if ((op_type(op) == OP_WRITE_GRAD) != write)
        return 1;
      mask = op[25] ? s.mask_rank1 : s.mask_rank0;
      return op_type(op) != OP_CLEAR_GRAD && !(mask[line_bank(op, 0)] && mask[line_bank(op, 1)]);
    endfunction

    function dram_cmd_t needed(logic [27:0] op, int i);
      dram_cmd_t c;
      int r;
      int b;
      c = NO_CMD;
      r = int'(op[25]);
      b = int'(line_bank(op, i));
      c.rank = op[25];
      c.bank = line_bank(op, i);
      case (state[r][b])
        BANK_CLOSED: begin
          c.valid = 1;
          c.code = CMD_ACT;
          c.row = {2'b00, op[20:5]};
        end
        BANK_OPEN: begin
          c.valid = 1;
          if (open_row[r][b] != {2'b00, op[20:5]}) begin
            c.code = CMD_PREPB;
          end
          else begin
            c.code = run_write ? CMD_WR : CMD_RD;
            c.col = line_col(i);
          end
        end
        default: ;
      endcase
      return c;
    endfunction

    // Returns WAIT_NONE and fills in the slot when the command may go in cycle t.
    function int legal(inout dram_cmd_t c, input longint t, input bit [3:0] busy);
      int     r;
      int     b;
      int     g;
      int     s;
      longint p;
      bit [3:0] burst_flags;

      r = int'(c.rank);
      b = int'(c.bank);
      g = int'(c.bank[4:2]);
      if (!in_mask(r, b))
        return WAIT_STATE;
      if (last_access[r] >= t - longint'(settings.idle_window))
        return WAIT_WINDOW;

      s = -1;
      case (c.code)
        CMD_RD:
          if (!busy[0] && !busy[1])
            s = 0;
        CMD_WR:
          if (!busy[2] && !busy[3])
            s = 2;
        CMD_ACT:
          for (int k = 2; k >= 0; k--)
            if (!busy[k] && !busy[k + 1])
              s = k;
        default:
          for (int k = 3; k >= 0; k--)
            if (!busy[k])
              s = k;
      endcase
      if (s < 0)
        return WAIT_SLOT;
      c.slot = 2'(s);
      p = 4 * t + s;

      case (c.code)
        CMD_ACT: begin
          if (p < act_ready[r][b] || p < act_ready_s[r] || p < act_ready_l[r][g] || p < recent_act[r][3] + T_FAW)
            return WAIT_TIMING;
        end
        CMD_PREPB: begin
          if (p < pre_ready[r][b])
            return WAIT_TIMING;
        end
        CMD_RD: begin
          if (p < col_ready[r][b] || p < rd_ready_s[r] || p < rd_ready_l[r][g])
            return WAIT_TIMING;
          burst_flags = flags(r, (p + RL) / 4) | flags(r, (p + RL + BURST - 1) / 4);
          if ((burst_flags & (RD_BUSY | RD_BLOCK)) != 0)
            return WAIT_BUS;
          if (last_rd == t - 1)
            return WAIT_OWN;
          if (credits < 1)
            return WAIT_CREDIT;
        end
        CMD_WR: begin
          if (p < col_ready[r][b] || p < wr_ready_s[r] || p < wr_ready_l[r][g])
            return WAIT_TIMING;
          burst_flags = flags(r, (p + WL) / 4) | flags(r, (p + WL + BURST - 1) / 4);
          if ((burst_flags & (WR_BUSY | WR_BLOCK)) != 0)
            return WAIT_BUS;
          if (last_wr >= t - 3)
            return WAIT_OWN;
          if (settings.write_prob < 256 && int'(lfsr[7:0]) >= int'(settings.write_prob))
            return WAIT_LFSR;
        end
        default: ;
      endcase
      return WAIT_NONE;
    endfunction

    // Whether RD failed on its slot alone: the aligned read slot taken by the host.
    function bit slot_alone(dram_cmd_t c, longint t);
      dram_cmd_t probe;
      probe = c;
      return legal(probe, t, 4'b0000) == WAIT_NONE;
    endfunction

    function void next_op();
      op_index++;
      line = 0;
      fresh = 1;
      if (op_index >= ops.size())
        running = 0;
    endfunction

    function dram_cmd_t choose(longint t, bit [3:0] busy);
      logic [27:0] op;
      dram_cmd_t   a;
      dram_cmd_t   b;
      int          lines;
      int          why;

      op = ops[op_index];
      if (fresh) begin
        ev_current = 1;
        ev_op = op;
        if (skipped(op, run_write, settings)) begin
          ev_bad_op = 1;
          next_op();
          return NO_CMD;
        end
        if (op_type(op) == OP_CLEAR_GRAD) begin
          next_op();
          return NO_CMD;
        end
        fresh = 0;
      end

      lines = op_lines(op);
      a = needed(op, line);
      last_candidate = a;
      last_wait = WAIT_STATE;
      if (a.valid) begin
        why = legal(a, t, busy);
        last_wait = why;
        wait_count[why]++;
        if (why == WAIT_NONE)
          return a;
        if (why == WAIT_SLOT && a.code == CMD_RD && slot_alone(a, t))
          rd_slot_taken++;
      end
      if (line + 1 < lines) begin
        b = needed(op, line + 1);
        if (b.valid && (b.code == CMD_ACT || b.code == CMD_PREPB) && legal(b, t, busy) == WAIT_NONE)
          return b;
      end
      return NO_CMD;
    endfunction

    // One DRAM cycle: the host commands of cycle t, then the accelerator's choice.
    function dram_cmd_t step(longint t, dram_cmd_t host [4]);
      dram_cmd_t cmd;
      bit [3:0]  busy;
      bit        marker;
      int        carry;

      clear_events();
      cmd = NO_CMD;
      busy = spill ? 4'b0001 : 4'b0000;
      spill = 0;
      marker = 0;
      for (int s = 0; s < 4; s++) begin
        if (!is_command(host[s]))
          continue;
        busy[s] = 1;
        if (cmd_length(host[s].code) == 2) begin
          if (s == 3)
            spill = 1;
          else
            busy[s + 1] = 1;
        end
        update(host[s], 4 * t + s);
        if (is_host_access(host[s]))
          last_access[host[s].rank] = t;
        if (host[s].code == CMD_MRW && host[s].row[7:0] == 8'(MARKER_MR))
          marker = 1;
      end

      if (marker && armed && !running) begin
        armed = 0;
        running = 1;
        run_write = armed_write;
        ops = armed_ops;
        armed_ops.delete();
        settings = armed_settings;
        first_cycle = t + 1;
        op_index = 0;
        line = 0;
        fresh = 1;
        credits = 0;
        accumulator = 0;
        lfsr = settings.seed == 0 ? 16'd1 : settings.seed;
        batches++;
        ev_start = 1;
      end

      if (running && t >= first_cycle) begin
        if (t >= quiet_until)
          cmd = choose(t, busy);
        if (cmd.valid) begin
          update(cmd, 4 * t + cmd.slot);
          issued[cmd.code]++;
          if (cmd.code == CMD_RD)
            last_rd = t;
          if (cmd.code == CMD_WR)
            last_wr = t;
          if (cmd.code == CMD_RD || cmd.code == CMD_WR) begin
            ev_line = line;
            ev_op = ops[op_index];
            line++;
            if (line >= op_lines(ops[op_index]))
              next_op();
          end
        end

        carry = (accumulator + int'(settings.rate)) >= 256 ? 1 : 0;
        accumulator = (accumulator + int'(settings.rate)) % 256;
        credits = credits - (cmd.valid && cmd.code == CMD_RD ? 1 : 0) + carry;
        if (credits > (settings.depth == 0 ? 1 : int'(settings.depth)))
          credits = settings.depth == 0 ? 1 : int'(settings.depth);
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
      return cmd;
    endfunction
  endclass

  // TRAFFIC COUNTERS
  // Lines are counted in the order of the registers 0x00C to 0x00F.
  localparam int     LINE_KINDS   = 4;
  localparam longint LINE_MAX     = 64'hF_FFFF;
  localparam int     LINE_HISTORY = 16384;             // cycles

  function automatic int line_kind(dram_cmd_t c);
    if (!c.valid)
      return -1;
    if (c.code == CMD_RD || c.code == CMD_RDA)
      return int'(c.rank);
    if (c.code == CMD_WR || c.code == CMD_WRA)
      return 2 + int'(c.rank);
    return -1;
  endfunction

  // Lines seen at the accel_ port, with the totals before every recent cycle,
  // so that a held set can be matched to the copy cycle it came from.
  class hoki_traffic;
    longint total   [LINE_KINDS];                      // since power-up
    longint start   [LINE_KINDS];                      // total where the running interval began
    longint history [LINE_HISTORY][LINE_KINDS];
    longint history_tag [LINE_HISTORY];

    function new();
      foreach (total[k]) begin
        total[k] = 0;
        start[k] = 0;
      end
      foreach (history_tag[i])
        history_tag[i] = -1;
    endfunction

    function void step(longint t, dram_cmd_t c);
      int k;
      history_tag[int'(t % LINE_HISTORY)] = t;
      foreach (total[j])
        history[int'(t % LINE_HISTORY)][j] = total[j];
      k = line_kind(c);
      if (k >= 0)
        total[k]++;
    endfunction

    function void add(int k, longint n);
      total[k] += n;
    endfunction

    // A new interval from the lines so far, after a reset of the counters or
    // a copy of known totals.
    function void restart();
      start = total;
    endfunction

    function bit known(longint c);
      return c >= 0 && history_tag[int'(c % LINE_HISTORY)] == c;
    endfunction

    // Counts that a copy in cycle c would hold, counted from 'origin'.
    function longint held_at(longint c, int k, longint origin);
      longint n;
      n = history[int'(c % LINE_HISTORY)][k] - origin;
      return n > LINE_MAX ? LINE_MAX : n;
    endfunction

    function longint expected(int k);
      longint n;
      n = total[k] - start[k];
      return n > LINE_MAX ? LINE_MAX : n;
    endfunction

    // COUNT_OVERFLOW that a copy in cycle c would hold. The first line of an
    // interval restarts its counter at 1, so a line is lost exactly when more
    // than LINE_MAX lines of its kind came before it in the interval.
    function bit overflow_at(longint c, longint origin [LINE_KINDS]);
      foreach (origin[k])
        if (history[int'(c % LINE_HISTORY)][k] - origin[k] > LINE_MAX)
          return 1;
      return 0;
    endfunction

    function bit expected_overflow();
      foreach (total[k])
        if (total[k] - start[k] > LINE_MAX)
          return 1;
      return 0;
    endfunction

    // First cycle in [from, to] whose counts and flag from 'origin' equal the
    // held set, or -1.
    function longint copy_cycle(longint from, longint to, logic [19:0] held [LINE_KINDS], bit overflow,
                                longint origin [LINE_KINDS]);
      bit fits;
      for (longint c = from; c <= to; c++) begin
        if (!known(c))
          continue;
        fits = overflow_at(c, origin) == overflow;
        foreach (held[k])
          fits &= held_at(c, k, origin[k]) == longint'(held[k]);
        if (fits)
          return c;
      end
      return -1;
    endfunction

    // A counter set to 'value' at the edge after the last cycle stepped, as
    // if its interval had held that many lines. No copy may be pending.
    function void preload(int k, longint value);
      start[k] = total[k] - value;
    endfunction

    function void totals_at(longint c, output longint totals [LINE_KINDS]);
      foreach (totals[k])
        totals[k] = history[int'(c % LINE_HISTORY)][k];
    endfunction

    // The held set came from cycle c, which starts the next interval.
    function void take(longint c);
      foreach (start[k])
        start[k] = history[int'(c % LINE_HISTORY)][k];
    endfunction

    function bit quiet(longint from, longint to);
      if (!known(from) || !known(to))
        return 0;
      foreach (total[k])
        if (history[int'(from % LINE_HISTORY)][k] != history[int'(to % LINE_HISTORY)][k])
          return 0;
      return 1;
    endfunction
  endclass

endpackage
