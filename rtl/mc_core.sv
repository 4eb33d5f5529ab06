// Command path, operation queue and DRAM data path of the clk_mc domain.
module mc_core
  import dram_timing_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // SOUTH EDGE
  input  logic [3:0]   snoop_valid,
  input  logic [15:0]  snoop_cmd,
  input  logic [3:0]   snoop_rank,
  input  logic [19:0]  snoop_bank,
  input  logic [71:0]  snoop_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0]  snoop_col,        // column and MRW data, which the tracker does not use
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   accel_valid,
  output logic [15:0]  accel_cmd,
  output logic [3:0]   accel_rank,
  output logic [19:0]  accel_bank,
  output logic [71:0]  accel_row,
  output logic [43:0]  accel_col,
  input  logic [255:0] rank0_rd_data,
  input  logic         rank0_rd_valid,
  input  logic [255:0] rank1_rd_data,
  input  logic         rank1_rd_valid,
  output logic [255:0] rank0_wr_data,
  output logic         rank0_wr_valid,
  output logic [255:0] rank1_wr_data,
  output logic         rank1_wr_valid,

  // REGISTER DOMAIN
  input  logic         push_req,
  input  logic [27:0]  push_data,
  output logic         push_ack,
  input  logic         ctrl_req,
  input  logic [3:0]   ctrl_cmd,
  output logic         ctrl_ack,
  input  logic [63:0]  cfg_mask,
  input  logic [11:0]  cfg_idle,
  input  logic [7:0]   cfg_rate,
  input  logic [5:0]   cfg_depth,
  input  logic [8:0]   cfg_prob,
  input  logic [15:0]  cfg_seed,
  input  logic [4:0]   cfg_features,
  input  logic [15:0]  cfg_scale,
  output logic [15:0]  status_mc,
  output logic [3:0][19:0] traffic_held,
  output logic             traffic_held_overflow,

  // CROSSINGS
  output logic         rdf_wr_en,
  output logic [255:0] rdf_wr_data,
  input  logic         rdf_full,
  input  logic         rdf_ready,
  output logic         resf_rd_en,
  input  logic [127:0] resf_rd_data,
  input  logic [6:0]   resf_count,
  input  logic         resf_ready,
  output logic         desc_push,
  output logic [29:0]  desc_data,
  input  logic         desc_full,
  input  logic         desc_ready
);

  // S0, S1: SNOOP
  logic [3:0]            bank_rank;
  logic [3:0][2:0]       bank_bg;
  logic [3:0][1:0]       bank_ba;
  logic [3:0]            scope_one;
  logic [3:0]            scope_same;
  logic [3:0]            scope_all;
  logic [3:0][16:0]      host_row;
  logic [3:0]            sets_state;
  logic [3:0]            sets_open;
  logic [3:0]            closes;
  logic [3:0]            act_hit;
  logic [3:0][ACT_W-1:0] act_value;
  logic [3:0][2:0]       act_class;
  logic [3:0][3:0]       act_order;
  logic [3:0]            pre_hit;
  logic [3:0][PRE_W-1:0] pre_value;
  logic [3:0][1:0]       pre_class;
  logic [3:0][3:0]       pre_order;
  logic [3:0][2:0]       group_bg;
  logic [3:0]            is_act;
  logic [3:0]            is_read;
  logic [3:0]            is_write;
  logic [3:0]            is_ref_all;
  logic [3:0]            is_ref_same;
  logic [1:0][3:0]       new_rd_forbid;
  logic [1:0][3:0]       new_wr_forbid;
  logic [1:0]            new_act_slot;
  logic                  new_act_free;
  logic [1:0]            new_pre_slot;
  logic                  new_pre_free;
  logic                  new_rd_free;
  logic                  new_wr_free;
  logic [1:0]            host_access;
  logic                  new_marker;
  logic                  armed;

  snoop_in u_snoop (
    .clk         (clk),
    .rst         (rst),
    .snoop_valid (snoop_valid),
    .snoop_cmd   (snoop_cmd),
    .snoop_rank  (snoop_rank),
    .snoop_bank  (snoop_bank),
    .snoop_row   (snoop_row),
    .armed       (armed),
    .bank_rank   (bank_rank),
    .bank_bg     (bank_bg),
    .bank_ba     (bank_ba),
    .scope_one   (scope_one),
    .scope_same  (scope_same),
    .scope_all   (scope_all),
    .row         (host_row),
    .sets_state  (sets_state),
    .sets_open   (sets_open),
    .closes      (closes),
    .act_hit     (act_hit),
    .act_value   (act_value),
    .act_class   (act_class),
    .act_order   (act_order),
    .pre_hit     (pre_hit),
    .pre_value   (pre_value),
    .pre_class   (pre_class),
    .pre_order   (pre_order),
    .group_bg    (group_bg),
    .is_act      (is_act),
    .is_read     (is_read),
    .is_write    (is_write),
    .is_ref_all  (is_ref_all),
    .is_ref_same (is_ref_same),
    .rd_forbid   (new_rd_forbid),
    .wr_forbid   (new_wr_forbid),
    .act_slot    (new_act_slot),
    .act_free    (new_act_free),
    .pre_slot    (new_pre_slot),
    .pre_free    (new_pre_free),
    .rd_free     (new_rd_free),
    .wr_free     (new_wr_free),
    .host_access (host_access),
    .marker      (new_marker)
  );

  // S2: TRACKER
  logic                    own_valid;
  logic [1:0]              own_kind;
  logic                    own_rank;
  logic [2:0]              own_bg;
  logic [1:0]              own_ba;
  logic [1:0]              own_slot;
  logic [15:0]             own_row;
  logic [63:0]             known;
  logic [63:0]             open;
  logic [63:0][16:0]       row;
  logic [63:0][ACT_W-1:0]  act_ready;
  logic [63:0][COL_W-1:0]  col_ready;
  logic [63:0][PRE_W-1:0]  pre_ready;
  logic [15:0][ACTL_W-1:0] act_ready_l;
  logic [15:0][RDL_W-1:0]  rd_ready_l;
  logic [15:0][WRL_W-1:0]  wr_ready_l;
  logic [1:0][ACTS_W-1:0]  act_ready_s;
  logic [1:0][RDS_W-1:0]   rd_ready_s;
  logic [1:0][WRS_W-1:0]   wr_ready_s;
  logic [1:0][3:0][FAW_W-1:0] faw;
  logic [1:0][REF_W-1:0]   ref_all;
  logic [1:0][3:0][REF_W-1:0] ref_same;
  logic [1:0][IDLE_W-1:0]  idle;
  logic [1:0][1:0]         rd_forbid;
  logic [1:0][1:0]         wr_forbid;
  logic [1:0]              act_slot;
  logic                    act_free;
  logic [1:0]              pre_slot;
  logic                    pre_free;
  logic                    rd_free;
  logic                    wr_free;
  logic                    marker;

  cmd_tracker u_tracker (
    .clk           (clk),
    .rst           (rst),
    .bank_rank     (bank_rank),
    .bank_bg       (bank_bg),
    .bank_ba       (bank_ba),
    .scope_one     (scope_one),
    .scope_same    (scope_same),
    .scope_all     (scope_all),
    .host_row      (host_row),
    .sets_state    (sets_state),
    .sets_open     (sets_open),
    .closes        (closes),
    .act_hit       (act_hit),
    .act_value     (act_value),
    .act_class     (act_class),
    .act_order     (act_order),
    .pre_hit       (pre_hit),
    .pre_value     (pre_value),
    .pre_class     (pre_class),
    .pre_order     (pre_order),
    .group_bg      (group_bg),
    .is_act        (is_act),
    .is_read       (is_read),
    .is_write      (is_write),
    .is_ref_all    (is_ref_all),
    .is_ref_same   (is_ref_same),
    .new_rd_forbid (new_rd_forbid),
    .new_wr_forbid (new_wr_forbid),
    .new_act_slot  (new_act_slot),
    .new_act_free  (new_act_free),
    .new_pre_slot  (new_pre_slot),
    .new_pre_free  (new_pre_free),
    .new_rd_free   (new_rd_free),
    .new_wr_free   (new_wr_free),
    .host_access   (host_access),
    .new_marker    (new_marker),
    .own_valid     (own_valid),
    .own_kind      (own_kind),
    .own_rank      (own_rank),
    .own_bg        (own_bg),
    .own_ba        (own_ba),
    .own_slot      (own_slot),
    .own_row       (own_row),
    .known         (known),
    .open          (open),
    .row           (row),
    .act_ready     (act_ready),
    .col_ready     (col_ready),
    .pre_ready     (pre_ready),
    .act_ready_l   (act_ready_l),
    .rd_ready_l    (rd_ready_l),
    .wr_ready_l    (wr_ready_l),
    .act_ready_s   (act_ready_s),
    .rd_ready_s    (rd_ready_s),
    .wr_ready_s    (wr_ready_s),
    .faw           (faw),
    .ref_all       (ref_all),
    .ref_same      (ref_same),
    .idle          (idle),
    .rd_forbid     (rd_forbid),
    .wr_forbid     (wr_forbid),
    .act_slot      (act_slot),
    .act_free      (act_free),
    .pre_slot      (pre_slot),
    .pre_free      (pre_free),
    .rd_free       (rd_free),
    .wr_free       (wr_free),
    .marker        (marker)
  );

  // BATCH CONTROL
  logic        push_write;
  logic        push_done;
  logic        queue_full;
  logic        queue_empty;
  logic        commit;
  logic [6:0]  commit_count;
  logic        running;
  logic        start;
  logic        pop;
  logic        bad_op;
  logic        desc_overflow;
  logic        abort;
  logic        grad_desc;
  logic [29:0] grad_desc_data;
  logic [63:0] arm_mask;
  logic [11:0] arm_idle;
  logic [15:0] arm_seed;
  logic [8:0]  arm_prob;
  logic        arm_write;
  logic [63:0] run_mask;
  logic [11:0] run_idle;
  logic [7:0]  run_rate;
  logic [5:0]  run_depth;
  logic [8:0]  run_prob;
  logic [4:0]  run_features;
  logic [15:0] run_scale;
  logic        run_write;
  logic        rd_overflow;
  logic        res_underflow;
  logic        rd_missing;
  logic        snapshot;

  batch_ctrl u_batch (
    .clk            (clk),
    .rst            (rst),
    .push_req       (push_req),
    .push_ack       (push_ack),
    .push_op        (push_data[27:21]),
    .ctrl_req       (ctrl_req),
    .ctrl_cmd       (ctrl_cmd),
    .ctrl_ack       (ctrl_ack),
    .cfg_mask       (cfg_mask),
    .cfg_idle       (cfg_idle),
    .cfg_rate       (cfg_rate),
    .cfg_depth      (cfg_depth),
    .cfg_prob       (cfg_prob),
    .cfg_seed       (cfg_seed),
    .cfg_features   (cfg_features),
    .cfg_scale      (cfg_scale),
    .status_mc      (status_mc),
    .snapshot       (snapshot),
    .push_write     (push_write),
    .push_done      (push_done),
    .queue_full     (queue_full),
    .queue_empty    (queue_empty),
    .commit         (commit),
    .commit_count   (commit_count),
    .running        (running),
    .start          (start),
    .bad_op         (bad_op),
    .desc_overflow  (desc_overflow),
    .armed          (armed),
    .abort          (abort),
    .grad_desc      (grad_desc),
    .grad_desc_data (grad_desc_data),
    .arm_mask       (arm_mask),
    .arm_idle       (arm_idle),
    .arm_seed       (arm_seed),
    .arm_prob       (arm_prob),
    .arm_write      (arm_write),
    .run_mask       (run_mask),
    .run_idle       (run_idle),
    .run_rate       (run_rate),
    .run_depth      (run_depth),
    .run_prob       (run_prob),
    .run_features   (run_features),
    .run_scale      (run_scale),
    .run_write      (run_write),
    .resf_count     (resf_count),
    .resf_ready     (resf_ready),
    .desc_ready     (desc_ready),
    .rdf_ready      (rdf_ready),
    .rd_overflow    (rd_overflow),
    .res_underflow  (res_underflow),
    .rd_missing     (rd_missing)
  );

  // OPERATION QUEUE
  logic             op_valid;
  logic [1:0]       op_type;
  logic [1:0]       op_rank;
  logic [1:0][1:0]  op_pair;
  logic [1:0][1:0]  op_ba;
  logic [1:0][15:0] op_row;
  logic [1:0][5:0]  op_last_line;
  logic             op_skip;
  logic             op_bad;
  logic             op_end;

  cmd_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push_write   (push_write),
    .push_data    (push_data),
    .push_done    (push_done),
    .commit       (commit),
    .commit_count (commit_count),
    .start        (start),
    .pop          (pop),
    .arm_mask     (arm_mask),
    .run_mask     (run_mask),
    .arm_write    (arm_write),
    .run_write    (run_write),
    .op_valid     (op_valid),
    .op_type      (op_type),
    .op_rank      (op_rank),
    .op_pair      (op_pair),
    .op_ba        (op_ba),
    .op_row       (op_row),
    .op_last_line (op_last_line),
    .op_skip      (op_skip),
    .op_bad       (op_bad),
    .op_end       (op_end),
    .full         (queue_full),
    .empty        (queue_empty)
  );

  // S3 TO S5: ISSUE
  logic out_rd;
  logic out_wr;
  logic out_rank;

  issue_unit u_issue (
    .clk            (clk),
    .rst            (rst),
    .known          (known),
    .open           (open),
    .row            (row),
    .act_ready      (act_ready),
    .col_ready      (col_ready),
    .pre_ready      (pre_ready),
    .act_ready_l    (act_ready_l),
    .rd_ready_l     (rd_ready_l),
    .wr_ready_l     (wr_ready_l),
    .act_ready_s    (act_ready_s),
    .rd_ready_s     (rd_ready_s),
    .wr_ready_s     (wr_ready_s),
    .faw            (faw),
    .ref_all        (ref_all),
    .ref_same       (ref_same),
    .idle           (idle),
    .rd_forbid      (rd_forbid),
    .wr_forbid      (wr_forbid),
    .act_slot       (act_slot),
    .act_free       (act_free),
    .pre_slot       (pre_slot),
    .pre_free       (pre_free),
    .rd_free        (rd_free),
    .wr_free        (wr_free),
    .marker         (marker),
    .op_valid       (op_valid),
    .op_type        (op_type),
    .op_rank        (op_rank),
    .op_pair        (op_pair),
    .op_ba          (op_ba),
    .op_row         (op_row),
    .op_last_line   (op_last_line),
    .op_skip        (op_skip),
    .op_bad         (op_bad),
    .op_end         (op_end),
    .run_write      (run_write),
    .run_idle       (run_idle),
    .run_rate       (run_rate),
    .run_depth      (run_depth),
    .run_prob       (run_prob),
    .run_features   (run_features),
    .run_scale      (run_scale),
    .arm_idle       (arm_idle),
    .arm_seed       (arm_seed),
    .arm_prob       (arm_prob),
    .armed          (armed),
    .abort          (abort),
    .grad_desc      (grad_desc),
    .grad_desc_data (grad_desc_data),
    .desc_full      (desc_full),
    .desc_ready     (desc_ready),
    .own_valid      (own_valid),
    .own_kind       (own_kind),
    .own_rank       (own_rank),
    .own_bg         (own_bg),
    .own_ba         (own_ba),
    .own_slot       (own_slot),
    .own_row        (own_row),
    .accel_valid    (accel_valid),
    .accel_cmd      (accel_cmd),
    .accel_rank     (accel_rank),
    .accel_bank     (accel_bank),
    .accel_row      (accel_row),
    .accel_col      (accel_col),
    .out_rd         (out_rd),
    .out_wr         (out_wr),
    .out_rank       (out_rank),
    .running        (running),
    .start          (start),
    .pop            (pop),
    .bad_op         (bad_op),
    .desc_overflow  (desc_overflow),
    .desc_push      (desc_push),
    .desc_data      (desc_data)
  );

  // DATA PATH
  rd_capture u_rd_capture (
    .clk            (clk),
    .rst            (rst),
    .rank0_rd_data  (rank0_rd_data),
    .rank0_rd_valid (rank0_rd_valid),
    .rank1_rd_data  (rank1_rd_data),
    .rank1_rd_valid (rank1_rd_valid),
    .issue_rd       (out_rd),
    .issue_rank     (out_rank),
    .abort          (abort),
    .rdf_wr_en      (rdf_wr_en),
    .rdf_wr_data    (rdf_wr_data),
    .rdf_full       (rdf_full),
    .rdf_ready      (rdf_ready),
    .rd_overflow    (rd_overflow),
    .rd_missing     (rd_missing)
  );

  wr_stage u_wr_stage (
    .clk            (clk),
    .rst            (rst),
    .issue_wr       (out_wr),
    .issue_rank     (out_rank),
    .abort          (abort),
    .resf_rd_en     (resf_rd_en),
    .resf_rd_data   (resf_rd_data),
    .resf_count     (resf_count),
    .rank0_wr_data  (rank0_wr_data),
    .rank0_wr_valid (rank0_wr_valid),
    .rank1_wr_data  (rank1_wr_data),
    .rank1_wr_valid (rank1_wr_valid),
    .res_underflow  (res_underflow)
  );

  // TRAFFIC COUNTERS
  traffic_count u_traffic (
    .clk        (clk),
    .rst        (rst),
    .issue_rd   (out_rd),
    .issue_wr   (out_wr),
    .issue_rank (out_rank),
    .snapshot   (snapshot),
    .held       (traffic_held),
    .held_overflow (traffic_held_overflow)
  );

endmodule
