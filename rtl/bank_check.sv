// Needed command of one operation bank and its readiness in DRAM cycle T.
module bank_check
  import dram_timing_pkg::*;
(
  // bank and operation
  input  logic              rank,
  input  logic [2:0]        bg,
  input  logic [1:0]        ba,
  input  logic [15:0]       op_row,

  // tracked state at T
  input  logic              known,
  input  logic              open,
  input  logic [16:0]       row,
  input  logic [ACT_W-1:0]  act_ready,
  input  logic [COL_W-1:0]  col_ready,
  input  logic [PRE_W-1:0]  pre_ready,
  input  logic [ACTL_W-1:0] act_ready_l,
  input  logic [RDL_W-1:0]  rd_ready_l,
  input  logic [WRL_W-1:0]  wr_ready_l,
  input  logic [ACTS_W-1:0] act_ready_s,
  input  logic [RDS_W-1:0]  rd_ready_s,
  input  logic [WRS_W-1:0]  wr_ready_s,
  input  logic [REF_W-1:0]  ref_all,
  input  logic [REF_W-1:0]  ref_same,
  input  logic [FAW_W-1:0]  faw_third,
  input  logic [FAW_W-1:0]  faw_fourth,
  input  logic [1:0]        rd_forbid,
  input  logic [1:0]        wr_forbid,

  // command bus at T
  input  logic [1:0]        act_slot,
  input  logic              act_free,
  input  logic [1:0]        pre_slot,
  input  logic              pre_free,
  input  logic              rd_free,
  input  logic              wr_free,

  // own commands of T-2 and T-3
  input  logic              prior_valid,
  input  logic [1:0]        prior_kind,
  input  logic              prior_rank,
  input  logic [2:0]        prior_bg,
  input  logic [1:0]        prior_ba,
  input  logic [1:0]        prior_slot,
  input  logic              third_wr,

  output logic [1:0]        need,
  output logic              legal,
  output logic              rd_ok,
  output logic              wr_ok
);

  // OWN COMMAND OF T-2
  logic same_rank;
  logic same_group;
  logic same_bank;
  logic prior_act;
  logic prior_pre;
  logic prior_rd;
  logic prior_wr;

  assign same_rank = prior_valid & (prior_rank == rank);
  assign same_group = same_rank & (prior_bg == bg);
  assign same_bank = same_group & (prior_ba == ba);
  assign prior_act = prior_kind == KIND_ACT;
  assign prior_pre = prior_kind == KIND_PRE;
  assign prior_rd = prior_kind == KIND_RD;
  assign prior_wr = prior_kind == KIND_WR;

  // An own ACT or PREpb two cycles back holds every command of its bank.
  logic blocked;

  assign blocked = same_bank & (prior_act | prior_pre);

  // NEEDED COMMAND
  always_comb begin
    if (!known) begin
      need = NEED_NONE;
    end else if (!open) begin
      need = NEED_ACT;
    end else if (row == {1'b0, op_row}) begin
      need = NEED_COL;
    end else begin
      need = NEED_PRE;
    end
  end

  // ACT
  logic act_ok;
  logic faw_ok;

  assign faw_ok = (same_rank & prior_act) ? (faw_third <= FAW_W'(act_slot)) : (faw_fourth <= FAW_W'(act_slot));
  assign act_ok = act_free
                & (act_ready <= ACT_W'(act_slot))
                & (ref_all <= REF_W'(act_slot))
                & (ref_same <= REF_W'(act_slot))
                & (act_ready_s <= ACTS_W'(act_slot))
                & (act_ready_l <= ACTL_W'(act_slot))
                & faw_ok
                & ~(same_rank & prior_act & (prior_slot > act_slot))
                & ~(same_group & prior_act);

  // PREpb
  logic pre_ok;

  assign pre_ok = pre_free
                & (pre_ready <= PRE_W'(pre_slot))
                & ~(same_bank & (prior_rd | prior_wr));

  // RD in slot 0
  assign rd_ok = rd_free
               & (col_ready == '0)
               & (rd_ready_s == '0)
               & (rd_ready_l == '0)
               & (rd_forbid == 2'b00)
               & ~blocked
               & ~(same_group & prior_rd)
               & ~(same_rank & prior_wr);

  // WR in slot 2
  assign wr_ok = wr_free
               & (col_ready <= COL_W'(2))
               & (wr_ready_s <= WRS_W'(2))
               & (wr_ready_l <= WRL_W'(2))
               & (wr_forbid == 2'b00)
               & ~blocked
               & ~(prior_valid & prior_wr)
               & ~third_wr
               & ~(same_rank & prior_rd);

  assign legal = ~blocked & (((need == NEED_ACT) & act_ok) | ((need == NEED_PRE) & pre_ok));

endmodule
