// Descriptor FIFO from clk_mc to clk_mac, 16 entries of 30 bits in flops.
module desc_xfer (
  input  logic        clk_mc,
  input  logic        rst_mc,
  input  logic        clk_mac,
  input  logic        rst_mac,

  input  logic        desc_push,
  input  logic [29:0] desc_wr_data,
  output logic        desc_full,
  output logic        desc_wr_ready,

  output logic        desc_valid,
  output logic [29:0] desc_rd_data,
  input  logic        desc_pop,
  output logic        desc_rd_ready
);

  // CLEAR HANDSHAKE
  logic mc_req;
  logic mc_ack;
  logic mc_clear;
  logic mc_ready_next;
  logic mac_req;
  logic mac_ack;
  logic mac_clear;
  logic mac_ready_next;

  xfer_reset u_reset_mc (
    .clk        (clk_mc),
    .rst        (rst_mc),
    .peer_req   (mac_req),
    .peer_ack   (mac_ack),
    .req        (mc_req),
    .ack        (mc_ack),
    .clear      (mc_clear),
    .ready_next (mc_ready_next)
  );

  xfer_reset u_reset_mac (
    .clk        (clk_mac),
    .rst        (rst_mac),
    .peer_req   (mc_req),
    .peer_ack   (mc_ack),
    .req        (mac_req),
    .ack        (mac_ack),
    .clear      (mac_clear),
    .ready_next (mac_ready_next)
  );

  always_ff @(posedge clk_mc) begin
    desc_wr_ready <= mc_ready_next;
  end

  always_ff @(posedge clk_mac) begin
    desc_rd_ready <= mac_ready_next;
  end

  // WRITE SIDE
  logic [29:0] entry [16];
  logic [4:0]  wr_ptr;
  logic [4:0]  wr_ptr_next;
  logic [4:0]  wr_gray;
  logic [4:0]  rd_gray;
  logic [4:0]  rd_ptr_mc;
  logic        full;
  logic        write;

  gray_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk    (clk_mc),
    .gray   (rd_gray),
    .binary (rd_ptr_mc)
  );

  assign full = (wr_ptr ^ rd_ptr_mc) == 5'b1_0000;
  assign write = desc_push & desc_wr_ready & ~full;
  assign desc_full = desc_wr_ready & full;
  assign wr_ptr_next = mc_clear ? 5'd0 : wr_ptr + {4'd0, write};

  always_ff @(posedge clk_mc) begin
    wr_ptr <= wr_ptr_next;
    wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
  end

  always_ff @(posedge clk_mc) begin
    if (write) begin
      entry[wr_ptr[3:0]] <= desc_wr_data;
    end
  end

  // READ SIDE
  logic [4:0]  rd_ptr;
  logic [4:0]  rd_ptr_next;
  logic [4:0]  wr_ptr_mac;
  logic [4:0]  count_next;
  logic [29:0] head;
  logic        pop;

  gray_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk    (clk_mac),
    .gray   (wr_gray),
    .binary (wr_ptr_mac)
  );

  assign pop = desc_pop & desc_valid;
  assign rd_ptr_next = mac_clear ? 5'd0 : rd_ptr + {4'd0, pop};
  assign count_next = wr_ptr_mac - rd_ptr_next;

  always_ff @(posedge clk_mac) begin
    rd_ptr <= rd_ptr_next;
    rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    desc_valid <= mac_ready_next & (count_next != 5'd0);
  end

  // The head register loads only an entry that the synchronized write pointer
  // has already passed, so it never samples an entry while clk_mc writes it.
  always_ff @(posedge clk_mac) begin
    if (count_next != 5'd0) begin
      head <= entry[rd_ptr_next[3:0]];
    end
  end

  assign desc_rd_data = desc_valid ? head : 30'd0;

endmodule
