module xbar_out_sched
  import xbar_pkg::*;
#(
  // A grant's first beat leaves max(11, B) cycles later, where B counts the beats still ahead
  // of it and 11 is the latency of an idle stream. The registered compare sees B up to 2 high,
  // and a busy, ready column has 11 beats ahead when it frees up. Any value from 13 to 16 keeps
  // a waiting packet behind its predecessor without a gap and its first beat within 16 cycles.
  parameter int BACKLOG_MAX = 15
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // completion events and long lengths of this column, one port per slice
  input  logic [SLICES-1:0] cpl_valid,
  input  logic [SLICES-1:0] cpl_row,
  input  logic [SLICES-1:0][LEN_W-1:0] cpl_len,
  input  logic [SLICES-1:0] end_valid,
  input  logic [SLICES-1:0][LEN_W-1:0] end_len,

  // egress FIFO
  input  logic hold,
  input  logic beat_taken,

  // decision of this cycle
  output logic run,
  output logic gnt_valid,
  output logic [2:0] gnt_point,
  output logic gnt_long
);

  localparam int POINTS = SLICES * ROWS;
  localparam int QUEUE_W = $clog2(SEGMENTS);
  localparam int LONG_MIN = 16;
  localparam int BACKLOG_W = 8;

  logic [SLICES-1:0][3:0] push_code_n;
  logic [POINTS-1:0] push;
  logic [POINTS-1:0] pop;
  logic [QUEUE_W-1:0] write_pointer [POINTS];
  logic [QUEUE_W-1:0] read_pointer [POINTS];
  logic [QUEUE_W:0] count [POINTS];
  logic [POINTS-1:0] request;
  logic [3:0] head_code [POINTS];

  logic [POINTS-1:0] after_last;
  logic [POINTS-1:0] request_after;
  logic [POINTS-1:0] first_after;
  logic [POINTS-1:0] first_any;
  logic [POINTS-1:0] next_select;
  logic found;
  logic [2:0] next_point;
  logic choice_valid;
  logic [2:0] choice_point;
  logic [POINTS-1:0] choice_select;
  logic [3:0] choice_code;
  logic candidate_valid;
  logic [2:0] candidate_point;
  logic [POINTS-1:0] candidate_select;
  logic [POINTS-1:0] candidate_after;
  logic candidate_long;
  logic [LEN_W-1:0] candidate_busy;
  logic [BACKLOG_W-1:0] candidate_beats;
  logic grant;

  logic [LEN_W-1:0] busy;
  logic long_wait;
  logic end_arrived;
  logic [LEN_W-1:0] long_length;
  logic end_seen;
  logic [LEN_W-1:0] end_extra;
  logic [BACKLOG_W-1:0] backlog;
  (* keep *) logic [BACKLOG_W-1:0] backlog_granted;
  (* keep *) logic [BACKLOG_W-1:0] backlog_other;
  logic backlog_ok;

  // length codes, 0 for a long packet
  for (genvar s = 0; s < SLICES; s++) begin : g_code
    assign push_code_n[s] = (cpl_len[s] >= LEN_W'(LONG_MIN)) ? 4'hf : ~cpl_len[s][3:0];
  end

  // length code queue of each crosspoint
  for (genvar x = 0; x < POINTS; x++) begin : g_point
    // packed, since entries on gated clocks of their own are no memory that every tool can map
    logic [SEGMENTS-1:0][3:0] entry_n;

    assign push[x] = cpl_valid[x / ROWS] & (cpl_row[x / ROWS] == 1'(x % ROWS));
    assign pop[x] = grant & candidate_select[x];
    assign request[x] = count[x] != '0;

    // Every entry takes the shared code through its own clock gate, so no entry needs a mux.
    // An entry holds the complement of its code, because the scan flop has only an inverting output.
    for (genvar e = 0; e < SEGMENTS; e++) begin : g_entry
      logic entry_clk;

      // the entries have no reset, so their gates stay shut in reset
      xbar_clock_gate u_gate (
        .clk(clk),
        .enable(push[x] && write_pointer[x] == QUEUE_W'(e)),
        .rst_n(1'b1),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_n[e] <= push_code_n[x / ROWS];
      end
    end

    always_ff @(posedge clk) begin
      head_code[x] <= ~entry_n[read_pointer[x]];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[x] <= '0;
        read_pointer[x] <= '0;
        count[x] <= '0;
      end else begin
        write_pointer[x] <= write_pointer[x] + QUEUE_W'(push[x]);
        read_pointer[x] <= read_pointer[x] + QUEUE_W'(pop[x]);
        count[x] <= count[x] + (QUEUE_W + 1)'(push[x]) - (QUEUE_W + 1)'(pop[x]);
      end
    end

`ifndef SYNTHESIS
    queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push[x] |-> count[x] < (QUEUE_W + 1)'(SEGMENTS) || pop[x]);
`endif
  end

  // round robin after the last grant, which after_last marks by the crosspoints that follow it
  assign request_after = request & after_last;

  always_comb begin
    first_after = '0;
    first_any = '0;
    for (int x = POINTS - 1; x >= 0; x--) begin
      if (request_after[x]) begin
        first_after = POINTS'(1) << x;
      end
      if (request[x]) begin
        first_any = POINTS'(1) << x;
      end
    end
  end

  assign found = request != '0;
  assign next_select = (request_after != '0) ? first_after : first_any;

  always_comb begin
    next_point = '0;
    for (int x = 0; x < POINTS; x++) begin
      if (next_select[x]) begin
        next_point = 3'(x);
      end
    end
  end

  // The crosspoint is chosen one cycle and its head code read the next, since the head register
  // of a queue follows its read pointer one cycle late. A grant drops what both stages hold,
  // and the next grant of the column comes at least 4 cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_point <= '0;
      choice_select <= '0;
    end else begin
      choice_valid <= found & ~grant;
      choice_point <= next_point;
      choice_select <= next_select;
    end
  end

  always_comb begin
    choice_code = '0;
    for (int x = 0; x < POINTS; x++) begin
      choice_code |= head_code[x] & {4{choice_select[x]}};
    end
  end

  // candidate for the next grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_point <= '0;
      candidate_select <= '0;
      candidate_after <= '0;
      candidate_long <= 1'b0;
      candidate_busy <= '0;
      candidate_beats <= '0;
    end else begin
      candidate_valid <= choice_valid & ~grant;
      candidate_point <= choice_point;
      candidate_select <= choice_select;
      for (int x = 0; x < POINTS; x++) begin
        candidate_after[x] <= (choice_select & ((POINTS'(1) << x) - POINTS'(1))) != '0;
      end
      candidate_long <= choice_code == 4'd0;
      candidate_busy <= (choice_code == 4'd0) ? LEN_W'(LONG_MIN - 1) : LEN_W'(choice_code) - LEN_W'(1);
      candidate_beats <= (choice_code == 4'd0) ? BACKLOG_W'(LONG_MIN) : BACKLOG_W'(choice_code);
    end
  end

  // grant
  // the column stands still in reset, so that the grant lines behind it need no reset of their own
  assign run = rst_n & ~hold;
  assign grant = run & candidate_valid & (busy == '0) & ~long_wait & backlog_ok;

  assign gnt_valid = grant;
  assign gnt_point = candidate_point;
  assign gnt_long = candidate_long;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (grant) begin
      after_last <= candidate_after;
    end
  end

  // long length, applied one cycle after it arrives
  assign end_arrived = |end_valid;

  always_comb begin
    long_length = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (end_valid[s]) begin
        long_length = end_len[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_seen <= 1'b0;
    end else begin
      end_seen <= end_arrived;
    end
  end

  always_ff @(posedge clk) begin
    end_extra <= long_length - LEN_W'(LONG_MIN);
  end

  // column time after a grant
  // A long packet starts as 16 beats and gets the rest of its length when the length has arrived.
  // Until then the count runs on below 0, so that the sum stays exact.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      long_wait <= 1'b0;
    end else if (grant) begin
      busy <= candidate_busy;
      long_wait <= candidate_long;
    end else if (end_seen) begin
      busy <= busy + end_extra - LEN_W'(run);
      long_wait <= 1'b0;
    end else if (run && (busy != '0 || long_wait)) begin
      busy <= busy - LEN_W'(1);
    end
  end

  // beats granted and not yet taken at the egress port, both sums kept apart so that the grant only chooses
  assign backlog_granted = backlog + candidate_beats - BACKLOG_W'(beat_taken);
  assign backlog_other = backlog + (end_seen ? BACKLOG_W'(end_extra) : '0) - BACKLOG_W'(beat_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
      backlog_ok <= 1'b0;
    end else begin
      backlog <= grant ? backlog_granted : backlog_other;
      backlog_ok <= backlog <= BACKLOG_W'(BACKLOG_MAX);
    end
  end

`ifndef SYNTHESIS
  // column cycles since a long grant
  logic [LEN_W-1:0] since;

  always_ff @(posedge clk) begin
    if (!rst_n || grant) begin
      since <= '0;
    end else if (run && long_wait) begin
      since <= since + LEN_W'(1);
    end
  end

  // the length is applied a cycle late, so it must arrive 2 column cycles before the shortest long packet ends
  end_only_when_awaited: assert property (@(posedge clk) disable iff (!rst_n) end_arrived |-> long_wait && !end_seen && $onehot(end_valid) && long_length >= LEN_W'(LONG_MIN) && since < LEN_W'(LONG_MIN - 2));
  grant_with_candidate: assert property (@(posedge clk) disable iff (!rst_n) grant |-> request[candidate_point]);
`endif

endmodule
