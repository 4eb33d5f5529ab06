// Register file of the clk_reg domain and its request handshakes to clk_mc.
module reg_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        push_req,
  output logic [27:0] push_data,
  input  logic        push_ack,
  output logic        ctrl_req,
  output logic [3:0]  ctrl_cmd,
  input  logic        ctrl_ack,

  output logic [63:0] cfg_mask,
  output logic [11:0] cfg_idle,
  output logic [7:0]  cfg_rate,
  output logic [5:0]  cfg_depth,
  output logic [8:0]  cfg_prob,
  output logic [15:0] cfg_seed,
  output logic [4:0]  cfg_features,
  output logic [15:0] cfg_scale,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] status_mc,                  // bits 3, 4 and 7 are not driven by clk_mc
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        array_busy,
  input  logic        grad_valid,
  input  logic [3:0][19:0] traffic_held,
  input  logic             traffic_held_overflow
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h001;
  localparam logic [11:0] ADDR_STATUS      = 12'h002;
  localparam logic [11:0] ADDR_QUEUE_PUSH  = 12'h003;
  localparam logic [11:0] ADDR_MASK_RANK0  = 12'h004;
  localparam logic [11:0] ADDR_MASK_RANK1  = 12'h005;
  localparam logic [11:0] ADDR_IDLE_WINDOW = 12'h006;
  localparam logic [11:0] ADDR_CREDIT      = 12'h007;
  localparam logic [11:0] ADDR_WRITE_PROB  = 12'h008;
  localparam logic [11:0] ADDR_LFSR_SEED   = 12'h009;
  localparam logic [11:0] ADDR_FEATURES    = 12'h00A;
  localparam logic [11:0] ADDR_SCALE       = 12'h00B;
  localparam logic [11:0] ADDR_RD_LINES_RANK0 = 12'h00C;
  localparam logic [11:0] ADDR_RD_LINES_RANK1 = 12'h00D;
  localparam logic [11:0] ADDR_WR_LINES_RANK0 = 12'h00E;
  localparam logic [11:0] ADDR_WR_LINES_RANK1 = 12'h00F;

  localparam logic [31:0] BLOCK_ID     = 32'h4E44_4103;  // [7:0]: revision of release 1.3
  localparam logic [15:0] STATUS_RESET = 16'h0040;

  // PIN REGISTERS
  logic        req_in;
  logic        write_in;
  logic [11:0] addr_in;
  logic [31:0] wdata_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_in <= reg_write;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // STATUS SYNCHRONIZERS
  logic [15:0] status;

  for (genvar i = 0; i < 16; i++) begin : g_status
    if (i == 7) begin : g_reserved
      assign status[i] = 1'b0;
    end else begin : g_sync
      sync_2ff #(
        .RESET_VALUE (STATUS_RESET[i])
      ) u_sync (
        .clk (clk),
        .rst (rst),
        .d   (i == 3 ? array_busy : i == 4 ? grad_valid : status_mc[i]),
        .q   (status[i])
      );
    end
  end

  logic push_ack_sync;
  logic ctrl_ack_sync;

  sync_2ff u_sync_push_ack (
    .clk (clk),
    .rst (rst),
    .d   (push_ack),
    .q   (push_ack_sync)
  );

  sync_2ff u_sync_ctrl_ack (
    .clk (clk),
    .rst (rst),
    .d   (ctrl_ack),
    .q   (ctrl_ack_sync)
  );

  // ACCESS DECODE
  typedef enum logic [1:0] {
    IDLE,
    PUSH,
    CTRL,
    DONE
  } state_t;

  state_t state;

  logic start;
  logic is_push;
  logic is_ctrl;
  logic local_done;

  assign start = (state == IDLE) & req_in;
  assign is_push = write_in & (addr_in == ADDR_QUEUE_PUSH);
  assign is_ctrl = write_in & (addr_in == ADDR_CTRL) & (wdata_in[3:0] != 4'd0);
  assign local_done = start & ~is_push & ~is_ctrl;

  // TRAFFIC COUNTS
  // Copied from the clk_mc held set once the snapshot's acknowledge is synchronized; the held set
  // was written in the same clk_mc cycle that raised the acknowledge and stays still until the
  // next snapshot, which cannot start before this handshake ends.
  logic [3:0][19:0] traffic;
  logic             traffic_overflow;
  logic             traffic_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      traffic <= '0;
      traffic_overflow <= 1'b0;
    end else if (traffic_load) begin
      traffic <= traffic_held;
      traffic_overflow <= traffic_held_overflow;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (addr_in)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_STATUS:      read_value = {16'd0, status};
      ADDR_MASK_RANK0:  read_value = cfg_mask[31:0];
      ADDR_MASK_RANK1:  read_value = cfg_mask[63:32];
      ADDR_IDLE_WINDOW: read_value = {20'd0, cfg_idle};
      ADDR_CREDIT:      read_value = {18'd0, cfg_depth, cfg_rate};
      ADDR_WRITE_PROB:  read_value = {23'd0, cfg_prob};
      ADDR_LFSR_SEED:   read_value = {16'd0, cfg_seed};
      ADDR_FEATURES:    read_value = {27'd0, cfg_features};
      ADDR_SCALE:       read_value = {16'd0, cfg_scale};
      ADDR_RD_LINES_RANK0: read_value = {traffic_overflow, 11'd0, traffic[0]};
      ADDR_RD_LINES_RANK1: read_value = {traffic_overflow, 11'd0, traffic[1]};
      ADDR_WR_LINES_RANK0: read_value = {traffic_overflow, 11'd0, traffic[2]};
      ADDR_WR_LINES_RANK1: read_value = {traffic_overflow, 11'd0, traffic[3]};
      default:          read_value = 32'd0;
    endcase
  end

  // SETTING REGISTERS
  // Only written while no CTRL handshake is open, so they are stable while
  // clk_mc stores its working copies.
  logic write_setting;

  assign write_setting = local_done & write_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_mask <= 64'd0;
      cfg_idle <= 12'd16;
      cfg_rate <= 8'h49;
      cfg_depth <= 6'd4;
      cfg_prob <= 9'd64;
      cfg_seed <= 16'hACE1;
      cfg_features <= 5'd7;
      cfg_scale <= 16'h3F80;
    end else if (write_setting) begin
      case (addr_in)
        ADDR_MASK_RANK0:  cfg_mask[31:0] <= wdata_in;
        ADDR_MASK_RANK1:  cfg_mask[63:32] <= wdata_in;
        ADDR_IDLE_WINDOW: cfg_idle <= wdata_in[11:0];
        ADDR_CREDIT: begin
          cfg_rate <= wdata_in[7:0];
          cfg_depth <= wdata_in[13:8];
        end
        ADDR_WRITE_PROB:  cfg_prob <= wdata_in[8:0];
        ADDR_LFSR_SEED:   cfg_seed <= wdata_in[15:0];
        ADDR_FEATURES:    cfg_features <= wdata_in[4:0];
        ADDR_SCALE:       cfg_scale <= wdata_in[15:0];
        default: begin
        end
      endcase
    end
  end

  // CLK_MC HANDSHAKES
  // A request rises only while its synchronized acknowledge is low, so a
  // handshake that a reset cut short is finished by clk_mc before the next one.
  // push_data and ctrl_cmd have no reset: they stay put under a request that
  // clk_mc may already have seen when the reset came.
  logic push_raise;
  logic push_done;
  logic ctrl_raise;
  logic ctrl_done;

  assign push_raise = ((start & is_push) | ((state == PUSH) & ~push_req)) & ~push_ack_sync;
  assign push_done = (state == PUSH) & push_req & push_ack_sync;
  assign ctrl_raise = ((start & is_ctrl) | ((state == CTRL) & ~ctrl_req)) & ~ctrl_ack_sync;
  assign ctrl_done = (state == CTRL) & ctrl_req & ctrl_ack_sync;
  assign traffic_load = ctrl_done & ctrl_cmd[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      push_req <= 1'b0;
      ctrl_req <= 1'b0;
    end else begin
      push_req <= (push_req & ~push_done) | push_raise;
      ctrl_req <= (ctrl_req & ~ctrl_done) | ctrl_raise;
    end
  end

  always_ff @(posedge clk) begin
    if (push_raise) begin
      push_data <= wdata_in[27:0];
    end
    if (ctrl_raise) begin
      ctrl_cmd <= wdata_in[3:0];
    end
  end

  // HOST HANDSHAKE
  logic finish;

  assign finish = local_done | push_done | ctrl_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start & is_push) begin
            state <= PUSH;
          end else if (start & is_ctrl) begin
            state <= CTRL;
          end else if (start) begin
            state <= DONE;
          end
        end
        PUSH: begin
          if (push_done) begin
            state <= DONE;
          end
        end
        CTRL: begin
          if (ctrl_done) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (!req_in) begin
            state <= IDLE;
          end
        end
      endcase

      if (finish) begin
        reg_ack <= 1'b1;
      end else if ((state == DONE) & ~req_in) begin
        reg_ack <= 1'b0;
      end

      if (local_done & ~write_in) begin
        reg_rdata <= read_value;
      end else if ((state == DONE) & ~req_in) begin
        reg_rdata <= 32'd0;
      end
    end
  end

endmodule
