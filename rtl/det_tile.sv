// User tile of the detector.
//
// The tile holds one user's share of every RE in flight: the forward
// products of each channel row, the back-projection accumulators, the fuse
// and the denoiser, and the per-slot state. Every functional input is
// registered at the tile edge and every output leaves from a flop. A slot's
// estimate is read for the forward product in the cycle after its row is
// registered, and written back by the denoiser well before the slot's next
// iteration.
module det_tile
  import speke_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [1:0]                  cfg_mod,

  input  logic                        ctl_valid,
  input  logic [SLOT_BITS-1:0]        ctl_slot,
  input  logic [3:0]                  ctl_row,
  input  logic [1:0]                  ctl_iter,
  input  logic                        ctl_parity,

  input  logic [15:0]                 fwd_h,
  output logic [15:0]                 fwd_p_i,
  output logic [15:0]                 fwd_p_q,
  output logic [15:0]                 fwd_q,

  input  logic                        bp_valid,
  input  logic [SLOT_BITS-1:0]        bp_slot,
  input  logic [3:0]                  bp_row,
  input  logic [1:0]                  bp_iter,
  input  logic                        bp_parity,
  input  logic [15:0]                 bp_h,
  input  logic [19:0]                 bp_w_i,
  input  logic [19:0]                 bp_w_q,
  input  logic [15:0]                 bp_rho,

  input  logic                        pri_valid,
  input  logic [SLOT_BITS-1:0]        pri_slot,
  input  logic                        pri_parity,
  input  logic [31:0]                 pri_data,

  input  logic                        msg_rd,
  input  logic [SLOT_BITS-1:0]        msg_slot,
  input  logic                        msg_parity,
  output logic [31:0]                 msg_data,
  output logic                        msg_done,
  output logic [SLOT_BITS-1:0]        msg_done_slot,
  output logic                        msg_done_parity,

  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  logic                 reset;

  logic                 ctl_valid_q;
  logic [SLOT_BITS-1:0] ctl_slot_q;
  logic [3:0]           ctl_row_q;
  logic [1:0]           ctl_iter_q;
  logic                 ctl_parity_q;
  logic [15:0]          fwd_h_q;

  logic                 bp_valid_q;
  logic [SLOT_BITS-1:0] bp_slot_q;
  logic [3:0]           bp_row_q;
  logic [1:0]           bp_iter_q;
  logic                 bp_parity_q;
  logic [15:0]          bp_h_q;
  logic [19:0]          bp_w_i_q;
  logic [19:0]          bp_w_q_q;
  logic [15:0]          bp_rho_q;
  logic [1:0]           cfg_mod_q;

  logic                 pri_valid_q;
  logic [SLOT_BITS-1:0] pri_slot_q;
  logic                 pri_parity_q;
  logic [31:0]          pri_data_q;

  logic                 msg_rd_q;
  logic [SLOT_BITS-1:0] msg_slot_q;
  logic                 msg_parity_q;

  logic signed [11:0]   forward_estimate_i;
  logic signed [11:0]   forward_estimate_q;
  logic        [11:0]   forward_variance;

  logic                 closing_clock;
  logic [SLOT_BITS-1:0] closing_slot;
  logic [1:0]           closing_iteration;
  logic                 closing_parity;
  logic [1:0]           closing_modulation;

  logic                 term_valid;
  logic                 term_first;
  logic                 term_last;
  logic signed [21:0]   term_i;
  logic signed [21:0]   term_q;
  logic        [19:0]   term_g;
  logic signed [23:0]   sum_i;
  logic signed [23:0]   sum_q;
  logic        [23:0]   sum_g;
  logic                 sum_done;

  logic [SLOT_BITS-1:0] fuse_slot;
  logic                 fuse_parity;
  logic                 fuse_from_prior;
  logic                 fuse_final;
  logic [1:0]           fuse_modulation;
  logic signed [11:0]   fuse_estimate_i;
  logic signed [11:0]   fuse_estimate_q;
  logic signed [11:0]   fuse_mean_i;
  logic signed [11:0]   fuse_mean_q;
  logic        [11:0]   fuse_prior_variance;
  logic                 fuse_busy;
  logic                 fuse_done;
  logic signed [11:0]   fuse_m_i;
  logic signed [11:0]   fuse_m_q;
  logic        [11:0]   fuse_f;

  logic                 estimate_write;
  logic [SLOT_BITS-1:0] estimate_slot;
  logic signed [11:0]   new_estimate_i;
  logic signed [11:0]   new_estimate_q;
  logic        [11:0]   new_variance;

  // port registers
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_valid_q <= 1'b0;
      bp_valid_q <= 1'b0;
      pri_valid_q <= 1'b0;
      msg_rd_q <= 1'b0;
    end else begin
      ctl_valid_q <= ctl_valid;
      bp_valid_q <= bp_valid;
      pri_valid_q <= pri_valid;
      msg_rd_q <= msg_rd;
    end
  end

  always_ff @(posedge clk) begin
    ctl_slot_q <= ctl_slot;
    ctl_row_q <= ctl_row;
    ctl_iter_q <= ctl_iter;
    ctl_parity_q <= ctl_parity;
    fwd_h_q <= fwd_h;
    bp_slot_q <= bp_slot;
    bp_row_q <= bp_row;
    bp_iter_q <= bp_iter;
    bp_parity_q <= bp_parity;
    bp_h_q <= bp_h;
    bp_w_i_q <= bp_w_i;
    bp_w_q_q <= bp_w_q;
    bp_rho_q <= bp_rho;
    cfg_mod_q <= cfg_mod;
    pri_slot_q <= pri_slot;
    pri_parity_q <= pri_parity;
    pri_data_q <= pri_data;
    msg_slot_q <= msg_slot;
    msg_parity_q <= msg_parity;
  end

  // forward path
  fwd_mult u_fwd_mult (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .row_valid  (ctl_valid_q),
    .channel_i  (fwd_h_q[7:0]),
    .channel_q  (fwd_h_q[15:8]),
    .estimate_i (forward_estimate_i),
    .estimate_q (forward_estimate_q),
    .variance   (forward_variance),
    .p_i        (fwd_p_i),
    .p_q        (fwd_p_q),
    .q          (fwd_q)
  );

  // back-projection path
  bp_mult u_bp_mult (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .row_valid  (bp_valid_q),
    .row_first  (bp_row_q == 4'd0),
    .row_last   (bp_row_q == 4'd15),
    .channel_i  (bp_h_q[7:0]),
    .channel_q  (bp_h_q[15:8]),
    .w_i        (bp_w_i_q),
    .w_q        (bp_w_q_q),
    .rho        (bp_rho_q),
    .term_valid (term_valid),
    .term_first (term_first),
    .term_last  (term_last),
    .term_i     (term_i),
    .term_q     (term_q),
    .term_g     (term_g)
  );

  bp_accum u_bp_accum (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .term_valid (term_valid),
    .term_first (term_first),
    .term_last  (term_last),
    .term_i     (term_i),
    .term_q     (term_q),
    .term_g     (term_g),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .sum_g      (sum_g),
    .sum_done   (sum_done)
  );

  // Slot, iteration, parity and modulation of the last row, kept for the
  // fuse request three cycles later
  clock_gate u_closing_gate (
    .clk         (clk),
    .enable      (bp_valid_q && bp_row_q == 4'd15),
    .test_enable (scan_en),
    .gated_clk   (closing_clock)
  );

  always_ff @(posedge closing_clock) begin
    closing_slot <= bp_slot_q;
    closing_iteration <= bp_iter_q;
    closing_parity <= bp_parity_q;
    closing_modulation <= cfg_mod_q;
  end

  // fuse and denoiser
  fuse_unit u_fuse_unit (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request            (sum_done),
    .sum_i              (sum_i),
    .sum_q              (sum_q),
    .sum_g              (sum_g),
    .request_slot       (closing_slot),
    .request_iteration  (closing_iteration),
    .request_parity     (closing_parity),
    .request_modulation (closing_modulation),
    .slot               (fuse_slot),
    .parity             (fuse_parity),
    .from_prior         (fuse_from_prior),
    .final_iteration    (fuse_final),
    .modulation         (fuse_modulation),
    .estimate_i         (fuse_estimate_i),
    .estimate_q         (fuse_estimate_q),
    .mean_i             (fuse_mean_i),
    .mean_q             (fuse_mean_q),
    .prior_variance     (fuse_prior_variance),
    .busy               (fuse_busy),
    .done               (fuse_done),
    .m_i                (fuse_m_i),
    .m_q                (fuse_m_q),
    .f                  (fuse_f)
  );

  qam_denoiser u_qam_denoiser (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .start            (fuse_done && !fuse_final),
    .start_slot       (fuse_slot),
    .start_modulation (fuse_modulation),
    .m_i              (fuse_m_i),
    .m_q              (fuse_m_q),
    .f                (fuse_f),
    .write            (estimate_write),
    .slot             (estimate_slot),
    .estimate_i       (new_estimate_i),
    .estimate_q       (new_estimate_q),
    .variance         (new_variance)
  );

  // state
  re_state u_re_state (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .prior_write         (pri_valid_q),
    .prior_slot          (pri_slot_q),
    .prior_parity        (pri_parity_q),
    .prior_data          (pri_data_q),
    .forward_slot        (ctl_slot_q),
    .forward_parity      (ctl_parity_q),
    .forward_from_prior  (ctl_iter_q == 2'd0),
    .forward_estimate_i  (forward_estimate_i),
    .forward_estimate_q  (forward_estimate_q),
    .forward_variance    (forward_variance),
    .fuse_slot           (fuse_slot),
    .fuse_parity         (fuse_parity),
    .fuse_from_prior     (fuse_from_prior),
    .fuse_estimate_i     (fuse_estimate_i),
    .fuse_estimate_q     (fuse_estimate_q),
    .fuse_mean_i         (fuse_mean_i),
    .fuse_mean_q         (fuse_mean_q),
    .fuse_prior_variance (fuse_prior_variance),
    .estimate_write      (estimate_write),
    .estimate_slot       (estimate_slot),
    .new_estimate_i      (new_estimate_i),
    .new_estimate_q      (new_estimate_q),
    .new_variance        (new_variance),
    .message_write       (fuse_done && fuse_final),
    .message_slot        (fuse_slot),
    .message_parity      (fuse_parity),
    .message_mean_i      (fuse_m_i),
    .message_mean_q      (fuse_m_q),
    .message_variance    (fuse_f),
    .message_done        (msg_done),
    .message_done_slot   (msg_done_slot),
    .message_done_parity (msg_done_parity),
    .message_read        (msg_rd_q),
    .message_read_slot   (msg_slot_q),
    .message_read_parity (msg_parity_q),
    .message_data        (msg_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Checks. The previous rows are kept here for the checks alone.
  logic                 ctl_previous_valid;
  logic [SLOT_BITS-1:0] ctl_previous_slot;
  logic [3:0]           ctl_previous_row;
  logic [1:0]           ctl_previous_iter;
  logic                 ctl_previous_parity;
  logic                 bp_previous_valid;
  logic [SLOT_BITS-1:0] bp_previous_slot;
  logic [3:0]           bp_previous_row;
  logic [1:0]           bp_previous_iter;
  logic                 bp_previous_parity;

  always_ff @(posedge clk) begin
    ctl_previous_valid <= ctl_valid_q && !reset;
    ctl_previous_slot <= ctl_slot_q;
    ctl_previous_row <= ctl_row_q;
    ctl_previous_iter <= ctl_iter_q;
    ctl_previous_parity <= ctl_parity_q;
    bp_previous_valid <= bp_valid_q && !reset;
    bp_previous_slot <= bp_slot_q;
    bp_previous_row <= bp_row_q;
    bp_previous_iter <= bp_iter_q;
    bp_previous_parity <= bp_parity_q;
  end

  // Rows of a slot can stop short when the spine enters reset a few cycles
  // ahead of the tile, so only their order is checked, not that they finish.
  always @(posedge clk) begin
    if (!reset) begin
      if (ctl_valid_q) begin
        forward_slot_range: assert (32'(ctl_slot_q) < RE_INTERLEAVE)
          else $error("forward slot %0d out of range", ctl_slot_q);
      end
      if (ctl_valid_q && ctl_row_q != 4'd0) begin
        forward_row_order: assert (ctl_previous_valid && ctl_row_q == ctl_previous_row + 4'd1
                                   && ctl_slot_q == ctl_previous_slot && ctl_iter_q == ctl_previous_iter
                                   && ctl_parity_q == ctl_previous_parity)
          else $error("forward row %0d of slot %0d out of order", ctl_row_q, ctl_slot_q);
      end
      if (bp_valid_q) begin
        bp_slot_range: assert (32'(bp_slot_q) < RE_INTERLEAVE)
          else $error("back-projection slot %0d out of range", bp_slot_q);
      end
      if (bp_valid_q && bp_row_q != 4'd0) begin
        bp_row_order: assert (bp_previous_valid && bp_row_q == bp_previous_row + 4'd1
                              && bp_slot_q == bp_previous_slot && bp_iter_q == bp_previous_iter
                              && bp_parity_q == bp_previous_parity)
          else $error("back-projection row %0d of slot %0d out of order", bp_row_q, bp_slot_q);
      end
      if (pri_valid_q) begin
        prior_slot_range: assert (32'(pri_slot_q) < RE_INTERLEAVE)
          else $error("prior slot %0d out of range", pri_slot_q);
      end
      if (msg_rd_q) begin
        message_slot_range: assert (32'(msg_slot_q) < RE_INTERLEAVE)
          else $error("message slot %0d out of range", msg_slot_q);
      end
      if (pri_valid_q && ctl_valid_q && ctl_iter_q == 2'd0) begin
        prior_in_forward: assert (pri_slot_q != ctl_slot_q || pri_parity_q != ctl_parity_q)
          else $error("prior of slot %0d written during its forward rows", pri_slot_q);
      end
      if (pri_valid_q && fuse_busy) begin
        prior_in_fuse: assert (pri_slot_q != fuse_slot || pri_parity_q != fuse_parity)
          else $error("prior of slot %0d written during its fuse", pri_slot_q);
      end
      if (estimate_write && ctl_valid_q && ctl_iter_q != 2'd0) begin
        estimate_in_forward: assert (estimate_slot != ctl_slot_q)
          else $error("estimate of slot %0d written during its forward rows", estimate_slot);
      end
      if (msg_rd_q && fuse_done && fuse_final) begin
        message_read_early: assert (msg_slot_q != fuse_slot || msg_parity_q != fuse_parity)
          else $error("message of slot %0d read before it is written", msg_slot_q);
      end
    end
  end

endmodule
