// DDR5 command codes, timing parameters and command records of the bench.
package hoki_ddr5_pkg;

  // COMMAND CODES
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
  localparam logic [3:0] CMD_MPC   = 4'd14;
  localparam logic [3:0] CMD_RSVD  = 4'd15;

  // TIMING IN CK
  localparam longint RL        = 56;
  localparam longint WL        = 54;
  localparam longint BURST     = 8;
  localparam longint T_RCD     = 56;
  localparam longint T_RP      = 56;
  localparam longint T_RAS     = 109;
  localparam longint T_RC      = 165;
  localparam longint T_RTP     = 26;
  localparam longint T_WR      = 102;
  localparam longint T_RRD_S   = 8;
  localparam longint T_RRD_L   = 17;
  localparam longint T_FAW     = 46;
  localparam longint T_CCD_S   = 8;
  localparam longint T_CCD_L   = 17;
  localparam longint T_CCD_LWR = 68;
  localparam longint T_WTR_S   = 9;
  localparam longint T_WTR_L   = 34;
  localparam longint T_RFC1    = 1003;
  localparam longint T_RFCSB   = 442;
  localparam int PHY_READ  = 2;     // cycles, data bus to rankN_rd_data
  localparam int PHY_WRITE = 2;     // cycles, rankN_wr_data to data bus
  localparam int SNOOP_LAG = 6;     // cycles, snoop port to DRAM

  localparam longint NEVER = -64'sd1000000;

  // One command in one slot. Row and column carry the mode register
  // address and data for MRR and MRW.
  typedef struct packed {
    logic        valid;
    logic [3:0]  code;
    logic        rank;
    logic [4:0]  bank;     // {bg, ba}
    logic [17:0] row;
    logic [10:0] col;
    logic [1:0]  slot;
  } dram_cmd_t;

  localparam dram_cmd_t NO_CMD = '0;

  function automatic int cmd_length(logic [3:0] code);
    case (code)
      CMD_DES: return 0;
      CMD_ACT, CMD_RD, CMD_RDA, CMD_WR, CMD_WRA, CMD_MRR, CMD_MRW, CMD_WRP: return 2;
      default: return 1;
    endcase
  endfunction

  // A valid DES is treated exactly as an empty slot.
  function automatic bit is_command(dram_cmd_t c);
    return c.valid && c.code != CMD_DES;
  endfunction

  function automatic bit is_host_access(dram_cmd_t c);
    return is_command(c) && c.code != CMD_REFAB && c.code != CMD_REFSB;
  endfunction

  function automatic bit is_read_burst(logic [3:0] code);
    return code == CMD_RD || code == CMD_RDA || code == CMD_MRR;
  endfunction

  function automatic bit is_write_burst(logic [3:0] code);
    return code == CMD_WR || code == CMD_WRA;
  endfunction

  function automatic string cmd_name(logic [3:0] code);
    case (code)
      CMD_DES:   return "DES";
      CMD_ACT:   return "ACT";
      CMD_RD:    return "RD";
      CMD_RDA:   return "RDA";
      CMD_WR:    return "WR";
      CMD_WRA:   return "WRA";
      CMD_PREPB: return "PREpb";
      CMD_PRESB: return "PREsb";
      CMD_PREAB: return "PREab";
      CMD_REFAB: return "REFab";
      CMD_REFSB: return "REFsb";
      CMD_MRR:   return "MRR";
      CMD_MRW:   return "MRW";
      CMD_WRP:   return "WRP";
      CMD_MPC:   return "MPC";
      default:   return "RSVD";
    endcase
  endfunction

  function automatic string cmd_text(dram_cmd_t c);
    if (!c.valid)
      return "none";
    return $sformatf("%s r%0d bg%0d ba%0d row 0x%05h col %0d slot %0d", cmd_name(c.code), c.rank,
                     c.bank[4:2], c.bank[1:0], c.row, c.col, c.slot);
  endfunction

  // PORT PACKING
  function automatic dram_cmd_t slot_command(logic [3:0] valid, logic [15:0] code, logic [3:0] rank,
                                             logic [19:0] bank, logic [71:0] row, logic [43:0] col,
                                             int s);
    dram_cmd_t c;
    c.valid = valid[s];
    c.code  = code[4*s +: 4];
    c.rank  = rank[s];
    c.bank  = bank[5*s +: 5];
    c.row   = row[18*s +: 18];
    c.col   = col[11*s +: 11];
    c.slot  = 2'(s);
    return c;
  endfunction

endpackage
