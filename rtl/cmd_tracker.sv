// Bank, group and rank state of both ranks, updated once per DRAM cycle.
module cmd_tracker
  import dram_timing_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // host commands of DRAM cycle R
  input  logic [3:0]       bank_rank,
  input  logic [3:0][2:0]  bank_bg,
  input  logic [3:0][1:0]  bank_ba,
  input  logic [3:0]       scope_one,
  input  logic [3:0]       scope_same,
  input  logic [3:0]       scope_all,
  input  logic [3:0][16:0] host_row,
  input  logic [3:0]       sets_state,
  input  logic [3:0]       sets_open,
  input  logic [3:0]       closes,
  input  logic [3:0]       act_hit,
  input  logic [3:0][ACT_W-1:0] act_value,
  input  logic [3:0][2:0]  act_class,
  input  logic [3:0][3:0]  act_order,
  input  logic [3:0]       pre_hit,
  input  logic [3:0][PRE_W-1:0] pre_value,
  input  logic [3:0][1:0]  pre_class,
  input  logic [3:0][3:0]  pre_order,
  input  logic [3:0][2:0]  group_bg,
  input  logic [3:0]       is_act,
  input  logic [3:0]       is_read,
  input  logic [3:0]       is_write,
  input  logic [3:0]       is_ref_all,
  input  logic [3:0]       is_ref_same,
  input  logic [1:0][3:0]  new_rd_forbid,
  input  logic [1:0][3:0]  new_wr_forbid,
  input  logic [1:0]       new_act_slot,
  input  logic             new_act_free,
  input  logic [1:0]       new_pre_slot,
  input  logic             new_pre_free,
  input  logic             new_rd_free,
  input  logic             new_wr_free,
  input  logic [1:0]       host_access,
  input  logic             new_marker,

  // accelerator command of DRAM cycle R-3
  input  logic             own_valid,
  input  logic [1:0]       own_kind,
  input  logic             own_rank,
  input  logic [2:0]       own_bg,
  input  logic [1:0]       own_ba,
  input  logic [1:0]       own_slot,
  input  logic [15:0]      own_row,

  // state at DRAM cycle R
  output logic [63:0]             known,
  output logic [63:0]             open,
  output logic [63:0][16:0]       row,
  output logic [63:0][ACT_W-1:0]  act_ready,
  output logic [63:0][COL_W-1:0]  col_ready,
  output logic [63:0][PRE_W-1:0]  pre_ready,
  output logic [15:0][ACTL_W-1:0] act_ready_l,
  output logic [15:0][RDL_W-1:0]  rd_ready_l,
  output logic [15:0][WRL_W-1:0]  wr_ready_l,
  output logic [1:0][ACTS_W-1:0]  act_ready_s,
  output logic [1:0][RDS_W-1:0]   rd_ready_s,
  output logic [1:0][WRS_W-1:0]   wr_ready_s,
  output logic [1:0][3:0][FAW_W-1:0] faw,
  output logic [1:0][REF_W-1:0]   ref_all,
  output logic [1:0][3:0][REF_W-1:0] ref_same,
  output logic [1:0][IDLE_W-1:0]  idle,
  output logic [1:0][1:0]         rd_forbid,
  output logic [1:0][1:0]         wr_forbid,
  output logic [1:0]              act_slot,
  output logic                    act_free,
  output logic [1:0]              pre_slot,
  output logic                    pre_free,
  output logic                    rd_free,
  output logic                    wr_free,
  output logic                    marker
);

  function automatic logic [9:0] count_down(input logic [9:0] value);
    return (value[9:2] != 8'd0) ? value - 10'd4 : 10'd0;
  endfunction

  function automatic logic [9:0] larger(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [1:0] top_slot(input logic [3:1] hit);
    return hit[3] ? 2'd3 : hit[2] ? 2'd2 : hit[1] ? 2'd1 : 2'd0;
  endfunction

  // Largest enabled candidate, with the order between candidates given.
  function automatic logic [9:0] pick(input logic [4:0] enable, input logic [4:0][9:0] value,
                                      input logic [4:0][4:0] wins);
    logic [9:0] result;
    logic       winner;
    result = '0;
    for (int i = 0; i < 5; i++) begin
      winner = enable[i];
      for (int j = 0; j < 5; j++) begin
        if (j != i) begin
          winner = winner & (~enable[j] | wins[i][j]);
        end
      end
      result = result | ({10{winner}} & value[i]);
    end
    return result;
  endfunction

  // OWN COMMAND
  logic own_act;
  logic own_pre;
  logic own_rd;
  logic own_wr;

  assign own_act = own_valid & (own_kind == KIND_ACT);
  assign own_pre = own_valid & (own_kind == KIND_PRE);
  assign own_rd = own_valid & (own_kind == KIND_RD);
  assign own_wr = own_valid & (own_kind == KIND_WR);

  logic [9:0] own_act_value;
  logic [9:0] own_pre_value;
  logic [9:0] own_col_value;
  logic [3:0] own_act_wins;
  logic [3:0] own_pre_wins;

  assign own_act_value = own_act ? 10'(ACT_TO_ACT - OWN_LAG) + 10'(own_slot) : 10'(PRE_TO_ACT - OWN_LAG) + 10'(own_slot);
  assign own_pre_value = own_wr ? 10'(WR_TO_PRE - OWN_LAG) + 10'(own_slot)
                       : own_act ? 10'(ACT_TO_PRE - OWN_LAG) + 10'(own_slot)
                       : 10'(RD_TO_PRE - OWN_LAG) + 10'(own_slot);
  assign own_col_value = 10'(ACT_TO_COL - OWN_LAG) + 10'(own_slot);

  // An older own command is below every host class but those named here.
  for (genvar t = 0; t < 4; t++) begin : g_own_order
    assign own_act_wins[t] = own_act & (act_class[t] <= 3'd2);
    assign own_pre_wins[t] = (own_wr & (pre_class[t] <= 2'd2)) | (own_act & (pre_class[t] <= 2'd1));
  end

  // Candidate order: slots 0 to 3, then the own command.
  logic [4:0][4:0] act_wins;
  logic [4:0][4:0] pre_wins;
  logic [4:0][4:0] col_wins;
  logic [4:0][9:0] act_cand;
  logic [4:0][9:0] pre_cand;
  logic [4:0][9:0] col_cand;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (i < 4 && j < 4) begin
          act_wins[i][j] = act_order[i][j];
          pre_wins[i][j] = pre_order[i][j];
          col_wins[i][j] = i > j;
        end else if (i < 4) begin
          act_wins[i][j] = ~own_act_wins[i];
          pre_wins[i][j] = ~own_pre_wins[i];
          col_wins[i][j] = 1'b1;
        end else if (j < 4) begin
          act_wins[i][j] = own_act_wins[j];
          pre_wins[i][j] = own_pre_wins[j];
          col_wins[i][j] = 1'b0;
        end else begin
          act_wins[i][j] = 1'b1;
          pre_wins[i][j] = 1'b1;
          col_wins[i][j] = 1'b1;
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      act_cand[s] = 10'(act_value[s]);
      pre_cand[s] = 10'(pre_value[s]);
      col_cand[s] = 10'(ACT_TO_COL + s);
    end
    act_cand[4] = own_act_value;
    pre_cand[4] = own_pre_value;
    col_cand[4] = own_col_value;
  end

  // BANKS
  logic [63:0][1:0] age;

  for (genvar b = 0; b < 64; b++) begin : g_bank
    localparam logic       R = b[5];
    localparam logic [2:0] G = b[4:2];
    localparam logic [1:0] A = b[1:0];

    logic [3:0] hit;
    logic       own_hit;
    logic [3:0] setter;
    logic       host_set;
    logic       own_set;
    logic       last_open;
    logic [16:0] last_row;
    logic [9:0] act_new;
    logic [9:0] pre_new;
    logic [9:0] col_new;
    logic [9:0] act_old;
    logic [9:0] pre_old;
    logic [9:0] col_old;

    for (genvar s = 0; s < 4; s++) begin : g_hit
      assign hit[s] = (bank_rank[s] == R)
                    & ((scope_one[s] & (bank_bg[s] == G) & (bank_ba[s] == A))
                       | (scope_same[s] & (bank_ba[s] == A))
                       | scope_all[s]);
    end

    assign own_hit = (own_rank == R) & (own_bg == G) & (own_ba == A);
    assign setter = hit & sets_state;
    assign host_set = |setter;
    // A host command of cycles R-2 and R-1 already overrode the own command. One in
    // the own command's cycle would have held that command back, so none is checked.
    assign own_set = own_hit & (own_act | own_pre) & (age[b] == 2'b00);

    always_comb begin
      last_open = 1'b0;
      last_row = host_row[0];
      for (int s = 0; s < 4; s++) begin
        if (setter[s]) begin
          last_open = sets_open[s];
          last_row = host_row[s];
        end
      end
    end

    assign act_new = pick({own_hit & (own_act | own_pre), hit & act_hit}, act_cand, act_wins);
    assign pre_new = pick({own_hit & (own_act | own_rd | own_wr), hit & pre_hit}, pre_cand, pre_wins);
    assign col_new = pick({own_hit & own_act, hit & sets_open}, col_cand, col_wins);
    assign act_old = count_down(10'(act_ready[b]));
    assign pre_old = count_down(10'(pre_ready[b]));
    assign col_old = count_down(10'(col_ready[b]));

    always_ff @(posedge clk) begin
      if (rst) begin
        known[b] <= 1'b0;
        age[b] <= 2'b00;
        act_ready[b] <= '0;
        col_ready[b] <= '0;
        pre_ready[b] <= '0;
      end else begin
        known[b] <= known[b] | (|(hit & closes));
        age[b] <= {age[b][0], host_set};
        act_ready[b] <= ACT_W'(larger(act_old, act_new));
        col_ready[b] <= COL_W'(larger(col_old, col_new));
        pre_ready[b] <= PRE_W'(larger(pre_old, pre_new));
      end
    end

    always_ff @(posedge clk) begin
      if (host_set) begin
        open[b] <= last_open;
      end else if (own_set) begin
        open[b] <= own_act;
      end
      if (host_set && last_open) begin
        row[b] <= last_row;
      end else if (!host_set && own_set && own_act) begin
        row[b] <= {1'b0, own_row};
      end
    end
  end

  // BANK GROUPS
  // Contributions of a kind grow with the slot, and the kinds are ordered by
  // their offsets, so the largest new value is a choice by priority.
  for (genvar gi = 0; gi < 16; gi++) begin : g_group
    localparam logic       R = gi[3];
    localparam logic [2:0] G = gi[2:0];

    logic       own_hit;
    logic [3:0] act_hit_g;
    logic [3:0] rd_hit_g;
    logic [3:0] wr_hit_g;
    logic [9:0] act_new;
    logic [9:0] rd_new;
    logic [9:0] wr_new;

    assign own_hit = (own_rank == R) & (own_bg == G);

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign act_hit_g[s] = is_act[s] & (bank_rank[s] == R) & (bank_bg[s] == G);
      assign rd_hit_g[s] = is_read[s] & (bank_rank[s] == R) & (group_bg[s] == G);
      assign wr_hit_g[s] = is_write[s] & (bank_rank[s] == R) & (bank_bg[s] == G);
    end

    always_comb begin
      act_new = '0;
      if (|act_hit_g) begin
        act_new = 10'(T_RRD_L) + 10'(top_slot(act_hit_g[3:1]));
      end else if (own_hit && own_act) begin
        act_new = 10'(T_RRD_L - OWN_LAG) + 10'(own_slot);
      end

      rd_new = '0;
      if (|wr_hit_g) begin
        rd_new = 10'(WR_TO_RD_L) + 10'(top_slot(wr_hit_g[3:1]));
      end else if (own_hit && own_wr) begin
        rd_new = 10'(WR_TO_RD_L - OWN_LAG) + 10'(own_slot);
      end else if (|rd_hit_g) begin
        rd_new = 10'(T_CCD_L) + 10'(top_slot(rd_hit_g[3:1]));
      end else if (own_hit && own_rd) begin
        rd_new = 10'(T_CCD_L - OWN_LAG) + 10'(own_slot);
      end

      wr_new = '0;
      if (|wr_hit_g) begin
        wr_new = 10'(T_CCD_L_WR) + 10'(top_slot(wr_hit_g[3:1]));
      end else if (own_hit && own_wr) begin
        wr_new = 10'(T_CCD_L_WR - OWN_LAG) + 10'(own_slot);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        act_ready_l[gi] <= '0;
        rd_ready_l[gi] <= '0;
        wr_ready_l[gi] <= '0;
      end else begin
        act_ready_l[gi] <= ACTL_W'(larger(count_down(10'(act_ready_l[gi])), act_new));
        rd_ready_l[gi] <= RDL_W'(larger(count_down(10'(rd_ready_l[gi])), rd_new));
        wr_ready_l[gi] <= WRL_W'(larger(count_down(10'(wr_ready_l[gi])), wr_new));
      end
    end
  end

  // RANKS
  for (genvar r = 0; r < 2; r++) begin : g_rank
    logic       own_hit;
    logic [3:0] act_hit_r;
    logic [3:0] rd_hit_r;
    logic [3:0] wr_hit_r;
    logic [9:0] act_new;
    logic [9:0] rd_new;
    logic [9:0] wr_new;

    assign own_hit = own_rank == 1'(r);

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign act_hit_r[s] = is_act[s] & (bank_rank[s] == 1'(r));
      assign rd_hit_r[s] = is_read[s] & (bank_rank[s] == 1'(r));
      assign wr_hit_r[s] = is_write[s] & (bank_rank[s] == 1'(r));
    end

    // An own ACT or WR three cycles back has already passed tRRD_S and tCCD_S.
    always_comb begin
      act_new = '0;
      if (|act_hit_r) begin
        act_new = 10'(T_RRD_S) + 10'(top_slot(act_hit_r[3:1]));
      end

      rd_new = '0;
      if (|wr_hit_r) begin
        rd_new = 10'(WR_TO_RD_S) + 10'(top_slot(wr_hit_r[3:1]));
      end else if (own_hit && own_wr) begin
        rd_new = 10'(WR_TO_RD_S - OWN_LAG) + 10'(own_slot);
      end else if (|rd_hit_r) begin
        rd_new = 10'(T_CCD_S) + 10'(top_slot(rd_hit_r[3:1]));
      end

      wr_new = '0;
      if (|wr_hit_r) begin
        wr_new = 10'(T_CCD_S) + 10'(top_slot(wr_hit_r[3:1]));
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        act_ready_s[r] <= '0;
        rd_ready_s[r] <= '0;
        wr_ready_s[r] <= '0;
      end else begin
        act_ready_s[r] <= ACTS_W'(larger(count_down(10'(act_ready_s[r])), act_new));
        rd_ready_s[r] <= RDS_W'(larger(count_down(10'(rd_ready_s[r])), rd_new));
        wr_ready_s[r] <= WRS_W'(larger(count_down(10'(wr_ready_s[r])), wr_new));
      end
    end

    // REFRESH
    logic [3:0] ref_hit;
    logic [9:0] ref_new;

    assign ref_hit = is_ref_all & ~(bank_rank ^ {4{1'(r)}});
    assign ref_new = (|ref_hit) ? 10'(T_RFC1) + 10'(top_slot(ref_hit[3:1])) : 10'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        ref_all[r] <= '0;
      end else begin
        ref_all[r] <= larger(count_down(ref_all[r]), ref_new);
      end
    end

    for (genvar a = 0; a < 4; a++) begin : g_same
      logic [3:0] same_hit;
      logic [9:0] same_new;

      for (genvar s = 0; s < 4; s++) begin : g_slot
        assign same_hit[s] = is_ref_same[s] & (bank_rank[s] == 1'(r)) & (bank_ba[s] == 2'(a));
      end

      assign same_new = (|same_hit) ? 10'(T_RFCSB) + 10'(top_slot(same_hit[3:1])) : 10'd0;

      always_ff @(posedge clk) begin
        if (rst) begin
          ref_same[r][a] <= '0;
        end else begin
          ref_same[r][a] <= larger(count_down(ref_same[r][a]), same_new);
        end
      end
    end

    // FOUR-ACTIVATE WINDOW
    // The last four ACTs of the rank as countdowns to the end of their window, largest first.
    logic [3:0][FAW_W-1:0] aged;
    logic [3:0][FAW_W-1:0] merged;
    logic [FAW_W-1:0]      own_value;
    logic [3:0][FAW_W-1:0] latest;
    logic                  own_in;

    assign own_value = FAW_W'(T_FAW - OWN_LAG) + FAW_W'(own_slot);
    assign own_in = own_hit & own_act;

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        aged[j] = FAW_W'(count_down(10'(faw[r][j])));
      end
      // the own ACT goes in by its age
      for (int j = 0; j < 4; j++) begin
        if (!own_in || aged[j] >= own_value) begin
          merged[j] = aged[j];
        end else if (j == 0 || aged[j-1] >= own_value) begin
          merged[j] = own_value;
        end else begin
          merged[j] = aged[j-1];
        end
      end
      // this cycle's host ACTs are the most recent, latest slot first
      latest = merged;
      for (int s = 0; s < 4; s++) begin
        if (act_hit_r[s]) begin
          latest = {latest[2:0], FAW_W'(T_FAW + s)};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        faw[r] <= '0;
      end else begin
        faw[r] <= latest;
      end
    end

    // IDLE WINDOW
    always_ff @(posedge clk) begin
      if (rst) begin
        idle[r] <= IDLE_W'(4096);
      end else if (host_access[r]) begin
        idle[r] <= '0;
      end else if (!idle[r][IDLE_W-1]) begin
        idle[r] <= idle[r] + 1'b1;
      end
    end

    // DATA BUS
    // Flags of the DRAM cycles R+14 and R+15; host bursts reach at most R+17.
    logic [3:0] rd_window;
    logic [3:0] wr_window;

    always_ff @(posedge clk) begin
      if (rst) begin
        rd_window <= '0;
        wr_window <= '0;
      end else begin
        rd_window <= {1'b0, rd_window[3:1]} | new_rd_forbid[r];
        wr_window <= {1'b0, wr_window[3:1]} | new_wr_forbid[r];
      end
    end

    assign rd_forbid[r] = rd_window[1:0];
    assign wr_forbid[r] = wr_window[1:0];
  end

  // COMMAND BUS AND MARKER
  always_ff @(posedge clk) begin
    if (rst) begin
      act_free <= 1'b0;
      pre_free <= 1'b0;
      rd_free <= 1'b0;
      wr_free <= 1'b0;
      marker <= 1'b0;
    end else begin
      act_free <= new_act_free;
      pre_free <= new_pre_free;
      rd_free <= new_rd_free;
      wr_free <= new_wr_free;
      marker <= new_marker;
    end
  end

  always_ff @(posedge clk) begin
    act_slot <= new_act_slot;
    pre_slot <= new_pre_slot;
  end

endmodule
