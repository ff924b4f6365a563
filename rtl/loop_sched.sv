// Batch scheduler of the iteration loop
//
// A batch starts once the loading batch is complete, the messages of the
// batch two before it have left, the previous batch has issued all of its
// 64·D rows and the configuration shadow is valid and enabled. Rows are then
// issued one per cycle, slot after slot and iteration after iteration. A tag
// pipeline, whose stage k is loaded at the k-th edge after the copy A read,
// carries each row's slot, row, iteration and batch parity to the cycle at
// which a memory, a broadcast register or the tiles need them.
module loop_sched
  import speke_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // batch start
  input  logic                        load_done,
  input  logic                        load_parity,
  input  logic [RE_INTERLEAVE*16-1:0] load_re,
  input  logic [RE_INTERLEAVE-1:0]    load_mask,
  input  logic [RE_INTERLEAVE-1:0]    load_masked,
  input  logic [1:0]                  dn_sent_all,
  input  logic                        cfg_valid,
  input  logic                        cfg_en,
  input  logic [1:0]                  cfg_mod,
  input  logic [15:0]                 cfg_noise,
  output logic                        batch_start,

  // messages of a started batch
  output logic                        send_push,
  output logic                        send_parity,
  output logic [RE_INTERLEAVE*16-1:0] send_re,
  output logic [RE_INTERLEAVE-1:0]    send_mask,
  output logic [15:0]                 count_masked,

  // banks still read by a running batch, per parity
  output logic [1:0]                  smp_bank_busy,
  output logic [1:0]                  chn_bank_busy,

  // copy A reads and the forward broadcast
  output logic [1:0]                  chn_a_read_enable,
  output logic [7:0]                  chn_a_read_address,
  output logic                        fwd_load,
  output logic                        fwd_bank,

  // forward control to the tiles
  output logic                        ctl_valid,
  output logic [SLOT_BITS-1:0]        ctl_slot,
  output logic [3:0]                  ctl_row,
  output logic [1:0]                  ctl_iter,
  output logic                        ctl_parity,

  // reduction and residual
  output logic                        column_load,
  output logic                        final_load,
  output logic                        res_valid,
  output logic [SLOT_BITS-1:0]        res_slot,
  output logic [3:0]                  res_row,
  output logic [1:0]                  res_iter,
  output logic                        res_parity,
  output logic [15:0]                 res_noise,

  // copy B reads and the back-projection broadcast
  output logic [1:0]                  chn_b_read_enable,
  output logic [7:0]                  chn_b_read_address,
  output logic                        bp_load,
  output logic                        bp_bank,

  // back-projection control to the tiles
  output logic                        bp_valid,
  output logic [SLOT_BITS-1:0]        bp_slot,
  output logic [3:0]                  bp_row,
  output logic [1:0]                  bp_iter,
  output logic                        bp_parity,
  output logic [1:0]                  bp_mod
);

  localparam int D = RE_INTERLEAVE;
  localparam int STAGES = 13;

  // Input register, products and product register in the tile come after
  // the back-projection broadcast, ahead of the accumulate.
  localparam int TILE_BP_STAGES = 4;

  // row issue
  logic                 issue_valid;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [3:0]           issue_row;
  logic [1:0]           issue_iter;
  logic                 issue_parity;
  logic                 issue_last;

  assign issue_last = issue_valid && (issue_iter == 2'd3) && (issue_slot == SLOT_BITS'(D - 1)) && (issue_row == 4'd15);

  assign batch_start = rst_n && load_done && dn_sent_all[load_parity] && cfg_en && cfg_valid && (!issue_valid || issue_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (batch_start) begin
      issue_valid <= 1'b1;
    end else if (issue_last) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      issue_slot <= '0;
      issue_row <= 4'd0;
      issue_iter <= 2'd0;
      issue_parity <= load_parity;
    end else if (issue_valid) begin
      issue_row <= issue_row + 4'd1;
      if (issue_row == 4'd15) begin
        if (issue_slot == SLOT_BITS'(D - 1)) begin
          issue_slot <= '0;
          issue_iter <= issue_iter + 2'd1;
        end else begin
          issue_slot <= issue_slot + SLOT_BITS'(1);
        end
      end
    end
  end

  // tag pipeline
  logic                 stage_valid  [STAGES];
  logic [SLOT_BITS-1:0] stage_slot   [STAGES];
  logic [3:0]           stage_row    [STAGES];
  logic [1:0]           stage_iter   [STAGES];
  logic                 stage_parity [STAGES];
  logic                 stage_last   [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue_valid;
      for (int k = 1; k < STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[0] <= issue_slot;
    stage_row[0] <= issue_row;
    stage_iter[0] <= issue_iter;
    stage_parity[0] <= issue_parity;
    for (int k = 1; k < STAGES; k++) begin
      stage_slot[k] <= stage_slot[k-1];
      stage_row[k] <= stage_row[k-1];
      stage_iter[k] <= stage_iter[k-1];
      stage_parity[k] <= stage_parity[k-1];
    end
  end

  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      stage_last[k] = stage_valid[k] && (stage_iter[k] == 2'd3) && (stage_slot[k] == SLOT_BITS'(D - 1)) && (stage_row[k] == 4'd15);
    end
  end

  // bank release
  // A bank is busy from its batch's start to the edge of its last read.
  // The sample bank is last read from stage 4, copy B from stage 9.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_bank_busy <= 2'b00;
      chn_bank_busy <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (batch_start && (load_parity == 1'(p))) begin
          smp_bank_busy[p] <= 1'b1;
          chn_bank_busy[p] <= 1'b1;
        end else begin
          if (stage_last[4] && (stage_parity[4] == 1'(p))) begin
            smp_bank_busy[p] <= 1'b0;
          end
          if (stage_last[9] && (stage_parity[9] == 1'(p))) begin
            chn_bank_busy[p] <= 1'b0;
          end
        end
      end
    end
  end

  // configuration of each running batch
  logic [15:0] batch_noise [2];
  logic [1:0]  batch_mod   [2];
  logic [1:0]  config_clk;

  for (genvar p = 0; p < 2; p++) begin : g_config
    logic [15:0] noise_q;
    logic [1:0]  mod_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (batch_start && (load_parity == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (config_clk[p])
    );

    always_ff @(posedge config_clk[p]) begin
      noise_q <= cfg_noise;
      mod_q <= cfg_mod;
    end

    assign batch_noise[p] = noise_q;
    assign batch_mod[p] = mod_q;
  end

  // batch hand-over to the message sender
  logic       send_clk;
  logic [4:0] masked_in_batch;
  logic [4:0] masked_count;
  logic [15:0] masked_total;

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (batch_start),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_parity <= load_parity;
    send_re <= load_re;
    send_mask <= load_mask;
  end

  always_comb begin
    masked_in_batch = 5'd0;
    for (int s = 0; s < D; s++) begin
      masked_in_batch = masked_in_batch + 5'(load_masked[s]);
    end
  end

  // start pulse, and the masked count added one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_push <= 1'b0;
      masked_count <= 5'd0;
      masked_total <= 16'd0;
    end else begin
      send_push <= batch_start;
      masked_count <= batch_start ? masked_in_batch : 5'd0;
      masked_total <= masked_total + 16'(masked_count);
    end
  end

  // The status copy lies far off in the AHB-Lite registers, so the counter
  // keeps its own register and the copy gets one of its own.
  always_ff @(posedge clk) begin
    count_masked <= masked_total;
  end

  // memory reads
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      chn_a_read_enable[b] = issue_valid && (issue_parity == 1'(b));
      chn_b_read_enable[b] = stage_valid[9] && (stage_parity[9] == 1'(b));
    end
  end

  assign chn_a_read_address = {issue_slot, issue_row};
  assign chn_b_read_address = {stage_slot[9], stage_row[9]};

  // forward row
  assign fwd_load = stage_valid[1];
  assign fwd_bank = stage_parity[1];

  assign ctl_valid = stage_valid[2];
  assign ctl_slot = stage_slot[2];
  assign ctl_row = stage_row[2];
  assign ctl_iter = stage_iter[2];
  assign ctl_parity = stage_parity[2];

  // reduction and residual
  assign res_valid = stage_valid[4];
  assign res_slot = stage_slot[4];
  assign res_row = stage_row[4];
  assign res_iter = stage_iter[4];
  assign res_parity = stage_parity[4];

  assign column_load = stage_valid[5];
  assign final_load = stage_valid[6];

  logic noise_clk;

  clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    res_noise <= batch_noise[stage_parity[6]];
  end

  // back-projection row
  assign bp_load = stage_valid[11];
  assign bp_bank = stage_parity[11];

  assign bp_valid = stage_valid[12];
  assign bp_slot = stage_slot[12];
  assign bp_row = stage_row[12];
  assign bp_iter = stage_iter[12];
  assign bp_parity = stage_parity[12];

  logic mod_clk;

  clock_gate u_mod_gate (
    .clk         (clk),
    .enable      (stage_valid[11]),
    .test_enable (scan_en),
    .gated_clk   (mod_clk)
  );

  always_ff @(posedge mod_clk) begin
    bp_mod <= batch_mod[stage_parity[11]];
  end

  // residual path latency
  latency_bound: assert property (@(posedge clk) RESIDUAL_LATENCY <= 16)
    else $error("loop_sched: RESIDUAL_LATENCY %0d is above 16", RESIDUAL_LATENCY);

  latency_match: assert property (@(posedge clk) disable iff (!rst_n)
      !bp_valid || ($past({issue_valid, issue_parity, issue_iter, issue_slot, issue_row}, RESIDUAL_LATENCY - TILE_BP_STAGES + 1)
                    == {1'b1, bp_parity, bp_iter, bp_slot, bp_row}))
    else $error("loop_sched: back-projection row does not reach the accumulators %0d cycles after its copy A read", RESIDUAL_LATENCY);

  start_when_loaded: assert property (@(posedge clk) disable iff (!rst_n)
      !batch_start || (!smp_bank_busy[load_parity] && !chn_bank_busy[load_parity]))
    else $error("loop_sched: batch started on a bank that is still read");

endmodule
