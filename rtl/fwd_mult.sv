// Forward products of one tile, H times the estimate and |H|^2 times the variance
module fwd_mult (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               row_valid,
  input  logic signed [7:0]  channel_i,
  input  logic signed [7:0]  channel_q,
  input  logic signed [11:0] estimate_i,
  input  logic signed [11:0] estimate_q,
  input  logic        [11:0] variance,
  output logic signed [15:0] p_i,
  output logic signed [15:0] p_q,
  output logic        [15:0] q
);

  logic               product_clock;
  logic               product_valid;
  logic signed [19:0] product_ii;
  logic signed [19:0] product_qq;
  logic signed [19:0] product_iq;
  logic signed [19:0] product_qi;
  logic        [15:0] energy;
  logic        [11:0] product_variance;
  logic               result_clock;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic        [27:0] energy_variance;

  // products
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_ii <= channel_i * estimate_i;
    product_qq <= channel_q * estimate_q;
    product_iq <= channel_i * estimate_q;
    product_qi <= channel_q * estimate_i;
    energy <= channel_i * channel_i + channel_q * channel_q;
    product_variance <= variance;
  end

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= row_valid;
  end

  // Sums and rounding. The ranges of H, x and v keep every result inside
  // 16 bits, so no clamp is needed here.
  assign sum_i = product_ii - product_qq;
  assign sum_q = product_iq + product_qi;
  assign energy_variance = energy * product_variance;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    p_i <= 16'((sum_i + 21'sd32) >>> 6);
    p_q <= 16'((sum_q + 21'sd32) >>> 6);
    q <= 16'((energy_variance + 28'd4096) >> 13);
  end

endmodule
