// Reset synchronizer, synchronous assertion and release
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1_q;
  logic stage2_q;

  // No asynchronous clear on purpose. An asynchronous assertion would reach
  // running neighbours through the gated ready and active outputs mid-cycle.
  always_ff @(posedge clk) begin
    stage1_q <= reset_in_n;
    stage2_q <= stage1_q;
  end

  // scan_mode hands the raw reset to the scan flops, since these two are not scanned
  assign reset_out_n = scan_mode ? reset_in_n : stage2_q;

endmodule
