// Channel-row input, writes to both copies, and the row broadcasts
//
// A first row is matched by RE number with the oldest RE still waiting for
// rows: a match writes the RE's 16 rows to copy A and copy B of the loading
// parity, an older RE is taken and dropped, and a newer one masks the waiting
// RE and is compared again in the next cycle. A matched row can wait at the
// port for several cycles, so a second register takes the beat already on its
// way when chn_ready falls. The copy A row of every forward read and the copy
// B row of every back-projection read are registered once more here before
// they cross the spine to the tiles.
module chn_feeder
  import speke_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // channel port
  input  logic                 chn_valid,
  output logic                 chn_ready,
  input  logic                 chn_first,
  input  logic [15:0]          chn_re,
  input  logic [127:0]         chn_data,

  // row matching
  input  logic                 row_pending,
  input  logic                 row_next_pending,
  input  logic [15:0]          row_re,
  input  logic [SLOT_BITS-1:0] row_slot,
  output logic                 row_done,
  output logic                 row_mask,
  input  logic                 load_parity,
  input  logic [1:0]           chn_bank_busy,

  // writes to copy A and copy B of one parity
  output logic [1:0]           chn_write_enable,
  output logic [7:0]           chn_write_address,
  output logic [127:0]         chn_write_data,

  // forward broadcast
  input  logic                 fwd_load,
  input  logic                 fwd_bank,
  input  logic [127:0]         chn_a0_read_data,
  input  logic [127:0]         chn_a1_read_data,
  output logic [127:0]         fwd_h,

  // back-projection broadcast
  input  logic                 bp_load,
  input  logic                 bp_bank,
  input  logic [127:0]         chn_b0_read_data,
  input  logic [127:0]         chn_b1_read_data,
  output logic [127:0]         bp_h
);

  localparam int BEAT = 128 + 16 + 1;

  // port registers
  // They form a two-entry queue written straight from the port, so that the
  // long wire from the north pins meets no logic ahead of the flops.
  logic            ready_q;
  logic [1:0]      entry_valid;
  logic [BEAT-1:0] entry_beat [2];
  logic            write_pointer;
  logic            read_pointer;
  logic            take;
  logic            consume;
  logic            in_valid;
  logic [BEAT-1:0] in_beat;
  logic            hold_valid;

  assign chn_ready = ready_q && rst_n;
  assign take = chn_valid && chn_ready;

  assign in_valid = entry_valid[read_pointer];
  assign in_beat = entry_beat[read_pointer];
  assign hold_valid = entry_valid[!read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (take && (write_pointer == 1'(e))) begin
          entry_valid[e] <= 1'b1;
        end else if (consume && (read_pointer == 1'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (take) begin
        write_pointer <= !write_pointer;
      end
      if (consume) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic            entry_clk;
    logic [BEAT-1:0] beat_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take && (write_pointer == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= {chn_first, chn_re, chn_data};
    end

    assign entry_beat[e] = beat_q;
  end

  // row matching
  typedef enum logic [1:0] {
    EXPECT_FIRST,
    ACCEPT,
    DISCARD
  } mode_t;

  mode_t                mode;
  mode_t                mode_next;
  logic [3:0]           row_count;
  logic [3:0]           row_count_next;
  logic [SLOT_BITS-1:0] accept_slot;

  logic         in_first;
  logic [15:0]  in_re;
  logic [15:0]  re_diff;
  logic         rows_open;
  logic         start_match;
  logic         start_older;
  logic         start_newer;
  logic         next_row;
  logic         write_row;

  assign in_first = in_beat[BEAT-1];
  assign in_re = in_beat[BEAT-2 -: 16];
  assign re_diff = in_re - row_re;
  assign rows_open = row_pending && !chn_bank_busy[load_parity];

  assign start_match = in_valid && in_first && rows_open && (re_diff == 16'd0);
  assign start_older = in_valid && in_first && rows_open && re_diff[15];
  assign start_newer = in_valid && in_first && rows_open && !re_diff[15] && (re_diff != 16'd0);
  assign next_row = in_valid && !in_first;

  assign consume = start_match || start_older || next_row;
  assign write_row = start_match || (next_row && (mode == ACCEPT));
  assign row_done = next_row && (mode == ACCEPT) && (row_count == 4'd15);
  assign row_mask = start_newer;

  always_comb begin
    mode_next = mode;
    row_count_next = row_count;
    if (start_match) begin
      mode_next = ACCEPT;
      row_count_next = 4'd1;
    end else if (start_older) begin
      mode_next = DISCARD;
      row_count_next = 4'd1;
    end else if (next_row && (mode != EXPECT_FIRST)) begin
      row_count_next = row_count + 4'd1;
      if (row_count == 4'd15) begin
        mode_next = EXPECT_FIRST;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= EXPECT_FIRST;
      row_count <= 4'd0;
    end else begin
      mode <= mode_next;
      row_count <= row_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_match) begin
      accept_slot <= row_slot;
    end
  end

  // A beat can be taken at the next edge while chn_ready is high, so ready
  // stays high only if one register is still free after that beat. It also
  // falls behind a possible row 15 when no other RE waits for rows.
  logic [1:0] stored_next;
  logic       pending_next;
  logic       may_close;

  assign stored_next = 2'(in_valid && !consume) + 2'(hold_valid);
  assign pending_next = (row_done || row_mask) ? row_next_pending : row_pending;
  assign may_close = (mode_next == ACCEPT) && (row_count_next == 4'd15) && !row_next_pending
                     && (chn_ready || (stored_next != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (stored_next + 2'(chn_ready) <= 2'd1) && pending_next && !chn_bank_busy[load_parity] && !may_close;
    end
  end

  // copy A and copy B writes
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_row),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chn_write_enable <= 2'b00;
    end else begin
      chn_write_enable[0] <= write_row && !load_parity;
      chn_write_enable[1] <= write_row && load_parity;
    end
  end

  always_ff @(posedge write_clk) begin
    chn_write_address <= start_match ? {row_slot, 4'd0} : {accept_slot, row_count};
    chn_write_data <= in_beat[127:0];
  end

  // forward broadcast
  logic fwd_clk;

  clock_gate u_fwd_gate (
    .clk         (clk),
    .enable      (fwd_load),
    .test_enable (scan_en),
    .gated_clk   (fwd_clk)
  );

  always_ff @(posedge fwd_clk) begin
    fwd_h <= fwd_bank ? chn_a1_read_data : chn_a0_read_data;
  end

  // back-projection broadcast
  logic bp_clk;

  clock_gate u_bp_gate (
    .clk         (clk),
    .enable      (bp_load),
    .test_enable (scan_en),
    .gated_clk   (bp_clk)
  );

  always_ff @(posedge bp_clk) begin
    bp_h <= bp_bank ? chn_b1_read_data : chn_b0_read_data;
  end

  // checks
  skid_room: assert property (@(posedge clk) disable iff (!rst_n)
      !take || !entry_valid[write_pointer])
    else $error("chn_feeder: channel beat taken with both registers full");

  no_rows_waiting: assert property (@(posedge clk) disable iff (!rst_n)
      !write_row || !chn_bank_busy[load_parity])
    else $error("chn_feeder: row written to a bank that is still read");

endmodule
