// Speke-DET parameters shared by both levels
package speke_pkg;

  localparam int RE_INTERLEAVE = 6;

  localparam int SLOT_BITS = 4;
  localparam int ROWS = 16;
  localparam int USERS = 8;

  // latency from the copy A read to the accumulate stage
  localparam int RESIDUAL_LATENCY = 16;

  localparam int TILE_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int SCAN_CHAINS = USERS * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
