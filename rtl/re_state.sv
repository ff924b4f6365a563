// Per-RE state of one tile.
//
// Each slot holds the user's estimate and variance for the next forward
// pass. The prior and the outgoing message are kept in link format, one of
// each per slot and batch parity, so that the next batch loads while this
// one runs. Every entry has its own clock gate, because an entry is written
// at most once per iteration.
module re_state
  import speke_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 prior_write,
  input  logic [SLOT_BITS-1:0] prior_slot,
  input  logic                 prior_parity,
  input  logic [31:0]          prior_data,

  input  logic [SLOT_BITS-1:0] forward_slot,
  input  logic                 forward_parity,
  input  logic                 forward_from_prior,
  output logic signed [11:0]   forward_estimate_i,
  output logic signed [11:0]   forward_estimate_q,
  output logic        [11:0]   forward_variance,

  input  logic [SLOT_BITS-1:0] fuse_slot,
  input  logic                 fuse_parity,
  input  logic                 fuse_from_prior,
  output logic signed [11:0]   fuse_estimate_i,
  output logic signed [11:0]   fuse_estimate_q,
  output logic signed [11:0]   fuse_mean_i,
  output logic signed [11:0]   fuse_mean_q,
  output logic        [11:0]   fuse_prior_variance,

  input  logic                 estimate_write,
  input  logic [SLOT_BITS-1:0] estimate_slot,
  input  logic signed [11:0]   new_estimate_i,
  input  logic signed [11:0]   new_estimate_q,
  input  logic        [11:0]   new_variance,

  input  logic                 message_write,
  input  logic [SLOT_BITS-1:0] message_slot,
  input  logic                 message_parity,
  input  logic signed [11:0]   message_mean_i,
  input  logic signed [11:0]   message_mean_q,
  input  logic        [11:0]   message_variance,
  output logic                 message_done,
  output logic [SLOT_BITS-1:0] message_done_slot,
  output logic                 message_done_parity,

  input  logic                 message_read,
  input  logic [SLOT_BITS-1:0] message_read_slot,
  input  logic                 message_read_parity,
  output logic [31:0]          message_data
);

  localparam int INDEX_BITS = $clog2(RE_INTERLEAVE);

  logic        [35:0] estimate_word [RE_INTERLEAVE];
  logic        [31:0] prior_word    [2][RE_INTERLEAVE];
  logic        [31:0] message_word  [2][RE_INTERLEAVE];
  logic        [35:0] forward_estimate;
  logic        [31:0] forward_prior;
  logic        [23:0] fuse_estimate;
  logic        [31:0] fuse_prior;
  logic signed [11:0] link_mean_i;
  logic signed [11:0] link_mean_q;
  logic        [11:0] link_variance;
  logic        [31:0] link_word;
  logic               read_clock;

  // estimate and variance of each slot
  for (genvar slot = 0; slot < RE_INTERLEAVE; slot++) begin : g_estimate
    logic        entry_clock;
    logic [35:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (estimate_write && estimate_slot == SLOT_BITS'(slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {new_variance, new_estimate_q, new_estimate_i};
    end

    assign estimate_word[slot] = entry;
  end

  // priors and messages of each slot and parity
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar slot = 0; slot < RE_INTERLEAVE; slot++) begin : g_slot
      logic        prior_clock;
      logic [31:0] prior_entry;
      logic        message_clock;
      logic [31:0] message_entry;

      clock_gate u_prior_gate (
        .clk         (clk),
        .enable      (prior_write && prior_slot == SLOT_BITS'(slot) && prior_parity == 1'(parity)),
        .test_enable (scan_en),
        .gated_clk   (prior_clock)
      );

      always_ff @(posedge prior_clock) begin
        prior_entry <= prior_data;
      end

      assign prior_word[parity][slot] = prior_entry;

      clock_gate u_message_gate (
        .clk         (clk),
        .enable      (message_write && message_slot == SLOT_BITS'(slot) && message_parity == 1'(parity)),
        .test_enable (scan_en),
        .gated_clk   (message_clock)
      );

      always_ff @(posedge message_clock) begin
        message_entry <= link_word;
      end

      assign message_word[parity][slot] = message_entry;
    end
  end

  // Forward read. In iteration 0 the estimate is the prior, moved from the
  // link format by one bit.
  assign forward_estimate = estimate_word[forward_slot[INDEX_BITS-1:0]];
  assign forward_prior = prior_word[forward_parity][forward_slot[INDEX_BITS-1:0]];

  assign forward_estimate_i = forward_from_prior ? {forward_prior[10:0], 1'b0} : forward_estimate[11:0];
  assign forward_estimate_q = forward_from_prior ? {forward_prior[21:11], 1'b0} : forward_estimate[23:12];
  assign forward_variance = forward_from_prior ? {1'b0, forward_prior[31:22], 1'b0} : forward_estimate[35:24];

  // fuse read
  assign fuse_estimate = estimate_word[fuse_slot[INDEX_BITS-1:0]][23:0];
  assign fuse_prior = prior_word[fuse_parity][fuse_slot[INDEX_BITS-1:0]];

  assign fuse_mean_i = {fuse_prior[10:0], 1'b0};
  assign fuse_mean_q = {fuse_prior[21:11], 1'b0};
  assign fuse_prior_variance = {1'b0, fuse_prior[31:22], 1'b0};
  assign fuse_estimate_i = fuse_from_prior ? fuse_mean_i : fuse_estimate[11:0];
  assign fuse_estimate_q = fuse_from_prior ? fuse_mean_q : fuse_estimate[23:12];

  // message to link format, rounded by one bit and clamped
  assign link_mean_i = 12'((13'(message_mean_i) + 13'sd1) >>> 1);
  assign link_mean_q = 12'((13'(message_mean_q) + 13'sd1) >>> 1);
  assign link_variance = 12'((13'(message_variance) + 13'd1) >> 1);

  assign link_word[10:0] = (link_mean_i[11] == link_mean_i[10]) ? link_mean_i[10:0] : {link_mean_i[11], {10{~link_mean_i[11]}}};
  assign link_word[21:11] = (link_mean_q[11] == link_mean_q[10]) ? link_mean_q[10:0] : {link_mean_q[11], {10{~link_mean_q[11]}}};
  assign link_word[31:22] = (link_variance[11:10] == 2'd0) ? link_variance[9:0] : '1;

  always_ff @(posedge clk) begin
    if (reset)
      message_done <= 1'b0;
    else
      message_done <= message_write;
  end

  always_ff @(posedge clk) begin
    message_done_slot <= message_slot;
    message_done_parity <= message_parity;
  end

  // message read, two cycles after the request at the port
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (message_read),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    message_data <= message_word[message_read_parity][message_read_slot[INDEX_BITS-1:0]];
  end

endmodule
