// Operation walk, command choice, credits and LFSR, and the accelerator command port.
module issue_unit
  import dram_timing_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // tracked state at DRAM cycle T
  input  logic [63:0]             known,
  input  logic [63:0]             open,
  input  logic [63:0][16:0]       row,
  input  logic [63:0][ACT_W-1:0]  act_ready,
  input  logic [63:0][COL_W-1:0]  col_ready,
  input  logic [63:0][PRE_W-1:0]  pre_ready,
  input  logic [15:0][ACTL_W-1:0] act_ready_l,
  input  logic [15:0][RDL_W-1:0]  rd_ready_l,
  input  logic [15:0][WRL_W-1:0]  wr_ready_l,
  input  logic [1:0][ACTS_W-1:0]  act_ready_s,
  input  logic [1:0][RDS_W-1:0]   rd_ready_s,
  input  logic [1:0][WRS_W-1:0]   wr_ready_s,
  input  logic [1:0][3:0][FAW_W-1:0] faw,
  input  logic [1:0][REF_W-1:0]   ref_all,
  input  logic [1:0][3:0][REF_W-1:0] ref_same,
  input  logic [1:0][IDLE_W-1:0]  idle,
  input  logic [1:0][1:0]         rd_forbid,
  input  logic [1:0][1:0]         wr_forbid,
  input  logic [1:0]              act_slot,
  input  logic                    act_free,
  input  logic [1:0]              pre_slot,
  input  logic                    pre_free,
  input  logic                    rd_free,
  input  logic                    wr_free,
  input  logic                    marker,

  // current and next operation
  input  logic              op_valid,
  input  logic [1:0]        op_type,
  input  logic [1:0]        op_rank,
  input  logic [1:0][1:0]   op_pair,
  input  logic [1:0][1:0]   op_ba,
  input  logic [1:0][15:0]  op_row,
  input  logic [1:0][5:0]   op_last_line,
  input  logic              op_skip,
  input  logic              op_bad,
  input  logic              op_end,

  // working copies
  input  logic              run_write,
  input  logic [11:0]       run_idle,
  input  logic [7:0]        run_rate,
  input  logic [5:0]        run_depth,
  input  logic [8:0]        run_prob,
  input  logic [4:0]        run_features,
  input  logic [15:0]       run_scale,
  input  logic [11:0]       arm_idle,
  input  logic [15:0]       arm_seed,
  input  logic [8:0]        arm_prob,

  input  logic              armed,
  input  logic              abort,
  input  logic              grad_desc,
  input  logic [29:0]       grad_desc_data,
  input  logic              desc_full,
  input  logic              desc_ready,

  // own command of DRAM cycle T-1, as seen from S4
  output logic              own_valid,
  output logic [1:0]        own_kind,
  output logic              own_rank,
  output logic [2:0]        own_bg,
  output logic [1:0]        own_ba,
  output logic [1:0]        own_slot,
  output logic [15:0]       own_row,

  // command at the pins
  output logic [3:0]        accel_valid,
  output logic [15:0]       accel_cmd,
  output logic [3:0]        accel_rank,
  output logic [19:0]       accel_bank,
  output logic [71:0]       accel_row,
  output logic [43:0]       accel_col,
  output logic              out_rd,
  output logic              out_wr,
  output logic              out_rank,

  output logic              running,
  output logic              start,
  output logic              pop,
  output logic              bad_op,
  output logic              desc_overflow,
  output logic              desc_push,
  output logic [29:0]       desc_data
);

  // S3: READINESS OF THE FOUR OPERATION BANKS
  // Bank h of operation k is in group 2p+h; k = 0 is the operation of T-1 and k = 1
  // the next one, which is current at T if T-1 completes the first.
  logic [1:0][1:0][1:0] need;
  logic [1:0][1:0]      legal;
  logic [1:0][1:0]      rd_ok;
  logic [1:0][1:0]      wr_ok;
  logic                 third_wr;

  assign third_wr = out_wr;

  for (genvar k = 0; k < 2; k++) begin : g_op
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [5:0] bank_index;
      logic [3:0] group_index;
      logic       rank_index;

      assign rank_index = op_rank[k];
      assign group_index = {op_rank[k], op_pair[k], 1'(h)};
      assign bank_index = {group_index, op_ba[k]};

      bank_check u_check (
        .rank         (rank_index),
        .bg           ({op_pair[k], 1'(h)}),
        .ba           (op_ba[k]),
        .op_row       (op_row[k]),
        .known        (known[bank_index]),
        .open         (open[bank_index]),
        .row          (row[bank_index]),
        .act_ready    (act_ready[bank_index]),
        .col_ready    (col_ready[bank_index]),
        .pre_ready    (pre_ready[bank_index]),
        .act_ready_l  (act_ready_l[group_index]),
        .rd_ready_l   (rd_ready_l[group_index]),
        .wr_ready_l   (wr_ready_l[group_index]),
        .act_ready_s  (act_ready_s[rank_index]),
        .rd_ready_s   (rd_ready_s[rank_index]),
        .wr_ready_s   (wr_ready_s[rank_index]),
        .ref_all      (ref_all[rank_index]),
        .ref_same     (ref_same[rank_index][op_ba[k]]),
        .faw_third    (faw[rank_index][2]),
        .faw_fourth   (faw[rank_index][3]),
        .rd_forbid    (rd_forbid[rank_index]),
        .wr_forbid    (wr_forbid[rank_index]),
        .act_slot     (act_slot),
        .act_free     (act_free),
        .pre_slot     (pre_slot),
        .pre_free     (pre_free),
        .rd_free      (rd_free),
        .wr_free      (wr_free),
        .prior_valid  (own_valid),
        .prior_kind   (own_kind),
        .prior_rank   (own_rank),
        .prior_bg     (own_bg),
        .prior_ba     (own_ba),
        .prior_slot   (own_slot),
        .third_wr     (third_wr),
        .need         (need[k][h]),
        .legal        (legal[k][h]),
        .rd_ok        (rd_ok[k][h]),
        .wr_ok        (wr_ok[k][h])
      );
    end
  end

  logic [1:0][1:0][1:0] s3_need;
  logic [1:0][1:0]      s3_legal;
  logic [1:0][1:0]      s3_rd_ok;
  logic [1:0][1:0]      s3_wr_ok;
  logic [1:0]           s3_act_slot;
  logic [1:0]           s3_pre_slot;
  logic [1:0]           s3_idle_run;
  logic [1:0]           s3_idle_arm;
  logic                 s3_marker;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_need <= '0;
      s3_legal <= '0;
      s3_rd_ok <= '0;
      s3_wr_ok <= '0;
      s3_idle_run <= '0;
      s3_idle_arm <= '0;
      s3_marker <= 1'b0;
    end else begin
      s3_need <= need;
      s3_legal <= legal;
      s3_rd_ok <= rd_ok;
      s3_wr_ok <= wr_ok;
      // The first cycle of a batch is evaluated before its settings become the running ones.
      for (int r = 0; r < 2; r++) begin
        s3_idle_run[r] <= idle[r] > {1'b0, run_idle};
        s3_idle_arm[r] <= idle[r] > {1'b0, arm_idle};
      end
      s3_marker <= marker;
    end
  end

  always_ff @(posedge clk) begin
    s3_act_slot <= act_slot;
    s3_pre_slot <= pre_slot;
  end

  // S4: STATE OF DRAM CYCLE T
  logic        first;                  // T is the first cycle of the batch
  logic        popped;                 // the operation became current at T after another one
  logic        fresh;                  // the operation became current at T
  logic [5:0]  line;
  logic [5:0]  remaining;
  logic        last;
  logic [5:0]  credit;
  logic [7:0]  accumulator;
  logic [15:0] lfsr;
  logic        lfsr_ok;
  logic [4:0]  quiet;

  // S4: COMMAND CHOICE
  logic       par;
  logic [1:0] need_a;
  logic [1:0] need_b;
  logic       legal_a;
  logic       legal_b;
  logic       col_ready_a;
  logic       prev_rank;
  logic       prev_bank_a;
  logic       prev_bank_b;
  logic       prev_hold;
  logic       prev_col;
  logic       kill_a;
  logic       kill_b;
  logic       kill_pre_a;
  logic       kill_pre_b;
  logic       kill_act;
  logic       idle_ok;
  logic       go;
  logic       col_a;
  logic       act_a;
  logic       pre_a;
  logic       act_b;
  logic       pre_b;
  logic       send_a;
  logic       send_b;

  assign par = line[0];
  assign need_a = s3_need[popped][par];
  assign need_b = s3_need[popped][~par];
  assign legal_a = s3_legal[popped][par];
  assign legal_b = s3_legal[popped][~par];
  assign col_ready_a = run_write ? (s3_wr_ok[popped][par] & lfsr_ok) : (s3_rd_ok[popped][par] & (credit != 6'd0));

  // Neither the tracker nor S3 has seen the own command of T-1 yet. Any command
  // whose need or readiness it changes is held by it anyway (tRRD_S, tRCD, tRAS,
  // tRP, tRTP, write recovery, and no RD or WR right after another), so here it only blocks.
  assign prev_rank = own_valid & (own_rank == op_rank[0]);
  assign prev_bank_a = prev_rank & (own_bg == {op_pair[0], par}) & (own_ba == op_ba[0]);
  assign prev_bank_b = prev_rank & (own_bg == {op_pair[0], ~par}) & (own_ba == op_ba[0]);
  assign prev_hold = (own_kind == KIND_ACT) | (own_kind == KIND_PRE);
  assign prev_col = (own_kind == KIND_RD) | (own_kind == KIND_WR);
  assign kill_a = prev_bank_a & prev_hold;
  assign kill_b = prev_bank_b & prev_hold;
  assign kill_pre_a = prev_bank_a & prev_col;
  assign kill_pre_b = prev_bank_b & prev_col;
  assign kill_act = prev_rank & (own_kind == KIND_ACT);

  assign idle_ok = first ? s3_idle_arm[op_rank[0]] : s3_idle_run[op_rank[0]];
  assign go = running & op_valid & ~op_skip & idle_ok;
  assign col_a = (need_a == NEED_COL) & col_ready_a & ~(own_valid & prev_col) & ~kill_a;
  assign act_a = (need_a == NEED_ACT) & legal_a & ~kill_act & ~kill_a;
  assign pre_a = (need_a == NEED_PRE) & legal_a & ~kill_pre_a & ~kill_a;
  assign act_b = (need_b == NEED_ACT) & legal_b & ~kill_act & ~kill_b;
  assign pre_b = (need_b == NEED_PRE) & legal_b & ~kill_pre_b & ~kill_b;
  assign send_a = go & (col_a | act_a | pre_a);
  assign send_b = go & ~last & ~send_a & (act_b | pre_b);

  logic [1:0] kind;
  logic       half;
  logic [1:0] slot;

  always_comb begin
    half = send_a ? par : ~par;
    if (send_a && col_a) begin
      kind = run_write ? KIND_WR : KIND_RD;
    end else if ((send_a && act_a) || (!send_a && act_b)) begin
      kind = KIND_ACT;
    end else begin
      kind = KIND_PRE;
    end
    case (kind)
      KIND_ACT: slot = s3_act_slot;
      KIND_PRE: slot = s3_pre_slot;
      KIND_RD:  slot = 2'd0;
      default:  slot = 2'd2;
    endcase
  end

  // S4: OPERATION WALK
  logic col_sent;
  logic op_done;
  logic ending;
  logic ready_to_start;

  assign col_sent = send_a & col_a;
  assign op_done = running & op_valid & (op_skip | (col_sent & last));
  assign ending = op_done & op_end;
  assign ready_to_start = ~running & s3_marker & armed & (quiet == 5'd0);
  assign start = ready_to_start;
  assign pop = op_done;

  // CREDITS AND LFSR
  logic [8:0]  sum;
  logic [5:0]  depth;
  logic [6:0]  credit_sum;
  logic [15:0] lfsr_next;
  logic [15:0] seed;

  assign sum = {1'b0, accumulator} + {1'b0, run_rate};
  assign depth = (run_depth == 6'd0) ? 6'd1 : run_depth;
  assign credit_sum = {1'b0, credit} - {6'd0, col_sent & ~run_write} + {6'd0, sum[8]};
  assign lfsr_next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  assign seed = (arm_seed == 16'd0) ? 16'd1 : arm_seed;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      first <= 1'b0;
      popped <= 1'b0;
      fresh <= 1'b0;
      quiet <= 5'd16;
    end else begin
      running <= start | (running & ~ending);
      first <= start;
      popped <= pop & ~ending;
      fresh <= start | (pop & ~ending);
      if (quiet != 5'd0) begin
        quiet <= quiet - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      line <= 6'd0;
      remaining <= op_last_line[0];
      last <= op_last_line[0] == 6'd0;
    end else if (pop) begin
      line <= 6'd0;
      remaining <= op_last_line[1];
      last <= op_last_line[1] == 6'd0;
    end else if (col_sent) begin
      line <= line + 6'd1;
      remaining <= remaining - 6'd1;
      last <= remaining == 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      credit <= 6'd0;
      accumulator <= 8'd0;
      lfsr <= seed;
      lfsr_ok <= arm_prob[8] | (seed[7:0] < arm_prob[7:0]);
    end else if (running) begin
      credit <= (credit_sum > {1'b0, depth}) ? depth : credit_sum[5:0];
      accumulator <= sum[7:0];
      lfsr <= lfsr_next;
      lfsr_ok <= run_prob[8] | (lfsr_next[7:0] < run_prob[7:0]);
    end
  end

  // S4 REGISTER: OWN COMMAND
  always_ff @(posedge clk) begin
    if (rst) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= send_a | send_b;
    end
  end

  always_ff @(posedge clk) begin
    own_kind <= kind;
    own_rank <= op_rank[0];
    own_bg <= {op_pair[0], half};
    own_ba <= op_ba[0];
    own_slot <= slot;
    own_row <= op_row[0];
  end

  logic [4:0] own_column;

  always_ff @(posedge clk) begin
    own_column <= line[5:1];
  end

  // S5: COMMAND PORT REGISTERS
  logic [3:0]  pin_valid;
  logic [15:0] pin_cmd;
  logic [3:0]  pin_rank;
  logic [19:0] pin_bank;
  logic [71:0] pin_row;
  logic [43:0] pin_col;
  logic [3:0] out_code;

  always_comb begin
    case (own_kind)
      KIND_ACT: out_code = CMD_ACT;
      KIND_PRE: out_code = CMD_PREPB;
      KIND_RD:  out_code = CMD_RD;
      default:  out_code = CMD_WR;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= '0;
      pin_cmd <= '0;
      pin_rank <= '0;
      pin_bank <= '0;
      pin_row <= '0;
      pin_col <= '0;
      out_rd <= 1'b0;
      out_wr <= 1'b0;
      out_rank <= 1'b0;
    end else begin
      pin_valid <= '0;
      pin_cmd <= '0;
      pin_rank <= '0;
      pin_bank <= '0;
      pin_row <= '0;
      pin_col <= '0;
      // Slots by constant index: a variable part-select after the clear is read
      // differently by some tools.
      for (int s = 0; s < 4; s++) begin
        if (own_valid && (own_slot == 2'(s))) begin
          pin_valid[s] <= 1'b1;
          pin_cmd[4*s +: 4] <= out_code;
          pin_rank[s] <= own_rank;
          pin_bank[5*s +: 5] <= {own_bg, own_ba};
          if (own_kind == KIND_ACT) begin
            pin_row[18*s +: 18] <= {2'b00, own_row};
          end
          if ((own_kind == KIND_RD) || (own_kind == KIND_WR)) begin
            pin_col[11*s +: 11] <= {2'b00, own_column, 4'b0000};
          end
        end
      end
      out_rd <= own_valid & (own_kind == KIND_RD);
      out_wr <= own_valid & (own_kind == KIND_WR);
      out_rank <= own_rank;
    end
  end

  // The pins drop in the first cycle of reset, one edge before the registers clear, so that a
  // command decided before the reset left its synchronizer is not sent in that cycle.
  assign accel_valid = pin_valid & {4{~rst}};
  assign accel_cmd = pin_cmd & {16{~rst}};
  assign accel_rank = pin_rank & {4{~rst}};
  assign accel_bank = pin_bank & {20{~rst}};
  assign accel_row = pin_row & {72{~rst}};
  assign accel_col = pin_col & {44{~rst}};

  // DESCRIPTORS
  logic       op_desc;
  logic       desc_want;
  logic [6:0] lines;

  assign lines = (op_type == OP_CLEAR_GRAD) ? 7'd0 : {1'b0, op_last_line[0]} + 7'd1;
  assign op_desc = running & fresh & op_valid & ~op_bad & (op_type != OP_WRITE_GRAD) & ~abort;
  assign desc_want = (op_desc | grad_desc) & desc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_push <= 1'b0;
      desc_overflow <= 1'b0;
      bad_op <= 1'b0;
    end else begin
      desc_push <= desc_want & ~desc_full;
      desc_overflow <= desc_want & desc_full;
      bad_op <= running & fresh & op_valid & op_bad;
    end
  end

  always_ff @(posedge clk) begin
    desc_data <= grad_desc ? grad_desc_data : {op_type, lines, run_features, run_scale};
  end

endmodule
