// Array sequencer: descriptor walk, sample framing and the control of both passes.
module mac_sequencer #(
  parameter int LANES = 8         // 6, 7 or 8
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [6:0]   rdf_words,
  input  logic [5:0]   rdf_head,
  output logic         rdf_rd_en,
  output logic [5:0]   rdf_rd_addr,
  output logic         rdf_release,

  input  logic         desc_valid,
  input  logic [29:0]  desc_data,
  output logic         desc_pop,

  output logic         resf_wr_en,
  output logic [127:0] resf_wr_data,
  input  logic         resf_full,
  input  logic         resf_ready,

  output logic         weight_ce,
  output logic         weight_we,
  output logic [6:0]   weight_addr,
  output logic         weight_upper,   // write the upper half of the FIFO word
  output logic         load_capture,   // FIFO word for the weights on rdf_rd_data

  output logic         grad_clear,
  output logic         grad_re,
  output logic [6:0]   grad_raddr,
  input  logic [255:0] grad_rdata,

  output logic         dot_valid,
  output logic         dot_even,
  output logic         dot_first,
  output logic         dot_last,
  output logic         dot_tail,
  output logic         dot_lead,       // fewer than 8 lanes from here on
  output logic         dot_fetch,
  output logic [2:0]   dot_offset,
  output logic         dot_take,
  output logic         dot_high,
  output logic         dot_late,
  output logic         dot_beyond,
  output logic         upd_valid,
  output logic         upd_even,
  output logic         upd_first,
  output logic         upd_last,
  output logic [6:0]   upd_addr,
  output logic [15:0]  upd_scale,
  output logic         upd_label,      // fewer than 8 lanes from here on
  output logic         upd_fetch,
  output logic [2:0]   upd_offset,
  output logic         upd_take,
  output logic         upd_high,
  output logic         upd_late,
  output logic         upd_beyond,
  input  logic         upd_done,

  output logic [15:0]  scale,
  input  logic         scale_valid,
  input  logic [15:0]  scale_value,
  output logic         scale_pop,

  output logic         array_busy,
  output logic         grad_valid
);

  typedef enum logic [1:0] {
    RUN,
    DROP,
    LOAD,
    WRITE
  } state_t;

  localparam logic [1:0] READ_SAMPLES = 2'd0;
  localparam logic [1:0] LOAD_WEIGHTS = 2'd1;
  localparam logic [1:0] CLEAR_GRAD = 2'd2;
  localparam logic [1:0] WRITE_GRAD = 2'd3;

  state_t state;

  localparam bit ROTATE = LANES < 8;
  localparam int COUNT_BITS = ROTATE ? 8 : 7;

  // Dot cycles of a sample at d = 32 (f + 1).
  function automatic int pass_cycles(int f);
    return (32 * (f + 1) + LANES - 1) / LANES;
  endfunction

  // CURRENT SETTINGS
  logic                  settings_valid;
  logic [4:0]            features;
  logic [6:0]            sample_words;   // FIFO words of a sample, d/16
  logic [COUNT_BITS-1:0] last_cycle;     // P - 1
  logic [COUNT_BITS-1:0] tail_cycle;     // first partial sums to the reduction
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  lead_sums;      // P odd, see below; fewer than 8 lanes
  /* verilator lint_on UNUSEDSIGNAL */

  assign sample_words = {1'b0, features, 1'b0} + 7'd2;

  // With P odd the lanes give their partial sums in the order ps[1], ps[2],
  // ps[3], ps[0] or ps[3], ps[0], ps[1], ps[2]. The reduction then starts one
  // cycle later and takes the first of the four in a cycle of its own, so
  // that each pair of partial sums is complete when its adder starts.
  if (ROTATE) begin : g_pass_length
    always_comb begin
      last_cycle = '0;
      tail_cycle = '0;
      lead_sums = 1'b0;
      for (int f = 0; f < 32; f++) begin
        if (features == 5'(f)) begin
          last_cycle = COUNT_BITS'(pass_cycles(f) - 1);
          tail_cycle = COUNT_BITS'(pass_cycles(f) - 4 + pass_cycles(f) % 2);
          lead_sums = pass_cycles(f) % 2 == 1;
        end
      end
    end
  end else begin : g_pass_length
    assign last_cycle = {features, 2'b11};
    assign tail_cycle = {features, 2'b00};
    assign lead_sums = 1'b0;
  end

  // Dot and update passes take turns at the FIFO read port, dot on even
  // cycles.
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // FIFO ACCOUNTING
  // Words claimed by a pass or by a load or drop, and not yet released, are
  // not available. A release may reach rdf_words one cycle late, so the last
  // release is taken off as well. The update pass releases its words on odd
  // cycles, two cycles after the read, so that this costs nothing when the
  // dot pass decides to start on the odd cycles.
  logic [6:0] claimed;
  logic       upd_release;
  logic       released_last;
  logic [7:0] available;
  logic       available_one;
  logic       available_sample;

  assign available = {1'b0, rdf_words} - {1'b0, claimed} - {7'd0, released_last};
  assign available_one = !available[7] && available != 8'd0;
  assign available_sample = !available[7] && available[6:0] >= sample_words;

  // DESCRIPTORS
  // desc_pop is registered, and the head may change one cycle after it, so
  // the head is looked at again only two cycles after a pop.
  logic [1:0]  desc_type;
  logic [7:0]  desc_words;
  logic [4:0]  desc_features;
  logic [15:0] desc_scale;
  logic        desc_matches;
  logic        pop_last;
  logic        desc_seen;

  assign desc_type = desc_data[29:28];
  assign desc_words = {desc_data[27:21], 1'b0};
  assign desc_features = desc_data[20:16] == 5'd0 ? 5'd1 : desc_data[20:16];
  assign desc_scale = desc_data[15:0];
  assign desc_matches = settings_valid && desc_features == features && desc_scale == scale;
  assign desc_seen = desc_valid && !desc_pop && !pop_last;

  // SAMPLES IN FLIGHT
  logic [11:0] stream_words;    // words given by READ_SAMPLES, not yet in a sample
  logic [3:0]  busy;            // from dot start to the last gradient write
  logic [3:0]  ahead;           // from dot start to update start, at most 8
  logic        quiet;

  assign quiet = busy == 4'd0 && stream_words < {5'd0, sample_words};

  // DOT PASS CONTROL
  // With 8 lanes a pass reads a FIFO word in each even cycle of its own and
  // starts in a cycle that keeps these reads in its turn. With fewer lanes a
  // pass starts in any cycle and its window walk keeps its reads in its turn.
  logic                  dot_on;
  logic [COUNT_BITS-1:0] dot_count;
  logic [5:0]            dot_pointer;
  logic                  dot_read;
  logic                  dot_end;
  logic                  dot_go;

  assign dot_end = dot_on && dot_count == last_cycle;
  assign dot_go = (ROTATE || phase) && (!dot_on || dot_end) && state == RUN && settings_valid
               && stream_words >= {5'd0, sample_words} && available_sample && ahead < 4'd8;

  // UPDATE PASS CONTROL
  logic                  upd_on;
  logic [COUNT_BITS-1:0] upd_count;
  logic [5:0]            upd_pointer;
  logic                  upd_read;
  logic                  upd_end;
  logic                  upd_go;

  assign upd_end = upd_on && upd_count == last_cycle;
  assign upd_go = (ROTATE || !phase) && (!upd_on || upd_end) && scale_valid;
  assign scale_pop = upd_go;

  // LOAD AND DROP CONTROL
  logic [7:0] load_left;
  logic       load_go;
  logic       load_read;
  logic       load_data;
  logic       load_lower;
  logic       load_upper;
  logic [7:0] load_addr;
  logic       load_done;
  logic       drop_go;

  assign load_go = state == LOAD && load_left != 8'd0 && available_one && !load_read;
  assign load_done = state == LOAD && load_left == 8'd0 && !load_read
                  && !load_data && !load_lower && !load_upper;
  assign drop_go = state == DROP && stream_words != 12'd0 && available_one;

  // WRITE-BACK CONTROL
  // A result word goes out at most every third cycle, so resf_full has
  // caught up with the last write even if it follows one cycle late.
  typedef enum logic [1:0] {
    WB_READ,
    WB_DATA,
    WB_SEND
  } write_step_t;

  write_step_t write_step;
  logic [7:0]  write_word;
  logic        write_send;

  assign write_send = state == WRITE && write_step == WB_SEND && resf_ready && !resf_full;

  // DESCRIPTOR WALK
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RUN;
      settings_valid <= 1'b0;
      features <= 5'd1;
      scale <= 16'd0;
      desc_pop <= 1'b0;
      pop_last <= 1'b0;
      grad_clear <= 1'b0;
      grad_valid <= 1'b0;
      load_left <= 8'd0;
      write_step <= WB_READ;
      write_word <= 8'd0;
    end else begin
      desc_pop <= 1'b0;
      pop_last <= desc_pop;
      grad_clear <= 1'b0;
      case (state)
        RUN: begin
          if (desc_seen && desc_type == READ_SAMPLES && desc_matches) begin
            desc_pop <= 1'b1;
          end else if (desc_seen && quiet) begin
            // An incomplete sample is dropped before any other operation.
            if (stream_words != 12'd0) begin
              state <= DROP;
            end else begin
              case (desc_type)
                READ_SAMPLES: begin
                  settings_valid <= 1'b1;
                  features <= desc_features;
                  scale <= desc_scale;
                  desc_pop <= 1'b1;
                end
                LOAD_WEIGHTS: begin
                  state <= LOAD;
                  load_left <= desc_words;
                end
                CLEAR_GRAD: begin
                  grad_clear <= 1'b1;
                  grad_valid <= 1'b1;
                  desc_pop <= 1'b1;
                end
                WRITE_GRAD: begin
                  state <= WRITE;
                  write_step <= WB_READ;
                  write_word <= 8'd0;
                end
              endcase
            end
          end
        end
        DROP: begin
          if (stream_words == 12'd0) begin
            state <= RUN;
          end
        end
        LOAD: begin
          if (load_go) begin
            load_left <= load_left - 8'd1;
          end
          if (load_done) begin
            state <= RUN;
            desc_pop <= 1'b1;
          end
        end
        default: begin
          case (write_step)
            WB_READ: begin
              write_step <= WB_DATA;
            end
            WB_DATA: begin
              write_step <= WB_SEND;
            end
            default: begin
              if (write_send) begin
                write_step <= WB_READ;
                write_word <= write_word + 8'd1;
                if (write_word == 8'd255) begin
                  state <= RUN;
                  desc_pop <= 1'b1;
                end
              end
            end
          endcase
        end
      endcase
    end
  end

  // SAMPLE STREAM AND COUNTERS
  logic [11:0] stream_add;

  always_comb begin
    stream_add = 12'd0;
    if (state == RUN && desc_seen) begin
      if (desc_type == READ_SAMPLES && (desc_matches || (quiet && stream_words == 12'd0))) begin
        stream_add = {4'd0, desc_words};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_words <= 12'd0;
      busy <= 4'd0;
      ahead <= 4'd0;
      claimed <= 7'd0;
      upd_release <= 1'b0;
      rdf_release <= 1'b0;
      released_last <= 1'b0;
    end else begin
      stream_words <= stream_words + stream_add
                    - (dot_go ? {5'd0, sample_words} : 12'd0)
                    - {11'd0, drop_go};
      busy <= busy + {3'd0, dot_go} - {3'd0, upd_done};
      ahead <= ahead + {3'd0, dot_go} - {3'd0, upd_go};
      claimed <= claimed + (dot_go ? sample_words : 7'd0)
               + {6'd0, load_go} + {6'd0, drop_go} - {6'd0, rdf_release};
      upd_release <= upd_read;
      rdf_release <= upd_release || load_read || drop_go;
      released_last <= rdf_release;
    end
  end

  // PASSES
  always_ff @(posedge clk) begin
    if (rst) begin
      dot_on <= 1'b0;
      dot_count <= '0;
      upd_on <= 1'b0;
      upd_count <= '0;
    end else begin
      if (dot_go) begin
        dot_on <= 1'b1;
        dot_count <= '0;
      end else if (dot_end) begin
        dot_on <= 1'b0;
      end else if (dot_on) begin
        dot_count <= dot_count + 1'b1;
      end
      if (upd_go) begin
        upd_on <= 1'b1;
        upd_count <= '0;
      end else if (upd_end) begin
        upd_on <= 1'b0;
      end else if (upd_on) begin
        upd_count <= upd_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (upd_go) begin
      upd_scale <= scale_value;
    end
  end

  // FIFO POINTERS
  // The pointers follow the FIFO head while the crossing is cleared and in
  // the first cycle after, when the head may still move.
  logic clear_last;

  always_ff @(posedge clk) begin
    clear_last <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst || clear_last) begin
      dot_pointer <= rdf_head;
      upd_pointer <= rdf_head;
    end else begin
      if (dot_read || load_read || drop_go) begin
        dot_pointer <= dot_pointer + 6'd1;
      end
      if (upd_read || load_read || drop_go) begin
        upd_pointer <= upd_pointer + 6'd1;
      end
    end
  end

  assign rdf_rd_en = dot_read || upd_read || load_read;
  assign rdf_rd_addr = dot_read ? dot_pointer : upd_pointer;

  // ARRAY CONTROL
  // The array takes the FIFO word and the weights one cycle after the read.
  always_ff @(posedge clk) begin
    if (rst) begin
      dot_valid <= 1'b0;
      upd_valid <= 1'b0;
    end else begin
      dot_valid <= dot_on;
      upd_valid <= upd_on;
    end
  end

  always_ff @(posedge clk) begin
    dot_first <= dot_count < 4;
    dot_tail <= dot_count == tail_cycle;
    upd_first <= upd_count == 0;
    upd_last <= upd_count == last_cycle;
  end

  // MEMORY READS OF THE PASSES
  logic       weight_fetch;
  logic [6:0] weight_word;
  logic       grad_fetch;
  logic [6:0] grad_word;

  if (ROTATE) begin : g_window
    // WINDOW WALKS
    // The weights are read one cycle after the window, and the gradient word
    // one cycle later still, in time for the update sums of stage 5.
    logic [6:0] last_word;       // d/8 - 1
    logic       upd_fetch_1;
    logic [6:0] upd_fetch_word_1;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [6:0] dot_start;       // the dot pass writes no word
    /* verilator lint_on UNUSEDSIGNAL */

    assign last_word = {features, 2'b11};

    lane_window #(
      .LANES (LANES)
    ) u_dot_window (
      .clk        (clk),
      .rst        (rst),
      .go         (dot_go),
      .on         (dot_on),
      .slot       (!phase),
      .last_word  (last_word),
      .read       (dot_read),
      .offset     (dot_offset),
      .start      (dot_start),
      .take       (dot_take),
      .high       (dot_high),
      .late       (dot_late),
      .beyond     (dot_beyond),
      .label      (dot_last),
      .fetch      (weight_fetch),
      .fetch_word (weight_word)
    );

    lane_window #(
      .LANES (LANES)
    ) u_upd_window (
      .clk        (clk),
      .rst        (rst),
      .go         (upd_go),
      .on         (upd_on),
      .slot       (phase),
      .last_word  (last_word),
      .read       (upd_read),
      .offset     (upd_offset),
      .start      (upd_addr),
      .take       (upd_take),
      .high       (upd_high),
      .late       (upd_late),
      .beyond     (upd_beyond),
      .label      (upd_label),
      .fetch      (upd_fetch_1),
      .fetch_word (upd_fetch_word_1)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        dot_lead <= 1'b0;
        dot_fetch <= 1'b0;
        upd_fetch <= 1'b0;
        grad_fetch <= 1'b0;
      end else begin
        dot_lead <= dot_on && lead_sums && dot_count == tail_cycle - 1'b1;
        dot_fetch <= dot_read;
        upd_fetch <= upd_read;
        grad_fetch <= upd_fetch_1;
      end
    end

    always_ff @(posedge clk) begin
      grad_word <= upd_fetch_word_1;
    end

    assign dot_even = 1'b0;
    assign upd_even = 1'b0;
  end else begin : g_window
    assign dot_read = dot_on && !dot_count[0];
    assign upd_read = upd_on && !upd_count[0];

    always_ff @(posedge clk) begin
      dot_even <= !dot_count[0];
      dot_last <= dot_count == last_cycle;
      upd_even <= !upd_count[0];
      upd_addr <= upd_count;
    end

    assign weight_fetch = dot_on;
    assign weight_word = dot_count;
    assign grad_fetch = upd_valid;
    assign grad_word = upd_addr;

    assign dot_lead = 1'b0;
    assign dot_fetch = 1'b0;
    assign dot_offset = 3'd0;
    assign dot_take = 1'b0;
    assign dot_high = 1'b0;
    assign dot_late = 1'b0;
    assign dot_beyond = 1'b0;
    assign upd_label = 1'b0;
    assign upd_fetch = 1'b0;
    assign upd_offset = 3'd0;
    assign upd_take = 1'b0;
    assign upd_high = 1'b0;
    assign upd_late = 1'b0;
    assign upd_beyond = 1'b0;
  end

  // MEMORY CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      load_read <= 1'b0;
      load_data <= 1'b0;
      load_lower <= 1'b0;
      load_upper <= 1'b0;
      load_addr <= 8'd0;
    end else begin
      load_read <= load_go;
      load_data <= load_read;
      load_lower <= load_data;
      load_upper <= load_lower;
      if (state != LOAD) begin
        load_addr <= 8'd0;
      end else if (load_lower || load_upper) begin
        load_addr <= load_addr + 8'd1;
      end
    end
  end

  // Weights past the 1,024th are read and dropped.
  assign weight_ce = weight_fetch || load_lower || load_upper;
  assign weight_we = (load_lower || load_upper) && !load_addr[7];
  assign weight_addr = weight_fetch ? weight_word : load_addr[6:0];
  assign weight_upper = load_upper;
  assign load_capture = load_data;

  assign grad_re = grad_fetch || (state == WRITE && write_step == WB_READ);
  assign grad_raddr = grad_fetch ? grad_word : write_word[7:1];

  // RESULT WORDS
  // Gradient word a goes out as two FIFO words, g[8a] to g[8a+3] first.
  always_ff @(posedge clk) begin
    if (rst) begin
      resf_wr_en <= 1'b0;
    end else begin
      resf_wr_en <= write_send;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE && write_step == WB_DATA) begin
      resf_wr_data <= write_word[0] ? grad_rdata[255:128] : grad_rdata[127:0];
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      array_busy <= 1'b0;
    end else begin
      array_busy <= state != RUN || busy != 4'd0 || stream_words != 12'd0 || desc_valid || desc_pop;
    end
  end

endmodule
