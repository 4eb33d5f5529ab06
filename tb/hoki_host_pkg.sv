// Host memory controller model that keeps its traffic legal around the accelerator.
package hoki_host_pkg;
  import hoki_ddr5_pkg::*;
  import hoki_dram_check_pkg::*;

  class hoki_host;
    int unsigned state;

    // TRAFFIC SETTINGS
    int          load       [2];     // chance per free slot, in 1/1000
    bit [31:0]   banks      [2];     // banks the host opens, reads and writes
    int          misc_load;          // chance of a mode register, MPC, DES or rank-wide command, in 1/1000
    int          refsb_period [2];   // cycles between REFsb, 0 for none
    int          refab_period [2];   // cycles between REFab, 0 for none
    bit [3:0]    refsb_ba   [2];     // ba values that REFsb goes through
    bit          may_close  [2];     // the host may close the accelerator's rows to refresh
    logic [17:0] shared_rows [$];    // accelerator rows that the host opens now and then
    bit          paused;

    // REFRESH STATE
    longint      next_refsb [2];
    longint      next_refab [2];
    int          refsb_turn [2];
    int          refsb_due  [2];     // ba of a REFsb waiting for its banks, or -1
    bit          draining   [2];     // no ACT until the pending REFab

    // SCRIPTED COMMANDS
    dram_cmd_t   script [$];
    longint      script_at [$];      // first DRAM cycle of each
    int          script_slot [$];    // the slot it must take, or -1 for any
    bit          marker_wanted;
    bit          marker_rank;

    // COVERAGE
    int          two_ck_slot [4];
    int          issued [16];
    int          refreshes [2];

    function new(int unsigned seed);
      state = seed == 0 ? 32'h1234_5678 : seed;
      foreach (load[r]) begin
        load[r] = 0;
        banks[r] = '0;
        refsb_period[r] = 0;
        refab_period[r] = 0;
        refsb_ba[r] = 4'b1111;
        may_close[r] = 0;
        next_refsb[r] = 0;
        next_refab[r] = 0;
        refsb_turn[r] = 0;
        refsb_due[r] = -1;
        draining[r] = 0;
        refreshes[r] = 0;
      end
      misc_load = 0;
      paused = 0;
      marker_wanted = 0;
      marker_rank = 1;
      foreach (two_ck_slot[s])
        two_ck_slot[s] = 0;
      foreach (issued[i])
        issued[i] = 0;
    endfunction

    function int unsigned random();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int n);
      return int'(random() % n);
    endfunction

    function void start_refresh(int r, longint t);
      next_refsb[r] = t + (refsb_period[r] > 0 ? below(refsb_period[r]) : 0);
      next_refab[r] = t + refab_period[r] / 2;
    endfunction

    function void add_script(dram_cmd_t c, longint t, int slot = -1);
      script.push_back(c);
      script_at.push_back(t);
      script_slot.push_back(slot);
    endfunction

    // PLACEMENT
    function bit place(ref dram_cmd_t out [4], input dram_cmd_t c, input int s, input longint t,
                       input hoki_dram_checker view);
      c.valid = 1;
      c.slot = 2'(s);
      if (view.check(c, 4 * t + s) != "")
        return 0;
      view.apply(c, 4 * t + s);
      out[s] = c;
      issued[c.code]++;
      if (cmd_length(c.code) == 2)
        two_ck_slot[s]++;
      return 1;
    endfunction

    function dram_cmd_t command(logic [3:0] code, int r, int b);
      dram_cmd_t c;
      c = NO_CMD;
      c.valid = 1;
      c.code = code;
      c.rank = 1'(r);
      c.bank = 5'(b);
      return c;
    endfunction

    function logic [17:0] host_row();
      if (shared_rows.size() > 0 && below(10) == 0)
        return shared_rows[below(shared_rows.size())];
      return {2'b10, 16'(random())};
    endfunction

    function bit any_open(int r, bit [31:0] set, hoki_dram_checker view);
      for (int b = 0; b < 32; b++)
        if (set[b] && view.bank_open(r, b))
          return 1;
      return 0;
    endfunction

    function bit [31:0] same_ba(int ba);
      bit [31:0] set;
      set = '0;
      for (int g = 0; g < 8; g++)
        set[g * 4 + ba] = 1;
      return set;
    endfunction

    // Refresh work of rank r for slot s, once it is due.
    function bit refresh(ref dram_cmd_t out [4], input int r, input int s, input longint t,
                         input hoki_dram_checker view);
      dram_cmd_t c;
      if (refab_period[r] > 0 && t >= next_refab[r]) begin
        draining[r] = 1;
        if (any_open(r, '1, view)) begin
          if (!may_close[r] && (banks[r] != '1))
            return 0;
          return place(out, command(CMD_PREAB, r, 0), s, t, view);
        end
        if (place(out, command(CMD_REFAB, r, 0), s, t, view)) begin
          draining[r] = 0;
          next_refab[r] += refab_period[r];
          refreshes[r]++;
          return 1;
        end
        return 0;
      end
      if (refsb_period[r] > 0 && t >= next_refsb[r]) begin
        if (refsb_due[r] < 0) begin
          for (int k = 0; k < 4 && refsb_due[r] < 0; k++) begin
            refsb_turn[r] = (refsb_turn[r] + 1) % 4;
            if (refsb_ba[r][refsb_turn[r]])
              refsb_due[r] = refsb_turn[r];
          end
        end
        if (refsb_due[r] < 0)
          return 0;
        c = command(CMD_REFSB, r, refsb_due[r]);
        if (any_open(r, same_ba(refsb_due[r]), view)) begin
          if (!may_close[r])
            return 0;
          return place(out, command(CMD_PRESB, r, refsb_due[r]), s, t, view);
        end
        if (place(out, c, s, t, view)) begin
          refsb_due[r] = -1;
          next_refsb[r] += refsb_period[r];
          refreshes[r]++;
          return 1;
        end
      end
      return 0;
    endfunction

    // Random traffic of rank r in slot s.
    function bit traffic(ref dram_cmd_t out [4], input int r, input int s, input longint t,
                         input hoki_dram_checker view);
      dram_cmd_t c;
      int        b;
      int        pick;

      if (below(1000) < misc_load) begin
        pick = below(10);
        case (pick)
          0: c = command(CMD_PRESB, r, below(4));
          1: c = command(CMD_PREAB, r, 0);
          2: c = command(CMD_MRR, r, below(32));
          3: c = command(CMD_MRW, r, below(32));
          4: c = command(CMD_MPC, r, below(32));
          5: c = command(CMD_RSVD, r, below(32));
          6: c = command(CMD_DES, r, below(32));
          7: c = command(CMD_REFSB, r, below(4));
          default: c = command(CMD_PREPB, r, below(32));
        endcase
        if (c.code == CMD_MRR || c.code == CMD_MRW) begin
          c.row = 18'(below(100));
          c.col = 11'(below(256));
        end
        if ((c.code == CMD_PRESB || c.code == CMD_PREAB || c.code == CMD_PREPB) && !may_close[r] && banks[r] != '1)
          return 0;
        if (c.code == CMD_DES) begin
          out[s] = c;
          out[s].slot = 2'(s);
          return 1;
        end
        return place(out, c, s, t, view);
      end

      for (int attempt = 0; attempt < 3; attempt++) begin
        b = below(32);
        if (!banks[r][b])
          continue;
        if (refsb_due[r] >= 0 && b % 4 == refsb_due[r])
          continue;
        if (view.bank_open(r, b)) begin
          pick = below(100);
          if (pick < 30)
            c = command(CMD_RD, r, b);
          else if (pick < 50)
            c = command(CMD_WR, r, b);
          else if (pick < 55)
            c = command(CMD_RDA, r, b);
          else if (pick < 60)
            c = command(CMD_WRA, r, b);
          else if (pick < 63)
            c = command(CMD_WRP, r, b);
          else
            c = command(CMD_PREPB, r, b);
          c.col = 11'(below(64) * 16);
        end
        else begin
          if (draining[r])
            continue;
          c = command(CMD_ACT, r, b);
          c.row = host_row();
        end
        if (place(out, c, s, t, view))
          return 1;
      end
      return 0;
    endfunction

    // Commands of DRAM cycle t, from a view that holds every command before it.
    function void decide(longint t, hoki_dram_checker view, output dram_cmd_t out [4]);
      bit placed;
      int r;
      int refresh_slot;
      foreach (out[s])
        out[s] = NO_CMD;
      refresh_slot = below(4);

      for (int s = 0; s < 4; s++) begin
        if (!view.bus_free(4 * t + s))
          continue;
        placed = 0;

        for (int i = 0; i < script.size() && !placed; i++)
          if (script_at[i] <= t && (script_slot[i] < 0 || script_slot[i] == s) && place(out, script[i], s, t, view)) begin
            script.delete(i);
            script_at.delete(i);
            script_slot.delete(i);
            placed = 1;
          end
        if (placed || paused)
          continue;

        if (marker_wanted) begin
          dram_cmd_t c;
          c = command(CMD_MRW, marker_rank, 0);
          c.row = 18'(127);
          if (place(out, c, s, t, view)) begin
            marker_wanted = 0;
            continue;
          end
        end

        for (r = 0; r < 2 && !placed && s >= refresh_slot; r++)
          placed = refresh(out, r, s, t, view);
        if (placed)
          continue;

        r = below(2);
        if (below(1000) < load[r])
          void'(traffic(out, r, s, t, view));
        else if (below(1000) < load[1 - r])
          void'(traffic(out, 1 - r, s, t, view));
      end
    endfunction
  endclass

endpackage
