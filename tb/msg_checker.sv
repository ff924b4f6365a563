// Groups downstream beats into REs and compares them with the model
module msg_checker #(
  parameter int MAX_RES = 256
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [15:0] beat_re,
  input  logic [31:0] beat_data,
  input  logic        drop_valid,
  input  logic        lost_valid,
  input  logic [15:0] lost_re
);

  logic [31:0] expected [MAX_RES * 8];
  logic [31:0] alternate [MAX_RES * 8];
  logic [15:0] first_re;
  int          re_count;
  int          alternate_count;

  bit          arrived [MAX_RES];
  bit          lost [MAX_RES];
  bit          is_expected [MAX_RES];
  bit          is_alternate [MAX_RES];
  longint      arrival_cycle [MAX_RES];
  int          arrivals;
  int          errors;

  bit          have_previous;
  logic [15:0] previous_re;
  bit          collecting;
  int          collected;
  logic [15:0] current_re;
  longint      current_cycle;
  logic [31:0] words [8];

  initial begin
    first_re = '0;
    re_count = 0;
    alternate_count = 0;
    arrivals = 0;
    errors = 0;
    have_previous = 1'b0;
    previous_re = '0;
    collecting = 1'b0;
    collected = 0;
    current_re = '0;
    current_cycle = 0;
    for (int i = 0; i < MAX_RES; i++) begin
      arrived[i] = 1'b0;
      lost[i] = 1'b0;
      is_expected[i] = 1'b0;
      is_alternate[i] = 1'b0;
      arrival_cycle[i] = 0;
    end
    for (int i = 0; i < 8; i++)
      words[i] = '0;
  end

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL checker: %s (cycle %0d)", message, cycle);
  endtask

  // Vectors
  task automatic load(string path, int offset, int count, logic [15:0] first);
    $readmemh(path, expected, offset * 8, (offset + count) * 8 - 1);
    if (offset == 0)
      first_re = first;
    re_count = offset + count;
  endtask

  task automatic load_alternate(string path, int count);
    $readmemh(path, alternate, 0, count * 8 - 1);
    alternate_count = count;
  endtask

  function automatic int index_of(logic [15:0] re);
    return int'(16'(re - first_re));
  endfunction

  // One complete RE
  task automatic check_re();
    int index;
    bit match_expected;
    bit match_alternate;

    index = index_of(current_re);
    if (index >= re_count) begin
      fail($sformatf("RE 0x%04h is not in the stream", current_re));
      return;
    end
    if (have_previous && $signed(16'(current_re - previous_re)) <= 0)
      fail($sformatf("RE 0x%04h arrived after RE 0x%04h", current_re, previous_re));
    if (arrived[index])
      fail($sformatf("RE 0x%04h arrived twice", current_re));
    have_previous = 1'b1;
    previous_re = current_re;

    match_expected = 1'b1;
    match_alternate = index < alternate_count;
    for (int user = 0; user < 8; user++) begin
      if (words[user] != expected[index * 8 + user])
        match_expected = 1'b0;
      if (index < alternate_count && words[user] != alternate[index * 8 + user])
        match_alternate = 1'b0;
    end
    if (!match_expected && !match_alternate) begin
      for (int user = 0; user < 8; user++) begin
        if (words[user] != expected[index * 8 + user])
          fail($sformatf("RE 0x%04h user %0d: got %08h, expected %08h", current_re, user,
                         words[user], expected[index * 8 + user]));
      end
    end

    arrived[index] = 1'b1;
    is_expected[index] = match_expected;
    is_alternate[index] = match_alternate;
    arrival_cycle[index] = current_cycle;
    arrivals++;
  endtask

  // Beats from the link receiver
  always @(posedge clk) begin
    if (lost_valid && index_of(lost_re) < re_count)
      lost[index_of(lost_re)] = 1'b1;

    if (drop_valid && collecting) begin
      if (index_of(current_re) < re_count)
        lost[index_of(current_re)] = 1'b1;
      collecting = 1'b0;
    end

    if (beat_valid) begin
      if (beat_first) begin
        if (collecting)
          fail($sformatf("RE 0x%04h ended after %0d of 8 users", current_re, collected));
        collecting = 1'b1;
        collected = 0;
        current_re = beat_re;
        current_cycle = cycle;
      end
      if (!collecting) begin
        fail($sformatf("beat of RE 0x%04h without dn_first", beat_re));
      end else begin
        if (beat_re != current_re)
          fail($sformatf("user %0d of RE 0x%04h carries RE number 0x%04h", collected,
                         current_re, beat_re));
        words[collected] = beat_data;
        collected++;
        if (collected == 8) begin
          check_re();
          collecting = 1'b0;
        end
      end
    end
  end

endmodule
