// Scan shift testbench of the placed speke_det netlist, with the tiles' own netlists
`timescale 1ns / 1ps

module speke_det_scan_tb;

  parameter int CHAINS = 44;

  logic              clock;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks shift together, since no chain mixes them. Functional
  // inputs are held at zero and the resets released, and scan_mode hands
  // the raw resets past the synchronizers.
  speke_det dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .hclk          (clock),
    .hresetn       (1'b1),
    .smp_valid     (1'b0),
    .smp_ready     (),
    .smp_first     (1'b0),
    .smp_last      (1'b0),
    .smp_re        ('0),
    .smp_data      ('0),
    .chn_valid     (1'b0),
    .chn_ready     (),
    .chn_first     (1'b0),
    .chn_re        ('0),
    .chn_data      ('0),
    .up_valid      (1'b0),
    .up_first      (1'b0),
    .up_re         ('0),
    .up_data       ('0),
    .up_tx_active  (1'b0),
    .up_credit     (),
    .up_active     (),
    .dn_valid      (),
    .dn_first      (),
    .dn_re         (),
    .dn_data       (),
    .dn_tx_active  (),
    .dn_credit     (1'b0),
    .dn_active     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (scan_en),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_sequencer #(
    .CHAINS (CHAINS)
  ) u_sequencer (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
