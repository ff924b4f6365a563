// Upstream node model, the credit-based sender of the priors
module up_link_sender #(
  parameter int MAX_RES = 256,
  parameter int RECEIVER_ENTRIES = 16
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        model_rst_n,
  input  logic        enable,
  output logic        up_valid,
  output logic        up_first,
  output logic [15:0] up_re,
  output logic [31:0] up_data,
  output logic        up_tx_active,
  input  logic        up_credit,
  input  logic        up_active
);

  localparam int MAX_BEATS = MAX_RES * 8 + 512;
  localparam int STALE_DISTANCE = 3;

  logic [31:0] priors [MAX_RES * 8];
  logic [15:0] first_re;
  int          re_count;
  int          re_limit;
  int          gap_percent;
  bit          junk_before [MAX_RES];
  bit          omit [MAX_RES];

  // Beat list, with the stale priors that the design must discard
  logic [31:0] list_data [MAX_BEATS];
  logic [15:0] list_re [MAX_BEATS];
  int          list_user [MAX_BEATS];
  int          list_owner [MAX_BEATS];
  int          re_start [MAX_RES + 1];

  int          accepted [MAX_RES];
  longint      first_accept [MAX_RES];
  int          credits;
  int          beat;
  int          wire_beat;
  int          errors;

  initial begin
    up_valid = 1'b0;
    up_first = 1'b0;
    up_re = '0;
    up_data = '0;
    up_tx_active = 1'b0;
    first_re = '0;
    re_count = 0;
    re_limit = 0;
    gap_percent = 0;
    credits = 0;
    beat = 0;
    wire_beat = 0;
    errors = 0;
    for (int i = 0; i < MAX_RES; i++) begin
      junk_before[i] = 1'b0;
      omit[i] = 1'b0;
      accepted[i] = 0;
      first_accept[i] = 0;
    end
    for (int i = 0; i <= MAX_RES; i++)
      re_start[i] = 0;
  end

  // Vectors
  task automatic load(string path, int offset, int count, logic [15:0] first);
    $readmemh(path, priors, offset * 8, (offset + count) * 8 - 1);
    if (offset == 0)
      first_re = first;
    re_count = offset + count;
    re_limit = re_count;
  endtask

  task automatic add(logic [31:0] data, int user, int re_index, int owner, inout int count);
    list_data[count] = data;
    list_user[count] = user;
    list_re[count] = first_re + 16'(re_index);
    list_owner[count] = owner;
    count++;
  endtask

  // An RE marked for junk is preceded by the priors of an RE that is already done. The
  // prior of an omitted RE never comes, so the design must mask its slot.
  task automatic build();
    int count;

    count = 0;
    for (int i = 0; i < re_count; i++) begin
      re_start[i] = count;
      if (junk_before[i] && i >= STALE_DISTANCE) begin
        for (int user = 0; user < 8; user++)
          add(~priors[(i - STALE_DISTANCE) * 8 + user], user, i - STALE_DISTANCE, -1, count);
      end
      if (!omit[i]) begin
        for (int user = 0; user < 8; user++)
          add(priors[i * 8 + user], user, i, i, count);
      end
    end
    re_start[re_count] = count;
  endtask

  // Abandon the rest of the stream up to an RE, as a node whose sources moved on
  task automatic skip_to(int re_index);
    beat = re_start[re_index];
  endtask

  function automatic int wire_user();
    return list_user[wire_beat];
  endfunction

  function automatic int wire_owner();
    return list_owner[wire_beat];
  endfunction

  function automatic bit done();
    return beat == re_start[re_count] && !up_valid;
  endfunction

  // Sender
  always @(posedge clk) begin
    int next_credits;
    int next_beat;

    next_beat = beat;
    if (!model_rst_n) begin
      up_tx_active <= 1'b0;
      up_valid <= 1'b0;
      credits <= 0;
    end else begin
      if (up_valid && up_active && list_owner[wire_beat] >= 0) begin
        if (accepted[list_owner[wire_beat]] == 0)
          first_accept[list_owner[wire_beat]] <= cycle;
        accepted[list_owner[wire_beat]] <= accepted[list_owner[wire_beat]] + 1;
      end

      if (!up_active)
        next_credits = 0;
      else
        next_credits = credits + int'(up_credit && up_tx_active);
      if (next_credits > RECEIVER_ENTRIES) begin
        errors++;
        $display("BENCH FAIL up link: the sender holds %0d credits for %0d entries (cycle %0d)",
                 next_credits, RECEIVER_ENTRIES, cycle);
      end
      if (next_credits > 255)
        next_credits = 255;

      if (up_tx_active && enable && next_credits > 0 && beat < re_start[re_limit]
          && $urandom_range(99) >= gap_percent) begin
        up_valid <= 1'b1;
        up_first <= list_user[beat] == 0;
        up_re <= list_re[beat];
        up_data <= list_data[beat];
        wire_beat <= beat;
        next_credits--;
        next_beat = beat + 1;
      end else begin
        up_valid <= 1'b0;
      end

      credits <= next_credits;
      up_tx_active <= 1'b1;
    end
    beat <= next_beat;
  end

endmodule
