// Reciprocal by table lookup, combinational.
//
// A tree of pairs counts the operand's leading zeros, and the operand shifted
// by that count gives the eight bits below its leading one as the table
// index. The table entry is then shifted by the same count, rounded half up
// to the result's fraction and saturated. A zero operand gives the largest
// result.
module recip #(
  parameter int INPUT_WIDTH  = 16,
  parameter int FRACTION_IN  = 10,
  parameter int FRACTION_OUT = 8,
  parameter int OUTPUT_WIDTH = 16
) (
  input  logic [INPUT_WIDTH-1:0]  operand,
  output logic [OUTPUT_WIDTH-1:0] result
);

  // Exponent of the table entry when the leading one is the top bit. Each
  // leading zero raises it by one.
  localparam int TOP_EXPONENT = FRACTION_IN + FRACTION_OUT - 10 - (INPUT_WIDTH - 1);
  localparam int ROUND_BITS = (TOP_EXPONENT < 0) ? -TOP_EXPONENT : 0;
  localparam int LEFT_BITS = TOP_EXPONENT + ROUND_BITS;
  localparam int SCALED_WIDTH = 10 + LEFT_BITS + INPUT_WIDTH - 1;
  localparam int OVERFLOW_ZEROS = OUTPUT_WIDTH - 9 - TOP_EXPONENT;

  // the index needs eight bits below the leading one, so pad to 16 at least
  localparam int LEVELS = ($clog2(INPUT_WIDTH) < 4) ? 4 : $clog2(INPUT_WIDTH);
  localparam int PADDED_WIDTH = 1 << LEVELS;

  logic [PADDED_WIDTH-1:0]  padded;
  logic [LEVELS-1:0]        leading_zeros;
  logic [7:0]               index;
  logic [9:0]               entry;
  logic [SCALED_WIDTH-1:0]  scaled;
  logic [OUTPUT_WIDTH-1:0]  rounded;
  logic                     overflow;

  // leading zeros by a tree of pairs
  function automatic logic [LEVELS-1:0] count_leading_zeros(input logic [PADDED_WIDTH-1:0] value);
    logic [PADDED_WIDTH-1:0] zero;
    logic [LEVELS-1:0]       count [PADDED_WIDTH];
    for (int position = 0; position < PADDED_WIDTH; position++) begin
      zero[position] = ~value[position];
      count[position] = '0;
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < (PADDED_WIDTH >> (level + 1)); group++) begin
        count[group] = zero[2 * group + 1] ? (count[2 * group] | LEVELS'(1 << level)) : count[2 * group + 1];
        zero[group] = zero[2 * group + 1] & zero[2 * group];
      end
    end
    return count[0];
  endfunction

  assign padded = PADDED_WIDTH'(operand) << (PADDED_WIDTH - INPUT_WIDTH);
  assign leading_zeros = count_leading_zeros(padded);

  // table, indexed by the eight bits below the leading one
  assign index = 8'((padded << leading_zeros) >> (PADDED_WIDTH - 9));

  recip_table u_table (
    .index (index),
    .value (entry)
  );

  // scale and round
  assign scaled = (SCALED_WIDTH'(entry) << LEFT_BITS) << leading_zeros;

  if (ROUND_BITS > 0) begin : g_round
    logic [SCALED_WIDTH:0] half_added;
    assign half_added = (SCALED_WIDTH + 1)'(scaled) + ((SCALED_WIDTH + 1)'(1) << (ROUND_BITS - 1));
    assign rounded = OUTPUT_WIDTH'(half_added >> ROUND_BITS);
  end else begin : g_exact
    assign rounded = OUTPUT_WIDTH'(scaled);
  end

  // Every table entry lies in [513, 1022], so the result overflows exactly
  // when its exponent reaches OUTPUT_WIDTH - 9. Taking that from the
  // leading-zero count keeps the clamp off the table's path.
  if (OVERFLOW_ZEROS < INPUT_WIDTH) begin : g_saturate
    assign overflow = 32'(leading_zeros) >= OVERFLOW_ZEROS;
  end else begin : g_fits
    assign overflow = 1'b0;
  end

  assign result = (operand == '0 || overflow) ? '1 : rounded;

endmodule
