// DDR5 protocol and timing checker of the command stream that reaches the DRAM.
package hoki_dram_check_pkg;
  import hoki_ddr5_pkg::*;

  class hoki_dram_checker;
    // BANKS
    bit          is_open     [2][32];
    logic [17:0] row         [2][32];
    longint      opened      [2][32];     // CK of the last ACT
    longint      closed      [2][32];     // CK of the last precharge, auto-precharge included
    longint      refreshed   [2][32];     // CK at which the last refresh of the bank ends
    longint      read_at     [2][32];     // last read of the open row
    longint      write_end   [2][32];     // end of the last write burst to the open row

    // RANKS AND GROUPS
    longint      act_times   [2][4];      // newest first
    longint      act_group   [2][8];
    longint      read_group  [2][8];
    longint      write_group [2][8];
    longint      wrend_group [2][8];

    // BUSES
    longint      bus_owner   [32];        // CK held in each place of a ring of CKs
    longint      burst_from  [2][8];
    longint      burst_to    [2][8];
    int          burst_next  [2];

    function new();
      foreach (is_open[r, b]) begin
        is_open[r][b] = 0;
        row[r][b] = '0;
        opened[r][b] = NEVER;
        closed[r][b] = NEVER;
        refreshed[r][b] = NEVER;
        read_at[r][b] = NEVER;
        write_end[r][b] = NEVER;
      end
      foreach (act_times[r, i])
        act_times[r][i] = NEVER;
      foreach (act_group[r, g]) begin
        act_group[r][g] = NEVER;
        read_group[r][g] = NEVER;
        write_group[r][g] = NEVER;
        wrend_group[r][g] = NEVER;
      end
      foreach (bus_owner[i])
        bus_owner[i] = -1;
      foreach (burst_from[r, i]) begin
        burst_from[r][i] = NEVER;
        burst_to[r][i] = NEVER;
      end
      burst_next[0] = 0;
      burst_next[1] = 0;
    endfunction

    function void copy_from(hoki_dram_checker other);
      is_open = other.is_open;
      row = other.row;
      opened = other.opened;
      closed = other.closed;
      refreshed = other.refreshed;
      read_at = other.read_at;
      write_end = other.write_end;
      act_times = other.act_times;
      act_group = other.act_group;
      read_group = other.read_group;
      write_group = other.write_group;
      wrend_group = other.wrend_group;
      bus_owner = other.bus_owner;
      burst_from = other.burst_from;
      burst_to = other.burst_to;
      burst_next = other.burst_next;
    endfunction

    // Banks that a command names: one, one per group, or all 32.
    function bit [31:0] named_banks(dram_cmd_t c);
      bit [31:0] set;
      set = '0;
      case (c.code)
        CMD_PREAB, CMD_REFAB:
          set = '1;
        CMD_PRESB, CMD_REFSB:
          for (int g = 0; g < 8; g++)
            set[g * 4 + int'(c.bank[1:0])] = 1;
        CMD_ACT, CMD_RD, CMD_RDA, CMD_WR, CMD_WRA, CMD_WRP, CMD_PREPB:
          set[c.bank] = 1;
        default: ;
      endcase
      return set;
    endfunction

    function bit bus_free(longint ck);
      return bus_owner[int'(ck & 31)] != ck;
    endfunction

    function string burst_clash(int r, longint from);
      for (int i = 0; i < 8; i++)
        if (from <= burst_to[r][i] && from + BURST - 1 >= burst_from[r][i])
          return $sformatf("data bus of rank %0d: burst at CK %0d overlaps the one at CK %0d", r, from, burst_from[r][i]);
      return "";
    endfunction

    function string late(string what, longint p, longint ready);
      return $sformatf("%s: CK %0d is %0d CK early", what, p, ready - p);
    endfunction

    // Empty when command c at CK p is legal after everything applied so far.
    function string check(dram_cmd_t c, longint p);
      int        r;
      int        b;
      int        g;
      bit [31:0] set;
      string     clash;

      if (!is_command(c))
        return "";
      r = int'(c.rank);
      b = int'(c.bank);
      g = int'(c.bank[4:2]);

      // COMMAND BUS
      if (!bus_free(p))
        return $sformatf("command bus: CK %0d already taken", p);
      if (cmd_length(c.code) == 2 && !bus_free(p + 1))
        return $sformatf("command bus: second CK %0d of a two-CK command already taken", p + 1);

      case (c.code)
        CMD_ACT: begin
          if (is_open[r][b])
            return "ACT to an open bank";
          if (p < closed[r][b] + T_RP)
            return late("tRP", p, closed[r][b] + T_RP);
          if (p < opened[r][b] + T_RC)
            return late("tRC", p, opened[r][b] + T_RC);
          if (p < refreshed[r][b])
            return late("tRFC", p, refreshed[r][b]);
          for (int k = 0; k < 8; k++) begin
            if (k == g && p < act_group[r][k] + T_RRD_L)
              return late("tRRD_L", p, act_group[r][k] + T_RRD_L);
            if (k != g && p < act_group[r][k] + T_RRD_S)
              return late("tRRD_S", p, act_group[r][k] + T_RRD_S);
          end
          if (p < act_times[r][3] + T_FAW)
            return late("tFAW", p, act_times[r][3] + T_FAW);
        end

        CMD_RD, CMD_RDA: begin
          if (!is_open[r][b])
            return "read of a closed bank";
          if (p < opened[r][b] + T_RCD)
            return late("tRCD", p, opened[r][b] + T_RCD);
          for (int k = 0; k < 8; k++) begin
            if (k == g && p < read_group[r][k] + T_CCD_L)
              return late("tCCD_L", p, read_group[r][k] + T_CCD_L);
            if (k != g && p < read_group[r][k] + T_CCD_S)
              return late("tCCD_S", p, read_group[r][k] + T_CCD_S);
            if (k == g && p < wrend_group[r][k] + T_WTR_L)
              return late("tWTR_L", p, wrend_group[r][k] + T_WTR_L);
            if (k != g && p < wrend_group[r][k] + T_WTR_S)
              return late("tWTR_S", p, wrend_group[r][k] + T_WTR_S);
          end
          clash = burst_clash(r, p + RL);
          if (clash != "")
            return clash;
        end

        CMD_WR, CMD_WRA, CMD_WRP: begin
          if (!is_open[r][b])
            return "write to a closed bank";
          if (p < opened[r][b] + T_RCD)
            return late("tRCD", p, opened[r][b] + T_RCD);
          for (int k = 0; k < 8; k++) begin
            if (k == g && p < write_group[r][k] + T_CCD_LWR)
              return late("tCCD_L_WR", p, write_group[r][k] + T_CCD_LWR);
            if (k != g && p < write_group[r][k] + T_CCD_S)
              return late("tCCD_S", p, write_group[r][k] + T_CCD_S);
          end
          if (c.code != CMD_WRP) begin
            clash = burst_clash(r, p + WL);
            if (clash != "")
              return clash;
          end
        end

        CMD_MRR: begin
          clash = burst_clash(r, p + RL);
          if (clash != "")
            return clash;
        end

        CMD_PREPB, CMD_PRESB, CMD_PREAB: begin
          set = named_banks(c);
          for (int k = 0; k < 32; k++)
            if (set[k] && is_open[r][k]) begin
              if (p < opened[r][k] + T_RAS)
                return late($sformatf("tRAS of bank %0d", k), p, opened[r][k] + T_RAS);
              if (p < read_at[r][k] + T_RTP)
                return late($sformatf("tRTP of bank %0d", k), p, read_at[r][k] + T_RTP);
              if (p < write_end[r][k] + T_WR)
                return late($sformatf("tWR of bank %0d", k), p, write_end[r][k] + T_WR);
            end
        end

        CMD_REFAB, CMD_REFSB: begin
          set = named_banks(c);
          for (int k = 0; k < 32; k++)
            if (set[k]) begin
              if (is_open[r][k])
                return $sformatf("refresh of open bank %0d", k);
              if (p < closed[r][k] + T_RP)
                return late($sformatf("tRP of bank %0d before refresh", k), p, closed[r][k] + T_RP);
              if (p < refreshed[r][k])
                return late($sformatf("tRFC of bank %0d before refresh", k), p, refreshed[r][k]);
            end
        end

        default: ;
      endcase
      return "";
    endfunction

    function void add_burst(int r, longint from);
      burst_from[r][burst_next[r]] = from;
      burst_to[r][burst_next[r]] = from + BURST - 1;
      burst_next[r] = (burst_next[r] + 1) % 8;
    endfunction

    function longint latest(longint x, longint y);
      return x > y ? x : y;
    endfunction

    function void apply(dram_cmd_t c, longint p);
      int        r;
      int        b;
      int        g;
      bit [31:0] set;

      if (!is_command(c))
        return;
      r = int'(c.rank);
      b = int'(c.bank);
      g = int'(c.bank[4:2]);
      bus_owner[int'(p & 31)] = p;
      if (cmd_length(c.code) == 2)
        bus_owner[int'((p + 1) & 31)] = p + 1;

      case (c.code)
        CMD_ACT: begin
          is_open[r][b] = 1;
          row[r][b] = c.row;
          opened[r][b] = p;
          read_at[r][b] = NEVER;
          write_end[r][b] = NEVER;
          act_group[r][g] = p;
          for (int i = 3; i > 0; i--)
            act_times[r][i] = act_times[r][i - 1];
          act_times[r][0] = p;
        end
        CMD_RD, CMD_RDA: begin
          read_at[r][b] = p;
          read_group[r][g] = p;
          add_burst(r, p + RL);
          if (c.code == CMD_RDA) begin
            is_open[r][b] = 0;
            closed[r][b] = latest(p + T_RTP, opened[r][b] + T_RAS);
          end
        end
        CMD_WR, CMD_WRA, CMD_WRP: begin
          write_end[r][b] = p + WL + BURST;
          write_group[r][g] = p;
          wrend_group[r][g] = p + WL + BURST;
          if (c.code != CMD_WRP)
            add_burst(r, p + WL);
          if (c.code == CMD_WRA) begin
            is_open[r][b] = 0;
            closed[r][b] = latest(p + WL + BURST + T_WR, opened[r][b] + T_RAS);
          end
        end
        CMD_MRR:
          add_burst(r, p + RL);
        CMD_PREPB, CMD_PRESB, CMD_PREAB: begin
          set = named_banks(c);
          for (int k = 0; k < 32; k++)
            if (set[k] && is_open[r][k]) begin
              is_open[r][k] = 0;
              closed[r][k] = p;
            end
        end
        CMD_REFAB, CMD_REFSB: begin
          set = named_banks(c);
          for (int k = 0; k < 32; k++)
            if (set[k])
              refreshed[r][k] = p + (c.code == CMD_REFAB ? T_RFC1 : T_RFCSB);
        end
        default: ;
      endcase
    endfunction

    // The open row of a bank, for the data of a column command.
    function logic [17:0] open_row(int r, int b);
      return row[r][b];
    endfunction

    function bit bank_open(int r, int b);
      return is_open[r][b];
    endfunction

    function bit bank_idle(int r, int b, longint p);
      return !is_open[r][b] && p >= closed[r][b] + T_RP && p >= refreshed[r][b];
    endfunction
  endclass

endpackage
