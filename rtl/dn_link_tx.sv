// Downstream link sender. Each batch start leaves its slots' RE numbers and
// message mask here, and we send its messages slot by slot, users 0 to 7,
// once tile 0 reports a slot's message written. A slot's messages are read
// from all tiles at once into a local buffer and sent one user per beat
// against the credits in hand. If the receiver drops the link in mid-RE,
// the slot starts again from user 0 when the link reopens.
module dn_link_tx
  import speke_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        dn_credit,
  input  logic                        dn_active,
  output logic                        dn_valid,
  output logic                        dn_first,
  output logic [15:0]                 dn_re,
  output logic [31:0]                 dn_data,
  output logic                        dn_tx_active,

  input  logic                        send_push,
  input  logic                        send_parity,
  input  logic [RE_INTERLEAVE*16-1:0] send_re,
  input  logic [RE_INTERLEAVE-1:0]    send_mask,

  input  logic                        msg_done,
  input  logic [SLOT_BITS-1:0]        msg_done_slot,
  input  logic                        msg_done_parity,
  output logic                        msg_rd,
  output logic [SLOT_BITS-1:0]        msg_slot,
  output logic                        msg_parity,
  input  logic [USERS*32-1:0]         msg_data,

  output logic [1:0]                  dn_sent_all,
  output logic                        link_open,
  output logic [15:0]                 count_sent
);

  localparam int LAST_SLOT = RE_INTERLEAVE - 1;

  // port registers
  logic in_credit_q;
  logic in_active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit_q <= 1'b0;
      in_active_q <= 1'b0;
    end else begin
      in_credit_q <= dn_credit;
      in_active_q <= dn_active;
    end
  end

  // message written, from tile 0
  logic                 done_in_q;
  logic [SLOT_BITS-1:0] done_slot_q;
  logic                 done_parity_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_in_q <= 1'b0;
    end else begin
      done_in_q <= msg_done;
    end
  end

  always_ff @(posedge clk) begin
    done_slot_q <= msg_done_slot;
    done_parity_q <= msg_done_parity;
  end

  // link state and credits
  logic       tx_active_q;
  logic       open_q;
  logic       link_up;
  logic       send_beat;
  logic [7:0] credits_q;

  // open_q lags both actives by a cycle, so a credit pulse that was on the
  // wire while dn_tx_active was still low (the last cycle of a reset) is
  // never counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_active_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      tx_active_q <= 1'b1;
      open_q <= tx_active_q && in_active_q;
    end
  end

  assign dn_tx_active = tx_active_q && rst_n;
  assign link_up = open_q && in_active_q;
  assign link_open = link_up;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      credits_q <= 8'd0;
    end else if (in_credit_q && !send_beat && (credits_q != 8'd255)) begin
      credits_q <= credits_q + 8'd1;
    end else if (!in_credit_q && send_beat) begin
      credits_q <= credits_q - 8'd1;
    end
  end

  // batch table, one entry per parity
  logic [1:0]                  pending_q;
  logic [RE_INTERLEAVE-1:0]    done_q [2];
  logic [RE_INTERLEAVE-1:0]    batch_mask [2];
  logic [RE_INTERLEAVE*16-1:0] batch_re [2];
  logic [1:0]                  table_clk;
  logic                        batch_end;

  for (genvar p = 0; p < 2; p++) begin : g_batch
    logic [RE_INTERLEAVE-1:0]    mask_q;
    logic [RE_INTERLEAVE*16-1:0] re_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (send_push && (send_parity == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (table_clk[p])
    );

    always_ff @(posedge table_clk[p]) begin
      mask_q <= send_mask;
      re_q <= send_re;
    end

    assign batch_mask[p] = mask_q;
    assign batch_re[p] = re_q;
  end

  // sequencer
  typedef enum logic [1:0] {
    PICK,
    READ,
    SEND
  } state_t;

  state_t               state_q;
  logic                 cur_parity_q;
  logic [SLOT_BITS-1:0] cur_slot_q;
  logic [2:0]           user_q;
  logic                 read_d1_q;
  logic                 read_d2_q;
  logic                 slot_masked;
  logic                 slot_done;
  logic                 slot_end;

  always_comb begin
    slot_masked = 1'b1;
    slot_done = 1'b0;
    for (int s = 0; s < RE_INTERLEAVE; s++) begin
      if (cur_slot_q == SLOT_BITS'(s)) begin
        slot_masked = !batch_mask[cur_parity_q][s];
        slot_done = done_q[cur_parity_q][s];
      end
    end
  end

  assign send_beat = (state_q == SEND) && link_up && (credits_q != 8'd0);

  // a slot ends when it is skipped or its user 7 goes out
  always_comb begin
    slot_end = 1'b0;
    if ((state_q == PICK) && pending_q[cur_parity_q] && slot_masked) begin
      slot_end = 1'b1;
    end
    if (send_beat && (user_q == 3'd7)) begin
      slot_end = 1'b1;
    end
  end

  assign batch_end = slot_end && (cur_slot_q == SLOT_BITS'(LAST_SLOT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= PICK;
      cur_parity_q <= 1'b0;
      cur_slot_q <= '0;
      user_q <= 3'd0;
      msg_rd <= 1'b0;
      read_d1_q <= 1'b0;
      read_d2_q <= 1'b0;
    end else begin
      msg_rd <= 1'b0;
      read_d1_q <= msg_rd;
      read_d2_q <= read_d1_q;

      case (state_q)
        PICK: begin
          if (!pending_q[cur_parity_q]) begin
            cur_parity_q <= cur_parity_q ^ pending_q[!cur_parity_q];
          end else if (!slot_masked && slot_done) begin
            msg_rd <= 1'b1;
            state_q <= READ;
          end
        end
        READ: begin
          user_q <= 3'd0;
          if (read_d2_q) begin
            state_q <= SEND;
          end
        end
        SEND: begin
          if (!link_up) begin
            user_q <= 3'd0;
          end else if (send_beat) begin
            user_q <= user_q + 3'd1;
            if (user_q == 3'd7) begin
              state_q <= PICK;
            end
          end
        end
        default: begin
          state_q <= PICK;
        end
      endcase

      if (batch_end) begin
        cur_slot_q <= '0;
        cur_parity_q <= !cur_parity_q;
      end else if (slot_end) begin
        cur_slot_q <= cur_slot_q + SLOT_BITS'(1);
      end
    end
  end

  assign msg_slot = cur_slot_q;
  assign msg_parity = cur_parity_q;

  // batch bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 2'b00;
      done_q[0] <= '0;
      done_q[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (send_push && (send_parity == 1'(p))) begin
          pending_q[p] <= (send_mask != '0);
          done_q[p] <= '0;
        end else begin
          if (batch_end && (cur_parity_q == 1'(p))) begin
            pending_q[p] <= 1'b0;
          end
          for (int s = 0; s < RE_INTERLEAVE; s++) begin
            if (done_in_q && (done_parity_q == 1'(p)) && (done_slot_q == SLOT_BITS'(s))) begin
              done_q[p][s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  assign dn_sent_all = ~pending_q;

  // message buffer, captured two cycles after msg_rd
  logic [USERS*32-1:0] message_q;
  logic                message_clk;

  clock_gate u_message_gate (
    .clk         (clk),
    .enable      (read_d2_q),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message_q <= msg_data;
  end

  // beat out
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      dn_first <= 1'b0;
      count_sent <= 16'd0;
    end else begin
      dn_valid <= send_beat;
      if (send_beat) begin
        dn_first <= (user_q == 3'd0);
      end
      if (send_beat && (user_q == 3'd7)) begin
        count_sent <= count_sent + 16'd1;
      end
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (send_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    dn_re <= batch_re[cur_parity_q][16*cur_slot_q +: 16];
    dn_data <= message_q[32*user_q +: 32];
  end

  // link rules
  send_has_credit: assert property (@(posedge clk) disable iff (!rst_n) !send_beat || (credits_q != 8'd0))
    else $error("dn_link_tx: beat sent without a credit");

  credits_clear: assert property (@(posedge clk) disable iff (!rst_n) $past(link_up) || (credits_q == 8'd0))
    else $error("dn_link_tx: credits kept while the link is down");

  push_free: assert property (@(posedge clk) disable iff (!rst_n) !send_push || !pending_q[send_parity])
    else $error("dn_link_tx: batch pushed over unsent messages of parity %0d", send_parity);

  read_after_done: assert property (@(posedge clk) disable iff (!rst_n) !msg_rd || slot_done)
    else $error("dn_link_tx: message read before it was written");

endmodule
