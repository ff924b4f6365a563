// Residual, reciprocal and the w and rho broadcast for every antenna row
//
// The residual path runs from stage 7 to stage 12, where stage k is loaded at
// the k-th edge after the row's copy A read. The previous residual word is read
// at edge 5 and W' is rebuilt from it over stages 7 and 8, so that no stage
// holds more than one multiply. New words go to the bank of their iteration
// parity at edge 10, except rows 11 to 15 of the last slot, which would meet the
// next iteration's first reads of slot 0 and are kept in a five-entry bypass.
// w = rho·z is split by the bytes of rho over stages 11 and 12.
module residual_unit
  import speke_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // row at stage 4, reads issued for edge 5
  input  logic                 row_valid,
  input  logic [SLOT_BITS-1:0] row_slot,
  input  logic [3:0]           row_row,
  input  logic [1:0]           row_iter,
  input  logic                 row_parity,
  input  logic [15:0]          row_noise,

  // sums of the row, loaded at edge 7
  input  logic [18:0]          sum_p_i,
  input  logic [18:0]          sum_p_q,
  input  logic [18:0]          sum_q,

  // sample banks
  output logic [1:0]           smp_read_enable,
  output logic [7:0]           smp_read_address,
  input  logic [31:0]          smp0_read_data,
  input  logic [31:0]          smp1_read_data,

  // residual banks
  output logic [1:0]           res_read_enable,
  output logic [7:0]           res_read_address,
  output logic [1:0]           res_write_enable,
  output logic [7:0]           res_write_address,
  output logic [33:0]          res_write_data,
  input  logic [33:0]          res0_read_data,
  input  logic [33:0]          res1_read_data,

  // broadcast to the tiles
  output logic [19:0]          bp_w_i,
  output logic [19:0]          bp_w_q,
  output logic [15:0]          bp_rho
);

  localparam int D = RE_INTERLEAVE;
  localparam int BYPASS = 5;
  localparam int FIRST_BYPASS_ROW = ROWS - BYPASS;

  // stage 4: reads
  logic bypass_row;

  assign bypass_row = (row_slot == SLOT_BITS'(D - 1)) && (row_row >= 4'(FIRST_BYPASS_ROW));

  // Iteration t reads the bank that iteration t - 1 wrote, and iteration 0 reads none.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      smp_read_enable[b] = row_valid && (row_parity == 1'(b));
      res_read_enable[b] = row_valid && (row_iter != 2'd0) && !bypass_row && (row_iter[0] != 1'(b));
    end
  end

  assign smp_read_address = {row_slot, row_row};
  assign res_read_address = {row_slot, row_row};

  // row tags, stages 5 to 10
  localparam int FIRST = 5;
  localparam int LAST = 11;

  logic                 tag_valid  [FIRST:LAST];
  logic [SLOT_BITS-1:0] tag_slot   [FIRST:LAST];
  logic [3:0]           tag_row    [FIRST:LAST];
  logic [1:0]           tag_iter   [FIRST:LAST];
  logic                 tag_parity [FIRST:LAST];
  logic                 tag_bypass [FIRST:LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = FIRST; k <= LAST; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else begin
      tag_valid[FIRST] <= row_valid;
      for (int k = FIRST + 1; k <= LAST; k++) begin
        tag_valid[k] <= tag_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[FIRST] <= row_slot;
    tag_row[FIRST] <= row_row;
    tag_iter[FIRST] <= row_iter;
    tag_parity[FIRST] <= row_parity;
    tag_bypass[FIRST] <= bypass_row;
    for (int k = FIRST + 1; k <= LAST; k++) begin
      tag_slot[k] <= tag_slot[k-1];
      tag_row[k] <= tag_row[k-1];
      tag_iter[k] <= tag_iter[k-1];
      tag_parity[k] <= tag_parity[k-1];
      tag_bypass[k] <= tag_bypass[k-1];
    end
  end

  // stage 6: bypass read, beside the bank read registers
  logic [33:0] bypass_entry [BYPASS];
  logic [33:0] bypass_word;
  logic [2:0]  bypass_read_index;
  logic        bypass_read_clk;

  assign bypass_read_index = 3'(tag_row[5] - 4'(FIRST_BYPASS_ROW));

  clock_gate u_bypass_read_gate (
    .clk         (clk),
    .enable      (tag_valid[5] && tag_bypass[5] && (tag_iter[5] != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (bypass_read_clk)
  );

  always_ff @(posedge bypass_read_clk) begin
    bypass_word <= bypass_entry[bypass_read_index];
  end

  // stage 7: (64 + m)·Z' of the previous word, y
  logic [33:0]        previous_word;
  logic signed [18:0] mantissa_product_i;
  logic signed [18:0] mantissa_product_q;
  logic [31:0]        sample;
  logic               stage7_clk;

  logic signed [18:0] scaled_z_i;
  logic signed [18:0] scaled_z_q;
  logic [3:0]         previous_exponent;
  logic               no_previous;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  assign previous_word = tag_bypass[6] ? bypass_word : (tag_iter[6][0] ? res0_read_data : res1_read_data);
  assign mantissa_product_i = $signed({1'b0, 7'd64 + 7'(previous_word[29:24])}) * $signed(previous_word[11:0]);
  assign mantissa_product_q = $signed({1'b0, 7'd64 + 7'(previous_word[29:24])}) * $signed(previous_word[23:12]);
  assign sample = tag_parity[6] ? smp1_read_data : smp0_read_data;

  clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (tag_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  // no Onsager term in iteration 0
  always_ff @(posedge stage7_clk) begin
    scaled_z_i <= mantissa_product_i;
    scaled_z_q <= mantissa_product_q;
    previous_exponent <= previous_word[33:30];
    no_previous <= (tag_iter[6] == 2'd0);
    y_i <= sample[15:0];
    y_q <= sample[31:16];
  end

  // stage 8: W' rounded and saturated, y - p, qs and tau
  logic [15:0]        qs_next;
  logic [16:0]        tau_sum;
  logic               stage8_clk;

  logic signed [19:0] w_prev_i;
  logic signed [19:0] w_prev_q;
  logic signed [19:0] difference_i;
  logic signed [19:0] difference_q;
  logic [15:0]        qs;
  logic [15:0]        tau;

  assign qs_next = (sum_q > 19'd65535) ? 16'hFFFF : sum_q[15:0];
  assign tau_sum = 17'(row_noise) + 17'(qs_next);

  clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (tag_valid[7]),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    w_prev_i <= no_previous ? 20'sd0 : scale_w(scaled_z_i, previous_exponent);
    w_prev_q <= no_previous ? 20'sd0 : scale_w(scaled_z_q, previous_exponent);
    difference_i <= 20'(y_i) - 20'($signed(sum_p_i));
    difference_q <= 20'(y_q) - 20'($signed(sum_p_q));
    qs <= qs_next;
    tau <= tau_sum[16] ? 16'hFFFF : tau_sum[15:0];
  end

  // stage 9: qs·W' and rho = 1/tau
  logic signed [36:0] onsager_i;
  logic signed [36:0] onsager_q;
  logic [15:0]        reciprocal;
  logic               stage9_clk;

  logic signed [28:0] product_i;
  logic signed [28:0] product_q;
  logic signed [19:0] partial_i;
  logic signed [19:0] partial_q;
  logic signed [19:0] partial_round_i;
  logic signed [19:0] partial_round_q;
  logic [15:0]        rho;

  assign onsager_i = $signed({1'b0, qs}) * w_prev_i;
  assign onsager_q = $signed({1'b0, qs}) * w_prev_q;

  recip #(
    .INPUT_WIDTH  (16),
    .FRACTION_IN  (10),
    .FRACTION_OUT (8),
    .OUTPUT_WIDTH (16)
  ) u_recip (
    .operand (tau),
    .result  (reciprocal)
  );

  clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (tag_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (stage9_clk)
  );

  // Only bits 35:7 of qs·W' are kept, the rounding bit and above. y - p
  // also goes on with 2 added, the rounding constant of Z'.
  always_ff @(posedge stage9_clk) begin
    product_i <= onsager_i[35:7];
    product_q <= onsager_q[35:7];
    partial_i <= difference_i;
    partial_q <= difference_q;
    partial_round_i <= difference_i + 20'sd2;
    partial_round_q <= difference_q + 20'sd2;
    rho <= reciprocal;
  end

  // stage 10: z rounded and saturated, the new word to the bank or the bypass
  logic signed [29:0] z_sum_i;
  logic signed [29:0] z_sum_q;
  logic [33:0]        new_word;
  logic               write_word;
  logic               stage10_clk;

  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic [15:0]        rho_out;

  logic signed [28:0] word_sum_i;
  logic signed [28:0] word_sum_q;

  // rnd(qs·W', 8) is the kept product halved, plus its rounding bit
  assign z_sum_i = 30'(partial_i) + 30'(product_i >>> 1) + 30'(product_i[0]);
  assign z_sum_q = 30'(partial_q) + 30'(product_q >>> 1) + 30'(product_q[0]);
  assign word_sum_i = 29'(partial_round_i) + 29'(product_i >>> 1) + 29'(product_i[0]);
  assign word_sum_q = 29'(partial_round_q) + 29'(product_q >>> 1) + 29'(product_q[0]);

  // Z' = sat_s(rnd(z, 2), 12) is taken from the unsaturated sum, which gives
  // the same value and keeps the saturation of z off the path to the bank.
  assign new_word = {encode_rho(rho), bank_z(word_sum_q), bank_z(word_sum_i)};

  // iteration 3 leaves no word, no later iteration reads it
  assign write_word = tag_valid[9] && (tag_iter[9] != 2'd3);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      res_write_enable[b] = write_word && !tag_bypass[9] && (tag_iter[9][0] == 1'(b));
    end
  end

  assign res_write_address = {tag_slot[9], tag_row[9]};
  assign res_write_data = new_word;

  logic [BYPASS-1:0] bypass_write_clk;

  for (genvar e = 0; e < BYPASS; e++) begin : g_bypass
    logic [33:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_word && tag_bypass[9] && (tag_row[9] == 4'(FIRST_BYPASS_ROW + e))),
      .test_enable (scan_en),
      .gated_clk   (bypass_write_clk[e])
    );

    always_ff @(posedge bypass_write_clk[e]) begin
      entry_q <= new_word;
    end

    assign bypass_entry[e] = entry_q;
  end

  clock_gate u_stage10_gate (
    .clk         (clk),
    .enable      (tag_valid[9]),
    .test_enable (scan_en),
    .gated_clk   (stage10_clk)
  );

  always_ff @(posedge stage10_clk) begin
    z_i <= saturate_16(z_sum_i);
    z_q <= saturate_16(z_sum_q);
    rho_out <= rho;
  end

  // stage 11: rho·z as two partial products
  logic signed [23:0] low_product_i;
  logic signed [23:0] low_product_q;
  logic signed [23:0] high_product_i;
  logic signed [23:0] high_product_q;
  logic               stage11_clk;

  logic signed [15:0] low_part_i;
  logic signed [15:0] low_part_q;
  logic signed [23:0] high_part_i;
  logic signed [23:0] high_part_q;
  logic [15:0]        rho_w;

  assign low_product_i = $signed({1'b0, rho_out[7:0]}) * z_i + 24'sd512;
  assign low_product_q = $signed({1'b0, rho_out[7:0]}) * z_q + 24'sd512;
  assign high_product_i = $signed({1'b0, rho_out[15:8]}) * z_i;
  assign high_product_q = $signed({1'b0, rho_out[15:8]}) * z_q;

  clock_gate u_stage11_gate (
    .clk         (clk),
    .enable      (tag_valid[10]),
    .test_enable (scan_en),
    .gated_clk   (stage11_clk)
  );

  // rho·z + 512 is high·256 + low, and high·256 is zero below bit 8, so bits
  // 7:0 of low never carry into the result and are dropped here.
  always_ff @(posedge stage11_clk) begin
    low_part_i <= low_product_i[23:8];
    low_part_q <= low_product_q[23:8];
    high_part_i <= high_product_i;
    high_part_q <= high_product_q;
    rho_w <= rho_out;
  end

  // stage 12: sum, shift and saturation into the broadcast registers
  logic signed [24:0] w_sum_i;
  logic signed [24:0] w_sum_q;
  logic               stage12_clk;

  assign w_sum_i = 25'(high_part_i) + 25'(low_part_i);
  assign w_sum_q = 25'(high_part_q) + 25'(low_part_q);

  clock_gate u_stage12_gate (
    .clk         (clk),
    .enable      (tag_valid[11]),
    .test_enable (scan_en),
    .gated_clk   (stage12_clk)
  );

  always_ff @(posedge stage12_clk) begin
    bp_w_i <= saturate_20(23'(w_sum_i >>> 2));
    bp_w_q <= saturate_20(23'(w_sum_q >>> 2));
    bp_rho <= rho_w;
  end

  // arithmetic

  // W' = sat_s(rnd(X·2^(e - 12)), 20) for X = (64 + m)·Z'. With X shifted
  // up by four bits, every exponent becomes a right shift by 15 - e followed
  // by one rounding halving.
  function automatic logic signed [19:0] scale_w(
    input logic signed [18:0] product,
    input logic        [3:0]  exponent
  );
    logic signed [23:0] shifted;
    logic signed [23:0] rounded;
    shifted = (24'(product) <<< 4) >>> (4'd15 - exponent);
    rounded = (shifted + 24'sd1) >>> 1;
    if (rounded > 24'sd524287) begin
      scale_w = 20'sd524287;
    end else if (rounded < -24'sd524288) begin
      scale_w = -20'sd524288;
    end else begin
      scale_w = rounded[19:0];
    end
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [29:0] value);
    if (value > 30'sd32767) begin
      saturate_16 = 16'sd32767;
    end else if (value < -30'sd32768) begin
      saturate_16 = -16'sd32768;
    end else begin
      saturate_16 = value[15:0];
    end
  endfunction

  function automatic logic signed [19:0] saturate_20(input logic signed [22:0] value);
    if (value > 23'sd524287) begin
      saturate_20 = 20'sd524287;
    end else if (value < -23'sd524288) begin
      saturate_20 = -20'sd524288;
    end else begin
      saturate_20 = value[19:0];
    end
  endfunction

  // sat_s(x >> 2, 12) of a sum that already holds the rounding constant
  function automatic logic [11:0] bank_z(input logic signed [28:0] value);
    logic signed [26:0] rounded;
    rounded = 27'(value >>> 2);
    if (rounded > 27'sd2047) begin
      bank_z = 12'h7FF;
    end else if (rounded < -27'sd2048) begin
      bank_z = 12'h800;
    end else begin
      bank_z = rounded[11:0];
    end
  endfunction

  // rho as (e, m): V = rnd(R·2^6, L) for the leading one L of R = max(rho, 4)
  function automatic logic [9:0] encode_rho(input logic [15:0] value_rho);
    logic [15:0] clamped;
    logic [3:0]  leading_one;
    logic [22:0] shifted;
    logic [7:0]  value;
    logic [3:0]  exponent;
    logic [5:0]  mantissa;
    clamped = (value_rho < 16'd4) ? 16'd4 : value_rho;
    leading_one = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (clamped[i]) begin
        leading_one = 4'(i);
      end
    end
    shifted = ({clamped, 7'd0} >> leading_one) + 23'd1;
    value = shifted[8:1];
    if (value[7]) begin
      exponent = leading_one - 4'd1;
      mantissa = 6'd0;
    end else begin
      exponent = leading_one - 4'd2;
      mantissa = value[5:0];
    end
    encode_rho = {exponent, mantissa};
  endfunction

endmodule
