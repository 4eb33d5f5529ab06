// Array core of the clk_mac domain: sequencer, lanes, reduction and memories.
module mac_core #(
  parameter int LANES = 8         // 6, 7 or 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [6:0]   rdf_words,
  input  logic [5:0]   rdf_head,
  output logic         rdf_rd_en,
  output logic [5:0]   rdf_rd_addr,
  input  logic [255:0] rdf_rd_data,
  output logic         rdf_release,
  input  logic         rdf_ready,

  output logic         resf_wr_en,
  output logic [127:0] resf_wr_data,
  input  logic         resf_full,
  input  logic         resf_ready,

  input  logic         desc_valid,
  input  logic [29:0]  desc_data,
  output logic         desc_pop,
  input  logic         desc_ready,

  output logic         array_busy,
  output logic         grad_valid
);

  // FAR-SIDE RESET
  // The crossings drop ready while the clk_mc side is in reset. The array
  // then drops its work as if it were reset itself, except for the valid bits
  // of the gradient memory.
  logic far_reset;
  logic clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      far_reset <= 1'b1;
    end else begin
      far_reset <= !rdf_ready || !desc_ready;
    end
  end

  assign clear = rst || far_reset;

  // SEQUENCER
  logic         weight_ce;
  logic         weight_we;
  logic [6:0]   weight_addr;
  logic         weight_upper;
  logic         load_capture;
  logic [255:0] load_word;
  logic [127:0] weight_rdata;
  logic         grad_clear;
  logic         grad_re;
  logic [6:0]   grad_raddr;
  logic [255:0] grad_rdata;
  logic         grad_we;
  logic [6:0]   grad_waddr;
  logic [255:0] grad_wdata;
  logic         dot_valid;
  logic         dot_even;
  logic         dot_first;
  logic         dot_last;
  logic         dot_tail;
  logic         dot_lead;
  logic         dot_fetch;
  logic [2:0]   dot_offset;
  logic         dot_take;
  logic         dot_high;
  logic         dot_late;
  logic         dot_beyond;
  logic         upd_valid;
  logic         upd_even;
  logic         upd_first;
  logic         upd_last;
  logic [6:0]   upd_addr;
  logic [15:0]  upd_scale;
  logic         upd_label;
  logic         upd_fetch;
  logic [2:0]   upd_offset;
  logic         upd_take;
  logic         upd_high;
  logic         upd_late;
  logic         upd_beyond;
  logic         upd_done;
  logic [15:0]  scale;
  logic         scale_valid;
  logic [15:0]  scale_value;
  logic         scale_pop;

  mac_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk          (clk),
    .rst          (clear),
    .rdf_words    (rdf_words),
    .rdf_head     (rdf_head),
    .rdf_rd_en    (rdf_rd_en),
    .rdf_rd_addr  (rdf_rd_addr),
    .rdf_release  (rdf_release),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_pop     (desc_pop),
    .resf_wr_en   (resf_wr_en),
    .resf_wr_data (resf_wr_data),
    .resf_full    (resf_full),
    .resf_ready   (resf_ready),
    .weight_ce    (weight_ce),
    .weight_we    (weight_we),
    .weight_addr  (weight_addr),
    .weight_upper (weight_upper),
    .load_capture (load_capture),
    .grad_clear   (grad_clear),
    .grad_re      (grad_re),
    .grad_raddr   (grad_raddr),
    .grad_rdata   (grad_rdata),
    .dot_valid    (dot_valid),
    .dot_even     (dot_even),
    .dot_first    (dot_first),
    .dot_last     (dot_last),
    .dot_tail     (dot_tail),
    .dot_lead     (dot_lead),
    .dot_fetch    (dot_fetch),
    .dot_offset   (dot_offset),
    .dot_take     (dot_take),
    .dot_high     (dot_high),
    .dot_late     (dot_late),
    .dot_beyond   (dot_beyond),
    .upd_valid    (upd_valid),
    .upd_even     (upd_even),
    .upd_first    (upd_first),
    .upd_last     (upd_last),
    .upd_addr     (upd_addr),
    .upd_scale    (upd_scale),
    .upd_label    (upd_label),
    .upd_fetch    (upd_fetch),
    .upd_offset   (upd_offset),
    .upd_take     (upd_take),
    .upd_high     (upd_high),
    .upd_late     (upd_late),
    .upd_beyond   (upd_beyond),
    .upd_done     (upd_done),
    .scale        (scale),
    .scale_valid  (scale_valid),
    .scale_value  (scale_value),
    .scale_pop    (scale_pop),
    .array_busy   (array_busy),
    .grad_valid   (grad_valid)
  );

  // MEMORIES
  // The memories keep their contents through scan shift.
  weight_mem u_weight_mem (
    .clk   (clk),
    .ce    (weight_ce && !scan_en),
    .we    (weight_we),
    .addr  (weight_addr),
    .wdata (weight_upper ? load_word[255:128] : load_word[127:0]),
    .rdata (weight_rdata)
  );

  grad_mem u_grad_mem (
    .clk   (clk),
    .rst   (rst),
    .clear (grad_clear),
    .we    (grad_we && !scan_en),
    .waddr (grad_waddr),
    .wdata (grad_wdata),
    .re    (grad_re),
    .raddr (grad_raddr),
    .rdata (grad_rdata)
  );

  // ARRAY
  logic [255:0] psum;
  logic         psum_start;
  logic         psum_lead;
  logic [15:0]  label;
  logic         label_valid;

  mac_array #(
    .LANES (LANES)
  ) u_array (
    .clk         (clk),
    .rst         (clear),
    .rd_word     (rdf_rd_data),
    .load_capture (load_capture),
    .load_word   (load_word),
    .weight      (weight_rdata),
    .dot_valid   (dot_valid),
    .dot_even    (dot_even),
    .dot_first   (dot_first),
    .dot_last    (dot_last),
    .dot_tail    (dot_tail),
    .dot_lead    (dot_lead),
    .dot_fetch   (dot_fetch),
    .dot_offset  (dot_offset),
    .dot_take    (dot_take),
    .dot_high    (dot_high),
    .dot_late    (dot_late),
    .dot_beyond  (dot_beyond),
    .upd_valid   (upd_valid),
    .upd_even    (upd_even),
    .upd_first   (upd_first),
    .upd_last    (upd_last),
    .upd_addr    (upd_addr),
    .upd_scale   (upd_scale),
    .upd_label   (upd_label),
    .upd_fetch   (upd_fetch),
    .upd_offset  (upd_offset),
    .upd_take    (upd_take),
    .upd_high    (upd_high),
    .upd_late    (upd_late),
    .upd_beyond  (upd_beyond),
    .grad        (grad_rdata),
    .psum        (psum),
    .psum_start  (psum_start),
    .psum_lead   (psum_lead),
    .label       (label),
    .label_valid (label_valid),
    .grad_we     (grad_we),
    .grad_waddr  (grad_waddr),
    .grad_wdata  (grad_wdata),
    .upd_done    (upd_done)
  );

  reduce_sigmoid #(
    .LANES (LANES)
  ) u_reduce (
    .clk         (clk),
    .rst         (clear),
    .psum        (psum),
    .psum_start  (psum_start),
    .psum_lead   (psum_lead),
    .label       (label),
    .label_valid (label_valid),
    .scale       (scale),
    .scale_valid (scale_valid),
    .scale_value (scale_value),
    .scale_pop   (scale_pop)
  );

endmodule
