// Single-port SRAM for four-state simulation
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  // The contents start unknown, and the output is unknown after any cycle
  // without a clean read. A write that may happen spoils the word it may
  // reach, or every word when the address is unknown.
  always @(posedge clk) begin
    if ((ce_in === 1'b1) && ((^addr_in) !== 1'bx) && (we_in !== 1'bx) && (we_in !== 1'bz)) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end

    if ((ce_in === 1'b1) && (we_in === 1'b1) && ((^addr_in) !== 1'bx)) begin
      memory[addr_in] <= wd_in;
    end else if ((ce_in !== 1'b0) && (we_in !== 1'b0)) begin
      if ((^addr_in) === 1'bx) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end else begin
        memory[addr_in] <= 'x;
      end
    end
  end

endmodule
