// Operation queue in one SRAM, with a prefetch window of the committed batches.
module cmd_queue
  import dram_timing_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,   // holds the queue through scan shift

  // push
  input  logic             push_write,
  input  logic [27:0]      push_data,
  output logic             push_done,

  // batches
  input  logic             commit,
  input  logic [6:0]       commit_count,
  input  logic             start,
  input  logic             pop,
  input  logic [63:0]      arm_mask,
  input  logic [63:0]      run_mask,
  input  logic             arm_write,
  input  logic             run_write,

  // current and next operation
  output logic             op_valid,
  output logic [1:0]       op_type,
  output logic [1:0]       op_rank,
  output logic [1:0][1:0]  op_pair,
  output logic [1:0][1:0]  op_ba,
  output logic [1:0][15:0] op_row,
  output logic [1:0][5:0]  op_last_line,
  output logic             op_skip,
  output logic             op_bad,
  output logic             op_end,

  output logic             full,
  output logic             empty
);

  // STORAGE
  logic        fetch;
  logic        write;
  logic [5:0]  tail;
  logic [5:0]  fetch_addr;
  logic [27:0] ram_data;

  // scan_en holds the queue, so a push waits for it to fall rather than be counted and lost.
  assign write = push_write & ~fetch & ~scan_en;
  assign push_done = write;

  sram_64x28 u_ram (
    .clk   (clk),
    .ce    ((fetch | write) & ~scan_en),
    .we    (write),
    .addr  (fetch ? fetch_addr : tail),
    .wdata (push_data),
    .rdata (ram_data)
  );

  // OCCUPANCY
  // An operation leaves the queue when it is complete, not when it is fetched.
  logic [6:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 7'd0;
      tail <= 6'd0;
    end else begin
      count <= count + {6'd0, write} - {6'd0, pop};
      if (write) begin
        tail <= tail + 6'd1;
      end
    end
  end

  assign full = count[6];
  assign empty = count == 7'd0;

  // FETCH
  // At most two batches are committed and not yet fetched: the one being fetched
  // and, while it runs, the next armed one.
  logic [6:0] fetch_left;
  logic       fetch_armed;
  logic       pending;
  logic [6:0] pending_count;
  logic [2:0] window_count;
  logic       arriving;
  logic       arriving_end;
  logic       arriving_armed;
  logic       from_pending;

  assign from_pending = fetch_left == 7'd0;
  assign fetch = ((fetch_left != 7'd0) | pending) & ({1'b0, window_count} + {3'd0, arriving} < 4'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_addr <= 6'd0;
      fetch_left <= 7'd0;
      fetch_armed <= 1'b0;
      pending <= 1'b0;
      arriving <= 1'b0;
    end else begin
      arriving <= fetch;
      if (fetch) begin
        fetch_addr <= fetch_addr + 6'd1;
      end
      if (fetch && from_pending) begin
        fetch_left <= pending_count - 7'd1;
        fetch_armed <= 1'b1;
        pending <= 1'b0;
      end else if (fetch) begin
        fetch_left <= fetch_left - 7'd1;
      end else if (commit && from_pending && !pending) begin
        fetch_left <= commit_count;
        fetch_armed <= 1'b1;
      end
      if (commit && !(from_pending && !pending)) begin
        pending <= 1'b1;
      end
      if (start) begin
        fetch_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      pending_count <= commit_count;
    end
    if (fetch) begin
      arriving_end <= from_pending ? (pending_count == 7'd1) : (fetch_left == 7'd1);
      arriving_armed <= from_pending | fetch_armed;
    end
  end

  // DECODE OF THE FETCHED OPERATION
  logic [1:0]  new_type;
  logic        new_rank;
  logic [1:0]  new_pair;
  logic [1:0]  new_ba;
  logic [15:0] new_row;
  logic [5:0]  new_last_line;
  logic [63:0] mask;
  logic        batch_write;
  logic        mask_ok;
  logic        wrong_type;
  logic        new_bad;
  logic        new_skip;

  assign new_type = ram_data[27:26];
  assign new_rank = ram_data[25];
  assign new_pair = ram_data[24:23];
  assign new_ba = ram_data[22:21];
  assign new_row = ram_data[20:5];
  assign new_last_line = (new_type == OP_WRITE_GRAD) ? 6'd63 : {ram_data[4:0], 1'b1};

  // The fetch batch was armed when read; its settings are the armed ones until it starts.
  assign mask = arriving_armed ? arm_mask : run_mask;
  assign batch_write = arriving_armed ? arm_write : run_write;
  assign mask_ok = mask[{new_rank, new_pair, 1'b0, new_ba}] & mask[{new_rank, new_pair, 1'b1, new_ba}];
  assign wrong_type = batch_write ? (new_type != OP_WRITE_GRAD) : (new_type == OP_WRITE_GRAD);
  assign new_bad = wrong_type | ((new_type != OP_CLEAR_GRAD) & ~mask_ok);
  assign new_skip = new_bad | (new_type == OP_CLEAR_GRAD);

  // WINDOW
  // Entry 0 is the current operation, entry 1 the next one, of which only the banks are needed.
  localparam int ENTRY_W = 2 + 1 + 2 + 2 + 16 + 6 + 1 + 1 + 1;

  logic [3:0][ENTRY_W-1:0] entry;
  logic [ENTRY_W-1:0]      new_entry;
  logic [3:0]              entry_valid;
  logic [1:0]              arrive_slot;
  logic [3:0]              valid_shifted;

  assign valid_shifted = {1'b0, entry_valid[3:1]};

  assign arrive_slot = 2'(window_count - {2'd0, pop});

  assign new_entry = {new_type, new_rank, new_pair, new_ba, new_row, new_last_line, new_skip, new_bad, arriving_end};

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= 3'd0;
      entry_valid <= '0;
    end else begin
      window_count <= window_count + {2'd0, arriving} - {2'd0, pop};
      for (int j = 0; j < 4; j++) begin
        if (arriving && (2'(j) == arrive_slot)) begin
          entry_valid[j] <= 1'b1;
        end else if (pop) begin
          entry_valid[j] <= valid_shifted[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (arriving && (2'(j) == arrive_slot)) begin
        entry[j] <= new_entry;
      end else if (pop && j < 3) begin
        entry[j] <= entry[j+1];
      end
    end
  end

  assign op_valid = entry_valid[0];
  assign {op_type, op_rank[0], op_pair[0], op_ba[0], op_row[0], op_last_line[0], op_skip, op_bad, op_end} = entry[0];
  assign op_rank[1] = entry[1][29];
  assign op_pair[1] = entry[1][28:27];
  assign op_ba[1] = entry[1][26:25];
  assign op_row[1] = entry[1][24:9];
  assign op_last_line[1] = entry[1][8:3];

endmodule
