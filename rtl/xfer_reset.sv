// One side of the clear handshake between the two ends of a crossing FIFO.
module xfer_reset (
  input  logic clk,
  input  logic rst,
  input  logic peer_req,
  input  logic peer_ack,
  output logic req,
  output logic ack,
  output logic clear,
  output logic ready_next
);

  logic peer_req_sync;
  logic peer_ack_sync;

  // Left without reset so that they follow the far side while this side is in reset.
  sync_2ff u_sync_req (
    .clk (clk),
    .rst (1'b0),
    .d   (peer_req),
    .q   (peer_req_sync)
  );

  sync_2ff u_sync_ack (
    .clk (clk),
    .rst (1'b0),
    .d   (peer_ack),
    .q   (peer_ack_sync)
  );

  // OWN REQUEST
  // A reset leaves the pointers as they are and raises a request. As in any
  // four-phase handshake a request rises only while the far acknowledge is low,
  // and it falls only once this side has cleared, never in reset. Pointers are
  // cleared one cycle before the request falls, so the far side finds the
  // cleared pointer settled once it sees the request low.
  logic pending;
  logic cleared;
  logic clear_own;

  assign clear_own = req & ~cleared & peer_ack_sync & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b1;
    end else if (cleared) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= req | ~peer_ack_sync;
      cleared <= 1'b0;
    end else if (!req) begin
      req <= pending & ~peer_ack_sync;
      cleared <= 1'b0;
    end else if (cleared) begin
      req <= 1'b0;
      cleared <= 1'b0;
    end else begin
      cleared <= clear_own;
    end
  end

  // ANSWER TO THE FAR SIDE
  logic answering;
  logic clear_far;

  assign clear_far = peer_req_sync & ~ack & ~answering & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      answering <= 1'b0;
      ack <= 1'b0;
    end else begin
      answering <= clear_far;
      ack <= (ack | answering) & peer_req_sync;
    end
  end

  assign clear = clear_own | clear_far;

  // READY
  // The FIFO registers this as its ready. It rises two cycles after the
  // handshake ends so that the pointer registers behind the synchronizers have
  // caught up, and falls at once on a request.
  logic idle;
  logic idle_last;

  assign idle = ~rst & ~pending & ~req & ~ack & ~answering & ~peer_req_sync & ~peer_ack_sync;

  assign ready_next = idle & idle_last;

  always_ff @(posedge clk) begin
    idle_last <= idle;
  end

endmodule
