// Result FIFO from clk_mac to clk_mc, 64 words of 128 bits.
module result_xfer (
  input  logic         clk_mac,
  input  logic         rst_mac,
  input  logic         clk_mc,
  input  logic         rst_mc,
  input  logic         scan_en,

  input  logic         resf_wr_en,
  input  logic [127:0] resf_wr_data,
  output logic         resf_full,
  output logic         resf_wr_ready,

  input  logic         resf_rd_en,
  output logic [127:0] resf_rd_data,
  output logic [6:0]   resf_count,
  output logic         resf_rd_ready
);

  // CLEAR HANDSHAKE
  logic mac_req;
  logic mac_ack;
  logic mac_clear;
  logic mac_ready_next;
  logic mc_req;
  logic mc_ack;
  logic mc_clear;
  logic mc_ready_next;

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

  always_ff @(posedge clk_mac) begin
    resf_wr_ready <= mac_ready_next;
  end

  always_ff @(posedge clk_mc) begin
    resf_rd_ready <= mc_ready_next;
  end

  // WRITE SIDE
  logic [6:0] wr_ptr;
  logic [6:0] wr_ptr_next;
  logic [6:0] wr_gray;
  logic [6:0] rd_gray;
  logic [6:0] rd_ptr_mac;
  logic       full;
  logic       write;

  gray_sync #(
    .WIDTH (7)
  ) u_read_sync (
    .clk    (clk_mac),
    .gray   (rd_gray),
    .binary (rd_ptr_mac)
  );

  assign full = (wr_ptr ^ rd_ptr_mac) == 7'b100_0000;
  assign write = resf_wr_en & resf_wr_ready & ~full;
  assign resf_full = resf_wr_ready & full;
  assign wr_ptr_next = mac_clear ? 7'd0 : wr_ptr + {6'd0, write};

  always_ff @(posedge clk_mac) begin
    wr_ptr <= wr_ptr_next;
    wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
  end

  // READ SIDE
  logic [6:0] rd_ptr;
  logic [6:0] rd_ptr_next;
  logic [6:0] wr_ptr_mc;
  logic [6:0] available;
  logic       pop;
  logic       pop_last;

  gray_sync #(
    .WIDTH (7)
  ) u_write_sync (
    .clk    (clk_mc),
    .gray   (wr_gray),
    .binary (wr_ptr_mc)
  );

  assign pop = resf_rd_en & (resf_count != 7'd0);
  assign rd_ptr_next = mc_clear ? 7'd0 : rd_ptr + {6'd0, pop};
  assign available = wr_ptr_mc - rd_ptr;

  always_ff @(posedge clk_mc) begin
    rd_ptr <= rd_ptr_next;
    rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    if (!mc_ready_next) begin
      resf_count <= 7'd0;
    end else if (pop) begin
      resf_count <= available - 7'd1;
    end else begin
      resf_count <= available;
    end
    pop_last <= pop;
  end

  // STORAGE
  // The macros are not written while scan_en shifts the chains.
  logic [127:0] read_word;

  for (genvar m = 0; m < 2; m++) begin : g_slice
    rf_64x64 u_rf (
      .wclk  (clk_mac),
      .we    (write & ~scan_en),
      .waddr (wr_ptr[5:0]),
      .wdata (resf_wr_data[64*m +: 64]),
      .rclk  (clk_mc),
      .re    (pop),
      .raddr (rd_ptr[5:0]),
      .rdata (read_word[64*m +: 64])
    );
  end

  assign resf_rd_data = pop_last ? read_word : 128'd0;

endmodule
