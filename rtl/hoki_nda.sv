// Hoki-NDA near-data accelerator slice: clock control, resets, the three domain cores and their crossings.
module hoki_nda #(
  parameter int SCAN_CHAINS = 40,
  parameter int LANES = 8                                  // 6, 7 or 8
) (
  // South edge
  input  logic                   clk_mc,
  input  logic                   rst_mc_n,
  input  logic [3:0]             snoop_valid,
  input  logic [15:0]            snoop_cmd,
  input  logic [3:0]             snoop_rank,
  input  logic [19:0]            snoop_bank,
  input  logic [71:0]            snoop_row,
  input  logic [43:0]            snoop_col,
  output logic [3:0]             accel_valid,
  output logic [15:0]            accel_cmd,
  output logic [3:0]             accel_rank,
  output logic [19:0]            accel_bank,
  output logic [71:0]            accel_row,
  output logic [43:0]            accel_col,
  input  logic [255:0]           rank0_rd_data,
  input  logic                   rank0_rd_valid,
  input  logic [255:0]           rank1_rd_data,
  input  logic                   rank1_rd_valid,
  output logic [255:0]           rank0_wr_data,
  output logic                   rank0_wr_valid,
  output logic [255:0]           rank1_wr_data,
  output logic                   rank1_wr_valid,

  // North edge
  input  logic                   clk_mac,
  input  logic                   rst_mac_n,
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  input  logic                   clk_scan,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   capture_trigger,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,                  // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // CLOCK CONTROL
  // Controller flops are not scanned. The flow finds them by these instance names.
  logic clk_mc_core;
  logic clk_mac_core;
  logic clk_reg_core;

  occ u_occ_mc (
    .clk_func        (clk_mc),
    .clk_scan        (clk_scan),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .capture_trigger (capture_trigger),
    .clk_out         (clk_mc_core)
  );

  occ u_occ_mac (
    .clk_func        (clk_mac),
    .clk_scan        (clk_scan),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .capture_trigger (capture_trigger),
    .clk_out         (clk_mac_core)
  );

  // SCAN ENABLE
  // Drives the SE pins of the scan flops once they are swapped in.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_shift_en;
  /* verilator lint_on UNUSEDSIGNAL */

  scan_shift u_scan_shift (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .shift     (scan_shift_en)
  );

  // The register domain's reset synchronizer sits in its clock mux.
  logic rst_reg;

  clock_mux u_clkmux_reg (
    .clk_func  (clk_reg),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .rst_n     (rst_reg_n),
    .clk_out   (clk_reg_core),
    .rst       (rst_reg)
  );

  // RESETS
  logic rst_mc;
  logic rst_mac;

  reset_sync u_rst_mc (
    .clk       (clk_mc_core),
    .rst_n     (rst_mc_n),
    .test_mode (test_mode),
    .rst       (rst_mc)
  );

  reset_sync u_rst_mac (
    .clk       (clk_mac_core),
    .rst_n     (rst_mac_n),
    .test_mode (test_mode),
    .rst       (rst_mac)
  );

  // REGISTER PORT
  logic        push_req;
  logic [27:0] push_data;
  logic        push_ack;
  logic        ctrl_req;
  logic [3:0]  ctrl_cmd;
  logic        ctrl_ack;
  logic [63:0] cfg_mask;
  logic [11:0] cfg_idle;
  logic [7:0]  cfg_rate;
  logic [5:0]  cfg_depth;
  logic [8:0]  cfg_prob;
  logic [15:0] cfg_seed;
  logic [4:0]  cfg_features;
  logic [15:0] cfg_scale;
  logic [15:0] status_mc;
  logic [3:0][19:0] traffic_held;
  logic             traffic_held_overflow;
  logic        array_busy;
  logic        grad_valid;

  reg_port u_reg (
    .clk          (clk_reg_core),
    .rst          (rst_reg),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .push_req     (push_req),
    .push_data    (push_data),
    .push_ack     (push_ack),
    .ctrl_req     (ctrl_req),
    .ctrl_cmd     (ctrl_cmd),
    .ctrl_ack     (ctrl_ack),
    .cfg_mask     (cfg_mask),
    .cfg_idle     (cfg_idle),
    .cfg_rate     (cfg_rate),
    .cfg_depth    (cfg_depth),
    .cfg_prob     (cfg_prob),
    .cfg_seed     (cfg_seed),
    .cfg_features (cfg_features),
    .cfg_scale    (cfg_scale),
    .status_mc    (status_mc),
    .traffic_held (traffic_held),
    .traffic_held_overflow (traffic_held_overflow),
    .array_busy   (array_busy),
    .grad_valid   (grad_valid)
  );

  // CROSSINGS
  logic         rdf_wr_en;
  logic [255:0] rdf_wr_data;
  logic         rdf_full;
  logic         rdf_ready_mc;
  logic [6:0]   rdf_words;
  logic [5:0]   rdf_head;
  logic         rdf_rd_en;
  logic [5:0]   rdf_rd_addr;
  logic [255:0] rdf_rd_data;
  logic         rdf_release;
  logic         rdf_ready_mac;

  read_xfer u_read_xfer (
    .clk_mc       (clk_mc_core),
    .rst_mc       (rst_mc),
    .clk_mac      (clk_mac_core),
    .rst_mac      (rst_mac),
    .scan_en      (scan_en),
    .rdf_wr_en    (rdf_wr_en),
    .rdf_wr_data  (rdf_wr_data),
    .rdf_full     (rdf_full),
    .rdf_wr_ready (rdf_ready_mc),
    .rdf_words    (rdf_words),
    .rdf_head     (rdf_head),
    .rdf_rd_en    (rdf_rd_en),
    .rdf_rd_addr  (rdf_rd_addr),
    .rdf_rd_data  (rdf_rd_data),
    .rdf_release  (rdf_release),
    .rdf_rd_ready (rdf_ready_mac)
  );

  logic         resf_wr_en;
  logic [127:0] resf_wr_data;
  logic         resf_full;
  logic         resf_ready_mac;
  logic         resf_rd_en;
  logic [127:0] resf_rd_data;
  logic [6:0]   resf_count;
  logic         resf_ready_mc;

  result_xfer u_result_xfer (
    .clk_mac       (clk_mac_core),
    .rst_mac       (rst_mac),
    .clk_mc        (clk_mc_core),
    .rst_mc        (rst_mc),
    .scan_en       (scan_en),
    .resf_wr_en    (resf_wr_en),
    .resf_wr_data  (resf_wr_data),
    .resf_full     (resf_full),
    .resf_wr_ready (resf_ready_mac),
    .resf_rd_en    (resf_rd_en),
    .resf_rd_data  (resf_rd_data),
    .resf_count    (resf_count),
    .resf_rd_ready (resf_ready_mc)
  );

  logic        desc_push;
  logic [29:0] desc_push_data;
  logic        desc_full;
  logic        desc_ready_mc;
  logic        desc_valid;
  logic [29:0] desc_head_data;
  logic        desc_pop;
  logic        desc_ready_mac;

  desc_xfer u_desc_xfer (
    .clk_mc        (clk_mc_core),
    .rst_mc        (rst_mc),
    .clk_mac       (clk_mac_core),
    .rst_mac       (rst_mac),
    .desc_push     (desc_push),
    .desc_wr_data  (desc_push_data),
    .desc_full     (desc_full),
    .desc_wr_ready (desc_ready_mc),
    .desc_valid    (desc_valid),
    .desc_rd_data  (desc_head_data),
    .desc_pop      (desc_pop),
    .desc_rd_ready (desc_ready_mac)
  );

  // CLK_MC CORE
  mc_core u_mc (
    .clk            (clk_mc_core),
    .rst            (rst_mc),
    .scan_en        (scan_en),
    .snoop_valid    (snoop_valid),
    .snoop_cmd      (snoop_cmd),
    .snoop_rank     (snoop_rank),
    .snoop_bank     (snoop_bank),
    .snoop_row      (snoop_row),
    .snoop_col      (snoop_col),
    .accel_valid    (accel_valid),
    .accel_cmd      (accel_cmd),
    .accel_rank     (accel_rank),
    .accel_bank     (accel_bank),
    .accel_row      (accel_row),
    .accel_col      (accel_col),
    .rank0_rd_data  (rank0_rd_data),
    .rank0_rd_valid (rank0_rd_valid),
    .rank1_rd_data  (rank1_rd_data),
    .rank1_rd_valid (rank1_rd_valid),
    .rank0_wr_data  (rank0_wr_data),
    .rank0_wr_valid (rank0_wr_valid),
    .rank1_wr_data  (rank1_wr_data),
    .rank1_wr_valid (rank1_wr_valid),
    .push_req       (push_req),
    .push_data      (push_data),
    .push_ack       (push_ack),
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
    .traffic_held   (traffic_held),
    .traffic_held_overflow (traffic_held_overflow),
    .rdf_wr_en      (rdf_wr_en),
    .rdf_wr_data    (rdf_wr_data),
    .rdf_full       (rdf_full),
    .rdf_ready      (rdf_ready_mc),
    .resf_rd_en     (resf_rd_en),
    .resf_rd_data   (resf_rd_data),
    .resf_count     (resf_count),
    .resf_ready     (resf_ready_mc),
    .desc_push      (desc_push),
    .desc_data      (desc_push_data),
    .desc_full      (desc_full),
    .desc_ready     (desc_ready_mc)
  );

  // CLK_MAC CORE
  mac_core #(
    .LANES (LANES)
  ) u_mac (
    .clk          (clk_mac_core),
    .rst          (rst_mac),
    .scan_en      (scan_en),
    .rdf_words    (rdf_words),
    .rdf_head     (rdf_head),
    .rdf_rd_en    (rdf_rd_en),
    .rdf_rd_addr  (rdf_rd_addr),
    .rdf_rd_data  (rdf_rd_data),
    .rdf_release  (rdf_release),
    .rdf_ready    (rdf_ready_mac),
    .resf_wr_en   (resf_wr_en),
    .resf_wr_data (resf_wr_data),
    .resf_full    (resf_full),
    .resf_ready   (resf_ready_mac),
    .desc_valid   (desc_valid),
    .desc_data    (desc_head_data),
    .desc_pop     (desc_pop),
    .desc_ready   (desc_ready_mac),
    .array_busy   (array_busy),
    .grad_valid   (grad_valid)
  );

endmodule
