// Read-data FIFO from clk_mc to clk_mac, 64 words of 256 bits with random read access.
module read_xfer (
  input  logic         clk_mc,
  input  logic         rst_mc,
  input  logic         clk_mac,
  input  logic         rst_mac,
  input  logic         scan_en,

  input  logic         rdf_wr_en,
  input  logic [255:0] rdf_wr_data,
  output logic         rdf_full,
  output logic         rdf_wr_ready,

  output logic [6:0]   rdf_words,
  output logic [5:0]   rdf_head,
  input  logic         rdf_rd_en,
  input  logic [5:0]   rdf_rd_addr,
  output logic [255:0] rdf_rd_data,
  input  logic         rdf_release,
  output logic         rdf_rd_ready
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
    rdf_wr_ready <= mc_ready_next;
  end

  always_ff @(posedge clk_mac) begin
    rdf_rd_ready <= mac_ready_next;
  end

  // WRITE SIDE
  // A line is two words in consecutive cycles, and it is taken whole or not at
  // all: its first word needs two free words, and its second word is taken
  // exactly when the first one was. rdf_full tells the writer, in the cycle of
  // the word, that the word is refused.
  logic [6:0] wr_ptr;
  logic [6:0] wr_ptr_next;
  logic [6:0] wr_gray;
  logic [6:0] release_gray;
  logic [6:0] release_ptr_mc;
  logic [6:0] used;
  logic       room;
  logic       second_word;
  logic       line_taken;
  logic       write;

  gray_sync #(
    .WIDTH (7)
  ) u_release_sync (
    .clk    (clk_mc),
    .gray   (release_gray),
    .binary (release_ptr_mc)
  );

  assign rdf_full = rdf_wr_ready & (second_word ? ~line_taken : ~room);
  assign write = rdf_wr_en & rdf_wr_ready & ~rdf_full;
  assign wr_ptr_next = mc_clear ? 7'd0 : wr_ptr + {6'd0, write};

  // The room for a line is registered to keep the pointer subtraction out of
  // the write path. Both outcomes of this cycle's write are prepared, and a
  // release seen late only leaves the flag on the safe side.
  assign used = wr_ptr - release_ptr_mc;

  always_ff @(posedge clk_mc) begin
    if (write) begin
      room <= used < 7'd62;
    end else begin
      room <= used < 7'd63;
    end
  end

  always_ff @(posedge clk_mc) begin
    wr_ptr <= wr_ptr_next;
    wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    second_word <= rdf_wr_en & ~second_word & rdf_wr_ready;
    line_taken <= write;
  end

  // READ SIDE
  logic [6:0] release_ptr;
  logic [6:0] release_ptr_next;
  logic [6:0] wr_ptr_mac;
  logic [6:0] available;
  logic       release_word;
  logic       read_valid;

  gray_sync #(
    .WIDTH (7)
  ) u_write_sync (
    .clk    (clk_mac),
    .gray   (wr_gray),
    .binary (wr_ptr_mac)
  );

  assign rdf_head = release_ptr[5:0];
  assign release_word = rdf_release & (rdf_words != 7'd0);
  assign release_ptr_next = mac_clear ? 7'd0 : release_ptr + {6'd0, release_word};
  assign available = wr_ptr_mac - release_ptr;

  always_ff @(posedge clk_mac) begin
    release_ptr <= release_ptr_next;
    release_gray <= release_ptr_next ^ (release_ptr_next >> 1);
    if (!mac_ready_next) begin
      rdf_words <= 7'd0;
    end else if (release_word) begin
      rdf_words <= available - 7'd1;
    end else begin
      rdf_words <= available;
    end
    read_valid <= rdf_rd_en & rdf_rd_ready;
  end

  // STORAGE
  // The macros are not written while scan_en shifts the chains.
  logic [255:0] read_word;

  for (genvar m = 0; m < 4; m++) begin : g_slice
    rf_64x64 u_rf (
      .wclk  (clk_mc),
      .we    (write & ~scan_en),
      .waddr (wr_ptr[5:0]),
      .wdata (rdf_wr_data[64*m +: 64]),
      .rclk  (clk_mac),
      .re    (rdf_rd_en),
      .raddr (rdf_rd_addr),
      .rdata (read_word[64*m +: 64])
    );
  end

  assign rdf_rd_data = read_valid ? read_word : 256'd0;

endmodule
