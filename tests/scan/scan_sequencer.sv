// Shift, capture and unload through every scan chain of a netlist
`timescale 1ns / 1ps

module scan_sequencer #(
  parameter int CHAINS = 1
) (
  output logic              clock,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // pattern bits seen at each output after its chain has filled
  localparam int EXTRA = 64;
  localparam int MAX_CYCLES = 4096;

  // 200 MHz, starting high so that negedge n follows n rising edges
  initial clock = 1'b1;
  always #2.5 clock = !clock;

  logic [31:0]           expected [CHAINS];
  int                    length [CHAINS];
  int                    polarity [CHAINS];
  logic [MAX_CYCLES-1:0] pattern [CHAINS];
  int                    mismatches [CHAINS];
  int                    unknown [CHAINS];
  int                    reports = 0;

  task automatic note(string text);
    reports++;
    if (reports <= 10) begin
      $display("  %s", text);
    end
  endtask

  // The polarity of a chain whose trace broke is taken from its first bit out
  task automatic compare(int chain, int cycle, logic value);
    logic sent;
    sent = pattern[chain][cycle - length[chain]];
    if ((value !== 1'b0) && (value !== 1'b1)) begin
      mismatches[chain]++;
      if (mismatches[chain] == 1) begin
        note($sformatf("chain %0d: first %b out after %0d cycles", chain, value, cycle));
      end
    end else if (polarity[chain] == 2) begin
      polarity[chain] = value ^ sent;
    end else if ((value ^ sent) != polarity[chain]) begin
      mismatches[chain]++;
      if (mismatches[chain] == 1) begin
        note($sformatf("chain %0d: bit %0d came out as %b after %0d cycles, %b expected",
                       chain, cycle - length[chain], value, length[chain], sent ^ polarity[chain][0]));
      end
    end
  endtask

  string path;
  int    longest = 0;
  int    cycles;
  int    failed_chains = 0;
  int    unknown_bits = 0;
  int    unload_bits = 0;

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("expected=%s", path)) begin
      $display("SHIFT FAIL: no +expected file");
      $fatal(1);
    end
    $readmemh(path, expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((^expected[chain]) === 1'bx) begin
        $display("SHIFT FAIL: %s has no entry for chain %0d", path, chain);
        $fatal(1);
      end
      length[chain] = expected[chain][15:0];
      polarity[chain] = expected[chain][17:16];
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT FAIL: a chain of %0d flops is longer than the bench holds", longest);
      $fatal(1);
    end

    // load
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compare(chain, cycle, scan_out[chain]);
        end
        pattern[chain][cycle] = 1'($urandom);
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // one capture edge
    @(negedge clock);
    scan_en = 1'b0;
    @(negedge clock);
    scan_en = 1'b1;
    scan_in = '0;

    // unload
    for (int cycle = 0; cycle < longest; cycle++) begin
      if (cycle > 0) begin
        @(negedge clock);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          unload_bits++;
          if ((scan_out[chain] !== 1'b0) && (scan_out[chain] !== 1'b1)) begin
            unknown[chain]++;
            unknown_bits++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((mismatches[chain] > 0) || (unknown[chain] > 0)) begin
        failed_chains++;
        note($sformatf("chain %0d: %0d of %0d pattern bits wrong, %0d of %0d unload bits unknown",
                       chain, mismatches[chain], cycles - length[chain], unknown[chain], length[chain]));
      end
    end
    if (failed_chains == 0) begin
      $display("SHIFT PASS: pattern out of all %0d chains after %0d load cycles, all %0d unload bits known after capture",
               CHAINS, cycles, unload_bits);
      $finish;
    end
    $display("SHIFT FAIL: %0d of %0d chains, %0d of %0d unload bits unknown",
             failed_chains, CHAINS, unknown_bits, unload_bits);
    $fatal(1);
  end

endmodule
