// Channel-row source, 16 rows per RE
module chn_source #(
  parameter int MAX_RES = 256
) (
  input  logic         clk,
  input  longint       cycle,
  input  logic         enable,
  output logic         chn_valid,
  input  logic         chn_ready,
  output logic         chn_first,
  output logic [15:0]  chn_re,
  output logic [127:0] chn_data
);

  localparam int MAX_BEATS = MAX_RES * 16 + 2048;
  localparam int STALE_DISTANCE = 3;

  logic [127:0] rows [MAX_RES * 16];
  logic [15:0]  first_re;
  int           re_count;
  int           re_limit;
  int           gap_percent;
  bit           junk_before [MAX_RES];
  bit           omit [MAX_RES];

  // Row list, with the junk rows that the design must discard
  logic [127:0] list_data [MAX_BEATS];
  bit           list_first [MAX_BEATS];
  logic [15:0]  list_re [MAX_BEATS];
  int           list_owner [MAX_BEATS];
  int           re_start [MAX_RES + 1];

  int           accepted [MAX_RES];
  longint       first_accept [MAX_RES];
  longint       last_accept [MAX_RES];
  int           beat;

  initial begin
    chn_valid = 1'b0;
    chn_first = 1'b0;
    chn_re = '0;
    chn_data = '0;
    first_re = '0;
    re_count = 0;
    re_limit = 0;
    gap_percent = 0;
    beat = 0;
    for (int i = 0; i < MAX_RES; i++) begin
      junk_before[i] = 1'b0;
      omit[i] = 1'b0;
      accepted[i] = 0;
      first_accept[i] = 0;
      last_accept[i] = 0;
    end
    for (int i = 0; i <= MAX_RES; i++)
      re_start[i] = 0;
  end

  // Vectors
  task automatic load(string path, int offset, int count, logic [15:0] first);
    $readmemh(path, rows, offset * 16, (offset + count) * 16 - 1);
    if (offset == 0)
      first_re = first;
    re_count = offset + count;
    re_limit = re_count;
  endtask

  task automatic add(logic [127:0] data, bit first, int re_index, int owner, inout int count);
    list_data[count] = data;
    list_first[count] = first;
    list_re[count] = first_re + 16'(re_index);
    list_owner[count] = owner;
    count++;
  endtask

  // An RE marked for junk is preceded by a stray row without chn_first, all rows of an
  // RE that is already done and the RE cut short after four rows, all with inverted data.
  // The rows of an omitted RE never come, so the design must mask its slot.
  task automatic build();
    int count;

    count = 0;
    for (int i = 0; i < re_count; i++) begin
      re_start[i] = count;
      if (junk_before[i]) begin
        add(~rows[i * 16 + 15], 1'b0, i, -1, count);
        if (i >= STALE_DISTANCE) begin
          for (int row = 0; row < 16; row++)
            add(~rows[(i - STALE_DISTANCE) * 16 + row], row == 0, i - STALE_DISTANCE, -1, count);
        end
        for (int row = 0; row < 4; row++)
          add(~rows[i * 16 + row], row == 0, i, -1, count);
      end
      if (!omit[i]) begin
        for (int row = 0; row < 16; row++)
          add(rows[i * 16 + row], row == 0, i, i, count);
      end
    end
    re_start[re_count] = count;
  endtask

  function automatic bit done();
    return beat == re_start[re_count];
  endfunction

  // Driver
  always @(posedge clk) begin
    int next_beat;
    int owner;

    next_beat = beat;
    if (chn_valid && chn_ready) begin
      owner = list_owner[beat];
      if (owner >= 0) begin
        if (accepted[owner] == 0)
          first_accept[owner] <= cycle;
        last_accept[owner] <= cycle;
        accepted[owner] <= accepted[owner] + 1;
      end
      next_beat = beat + 1;
    end

    // a row on offer is held until it is taken
    if (!(chn_valid && !chn_ready)) begin
      if (enable && next_beat < re_start[re_limit] && $urandom_range(99) >= gap_percent) begin
        chn_valid <= 1'b1;
        chn_first <= list_first[next_beat];
        chn_re <= list_re[next_beat];
        chn_data <= list_data[next_beat];
      end else begin
        chn_valid <= 1'b0;
      end
    end

    beat <= next_beat;
  end

endmodule
