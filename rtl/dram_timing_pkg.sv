// DDR5 timing parameters and command codes shared by the command path.
package dram_timing_pkg;

  // Each unit takes the constants it needs.
  /* verilator lint_off UNUSEDPARAM */

  // DRAM TIMING IN CK
  localparam int RL         = 56;
  localparam int WL         = 54;
  localparam int BURST      = 8;
  localparam int T_RCD      = 56;
  localparam int T_RP       = 56;
  localparam int T_RAS      = 109;
  localparam int T_RC       = 165;
  localparam int T_RTP      = 26;
  localparam int T_WR       = 102;
  localparam int T_RRD_S    = 8;
  localparam int T_RRD_L    = 17;
  localparam int T_FAW      = 46;
  localparam int T_CCD_S    = 8;
  localparam int T_CCD_L    = 17;
  localparam int T_CCD_L_WR = 68;
  localparam int T_WTR_S    = 9;
  localparam int T_WTR_L    = 34;
  localparam int T_RFC1     = 1003;
  localparam int T_RFCSB    = 442;

  // READY OFFSETS AFTER A COMMAND
  localparam int ACT_TO_ACT  = T_RC;
  localparam int RDA_TO_ACT  = T_RTP + T_RP;
  localparam int WRA_TO_ACT  = WL + BURST + T_WR + T_RP;
  localparam int PRE_TO_ACT  = T_RP;
  localparam int ACT_TO_COL  = T_RCD;
  localparam int ACT_TO_PRE  = T_RAS;
  localparam int RD_TO_PRE   = T_RTP;
  localparam int WR_TO_PRE   = WL + BURST + T_WR;
  localparam int WR_TO_RD_S  = WL + BURST + T_WTR_S;
  localparam int WR_TO_RD_L  = WL + BURST + T_WTR_L;

  // The tracker folds an accelerator command three DRAM cycles after its own,
  // so its ready offsets are taken 12 CK shorter.
  localparam int OWN_LAG = 12;

  // COUNTDOWN WIDTHS
  localparam int ACT_W   = 8;
  localparam int REF_W   = 10;
  localparam int COL_W   = 6;
  localparam int PRE_W   = 8;
  localparam int ACTL_W  = 5;
  localparam int RDL_W   = 7;
  localparam int WRL_W   = 7;
  localparam int ACTS_W  = 4;
  localparam int RDS_W   = 7;
  localparam int WRS_W   = 4;
  localparam int FAW_W   = 6;
  localparam int IDLE_W  = 13;

  // HOST COMMAND CODES
  localparam logic [3:0] CMD_DES   = 4'd0;
  localparam logic [3:0] CMD_ACT   = 4'd1;
  localparam logic [3:0] CMD_RD    = 4'd2;
  localparam logic [3:0] CMD_RDA   = 4'd3;
  localparam logic [3:0] CMD_WR    = 4'd4;
  localparam logic [3:0] CMD_WRA   = 4'd5;
  localparam logic [3:0] CMD_PREPB = 4'd6;
  localparam logic [3:0] CMD_PRESB = 4'd7;
  localparam logic [3:0] CMD_PREAB = 4'd8;
  localparam logic [3:0] CMD_REFAB = 4'd9;
  localparam logic [3:0] CMD_REFSB = 4'd10;
  localparam logic [3:0] CMD_MRR   = 4'd11;
  localparam logic [3:0] CMD_MRW   = 4'd12;
  localparam logic [3:0] CMD_WRP   = 4'd13;

  localparam logic [7:0] MARKER_MR = 8'd127;

  // ACCELERATOR COMMAND KINDS
  localparam logic [1:0] KIND_ACT = 2'd0;
  localparam logic [1:0] KIND_PRE = 2'd1;
  localparam logic [1:0] KIND_RD  = 2'd2;
  localparam logic [1:0] KIND_WR  = 2'd3;

  // NEEDED COMMAND OF A BANK
  localparam logic [1:0] NEED_NONE = 2'd0;
  localparam logic [1:0] NEED_ACT  = 2'd1;
  localparam logic [1:0] NEED_PRE  = 2'd2;
  localparam logic [1:0] NEED_COL  = 2'd3;

  // OPERATION TYPES
  localparam logic [1:0] OP_READ_SAMPLES = 2'd0;
  localparam logic [1:0] OP_LOAD_WEIGHTS = 2'd1;
  localparam logic [1:0] OP_CLEAR_GRAD   = 2'd2;
  localparam logic [1:0] OP_WRITE_GRAD   = 2'd3;

  /* verilator lint_on UNUSEDPARAM */

endpackage
