// Scan shift testbench of the placed det_tile netlist
`timescale 1ns / 1ps

module det_tile_scan_tb;

  parameter int CHAINS = 4;

  logic              clock;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // functional inputs held at zero, reset released
  det_tile dut (
    .clk             (clock),
    .rst_n           (1'b1),
    .cfg_mod         ('0),
    .ctl_valid       (1'b0),
    .ctl_slot        ('0),
    .ctl_row         ('0),
    .ctl_iter        ('0),
    .ctl_parity      (1'b0),
    .fwd_h           ('0),
    .fwd_p_i         (),
    .fwd_p_q         (),
    .fwd_q           (),
    .bp_valid        (1'b0),
    .bp_slot         ('0),
    .bp_row          ('0),
    .bp_iter         ('0),
    .bp_parity       (1'b0),
    .bp_h            ('0),
    .bp_w_i          ('0),
    .bp_w_q          ('0),
    .bp_rho          ('0),
    .pri_valid       (1'b0),
    .pri_slot        ('0),
    .pri_parity      (1'b0),
    .pri_data        ('0),
    .msg_rd          (1'b0),
    .msg_slot        ('0),
    .msg_parity      (1'b0),
    .msg_data        (),
    .msg_done        (),
    .msg_done_slot   (),
    .msg_done_parity (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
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
