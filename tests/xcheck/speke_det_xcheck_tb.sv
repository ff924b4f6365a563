// Four-state reset testbench of speke_det (Icarus)
`timescale 1ns / 1ps

module speke_det_xcheck_tb;
  import speke_pkg::*;

  localparam int D = RE_INTERLEAVE;
  localparam int RESET_CYCLES = 8;
  localparam int MESSAGE_BEATS = D * USERS;
  localparam int TIMEOUT_CYCLES = 6000;

  // The reset synchronizer needs two edges and the outputs are reset at the
  // third, so outputs are judged from the fourth edge of each clock on.
  localparam int FIRST_JUDGED_EDGE = 4;
  localparam int CONTROL_OUTPUTS = 9;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.4521 clk = !clk;
  always #1.0 hclk = !hclk;

  // inputs, all known from the start
  logic                   rst_n = 1'b0;
  logic                   hresetn = 1'b0;
  logic                   smp_valid = 1'b0;
  logic                   smp_first = 1'b0;
  logic                   smp_last = 1'b0;
  logic [15:0]            smp_re = '0;
  logic [31:0]            smp_data = '0;
  logic                   chn_valid = 1'b0;
  logic                   chn_first = 1'b0;
  logic [15:0]            chn_re = '0;
  logic [127:0]           chn_data = '0;
  logic                   up_valid = 1'b0;
  logic                   up_first = 1'b0;
  logic [15:0]            up_re = '0;
  logic [31:0]            up_data = '0;
  logic                   up_tx_active = 1'b0;
  logic                   dn_credit = 1'b0;
  logic                   dn_active = 1'b0;
  logic                   ahb_hsel = 1'b0;
  logic [11:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'b010;
  logic [2:0]             ahb_hburst = '0;
  logic [3:0]             ahb_hprot = '0;
  logic                   ahb_hmastlock = 1'b0;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready = 1'b1;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // outputs
  logic                   smp_ready;
  logic                   chn_ready;
  logic                   up_credit;
  logic                   up_active;
  logic                   dn_valid;
  logic                   dn_first;
  logic [15:0]            dn_re;
  logic [31:0]            dn_data;
  logic                   dn_tx_active;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  speke_det dut (.*);

  // flops that the resets reach, generated from the RTL
  reset_flops u_reset_flops ();

  // control outputs at every edge once reset has acted
  int clk_edges = 0;
  int hclk_edges = 0;
  int unknown_outputs = 0;

  // the first unknown edge of each output is shown
  int unknown_edges [CONTROL_OUTPUTS];

  task automatic judge(int output_index, string name, logic value, string clock, int edge_number);
    if ((value !== 1'b0) && (value !== 1'b1)) begin
      unknown_outputs++;
      unknown_edges[output_index]++;
      if (unknown_edges[output_index] == 1) begin
        $display("  %s is %b at %s edge %0d (%0.3f ns) and later", name, value, clock, edge_number, $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges >= FIRST_JUDGED_EDGE) begin
      judge(0, "smp_ready", smp_ready, "clk", clk_edges);
      judge(1, "chn_ready", chn_ready, "clk", clk_edges);
      judge(2, "up_credit", up_credit, "clk", clk_edges);
      judge(3, "up_active", up_active, "clk", clk_edges);
      judge(4, "dn_valid", dn_valid, "clk", clk_edges);
      judge(5, "dn_first", dn_first, "clk", clk_edges);
      judge(6, "dn_tx_active", dn_tx_active, "clk", clk_edges);
    end
  end

  always @(posedge hclk) begin
    hclk_edges++;
    if (hclk_edges >= FIRST_JUDGED_EDGE) begin
      judge(7, "ahb_hreadyout", ahb_hreadyout, "hclk", hclk_edges);
      judge(8, "ahb_hresp", ahb_hresp, "hclk", hclk_edges);
    end
  end

  // AHB-Lite master, one transfer at a time
  int unknown_reads = 0;

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    if (!write && ((^read_data) === 1'bx)) begin
      unknown_reads++;
      $display("  read of 0x%03h returned %h", address, read_data);
    end
  endtask

  logic [31:0] id_value;
  logic [31:0] status_value;
  logic [31:0] count_value;
  logic [31:0] ignored;
  bit          wrong_id = 1'b0;
  bit          ahb_done = 1'b0;

  task automatic ahb_traffic();
    ahb_transfer(1'b0, 12'h000, '0, id_value);
    if (id_value !== 32'h5350_4B44) begin
      wrong_id = 1'b1;
      $display("  ID read 0x%h", id_value);
    end
    ahb_transfer(1'b1, 12'h014, 32'h0000_0100, ignored);
    ahb_transfer(1'b1, 12'h018, 32'hFFC0_0000, ignored);
    ahb_transfer(1'b1, 12'h010, 32'h0000_0003, ignored);
    repeat (10) begin
      repeat (40) @(posedge hclk);
      ahb_transfer(1'b0, 12'h020, '0, status_value);
    end
    ahb_done = 1'b1;
  endtask

  // one batch of samples and channel rows, known data
  task automatic send_samples();
    for (int re = 0; re < D; re++) begin
      for (int antenna = 0; antenna < ROWS; antenna++) begin
        @(negedge clk);
        smp_valid = 1'b1;
        smp_first = (antenna == 0);
        smp_last = (re == D - 1) && (antenna == ROWS - 1);
        smp_re = 16'(re);
        smp_data = $urandom;
        do @(posedge clk); while (smp_ready === 1'b0);
      end
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_last = 1'b0;
  endtask

  task automatic send_rows();
    for (int re = 0; re < D; re++) begin
      for (int row = 0; row < ROWS; row++) begin
        @(negedge clk);
        chn_valid = 1'b1;
        chn_first = (row == 0);
        chn_re = 16'(re);
        chn_data = {$urandom, $urandom, $urandom, $urandom};
        do @(posedge clk); while (chn_ready === 1'b0);
      end
    end
    @(negedge clk);
    chn_valid = 1'b0;
  endtask

  // downstream receiver with 16 entries, each beat handed back as a credit
  int beats = 0;
  int credits_owed = 0;

  always @(posedge clk) begin
    if (dn_valid === 1'b1) begin
      beats++;
      credits_owed++;
    end
  end

  task automatic receive_messages();
    @(negedge clk);
    dn_active = 1'b1;
    wait (dn_tx_active === 1'b1);
    repeat (3) @(negedge clk);
    credits_owed += 16;
    forever begin
      @(negedge clk);
      dn_credit = (credits_owed > 0);
      if (credits_owed > 0) begin
        credits_owed--;
      end
    end
  endtask

  // reset, flop check, traffic
  int unknown_flops = 0;
  int cycles = 0;
  string id_note = "";

  initial begin
    wait ((clk_edges >= RESET_CYCLES) && (hclk_edges >= RESET_CYCLES));
    @(negedge clk);
    u_reset_flops.check(unknown_flops);

    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    fork
      ahb_traffic();
      send_samples();
      send_rows();
      receive_messages();
    join_none

    while ((beats < MESSAGE_BEATS) && (cycles < TIMEOUT_CYCLES)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (100) @(posedge clk);
    wait (ahb_done);
    ahb_transfer(1'b0, 12'h024, '0, count_value);

    if ((unknown_outputs == 0) && (unknown_flops == 0) && (unknown_reads == 0) && !wrong_id
        && (beats == MESSAGE_BEATS)) begin
      $display("XCHECK PASS: %0d control outputs known at %0d clk and %0d hclk edges; all %0d flop bits that reset reaches (%0d signals, of %0d bits) known at its end; %0d message beats",
               CONTROL_OUTPUTS, clk_edges - FIRST_JUDGED_EDGE + 1, hclk_edges - FIRST_JUDGED_EDGE + 1,
               u_reset_flops.REACHED_BITS, u_reset_flops.SIGNALS, u_reset_flops.FLOP_BITS, beats);
      $finish;
    end
    if (wrong_id) begin
      id_note = ", wrong ID";
    end
    $display("XCHECK FAIL: %0d unknown control output samples, %0d unknown reset flop signals, %0d unknown reads, %0d of %0d message beats%s",
             unknown_outputs, unknown_flops, unknown_reads, beats, MESSAGE_BEATS, id_note);
    $fatal(1);
  end

endmodule
