// Downstream node model, the credit-based receiver of the messages
module dn_link_receiver #(
  parameter int GRACE_EDGES = 4
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        model_rst_n,
  input  logic        armed,
  input  logic        hold,
  input  logic        dn_valid,
  input  logic        dn_first,
  input  logic [15:0] dn_re,
  input  logic [31:0] dn_data,
  input  logic        dn_tx_active,
  output logic        dn_credit,
  output logic        dn_active,
  output logic        beat_valid,
  output logic        beat_first,
  output logic [15:0] beat_re,
  output logic [31:0] beat_data,
  output logic        drop_valid,
  output logic        lost_valid,
  output logic [15:0] lost_re
);

  int     depth;
  int     drain_max;
  int     held;
  int     occupancy;
  longint release_cycle [$];
  bit     wait_first;
  int     partial;
  int     active_low_edges;
  int     tx_low_edges;
  int     errors;

  initial begin
    dn_credit = 1'b0;
    dn_active = 1'b0;
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_re = '0;
    beat_data = '0;
    drop_valid = 1'b0;
    lost_valid = 1'b0;
    lost_re = '0;
    depth = 16;
    drain_max = 0;
    held = 0;
    occupancy = 0;
    wait_first = 1'b1;
    partial = 0;
    active_low_edges = 0;
    tx_low_edges = 0;
    errors = 0;
  end

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL dn link: %s (cycle %0d)", message, cycle);
  endtask

  always @(posedge clk) begin
    bit open;

    beat_valid <= 1'b0;
    drop_valid <= 1'b0;
    lost_valid <= 1'b0;
    open = dn_active && dn_tx_active;
    active_low_edges = dn_active ? 0 : active_low_edges + 1;
    tx_low_edges = dn_tx_active ? 0 : tx_low_edges + 1;

    // Beat on the wire
    if (dn_valid) begin
      if (open) begin
        if (held == 0)
          fail($sformatf("beat of RE 0x%04h without a credit", dn_re));
        else
          held--;
        occupancy++;
        release_cycle.push_back(cycle + 64'(drain_max > 0 ? $urandom_range(drain_max) : 0));
        if (wait_first && !dn_first) begin
          lost_valid <= armed;
          lost_re <= dn_re;
        end else begin
          wait_first = 1'b0;
          beat_valid <= 1'b1;
          beat_first <= dn_first;
          beat_re <= dn_re;
          beat_data <= dn_data;
          partial = dn_first ? 1 : partial + 1;
          if (partial == 8)
            partial = 0;
        end
      end else begin
        // beats launched before the sender saw the link close are in flight;
        // nothing is judged before the dut's reset has acted
        lost_valid <= armed;
        lost_re <= dn_re;
        if (armed && !dn_tx_active && tx_low_edges > GRACE_EDGES)
          fail($sformatf("beat of RE 0x%04h while dn_tx_active is low", dn_re));
        if (armed && !dn_active && active_low_edges > GRACE_EDGES)
          fail($sformatf("beat of RE 0x%04h while dn_active has been low for %0d edges",
                         dn_re, active_low_edges));
      end
    end

    // Closed link drops its credits and any partial RE
    if (!open) begin
      held = 0;
      if (partial != 0)
        drop_valid <= armed;
      partial = 0;
      wait_first = 1'b1;
    end

    // Drain
    if (!hold) begin
      while (release_cycle.size() > 0 && release_cycle[0] <= cycle) begin
        void'(release_cycle.pop_front());
        occupancy--;
      end
    end

    // Credits for free entries
    if (!model_rst_n) begin
      dn_active <= 1'b0;
      dn_credit <= 1'b0;
      held = 0;
      occupancy = 0;
      release_cycle.delete();
    end else begin
      dn_active <= 1'b1;
      if (open && depth - occupancy > held) begin
        dn_credit <= 1'b1;
        held++;
      end else begin
        dn_credit <= 1'b0;
      end
    end
  end

endmodule
