// Push and arm handshakes, working copies of the settings, and the clk_mc status bits.
module batch_ctrl
  import dram_timing_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // register domain
  input  logic        push_req,
  output logic        push_ack,
  input  logic [27:21] push_op,
  input  logic        ctrl_req,
  input  logic [3:0]  ctrl_cmd,
  output logic        ctrl_ack,
  input  logic [63:0] cfg_mask,
  input  logic [11:0] cfg_idle,
  input  logic [7:0]  cfg_rate,
  input  logic [5:0]  cfg_depth,
  input  logic [8:0]  cfg_prob,
  input  logic [15:0] cfg_seed,
  input  logic [4:0]  cfg_features,
  input  logic [15:0] cfg_scale,
  output logic [15:0] status_mc,
  output logic        snapshot,

  // queue
  output logic        push_write,
  input  logic        push_done,
  input  logic        queue_full,
  input  logic        queue_empty,
  output logic        commit,
  output logic [6:0]  commit_count,

  // issue
  input  logic        running,
  input  logic        start,
  input  logic        bad_op,
  input  logic        desc_overflow,
  output logic        armed,
  output logic        abort,
  output logic        grad_desc,
  output logic [29:0] grad_desc_data,

  // working copies
  output logic [63:0] arm_mask,
  output logic [11:0] arm_idle,
  output logic [15:0] arm_seed,
  output logic [8:0]  arm_prob,
  output logic        arm_write,
  output logic [63:0] run_mask,
  output logic [11:0] run_idle,
  output logic [7:0]  run_rate,
  output logic [5:0]  run_depth,
  output logic [8:0]  run_prob,
  output logic [4:0]  run_features,
  output logic [15:0] run_scale,
  output logic        run_write,

  // crossings and data path
  input  logic [6:0]  resf_count,
  input  logic        resf_ready,
  input  logic        desc_ready,
  input  logic        rdf_ready,
  input  logic        rd_overflow,
  input  logic        res_underflow,
  input  logic        rd_missing
);

  // SYNCHRONIZERS
  logic push_seen;
  logic ctrl_seen;

  sync_2ff u_push_sync (
    .clk (clk),
    .rst (rst),
    .d   (push_req),
    .q   (push_seen)
  );

  sync_2ff u_ctrl_sync (
    .clk (clk),
    .rst (rst),
    .d   (ctrl_req),
    .q   (ctrl_seen)
  );

  // PUSH
  logic [6:0] pushed;
  logic       push_new;
  logic       queue_overflow;

  assign push_new = push_seen & ~push_ack & ~push_write;
  assign queue_overflow = push_new & queue_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ack <= 1'b0;
      push_write <= 1'b0;
    end else begin
      if (push_new) begin
        push_write <= ~queue_full;
        push_ack <= queue_full;
      end else if (push_write && push_done) begin
        push_write <= 1'b0;
        push_ack <= 1'b1;
      end else if (!push_seen) begin
        push_ack <= 1'b0;
      end
    end
  end

  // LAST PUSHED OPERATION
  // A write-back batch holds exactly the last operation pushed, so its type and banks are known here
  // at the arm, before the array is asked for the gradient.
  logic [1:0] last_type;
  logic       last_rank;
  logic [1:0] last_pair;
  logic [1:0] last_ba;

  always_ff @(posedge clk) begin
    if (push_write && push_done) begin
      {last_type, last_rank, last_pair, last_ba} <= push_op;
    end
  end

  // ARM
  logic ctrl_new;
  logic arm_read_cmd;
  logic arm_write_cmd;
  logic clear_cmd;
  logic waiting;
  logic read_ok;
  logic write_ok;
  logic write_good;
  logic write_skipped;
  logic gradient_in;
  logic wait_lost;
  logic arm_error;
  logic ctrl_cut;

  assign ctrl_new = ctrl_seen & ~ctrl_ack & ~waiting;
  assign arm_read_cmd = ctrl_new & ctrl_cmd[0] & ~ctrl_cmd[1];
  assign arm_write_cmd = ctrl_new & ctrl_cmd[1] & ~ctrl_cmd[0];
  assign clear_cmd = ctrl_new & ctrl_cmd[2];
  assign snapshot = ctrl_new & ctrl_cmd[3];
  assign read_ok = ~armed & (pushed != 7'd0);
  // A write-back batch holds exactly one operation and needs the array for its gradient.
  assign write_ok = ~armed & ~running & (pushed == 7'd1) & desc_ready & resf_ready;
  // A write-back whose operation the batch will skip gets no gradient, so that no stream is left
  // in the array and the result FIFO for the next write-back to find.
  assign write_good = (last_type == OP_WRITE_GRAD) & cfg_mask[{last_rank, last_pair, 1'b0, last_ba}]
                    & cfg_mask[{last_rank, last_pair, 1'b1, last_ba}];
  assign write_skipped = arm_write_cmd & write_ok & ~write_good;
  assign gradient_in = waiting & (resf_count == 7'd64);
  assign wait_lost = waiting & ~gradient_in & (~resf_ready | ~desc_ready);
  assign commit = (arm_read_cmd & read_ok) | gradient_in | write_skipped;
  // A write-back batch is its one operation. Pushes taken while its arm waited, which only a
  // rst_reg_n cutting that arm allows, belong to the next batch.
  assign commit_count = gradient_in ? 7'd1 : pushed;
  assign arm_error = (ctrl_new & ctrl_cmd[0] & ctrl_cmd[1])
                   | (arm_read_cmd & ~read_ok)
                   | (arm_write_cmd & ~write_ok)
                   | wait_lost;
  assign grad_desc = arm_write_cmd & write_ok & write_good;
  assign grad_desc_data = {2'd3, 7'd64, cfg_features, cfg_scale};

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_ack <= 1'b0;
      waiting <= 1'b0;
      armed <= 1'b0;
      arm_write <= 1'b0;
      pushed <= 7'd0;
    end else begin
      if (ctrl_new) begin
        ctrl_ack <= ~grad_desc;
        waiting <= grad_desc;
      end else if (gradient_in || wait_lost) begin
        ctrl_ack <= ctrl_seen & ~ctrl_cut;
        waiting <= 1'b0;
      end else if (!ctrl_seen) begin
        ctrl_ack <= 1'b0;
      end

      if (commit) begin
        armed <= 1'b1;
        arm_write <= gradient_in | write_skipped;
      end else if (start) begin
        armed <= 1'b0;
      end

      if (commit) begin
        pushed <= pushed - commit_count + {6'd0, push_write & push_done};
      end else if (push_write && push_done) begin
        pushed <= pushed + 7'd1;
      end
    end
  end

  // A write-back arm whose request was cut by rst_reg_n still completes, but
  // is not acknowledged, so that the next request is never taken as answered.
  always_ff @(posedge clk) begin
    if (rst || !waiting) begin
      ctrl_cut <= 1'b0;
    end else if (!ctrl_seen) begin
      ctrl_cut <= 1'b1;
    end
  end

  // WORKING COPIES
  // The settings are taken as soon as the arm is seen, while the register port
  // still holds them; a write-back arm may outlast the request itself.
  logic [7:0]  arm_rate;
  logic [5:0]  arm_depth;
  logic [4:0]  arm_features;
  logic [15:0] arm_scale;
  logic        take_settings;

  assign take_settings = (arm_read_cmd & read_ok) | (arm_write_cmd & write_ok);

  always_ff @(posedge clk) begin
    if (take_settings) begin
      arm_mask <= cfg_mask;
      arm_idle <= cfg_idle;
      arm_rate <= cfg_rate;
      arm_depth <= cfg_depth;
      arm_prob <= cfg_prob;
      arm_seed <= cfg_seed;
      arm_features <= cfg_features;
      arm_scale <= cfg_scale;
    end
    if (start) begin
      run_mask <= arm_mask;
      run_idle <= arm_idle;
      run_rate <= arm_rate;
      run_depth <= arm_depth;
      run_prob <= arm_prob;
      run_features <= arm_features;
      run_scale <= arm_scale;
      run_write <= arm_write;
    end
  end

  // ARRAY ABORT
  logic rdf_ready_last;
  logic mac_abort;

  assign mac_abort = running & rdf_ready_last & ~rdf_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdf_ready_last <= 1'b0;
      abort <= 1'b0;
    end else begin
      rdf_ready_last <= rdf_ready;
      if (start) begin
        abort <= 1'b0;
      end else if (mac_abort) begin
        abort <= 1'b1;
      end
    end
  end

  // STATUS
  logic [15:8] sticky;
  logic [15:8] events;

  assign events = {desc_overflow, mac_abort, queue_overflow, arm_error, bad_op, rd_missing, res_underflow,
                   rd_overflow};

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= '0;
      status_mc <= 16'h0040;
    end else begin
      sticky <= (clear_cmd ? 8'd0 : sticky) | events;
      status_mc <= {sticky, 1'b0, queue_empty, queue_full, 2'b00,
                    (armed & arm_write) | (running & run_write), running, armed};
    end
  end

endmodule
