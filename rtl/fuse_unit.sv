// Fuse unit of one tile.
//
// It turns the accumulated back-projection of a slot into the Gaussian
// estimate and fuses it with the prior, giving the message (m, f). The work
// runs over thirteen steps on one reciprocal and one multiply-add. Operands
// are registered one step ahead of the multiply-add, which takes two steps:
// the first forms the products of operand_a with the low and the high byte
// of operand_b (the addend joins the low one), and the second adds them and
// rounds and saturates into the result's own register. So a result is
// registered two steps after its operands, and a step holds half a multiply
// or one add and saturation. The unit takes a new request once its done
// pulse is out, so at most one every 14 cycles, within the slot interval of
// 16 cycles.
module fuse_unit
  import speke_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 request,
  input  logic signed [23:0]   sum_i,
  input  logic signed [23:0]   sum_q,
  input  logic        [23:0]   sum_g,
  input  logic [SLOT_BITS-1:0] request_slot,
  input  logic [1:0]           request_iteration,
  input  logic                 request_parity,
  input  logic [1:0]           request_modulation,

  output logic [SLOT_BITS-1:0] slot,
  output logic                 parity,
  output logic                 from_prior,
  output logic                 final_iteration,
  output logic [1:0]           modulation,
  input  logic signed [11:0]   estimate_i,
  input  logic signed [11:0]   estimate_q,
  input  logic signed [11:0]   mean_i,
  input  logic signed [11:0]   mean_q,
  input  logic        [11:0]   prior_variance,

  output logic                 busy,
  output logic                 done,
  output logic signed [11:0]   m_i,
  output logic signed [11:0]   m_q,
  output logic        [11:0]   f
);

  localparam int LAST_STEP = 13;

  logic [3:0]         step;
  logic               request_clock;
  logic signed [23:0] a_i;
  logic signed [23:0] a_q;
  logic               divisor_clock;
  logic        [23:0] divisor;
  logic        [15:0] reciprocal;
  logic               s_clock;
  logic        [15:0] s;
  logic               kappa_clock;
  logic        [15:0] kappa;
  logic signed [23:0] operand_a_next;
  logic        [15:0] operand_b_next;
  logic signed [26:0] addend_next;
  logic               operand_clock;
  logic signed [23:0] operand_a;
  logic        [15:0] operand_b;
  logic signed [26:0] addend;
  logic               partial_clock;
  logic signed [32:0] partial_low;
  logic signed [32:0] partial_high;
  logic signed [40:0] product;
  logic               r_i_clock;
  logic               r_q_clock;
  logic               sn_clock;
  logic               mu_s_i_clock;
  logic               mu_s_q_clock;
  logic               n_i_clock;
  logic               n_q_clock;
  logic               f_clock;
  logic               m_i_clock;
  logic               m_q_clock;
  logic signed [13:0] r_i;
  logic signed [13:0] r_q;
  logic        [15:0] sn;
  logic signed [14:0] mu_s_i;
  logic signed [14:0] mu_s_q;
  logic signed [15:0] n_i;
  logic signed [15:0] n_q;

  // clamp a signed value to the given number of bits
  function automatic logic signed [40:0] clamp_signed(input logic signed [40:0] value, input int bits);
    logic signed [40:0] high;
    logic signed [40:0] low;
    high = (41'sd1 <<< (bits - 1)) - 41'sd1;
    low = -(41'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    else if (value < low)
      return low;
    else
      return value;
  endfunction

  // clamp a value to the given number of unsigned bits
  function automatic logic signed [40:0] clamp_unsigned(input logic signed [40:0] value, input int bits);
    logic signed [40:0] high;
    high = (41'sd1 <<< bits) - 41'sd1;
    if (value > high)
      return high;
    else if (value < 41'sd0)
      return 41'sd0;
    else
      return value;
  endfunction

  // step counter
  assign busy = step != 4'd0;

  always_ff @(posedge clk) begin
    if (reset)
      step <= 4'd0;
    else if (request)
      step <= 4'd1;
    else if (step == 4'(LAST_STEP))
      step <= 4'd0;
    else if (busy)
      step <= step + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= step == 4'(LAST_STEP);
  end

  // request capture
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    a_i <= sum_i;
    a_q <= sum_q;
    slot <= request_slot;
    parity <= request_parity;
    from_prior <= request_iteration == 2'd0;
    final_iteration <= request_iteration == 2'd3;
    modulation <= request_modulation;
  end

  // One reciprocal gives s = 1/g at step 1 and kappa = 1/t at step 3, where
  // t = s + 8 nu is loaded at step 2. Both calls have Fi + Fo = 22, which is
  // all that sets the result for a given operand.
  clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (request || step == 4'd2),
    .test_enable (scan_en),
    .gated_clk   (divisor_clock)
  );

  always_ff @(posedge divisor_clock) begin
    if (request)
      divisor <= sum_g;
    else
      divisor <= 24'(s) + {9'd0, prior_variance, 3'd0};
  end

  recip #(
    .INPUT_WIDTH  (24),
    .FRACTION_IN  (8),
    .FRACTION_OUT (14),
    .OUTPUT_WIDTH (16)
  ) u_recip (
    .operand (divisor),
    .result  (reciprocal)
  );

  clock_gate u_s_gate (.clk(clk), .enable(step == 4'd1), .test_enable(scan_en), .gated_clk(s_clock));
  clock_gate u_kappa_gate (.clk(clk), .enable(step == 4'd3), .test_enable(scan_en), .gated_clk(kappa_clock));

  always_ff @(posedge s_clock) begin
    s <= reciprocal;
  end

  always_ff @(posedge kappa_clock) begin
    kappa <= reciprocal;
  end

  // Operands for the next step. Each rounding constant, and any term added
  // after the rounding, is folded into the addend at the weight of the
  // product. A result is registered two steps after its operands and read
  // from the third step on: r at step 4 (read at 7), mu s at 6 (read at 7),
  // sn at 8 (read at 9), n at 9 (read at 10).
  always_comb begin
    operand_a_next = '0;
    operand_b_next = '0;
    addend_next = '0;
    case (step)
      4'd2: begin
        operand_a_next = a_i;
        operand_b_next = s;
        addend_next = (27'(estimate_i) <<< 12) + 27'sd2048;
      end
      4'd3: begin
        operand_a_next = a_q;
        operand_b_next = s;
        addend_next = (27'(estimate_q) <<< 12) + 27'sd2048;
      end
      4'd4: begin
        operand_a_next = 24'(mean_i);
        operand_b_next = s;
        addend_next = 27'sd8192;
      end
      4'd5: begin
        operand_a_next = 24'(mean_q);
        operand_b_next = s;
        addend_next = 27'sd8192;
      end
      4'd6: begin
        operand_a_next = 24'(s);
        operand_b_next = 16'(prior_variance);
        addend_next = 27'sd1024;
      end
      4'd7: begin
        operand_a_next = 24'(r_i);
        operand_b_next = 16'(prior_variance);
        addend_next = (27'(mu_s_i) <<< 11) + 27'sd1024;
      end
      4'd8: begin
        operand_a_next = 24'(r_q);
        operand_b_next = 16'(prior_variance);
        addend_next = (27'(mu_s_q) <<< 11) + 27'sd1024;
      end
      4'd9: begin
        operand_a_next = 24'(sn);
        operand_b_next = kappa;
        addend_next = 27'sd1024;
      end
      4'd10: begin
        operand_a_next = 24'(n_i);
        operand_b_next = kappa;
        addend_next = 27'sd128;
      end
      4'd11: begin
        operand_a_next = 24'(n_q);
        operand_b_next = kappa;
        addend_next = 27'sd128;
      end
      default: begin
      end
    endcase
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (step >= 4'd2 && step <= 4'd11),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
    addend <= addend_next;
  end

  // Multiply-add over two steps. With b = 256 b_high + b_low,
  // a b + addend = (a b_low + addend) + 256 a b_high, exact in 41 bits.
  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (step >= 4'd3 && step <= 4'd12),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_low <= 33'(operand_a) * $signed({25'd0, operand_b[7:0]}) + 33'(addend);
    partial_high <= 33'(operand_a) * $signed({25'd0, operand_b[15:8]});
  end

  assign product = 41'(partial_low) + (41'(partial_high) <<< 8);

  // results, one register each
  clock_gate u_r_i_gate (.clk(clk), .enable(step == 4'd4), .test_enable(scan_en), .gated_clk(r_i_clock));
  clock_gate u_r_q_gate (.clk(clk), .enable(step == 4'd5), .test_enable(scan_en), .gated_clk(r_q_clock));
  clock_gate u_mu_s_i_gate (.clk(clk), .enable(step == 4'd6), .test_enable(scan_en), .gated_clk(mu_s_i_clock));
  clock_gate u_mu_s_q_gate (.clk(clk), .enable(step == 4'd7), .test_enable(scan_en), .gated_clk(mu_s_q_clock));
  clock_gate u_sn_gate (.clk(clk), .enable(step == 4'd8), .test_enable(scan_en), .gated_clk(sn_clock));
  clock_gate u_n_i_gate (.clk(clk), .enable(step == 4'd9), .test_enable(scan_en), .gated_clk(n_i_clock));
  clock_gate u_n_q_gate (.clk(clk), .enable(step == 4'd10), .test_enable(scan_en), .gated_clk(n_q_clock));
  clock_gate u_f_gate (.clk(clk), .enable(step == 4'd11), .test_enable(scan_en), .gated_clk(f_clock));
  clock_gate u_m_i_gate (.clk(clk), .enable(step == 4'd12), .test_enable(scan_en), .gated_clk(m_i_clock));
  clock_gate u_m_q_gate (.clk(clk), .enable(step == 4'd13), .test_enable(scan_en), .gated_clk(m_q_clock));

  // r = sat(x + rnd(a s, 12), 14)
  always_ff @(posedge r_i_clock) begin
    r_i <= 14'(clamp_signed(product >>> 12, 14));
  end

  always_ff @(posedge r_q_clock) begin
    r_q <= 14'(clamp_signed(product >>> 12, 14));
  end

  // sn = sat(rnd(s nu, 11), 16)
  always_ff @(posedge sn_clock) begin
    sn <= 16'(clamp_unsigned(product >>> 11, 16));
  end

  // rnd(mu s, 14)
  always_ff @(posedge mu_s_i_clock) begin
    mu_s_i <= 15'(product >>> 14);
  end

  always_ff @(posedge mu_s_q_clock) begin
    mu_s_q <= 15'(product >>> 14);
  end

  // n = sat(rnd(r nu, 11) + rnd(mu s, 14), 16)
  always_ff @(posedge n_i_clock) begin
    n_i <= 16'(clamp_signed(product >>> 11, 16));
  end

  always_ff @(posedge n_q_clock) begin
    n_q <= 16'(clamp_signed(product >>> 11, 16));
  end

  // f = sat(rnd(sn kappa, 11), 12)
  always_ff @(posedge f_clock) begin
    f <= 12'(clamp_unsigned(product >>> 11, 12));
  end

  // m = sat(rnd(n kappa, 8), 12)
  always_ff @(posedge m_i_clock) begin
    m_i <= 12'(clamp_signed(product >>> 8, 12));
  end

  always_ff @(posedge m_q_clock) begin
    m_q <= 12'(clamp_signed(product >>> 8, 12));
  end

  // checks
  always @(posedge clk) begin
    if (!reset && request) begin
      request_while_busy: assert (!busy)
        else $error("fuse request at step %0d of the previous slot", step);
    end
  end

endmodule
