// QAM denoiser of one tile.
//
// The I and Q parts of the fused mean are denoised alone, each as PAM. The
// posterior over the two nearest levels follows from a logistic table of the
// log-likelihood ratio, which gives the new estimate and the variance. The
// parts share one reciprocal, one table and one multiply-add over thirteen
// steps, with operands registered one step ahead as in the fuse unit.
module qam_denoiser
  import speke_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic [SLOT_BITS-1:0] start_slot,
  input  logic [1:0]           start_modulation,
  input  logic signed [11:0]   m_i,
  input  logic signed [11:0]   m_q,
  input  logic        [11:0]   f,

  output logic                 write,
  output logic [SLOT_BITS-1:0] slot,
  output logic signed [11:0]   estimate_i,
  output logic signed [11:0]   estimate_q,
  output logic        [11:0]   variance
);

  localparam int LAST_STEP = 13;

  logic               busy;
  logic [3:0]         step;
  logic               start_clock;
  logic [1:0]         modulation;
  logic        [11:0] fused_variance;
  logic signed [11:0] point_i_next;
  logic signed [11:0] point_q_next;
  logic        [10:0] half_spacing;
  logic signed [11:0] point_i;
  logic signed [11:0] point_q;
  logic signed [12:0] dx_i;
  logic signed [12:0] dx_q;
  logic        [15:0] phi_next;
  logic               phi_clock;
  logic        [15:0] phi;
  logic        [11:0] four_c;
  logic        [10:0] two_c;
  logic        [12:0] d2;
  logic signed [19:0] operand_a_next;
  logic        [15:0] operand_b_next;
  logic signed [32:0] addend_next;
  logic               operand_clock;
  logic signed [19:0] operand_a;
  logic        [15:0] operand_b;
  logic signed [32:0] addend;
  logic signed [36:0] product;
  logic               d_phi_clock;
  logic               llr_clock;
  logic               p_i_clock;
  logic               p_q_clock;
  logic               spread_clock;
  logic               part_variance_clock;
  logic               estimate_i_clock;
  logic               estimate_q_clock;
  logic               variance_clock;
  logic signed [19:0] d_phi;
  logic signed [7:0]  llr;
  logic        [6:0]  table_index;
  logic        [10:0] table_value;
  logic        [10:0] probability;
  logic        [10:0] p_i;
  logic        [10:0] p_q;
  logic        [18:0] spread;
  logic        [10:0] part_variance;

  // clamp a signed value to the given number of bits
  function automatic logic signed [36:0] clamp_signed(input logic signed [36:0] value, input int bits);
    logic signed [36:0] high;
    logic signed [36:0] low;
    high = (37'sd1 <<< (bits - 1)) - 37'sd1;
    low = -(37'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    else if (value < low)
      return low;
    else
      return value;
  endfunction

  // clamp a value to the given number of unsigned bits
  function automatic logic signed [36:0] clamp_unsigned(input logic signed [36:0] value, input int bits);
    logic signed [36:0] high;
    high = (37'sd1 <<< bits) - 37'sd1;
    if (value > high)
      return high;
    else if (value < 37'sd0)
      return 37'sd0;
    else
      return value;
  endfunction

  // lower of the two levels around a value, for L levels spaced 2C apart
  function automatic logic signed [11:0] lower_point(input logic signed [11:0] value, input int levels, input int half);
    logic signed [11:0] point;
    point = 12'((1 - levels) * half);
    for (int level = 1; level < levels - 1; level++) begin
      if (value >= 12'((2 * level - levels + 1) * half))
        point = 12'((2 * level - levels + 1) * half);
    end
    return point;
  endfunction

  // step counter
  assign busy = step != 4'd0;

  always_ff @(posedge clk) begin
    if (reset)
      step <= 4'd0;
    else if (start)
      step <= 4'd1;
    else if (step == 4'(LAST_STEP))
      step <= 4'd0;
    else if (busy)
      step <= step + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      write <= 1'b0;
    else
      write <= step == 4'(LAST_STEP);
  end

  // nearest levels and offsets from their midpoint
  always_comb begin
    case (start_modulation)
      2'd0: begin
        half_spacing = 11'd724;
        point_i_next = lower_point(m_i, 2, 724);
        point_q_next = lower_point(m_q, 2, 724);
      end
      2'd1: begin
        half_spacing = 11'd324;
        point_i_next = lower_point(m_i, 4, 324);
        point_q_next = lower_point(m_q, 4, 324);
      end
      default: begin
        half_spacing = 11'd158;
        point_i_next = lower_point(m_i, 8, 158);
        point_q_next = lower_point(m_q, 8, 158);
      end
    endcase
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock) begin
    slot <= start_slot;
    modulation <= start_modulation;
    fused_variance <= f;
    point_i <= point_i_next;
    point_q <= point_q_next;
    dx_i <= 13'(m_i) - 13'(point_i_next) - 13'(half_spacing);
    dx_q <= 13'(m_q) - 13'(point_q_next) - 13'(half_spacing);
  end

  // phi = 1/f at step 1
  recip #(
    .INPUT_WIDTH  (12),
    .FRACTION_IN  (11),
    .FRACTION_OUT (5),
    .OUTPUT_WIDTH (16)
  ) u_recip_phi (
    .operand (fused_variance),
    .result  (phi_next)
  );

  clock_gate u_phi_gate (.clk(clk), .enable(step == 4'd1), .test_enable(scan_en), .gated_clk(phi_clock));

  always_ff @(posedge phi_clock) begin
    phi <= phi_next;
  end

  // constants of the modulation
  always_comb begin
    case (modulation)
      2'd0: begin
        four_c = 12'd2896;
        two_c = 11'd1448;
        d2 = 13'd8190;
      end
      2'd1: begin
        four_c = 12'd1296;
        two_c = 11'd648;
        d2 = 13'd1640;
      end
      default: begin
        four_c = 12'd632;
        two_c = 11'd316;
        d2 = 13'd390;
      end
    endcase
  end

  // Operands for the next step, with rounding constants and added terms
  // folded into the addend at the weight of the product.
  always_comb begin
    operand_a_next = '0;
    operand_b_next = '0;
    addend_next = '0;
    case (step)
      4'd2: begin
        operand_a_next = 20'(dx_i);
        operand_b_next = phi;
        addend_next = 33'sd512;
      end
      4'd3: begin
        operand_a_next = 20'(dx_q);
        operand_b_next = phi;
        addend_next = 33'sd512;
      end
      4'd4: begin
        operand_a_next = d_phi;
        operand_b_next = 16'(four_c);
        addend_next = 33'sd2048;
      end
      4'd5: begin
        operand_a_next = d_phi;
        operand_b_next = 16'(four_c);
        addend_next = 33'sd2048;
      end
      4'd7: begin
        operand_a_next = 20'(p_i);
        operand_b_next = 16'(11'd1024 - p_i);
      end
      4'd8: begin
        operand_a_next = 20'(p_i);
        operand_b_next = 16'(two_c);
        addend_next = (33'(point_i) <<< 10) + 33'sd512;
      end
      4'd9: begin
        operand_a_next = 20'(p_q);
        operand_b_next = 16'(11'd1024 - p_q);
      end
      4'd10: begin
        operand_a_next = 20'(spread);
        operand_b_next = 16'(d2);
        addend_next = 33'sd1048576;
      end
      4'd11: begin
        operand_a_next = 20'(p_q);
        operand_b_next = 16'(two_c);
        addend_next = (33'(point_q) <<< 10) + 33'sd512;
      end
      4'd12: begin
        operand_a_next = 20'(spread);
        operand_b_next = 16'(d2);
        addend_next = (33'(part_variance) <<< 21) + 33'sd1048576;
      end
      default: begin
      end
    endcase
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (step >= 4'd2 && step <= 4'd12),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
    addend <= addend_next;
  end

  // multiply-add
  assign product = operand_a * $signed({1'b0, operand_b}) + 37'(addend);

  // results
  clock_gate u_d_phi_gate (.clk(clk), .enable(step == 4'd3 || step == 4'd4), .test_enable(scan_en), .gated_clk(d_phi_clock));
  clock_gate u_llr_gate (.clk(clk), .enable(step == 4'd5 || step == 4'd6), .test_enable(scan_en), .gated_clk(llr_clock));
  clock_gate u_p_i_gate (.clk(clk), .enable(step == 4'd6), .test_enable(scan_en), .gated_clk(p_i_clock));
  clock_gate u_p_q_gate (.clk(clk), .enable(step == 4'd7), .test_enable(scan_en), .gated_clk(p_q_clock));
  clock_gate u_spread_gate (.clk(clk), .enable(step == 4'd8 || step == 4'd10), .test_enable(scan_en), .gated_clk(spread_clock));
  clock_gate u_part_variance_gate (.clk(clk), .enable(step == 4'd11), .test_enable(scan_en), .gated_clk(part_variance_clock));
  clock_gate u_estimate_i_gate (.clk(clk), .enable(step == 4'd9), .test_enable(scan_en), .gated_clk(estimate_i_clock));
  clock_gate u_estimate_q_gate (.clk(clk), .enable(step == 4'd12), .test_enable(scan_en), .gated_clk(estimate_q_clock));
  clock_gate u_variance_gate (.clk(clk), .enable(step == 4'd13), .test_enable(scan_en), .gated_clk(variance_clock));

  // d_phi = rnd(dx phi, 10), which always fits 20 bits
  always_ff @(posedge d_phi_clock) begin
    d_phi <= 20'(product >>> 10);
  end

  // llr = sat(rnd(d_phi 4C, 12), 8)
  always_ff @(posedge llr_clock) begin
    llr <= 8'(clamp_signed(product >>> 12, 8));
  end

  // probability of the upper level, mirrored for a negative ratio
  assign table_index = llr[7] ? ((llr == -8'sd128) ? 7'd127 : 7'(-llr)) : llr[6:0];

  logistic_table u_logistic (
    .index (table_index),
    .value (table_value)
  );

  assign probability = llr[7] ? 11'd1024 - table_value : table_value;

  always_ff @(posedge p_i_clock) begin
    p_i <= probability;
  end

  always_ff @(posedge p_q_clock) begin
    p_q <= probability;
  end

  // p (1024 - p), exact
  always_ff @(posedge spread_clock) begin
    spread <= 19'(product);
  end

  // variance of the I part, rnd(spread D2, 21)
  always_ff @(posedge part_variance_clock) begin
    part_variance <= 11'(product >>> 21);
  end

  // estimate = sat(A + rnd(2C p, 10), 12)
  always_ff @(posedge estimate_i_clock) begin
    estimate_i <= 12'(clamp_signed(product >>> 10, 12));
  end

  always_ff @(posedge estimate_q_clock) begin
    estimate_q <= 12'(clamp_signed(product >>> 10, 12));
  end

  // variance = sat(v_I + v_Q, 12)
  always_ff @(posedge variance_clock) begin
    variance <= 12'(clamp_unsigned(product >>> 21, 12));
  end

  // checks
  always @(posedge clk) begin
    if (!reset && start) begin
      start_while_busy: assert (!busy)
        else $error("denoiser start at step %0d of the previous slot", step);
    end
  end

endmodule
