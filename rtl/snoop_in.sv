// Snoop port registers and decode of the four host command slots.
module snoop_in
  import dram_timing_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       snoop_valid,
  input  logic [15:0]      snoop_cmd,
  input  logic [3:0]       snoop_rank,
  input  logic [19:0]      snoop_bank,
  input  logic [71:0]      snoop_row,
  input  logic             armed,

  // banks named by each slot
  output logic [3:0]       bank_rank,
  output logic [3:0][2:0]  bank_bg,
  output logic [3:0][1:0]  bank_ba,
  output logic [3:0]       scope_one,
  output logic [3:0]       scope_same,
  output logic [3:0]       scope_all,
  output logic [3:0][16:0] row,

  // bank state and bank timers
  output logic [3:0]       sets_state,
  output logic [3:0]       sets_open,
  output logic [3:0]       closes,
  output logic [3:0]       act_hit,
  output logic [3:0][ACT_W-1:0] act_value,
  output logic [3:0][2:0]  act_class,
  output logic [3:0][3:0]  act_order,
  output logic [3:0]       pre_hit,
  output logic [3:0][PRE_W-1:0] pre_value,
  output logic [3:0][1:0]  pre_class,
  output logic [3:0][3:0]  pre_order,

  // group and rank timers
  output logic [3:0][2:0]  group_bg,
  output logic [3:0]       is_act,
  output logic [3:0]       is_read,
  output logic [3:0]       is_write,
  output logic [3:0]       is_ref_all,
  output logic [3:0]       is_ref_same,

  // data bus, cycles 14 to 17 ahead, per rank
  output logic [1:0][3:0]  rd_forbid,
  output logic [1:0][3:0]  wr_forbid,

  // command bus of this DRAM cycle
  output logic [1:0]       act_slot,
  output logic             act_free,
  output logic [1:0]       pre_slot,
  output logic             pre_free,
  output logic             rd_free,
  output logic             wr_free,

  output logic [1:0]       host_access,
  output logic             marker
);

  // PIN REGISTERS
  logic [3:0]       pin_valid;
  logic [15:0]      pin_cmd;
  logic [3:0]       pin_rank;
  logic [19:0]      pin_bank;
  logic [71:0]      pin_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= snoop_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_cmd <= snoop_cmd;
    pin_rank <= snoop_rank;
    pin_bank <= snoop_bank;
    pin_row <= snoop_row;
  end

  // SLOT DECODE
  logic [3:0][3:0] code;
  logic [3:0]      live;
  logic [3:0]      two_ck;
  logic [3:0]      slot_act;
  logic [3:0]      slot_rd;
  logic [3:0]      slot_rda;
  logic [3:0]      slot_wr;
  logic [3:0]      slot_wra;
  logic [3:0]      slot_wrp;
  logic [3:0]      slot_pre_one;
  logic [3:0]      slot_pre_same;
  logic [3:0]      slot_pre_all;
  logic [3:0]      slot_ref_all;
  logic [3:0]      slot_ref_same;
  logic [3:0]      slot_mrr;
  logic [3:0]      slot_marker;
  logic [3:0]      slot_access;

  for (genvar s = 0; s < 4; s++) begin : g_decode
    assign code[s] = pin_cmd[4*s +: 4];
    assign live[s] = pin_valid[s] & (code[s] != CMD_DES);
    assign slot_act[s] = live[s] & (code[s] == CMD_ACT);
    assign slot_rd[s] = live[s] & (code[s] == CMD_RD);
    assign slot_rda[s] = live[s] & (code[s] == CMD_RDA);
    assign slot_wr[s] = live[s] & (code[s] == CMD_WR);
    assign slot_wra[s] = live[s] & (code[s] == CMD_WRA);
    assign slot_wrp[s] = live[s] & (code[s] == CMD_WRP);
    assign slot_pre_one[s] = live[s] & (code[s] == CMD_PREPB);
    assign slot_pre_same[s] = live[s] & (code[s] == CMD_PRESB);
    assign slot_pre_all[s] = live[s] & (code[s] == CMD_PREAB);
    assign slot_ref_all[s] = live[s] & (code[s] == CMD_REFAB);
    assign slot_ref_same[s] = live[s] & (code[s] == CMD_REFSB);
    assign slot_mrr[s] = live[s] & (code[s] == CMD_MRR);
    assign slot_marker[s] = live[s] & (code[s] == CMD_MRW) & (pin_row[18*s +: 8] == MARKER_MR);
    assign slot_access[s] = live[s] & (code[s] != CMD_REFAB) & (code[s] != CMD_REFSB);
    assign two_ck[s] = live[s] & ((code[s] == CMD_ACT) | (code[s] == CMD_RD) | (code[s] == CMD_RDA)
                                  | (code[s] == CMD_WR) | (code[s] == CMD_WRA) | (code[s] == CMD_MRR)
                                  | (code[s] == CMD_MRW) | (code[s] == CMD_WRP));
  end

  // BANK TIMER CONTRIBUTIONS
  // Refresh holds whole ranks or bank addresses and is kept apart from the banks.
  // Classes order the contributions of one cycle: within a class a later slot
  // gives the larger value, and the value ranges of the classes do not overlap.
  logic [3:0][ACT_W-1:0] next_act_value;
  logic [3:0][2:0]       next_act_class;
  logic [3:0][PRE_W-1:0] next_pre_value;
  logic [3:0][1:0]       next_pre_class;
  logic [3:0][3:0]       next_act_order;
  logic [3:0][3:0]       next_pre_order;

  for (genvar s = 0; s < 4; s++) begin : g_value
    always_comb begin
      next_act_value[s] = '0;
      next_act_class[s] = 3'd0;
      if (slot_wra[s]) begin
        next_act_value[s] = ACT_W'(WRA_TO_ACT + s);
        next_act_class[s] = 3'd4;
      end else if (slot_act[s]) begin
        next_act_value[s] = ACT_W'(ACT_TO_ACT + s);
        next_act_class[s] = 3'd3;
      end else if (slot_rda[s]) begin
        next_act_value[s] = ACT_W'(RDA_TO_ACT + s);
        next_act_class[s] = 3'd2;
      end else if (slot_pre_one[s] | slot_pre_same[s] | slot_pre_all[s]) begin
        next_act_value[s] = ACT_W'(PRE_TO_ACT + s);
        next_act_class[s] = 3'd1;
      end
    end

    always_comb begin
      next_pre_value[s] = '0;
      next_pre_class[s] = 2'd0;
      if (slot_wr[s] | slot_wra[s] | slot_wrp[s]) begin
        next_pre_value[s] = PRE_W'(WR_TO_PRE + s);
        next_pre_class[s] = 2'd3;
      end else if (slot_act[s]) begin
        next_pre_value[s] = PRE_W'(ACT_TO_PRE + s);
        next_pre_class[s] = 2'd2;
      end else if (slot_rd[s] | slot_rda[s]) begin
        next_pre_value[s] = PRE_W'(RD_TO_PRE + s);
        next_pre_class[s] = 2'd1;
      end
    end
  end

  // order[s][t]: slot s wins over slot t
  for (genvar s = 0; s < 4; s++) begin : g_order
    for (genvar t = 0; t < 4; t++) begin : g_pair
      if (s > t) begin : g_later
        assign next_act_order[s][t] = next_act_class[s] >= next_act_class[t];
        assign next_pre_order[s][t] = next_pre_class[s] >= next_pre_class[t];
      end else if (s < t) begin : g_earlier
        assign next_act_order[s][t] = next_act_class[s] > next_act_class[t];
        assign next_pre_order[s][t] = next_pre_class[s] > next_pre_class[t];
      end else begin : g_self
        assign next_act_order[s][t] = 1'b1;
        assign next_pre_order[s][t] = 1'b1;
      end
    end
  end

  // DATA BUS
  logic [1:0][3:0] next_rd_forbid;
  logic [1:0][3:0] next_wr_forbid;

  always_comb begin
    next_rd_forbid = '0;
    next_wr_forbid = '0;
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 2; r++) begin
        if (pin_rank[s] == 1'(r)) begin
          // read burst: rd_busy on the burst, wr_block one cycle wider
          if (slot_rd[s] | slot_rda[s] | slot_mrr[s]) begin
            next_rd_forbid[r][0] = 1'b1;
            next_rd_forbid[r][1] = 1'b1;
            next_wr_forbid[r][0] = 1'b1;
            next_wr_forbid[r][1] = 1'b1;
            next_wr_forbid[r][2] = 1'b1;
            if (s != 0) begin
              next_rd_forbid[r][2] = 1'b1;
              next_wr_forbid[r][3] = 1'b1;
            end
          end
          // write burst: wr_busy on the burst, rd_block one cycle wider
          if (slot_wr[s] | slot_wra[s]) begin
            next_wr_forbid[r][0] = 1'b1;
            next_wr_forbid[r][1] = 1'b1;
            next_rd_forbid[r][0] = 1'b1;
            next_rd_forbid[r][1] = 1'b1;
            next_rd_forbid[r][2] = 1'b1;
            if (s == 3) begin
              next_wr_forbid[r][2] = 1'b1;
              next_rd_forbid[r][3] = 1'b1;
            end
          end
        end
      end
    end
  end

  // COMMAND BUS
  logic       spill;
  logic [3:0] busy;
  logic [1:0] next_act_slot;
  logic       next_act_free;
  logic [1:0] next_pre_slot;
  logic       next_pre_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      spill <= 1'b0;
    end else begin
      spill <= two_ck[3];
    end
  end

  assign busy[0] = live[0] | spill;
  assign busy[1] = live[1] | two_ck[0];
  assign busy[2] = live[2] | two_ck[1];
  assign busy[3] = live[3] | two_ck[2];

  always_comb begin
    next_act_free = 1'b1;
    next_act_slot = 2'd0;
    if (!busy[0] && !busy[1]) begin
      next_act_slot = 2'd0;
    end else if (!busy[1] && !busy[2]) begin
      next_act_slot = 2'd1;
    end else if (!busy[2] && !busy[3]) begin
      next_act_slot = 2'd2;
    end else begin
      next_act_free = 1'b0;
    end
  end

  always_comb begin
    next_pre_free = 1'b1;
    next_pre_slot = 2'd0;
    if (!busy[0]) begin
      next_pre_slot = 2'd0;
    end else if (!busy[1]) begin
      next_pre_slot = 2'd1;
    end else if (!busy[2]) begin
      next_pre_slot = 2'd2;
    end else if (!busy[3]) begin
      next_pre_slot = 2'd3;
    end else begin
      next_pre_free = 1'b0;
    end
  end

  // HOST ACCESS
  logic [1:0] next_access;

  always_comb begin
    next_access = '0;
    for (int s = 0; s < 4; s++) begin
      next_access[pin_rank[s]] = next_access[pin_rank[s]] | slot_access[s];
    end
  end

  // DECODE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      scope_one <= '0;
      scope_same <= '0;
      scope_all <= '0;
      sets_state <= '0;
      closes <= '0;
      act_hit <= '0;
      pre_hit <= '0;
      is_act <= '0;
      is_read <= '0;
      is_write <= '0;
      is_ref_all <= '0;
      is_ref_same <= '0;
      rd_forbid <= '0;
      wr_forbid <= '0;
      act_free <= 1'b0;
      pre_free <= 1'b0;
      rd_free <= 1'b0;
      wr_free <= 1'b0;
      host_access <= '0;
      marker <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        scope_one[s] <= slot_act[s] | slot_rd[s] | slot_rda[s] | slot_wr[s] | slot_wra[s] | slot_wrp[s] | slot_pre_one[s];
        scope_same[s] <= slot_pre_same[s] | slot_ref_same[s];
        scope_all[s] <= slot_pre_all[s] | slot_ref_all[s];
        sets_state[s] <= slot_act[s] | slot_rda[s] | slot_wra[s] | slot_pre_one[s] | slot_pre_same[s] | slot_pre_all[s]
                         | slot_ref_all[s] | slot_ref_same[s];
        closes[s] <= slot_pre_one[s] | slot_pre_same[s] | slot_pre_all[s] | slot_ref_all[s] | slot_ref_same[s];
        act_hit[s] <= next_act_class[s] != 3'd0;
        pre_hit[s] <= next_pre_class[s] != 2'd0;
        is_act[s] <= slot_act[s];
        is_read[s] <= slot_rd[s] | slot_rda[s] | slot_mrr[s];
        is_write[s] <= slot_wr[s] | slot_wra[s] | slot_wrp[s];
        is_ref_all[s] <= slot_ref_all[s];
        is_ref_same[s] <= slot_ref_same[s];
      end
      rd_forbid <= next_rd_forbid;
      wr_forbid <= next_wr_forbid;
      act_free <= next_act_free;
      pre_free <= next_pre_free;
      rd_free <= !busy[0] && !busy[1];
      wr_free <= !busy[2] && !busy[3];
      host_access <= next_access;
      marker <= (|slot_marker) & armed;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      bank_rank[s] <= pin_rank[s];
      bank_bg[s] <= pin_bank[5*s+2 +: 3];
      bank_ba[s] <= pin_bank[5*s +: 2];
      row[s] <= {|pin_row[18*s+16 +: 2], pin_row[18*s +: 16]};
      sets_open[s] <= slot_act[s];
      act_value[s] <= next_act_value[s];
      act_class[s] <= next_act_class[s];
      act_order[s] <= next_act_order[s];
      pre_value[s] <= next_pre_value[s];
      pre_class[s] <= next_pre_class[s];
      pre_order[s] <= next_pre_order[s];
      group_bg[s] <= slot_mrr[s] ? 3'd0 : pin_bank[5*s+2 +: 3];
    end
    act_slot <= next_act_slot;
    pre_slot <= next_pre_slot;
  end

endmodule
