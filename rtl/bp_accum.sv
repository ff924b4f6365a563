// Back-projection accumulators of one tile.
//
// The term of row 0 is loaded and the terms of rows 1 to 15 are added one
// per cycle, with a saturating add. This loop is single-cycle by
// architecture, so the load is an add to zero ahead of the adder, the carries
// come from a parallel-prefix tree, and the clamp is chosen from the top two
// carries of that one adder.
module bp_accum (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               term_valid,
  input  logic               term_first,
  input  logic               term_last,
  input  logic signed [21:0] term_i,
  input  logic signed [21:0] term_q,
  input  logic        [19:0] term_g,
  output logic signed [23:0] sum_i,
  output logic signed [23:0] sum_q,
  output logic        [23:0] sum_g,
  output logic               sum_done
);

  logic        sum_clock;
  logic [23:0] base_i;
  logic [23:0] base_q;
  logic [23:0] base_g;
  logic [23:0] addend_i;
  logic [23:0] addend_q;
  logic [23:0] addend_g;
  logic [24:0] carry_i;
  logic [24:0] carry_q;
  logic [24:0] carry_g;
  logic [23:0] raw_i;
  logic [23:0] raw_q;
  logic [23:0] raw_g;

  // Sklansky carries of a + b. Bit k is the carry into bit k, and bit 24 is
  // the carry out.
  function automatic logic [24:0] prefix_carries(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] generate_bits;
    logic [23:0] propagate_bits;
    logic [4:0]  source;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 24; span = span * 2) begin
      for (int position = 0; position < 24; position++) begin
        if ((position & span) != 0) begin
          source = 5'((position & ~(2 * span - 1)) + span - 1);
          generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[source]);
          propagate_bits[position] = propagate_bits[position] & propagate_bits[source];
        end
      end
    end
    return {generate_bits, 1'b0};
  endfunction

  // load by adding to zero
  assign base_i = term_first ? '0 : sum_i;
  assign base_q = term_first ? '0 : sum_q;
  assign base_g = term_first ? '0 : sum_g;

  assign addend_i = 24'(term_i);
  assign addend_q = 24'(term_q);
  assign addend_g = 24'(term_g);

  assign carry_i = prefix_carries(base_i, addend_i);
  assign carry_q = prefix_carries(base_q, addend_q);
  assign carry_g = prefix_carries(base_g, addend_g);

  assign raw_i = base_i ^ addend_i ^ carry_i[23:0];
  assign raw_q = base_q ^ addend_q ^ carry_q[23:0];
  assign raw_g = base_g ^ addend_g ^ carry_g[23:0];

  // Saturating hold. A signed sum overflows when the carries into and out of
  // the sign bit differ, and then takes the sign of the accumulator.
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_i <= (carry_i[24] ^ carry_i[23]) ? {base_i[23], {23{~base_i[23]}}} : raw_i;
    sum_q <= (carry_q[24] ^ carry_q[23]) ? {base_q[23], {23{~base_q[23]}}} : raw_q;
    sum_g <= carry_g[24] ? '1 : raw_g;
  end

  always_ff @(posedge clk) begin
    if (reset)
      sum_done <= 1'b0;
    else
      sum_done <= term_valid && term_last;
  end

endmodule
