// Sample source, 16 antenna beats per RE and bursts ended by smp_last
module smp_source #(
  parameter int MAX_RES = 256
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        enable,
  output logic        smp_valid,
  input  logic        smp_ready,
  output logic        smp_first,
  output logic        smp_last,
  output logic [15:0] smp_re,
  output logic [31:0] smp_data
);

  localparam int MAX_BEATS = MAX_RES * 16 + 1024;

  logic [31:0] samples [MAX_RES * 16];
  logic [15:0] first_re;
  int          re_count;
  int          re_limit;
  int          gap_percent;
  int          pause_cycles;
  bit          burst_end [MAX_RES];
  bit          junk_before [MAX_RES];

  // Beat list, with the junk beats that the design must discard
  logic [31:0] list_data [MAX_BEATS];
  bit          list_first [MAX_BEATS];
  bit          list_last [MAX_BEATS];
  logic [15:0] list_re [MAX_BEATS];
  int          list_owner [MAX_BEATS];
  int          re_start [MAX_RES + 1];

  int          accepted [MAX_RES];
  longint      first_accept [MAX_RES];
  longint      last_accept [MAX_RES];
  int          beat;
  int          pause;

  initial begin
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last = 1'b0;
    smp_re = '0;
    smp_data = '0;
    first_re = '0;
    re_count = 0;
    re_limit = 0;
    gap_percent = 0;
    pause_cycles = 0;
    beat = 0;
    pause = 0;
    for (int i = 0; i < MAX_RES; i++) begin
      burst_end[i] = 1'b0;
      junk_before[i] = 1'b0;
      accepted[i] = 0;
      first_accept[i] = 0;
      last_accept[i] = 0;
    end
    for (int i = 0; i <= MAX_RES; i++)
      re_start[i] = 0;
  end

  // Vectors
  task automatic load(string path, int offset, int count, logic [15:0] first);
    $readmemh(path, samples, offset * 16, (offset + count) * 16 - 1);
    if (offset == 0)
      first_re = first;
    re_count = offset + count;
    re_limit = re_count;
    burst_end[re_count - 1] = 1'b1;
  endtask

  task automatic add(logic [31:0] data, bit first, bit last, int re_index, int owner,
                     inout int count);
    list_data[count] = data;
    list_first[count] = first;
    list_last[count] = last;
    list_re[count] = first_re + 16'(re_index);
    list_owner[count] = owner;
    count++;
  endtask

  // An RE marked for junk is preceded by a stray antenna without smp_first and by the RE
  // cut short after five antennas, with inverted data so that any use of it shows
  task automatic build();
    int count;

    count = 0;
    for (int i = 0; i < re_count; i++) begin
      re_start[i] = count;
      if (junk_before[i]) begin
        add(~samples[i * 16 + 15], 1'b0, 1'b0, i, -1, count);
        for (int antenna = 0; antenna < 5; antenna++)
          add(~samples[i * 16 + antenna], antenna == 0, 1'b0, i, -1, count);
      end
      for (int antenna = 0; antenna < 16; antenna++)
        add(samples[i * 16 + antenna], antenna == 0, antenna == 15 && burst_end[i], i, i, count);
    end
    re_start[re_count] = count;
  endtask

  // End a burst at an RE during the run, before its last antenna is on offer
  task automatic end_burst(int re_index);
    burst_end[re_index] = 1'b1;
    list_last[re_start[re_index + 1] - 1] = 1'b1;
  endtask

  function automatic bit done();
    return beat == re_start[re_count];
  endfunction

  // Driver
  always @(posedge clk) begin
    int next_beat;
    int next_pause;
    int owner;

    next_beat = beat;
    next_pause = pause;
    if (smp_valid && smp_ready) begin
      owner = list_owner[beat];
      if (owner >= 0) begin
        if (accepted[owner] == 0)
          first_accept[owner] <= cycle;
        last_accept[owner] <= cycle;
        accepted[owner] <= accepted[owner] + 1;
      end
      if (list_last[beat])
        next_pause = pause_cycles;
      next_beat = beat + 1;
    end

    // a beat on offer is held until it is taken
    if (!(smp_valid && !smp_ready)) begin
      if (enable && next_pause == 0 && next_beat < re_start[re_limit]
          && $urandom_range(99) >= gap_percent) begin
        smp_valid <= 1'b1;
        smp_first <= list_first[next_beat];
        smp_last <= list_last[next_beat];
        smp_re <= list_re[next_beat];
        smp_data <= list_data[next_beat];
      end else begin
        smp_valid <= 1'b0;
        if (next_pause > 0)
          next_pause--;
      end
    end

    beat <= next_beat;
    pause <= next_pause;
  end

endmodule
