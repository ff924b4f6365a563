// SRAM stand-in for the scan simulation, read as zero
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // The macro is on no chain, and during shift the logic writes it with
  // whatever the chains hold, so its words are outside the test. A constant
  // output keeps the capture of the read registers known.
  assign rd_out = '0;

endmodule
