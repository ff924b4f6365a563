// Eight-way sums of the forward products, by tile column and then at the centre
module reduce_tree
  import speke_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                column_load,
  input  logic                final_load,
  input  logic [USERS*16-1:0] tile_p_i,
  input  logic [USERS*16-1:0] tile_p_q,
  input  logic [USERS*16-1:0] tile_q,
  output logic [18:0]         sum_p_i,
  output logic [18:0]         sum_p_q,
  output logic [18:0]         sum_q
);

  localparam int COLUMNS = USERS / 2;

  // column nodes, north tile c and south tile c + 4
  logic signed [16:0] column_p_i [COLUMNS];
  logic signed [16:0] column_p_q [COLUMNS];
  logic        [16:0] column_q   [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic signed [15:0] north_p_i;
    logic signed [15:0] north_p_q;
    logic signed [15:0] south_p_i;
    logic signed [15:0] south_p_q;
    logic               column_clk;
    logic signed [16:0] node_p_i;
    logic signed [16:0] node_p_q;
    logic        [16:0] node_q;

    assign north_p_i = tile_p_i[16*c +: 16];
    assign north_p_q = tile_p_q[16*c +: 16];
    assign south_p_i = tile_p_i[16*(c+COLUMNS) +: 16];
    assign south_p_q = tile_p_q[16*(c+COLUMNS) +: 16];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (column_load),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      node_p_i <= 17'(north_p_i) + 17'(south_p_i);
      node_p_q <= 17'(north_p_q) + 17'(south_p_q);
      node_q <= 17'(tile_q[16*c +: 16]) + 17'(tile_q[16*(c+COLUMNS) +: 16]);
    end

    assign column_p_i[c] = node_p_i;
    assign column_p_q[c] = node_p_q;
    assign column_q[c] = node_q;
  end

  // centre sum, as a balanced tree
  logic signed [17:0] west_p_i;
  logic signed [17:0] west_p_q;
  logic        [17:0] west_q;
  logic signed [17:0] east_p_i;
  logic signed [17:0] east_p_q;
  logic        [17:0] east_q;
  logic               final_clk;

  assign west_p_i = 18'(column_p_i[0]) + 18'(column_p_i[1]);
  assign west_p_q = 18'(column_p_q[0]) + 18'(column_p_q[1]);
  assign west_q = 18'(column_q[0]) + 18'(column_q[1]);
  assign east_p_i = 18'(column_p_i[2]) + 18'(column_p_i[3]);
  assign east_p_q = 18'(column_p_q[2]) + 18'(column_p_q[3]);
  assign east_q = 18'(column_q[2]) + 18'(column_q[3]);

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_load),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    sum_p_i <= 19'(west_p_i) + 19'(east_p_i);
    sum_p_q <= 19'(west_p_q) + 19'(east_p_q);
    sum_q <= 19'(west_q) + 19'(east_q);
  end

endmodule
