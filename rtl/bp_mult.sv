// Back-projection products of one tile, conj(H) times w and |H|^2 times rho
module bp_mult (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               row_valid,
  input  logic               row_first,
  input  logic               row_last,
  input  logic signed [7:0]  channel_i,
  input  logic signed [7:0]  channel_q,
  input  logic signed [19:0] w_i,
  input  logic signed [19:0] w_q,
  input  logic        [15:0] rho,
  output logic               term_valid,
  output logic               term_first,
  output logic               term_last,
  output logic signed [21:0] term_i,
  output logic signed [21:0] term_q,
  output logic        [19:0] term_g
);

  logic               product_clock;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;
  logic        [15:0] energy;
  logic        [15:0] product_rho;
  logic               term_clock;
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic signed [22:0] rounded_i;
  logic signed [22:0] rounded_q;
  logic        [31:0] energy_rho;

  // products
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_first <= row_first;
    product_last <= row_last;
    product_ii <= channel_i * w_i;
    product_qq <= channel_q * w_q;
    product_iq <= channel_i * w_q;
    product_qi <= channel_q * w_i;
    energy <= channel_i * channel_i + channel_q * channel_q;
    product_rho <= rho;
  end

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= row_valid;
  end

  // sums, rounding and clamps
  assign sum_i = product_ii + product_qq;
  assign sum_q = product_iq - product_qi;
  assign rounded_i = 23'((sum_i + 29'sd32) >>> 6);
  assign rounded_q = 23'((sum_q + 29'sd32) >>> 6);
  assign energy_rho = energy * product_rho;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clock)
  );

  always_ff @(posedge term_clock) begin
    term_first <= product_first;
    term_last <= product_last;
    term_i <= (rounded_i[22] == rounded_i[21]) ? rounded_i[21:0] : {rounded_i[22], {21{~rounded_i[22]}}};
    term_q <= (rounded_q[22] == rounded_q[21]) ? rounded_q[21:0] : {rounded_q[22], {21{~rounded_q[22]}}};
    term_g <= 20'((energy_rho + 32'd2048) >> 12);
  end

  always_ff @(posedge clk) begin
    if (reset)
      term_valid <= 1'b0;
    else
      term_valid <= product_valid;
  end

endmodule
