`timescale 1ns/1ps

module xbar_tile_tb;
  import xbar_pkg::*;

  // Latency of a packet into an idle stream and an idle crosspoint, per slice. The grant comes
  // at least GRANT_AFTER_LAST_BEAT cycles after the last ingress beat, and the read of a
  // segment's fourth beat at least READ_AFTER_GRANT cycles after the grant, since the second
  // word can only be read once the first beat is on the chain. Both are the least values seen
  // on the RTL, so the figures derived from them are upper bounds.
  localparam int GRANT_AFTER_LAST_BEAT[SLICES] = '{14, 13, 12, 12};
  localparam int READ_AFTER_GRANT[SLICES] = '{6, 7, 8, 9};

  localparam int GRANT_TO_EGRESS_MAX = 16;
  localparam int COMPLETE_WAIT = 64;
  localparam int READ_TO_CREDIT_MAX = 7;
  localparam int CREDITS = 32;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CORE_RESET_QUIET = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int REG_ACK_CLEAR_EDGE = 3;
  localparam int REG_TAKE_EDGE = 3;
  localparam int ERROR_LIMIT = 20;
  localparam int SETTLE_CYCLES = 400;
  localparam int FILL_CYCLES = 6000;
  localparam int ACK_TIMEOUT = 64;

  localparam logic [31:0] ID_VALUE = 32'h58420001;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0001;
  localparam logic [15:0] ADDR_EGRESS_PACKETS = 16'h0010;
  localparam logic [15:0] ADDR_SLICE_PACKETS = 16'h1000;
  localparam logic [15:0] ADDR_SLICE_PARITY_ERRORS = 16'h1001;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [INPUTS*BEAT_W-1:0] ing_data = '0;
  logic [INPUTS*ING_CTRL_W-1:0] ing_ctrl = '0;
  logic [INPUTS*COLUMNS-1:0] crd_ret;
  logic [COLUMNS*BEAT_W-1:0] egr_data;
  logic [COLUMNS*EGR_CTRL_W-1:0] egr_ctrl;
  logic [COLUMNS-1:0] egr_valid;
  logic [COLUMNS-1:0] egr_ready = '1;
  logic [FBUS_W-1:0] fbus_in = '0;
  logic [FBUS_W-1:0] fbus_out;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;

  xbar_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing_data(ing_data),
    .ing_ctrl(ing_ctrl),
    .crd_ret(crd_ret),
    .egr_data(egr_data),
    .egr_ctrl(egr_ctrl),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .fbus_in(fbus_in),
    .fbus_out(fbus_out),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata)
  );

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period_ns = 0.9009;
  real reg_period_ns = 4.0;
  real reg_offset_ns = 0.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.9009;
  end

  // clocks
  initial begin
    #(0.001);
    forever #(core_period_ns / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(0.001);
    reg_offset_ns = real'(seed % 37) * 0.1;
    #(reg_offset_ns);
    forever #(reg_period_ns / 2.0) reg_clk = !reg_clk;
  end

  // random numbers, the same in every simulator
  // (one state for the runs, one for the per-cycle stimulus, so that both simulators agree)
  logic [63:0] rng_state = 64'h0123_4567_89ab_cdef;
  logic [63:0] rng_cycle = 64'hfedc_ba98_7654_3210;

  function automatic logic [63:0] xorshift(input logic [63:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    rng_state = xorshift(rng_state);
    return limit == 0 ? 0 : int'(rng_state[47:16] % limit);
  endfunction

  function automatic int unsigned cycle_random(input int unsigned limit);
    rng_cycle = xorshift(rng_cycle);
    return limit == 0 ? 0 : int'(rng_cycle[47:16] % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_below(int'(high - low + 1)));
  endfunction

  // tagged beat data: {4'ha, input, packet, beat} and three mixed words
  function automatic logic [BEAT_W-1:0] beat_data(input int source, input int packet, input int beat);
    logic [31:0] tag;
    logic [31:0] mix;
    logic [BEAT_W-1:0] data;
    tag = {4'ha, 4'(source), 16'(packet), 8'(beat)};
    mix = tag;
    data[127:96] = tag;
    for (int k = 2; k >= 0; k--) begin
      mix = mix * 32'h9e3779b1 + 32'h7f4a7c15;
      mix = mix ^ (mix >> 13);
      data[32*k +: 32] = mix;
    end
    return data;
  endfunction

  function automatic string tag_text(input logic [BEAT_W-1:0] data);
    if (data[127:124] != 4'ha) return $sformatf("untagged data %h", data[127:96]);
    return $sformatf("input %0d packet %0d beat %0d", data[123:120], data[119:104], data[103:96]);
  endfunction

  // error count and verdict
  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d test %s: %s", cycle, test_name, text);
    if (errors >= ERROR_LIMIT) begin
      $display("error limit reached");
      $display("BENCH FAIL");
      $error("%0d errors", errors);
      $finish;
    end
  endfunction

  // packets waiting to be sent
  typedef struct {
    int dest;
    int bytes;
    int not_before;
    int number;
  } packet_t;

  // beats expected at egress, per input and stream
  typedef struct {
    logic [BEAT_W-1:0] data;
    logic [EGR_CTRL_W-1:0] ctrl;
    int index;
  } expect_t;

  packet_t tx_queue[INPUTS][$];
  expect_t expected[INPUTS][COLUMNS][$];
  int complete_last_in[INPUTS][COLUMNS][$];
  int last_position[INPUTS][COLUMNS][$];
  int credit_deadline[INPUTS][COLUMNS][$];

  // sender state
  int credits[INPUTS][COLUMNS];
  int sent_beats[INPUTS][COLUMNS];
  int returned[INPUTS][COLUMNS];
  int credits_due[INPUTS][COLUMNS];
  int last_credit_cycle[INPUTS][COLUMNS];
  int packet_count[INPUTS];
  logic busy[INPUTS];
  packet_t current[INPUTS];
  int beat_index[INPUTS];
  logic [INPUTS-1:0] sender_pause = '0;
  int last_send_cycle[INPUTS];
  int packets_sent[INPUTS];
  int packets_out[COLUMNS];
  int point_packets[INPUTS][COLUMNS];

  // delivered beats and packet events, kept while logging is on
  logic logging = 1'b0;
  expect_t delivered[INPUTS][COLUMNS][$];
  int eop_log[COLUMNS][$];
  int sop_log[SLICES][$];
  int last_in_log[SLICES][$];

  // egress state
  int source_of[COLUMNS];
  logic stalled[COLUMNS];
  logic [BEAT_W-1:0] stalled_data[COLUMNS];
  logic [EGR_CTRL_W-1:0] stalled_ctrl[COLUMNS];
  int first_egress_latency[INPUTS][COLUMNS];
  int sop_cycle[INPUTS][COLUMNS];

  // egr_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_DROPS = 3;
  int ready_mode[COLUMNS];
  int ready_pct[COLUMNS];
  int ready_hold[COLUMNS];

  // figures
  logic ingress_window = 1'b0;
  int ingress_inputs = INPUTS;
  longint ingress_beats = 0;
  longint ingress_cycles = 0;
  real ingress_rate_min = 1000.0;
  logic egress_window = 1'b0;
  longint egress_eligible = 0;
  longint egress_taken = 0;
  int egress_gaps_shown = 0;
  int grant_to_egress_max = -1000;
  int read_to_credit_max = -1000;
  int ingress_to_egress_max = -1000;
  int ingress_to_credit_max = -1000;

  // core reset tracking
  int core_fall_cycle = 0;
  logic core_flushed = 1'b1;
  logic reset_acted = 1'b0;
  logic reset_noise = 1'b0;
  logic settled = 1'b0;

  always @(negedge core_rst_n) begin
    core_fall_cycle = cycle;
    core_flushed = 1'b0;
    settled = 1'b0;
  end

  function automatic int slice_of(input int source);
    return source / ROWS;
  endfunction

  function automatic void queue_packet(input int source, input int dest, input int bytes, input int not_before);
    packet_t packet;
    packet.dest = dest;
    packet.bytes = bytes;
    packet.not_before = not_before;
    packet.number = packet_count[source];
    packet_count[source]++;
    point_packets[source][dest]++;
    tx_queue[source].push_back(packet);
  endfunction

  function automatic int random_bytes();
    int pick;
    pick = int'(random_below(8));
    if (pick == 0) return 64;
    if (pick == 1) return 65;
    if (pick == 2) return random_range(66, 255);
    return random_range(64, 1536);
  endfunction

  // a packet of the given beats whose last beat holds 1 to 16 bytes
  function automatic int ragged_bytes(input int beats);
    return 16 * beats - int'(random_below(16));
  endfunction

  // Packets that fill exactly the given beats. The length class (4 to 7 or 8 to 11 beats) follows the
  // parity of the crosspoint's packet number, so that any two queue entries whose numbers differ in
  // one bit hold different classes.
  function automatic int class_beats(input int number);
    return $countones(number) % 2 == 1 ? 8 : 4;
  endfunction

  function automatic void queue_class_block(input int source, input int dest, input int beats);
    int first;
    int count;
    int least;
    int extra;
    first = point_packets[source][dest];
    count = 0;
    least = 0;
    while (least + class_beats(first + count) <= beats) begin
      least += class_beats(first + count);
      count++;
    end
    extra = beats - least;
    for (int k = 0; k < count; k++) begin
      int more;
      more = extra > 3 ? 3 : extra;
      extra -= more;
      queue_packet(source, dest, ragged_bytes(class_beats(first + k) + more), 0);
    end
  endfunction

  function automatic void flush_state();
    for (int r = 0; r < INPUTS; r++) begin
      tx_queue[r].delete();
      for (int c = 0; c < COLUMNS; c++) begin
        expected[r][c].delete();
        complete_last_in[r][c].delete();
        last_position[r][c].delete();
        credit_deadline[r][c].delete();
        credits_due[r][c] = 0;
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      source_of[c] = -1;
      stalled[c] = 1'b0;
    end
  endfunction

  // credits, checked against the beats that each input sent
  function automatic void check_credits();
    for (int r = 0; r < INPUTS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (crd_ret[16*r + c] && core_rst_n) begin
          credits[r][c]++;
          returned[r][c]++;
          last_credit_cycle[r][c] = cycle;
          if (credits[r][c] > CREDITS)
            fail($sformatf("input %0d stream %0d: credit count %0d above %0d", r, c, credits[r][c], CREDITS));
          if (returned[r][c] > CREDITS + sent_beats[r][c] / 4)
            fail($sformatf("input %0d stream %0d: credit %0d returned with only %0d beats sent", r, c,
                           returned[r][c], sent_beats[r][c]));
        end
        while (credit_deadline[r][c].size() > 0 && credit_deadline[r][c][0] < cycle) begin
          void'(credit_deadline[r][c].pop_front());
          credits_due[r][c]++;
        end
        if (settled && returned[r][c] < CREDITS + credits_due[r][c]) begin
          fail($sformatf("input %0d stream %0d: segment %0d not credited within %0d cycles of its fourth beat leaving",
                         r, c, credits_due[r][c] - 1, READ_TO_CREDIT_MAX));
          credits_due[r][c] = returned[r][c] - CREDITS;
        end
      end
    end
  endfunction

  // one beat per input and cycle, whenever the needed credit is held
  function automatic void drive_inputs();
    for (int r = 0; r < INPUTS; r++) begin
      logic [ING_CTRL_W-1:0] ctrl;
      logic [BEAT_W-1:0] data;
      ctrl = '0;
      data = ing_data[BEAT_W*r +: BEAT_W];
      if (!busy[r] && !sender_pause[r] && tx_queue[r].size() > 0 && tx_queue[r][0].not_before <= cycle + 1) begin
        current[r] = tx_queue[r].pop_front();
        busy[r] = 1'b1;
        beat_index[r] = 0;
      end
      if (busy[r]) begin
        int c;
        int beats;
        logic need;
        c = current[r].dest;
        beats = (current[r].bytes + 15) / 16;
        need = sent_beats[r][c] % 4 == 0;
        if (!need || credits[r][c] > 0) begin
          expect_t beat;
          logic eop;
          int count;
          eop = beat_index[r] == beats - 1;
          count = eop ? current[r].bytes - 16 * (beats - 1) : 16;
          if (need) credits[r][c]--;
          data = beat_data(r, current[r].number, beat_index[r]);
          ctrl = {1'b1, eop, 5'(count), 4'(c)};
          beat.data = data;
          beat.ctrl = {beat_index[r] == 0, eop, 5'(count), 1'b0};
          beat.index = sent_beats[r][c];
          expected[r][c].push_back(beat);
          sent_beats[r][c]++;
          last_send_cycle[r] = cycle + 1;
          if (ingress_window) ingress_beats++;
          beat_index[r]++;
          if (eop) begin
            complete_last_in[r][c].push_back(cycle + 1);
            last_position[r][c].push_back(beat.index % 4);
            if (logging) last_in_log[slice_of(r)].push_back(cycle + 1);
            busy[r] = 1'b0;
            packets_sent[r]++;
          end
        end
      end
      ing_ctrl[ING_CTRL_W*r +: ING_CTRL_W] <= ctrl;
      ing_data[BEAT_W*r +: BEAT_W] <= data;
    end
    if (ingress_window) ingress_cycles++;
  endfunction

  // Beats sent from the eighth cycle of a core reset on must be ignored. They carry the tag of an
  // input number above the last, so that one that gets through is seen at egress.
  function automatic void reset_inputs();
    for (int r = 0; r < INPUTS; r++) begin
      logic [ING_CTRL_W-1:0] ctrl;
      logic [BEAT_W-1:0] data;
      busy[r] = 1'b0;
      for (int c = 0; c < COLUMNS; c++) credits[r][c] = 0;
      ctrl = '0;
      data = ing_data[BEAT_W*r +: BEAT_W];
      if (reset_noise && cycle >= core_fall_cycle + CORE_RESET_QUIET - 1) begin
        logic eop;
        eop = cycle_random(4) == 0;
        ctrl = {1'b1, eop, eop ? 5'(1 + cycle_random(16)) : 5'd16, 4'(cycle_random(COLUMNS))};
        data = beat_data(INPUTS + r, 0, cycle);
      end
      ing_ctrl[ING_CTRL_W*r +: ING_CTRL_W] <= ctrl;
      ing_data[BEAT_W*r +: BEAT_W] <= data;
    end
  endfunction

  function automatic void forget_sent();
    for (int r = 0; r < INPUTS; r++)
      for (int c = 0; c < COLUMNS; c++) begin
        sent_beats[r][c] = 0;
        returned[r][c] = 0;
        point_packets[r][c] = 0;
      end
  endfunction

  // Credits that still come in the first cycles of a core reset are counted against the beats
  // sent before it, and the sender's counts stay at 0.
  function automatic void check_late_credits();
    for (int r = 0; r < INPUTS; r++)
      for (int c = 0; c < COLUMNS; c++)
        if (crd_ret[16*r + c] === 1'b1) begin
          returned[r][c]++;
          if (returned[r][c] > CREDITS + sent_beats[r][c] / 4)
            fail($sformatf("input %0d stream %0d: credit %0d returned in a core reset with only %0d beats sent", r, c,
                           returned[r][c], sent_beats[r][c]));
        end
  endfunction

  // Latency of packets into idle columns, by slice, half of the last beat (0 low, 1 high) and parity of its
  // ingress cycle. Such a packet meets no arbitration, so only the slot in which its last word is written may
  // move it, and every crosspoint of a slice must give the same figure.
  logic idle_window = 1'b0;
  int idle_latency[SLICES][2][2];

  function automatic void check_idle_latency(input int source, input int stream, input int latency, input int position,
                                             input int last_in);
    int s;
    int half;
    int parity;
    s = slice_of(source);
    half = position % 2;
    parity = last_in % 2;
    if (idle_latency[s][half][parity] < 0) idle_latency[s][half][parity] = latency;
    else if (latency != idle_latency[s][half][parity])
      fail($sformatf("input %0d stream %0d: %0d cycles from last beat in to first beat out of an idle column, %0d %s",
                     source, stream, latency, idle_latency[s][half][parity],
                     "before on the same slice with the last beat in the same half and cycle parity"));
  endfunction

  // egress scoreboard
  function automatic void take_beat(input int c, input logic [BEAT_W-1:0] data, input logic [EGR_CTRL_W-1:0] ctrl);
    expect_t beat;
    int r;
    if (ctrl[0]) fail($sformatf("stream %0d: err set on %s", c, tag_text(data)));
    if (source_of[c] < 0) begin
      r = int'(data[123:120]);
      if (!ctrl[7]) begin
        fail($sformatf("stream %0d: beat without sop between packets (%s, ctrl %b)", c, tag_text(data), ctrl));
        return;
      end
      if (data[127:124] != 4'ha || r >= INPUTS || expected[r][c].size() == 0) begin
        fail($sformatf("stream %0d: beat that no input sent (%s)", c, tag_text(data)));
        return;
      end
      if (complete_last_in[r][c].size() == 0) begin
        fail($sformatf("stream %0d: %s left before its packet's last beat entered", c, tag_text(data)));
        return;
      end
      first_egress_latency[r][c] = cycle - complete_last_in[r][c][0];
      sop_cycle[r][c] = cycle;
      if (idle_window)
        check_idle_latency(r, c, first_egress_latency[r][c], last_position[r][c][0], complete_last_in[r][c][0]);
      void'(complete_last_in[r][c].pop_front());
      void'(last_position[r][c].pop_front());
      source_of[c] = r;
    end
    r = source_of[c];
    if (expected[r][c].size() == 0) begin
      fail($sformatf("stream %0d: %s beyond what input %0d sent", c, tag_text(data), r));
      source_of[c] = -1;
      return;
    end
    beat = expected[r][c].pop_front();
    if (data !== beat.data || ctrl !== beat.ctrl) begin
      fail($sformatf("stream %0d from input %0d: expected %s ctrl %b, seen %s ctrl %b%s", c, r, tag_text(beat.data),
                     beat.ctrl, tag_text(data), ctrl, data[127:96] == beat.data[127:96] ? " (data differs)" : ""));
    end
    if (beat.index % 4 == 3) credit_deadline[r][c].push_back(cycle + READ_TO_CREDIT_MAX);
    if (logging) begin
      beat.data = data;
      beat.ctrl = ctrl;
      delivered[r][c].push_back(beat);
      if (ctrl[7]) sop_log[slice_of(r)].push_back(cycle);
      if (ctrl[6]) eop_log[c].push_back(cycle);
    end
    if (ctrl[6]) begin
      source_of[c] = -1;
      packets_out[c]++;
    end
  endfunction

  function automatic int held_after_last_beat(input int source);
    return GRANT_AFTER_LAST_BEAT[slice_of(source)] + GRANT_TO_EGRESS_MAX;
  endfunction

  function automatic void check_egress();
    for (int c = 0; c < COLUMNS; c++) begin
      logic [BEAT_W-1:0] data;
      logic [EGR_CTRL_W-1:0] ctrl;
      logic valid;
      logic held;
      data = egr_data[BEAT_W*c +: BEAT_W];
      ctrl = egr_ctrl[EGR_CTRL_W*c +: EGR_CTRL_W];
      valid = egr_valid[c];
      if (reset_acted && $isunknown(valid)) fail($sformatf("stream %0d: egr_valid unknown", c));

      // A packet may go on leaving for seven cycles of a core reset, and may end there. Nothing is
      // judged before the power-up reset has acted.
      if (!core_rst_n) begin
        if (cycle >= core_fall_cycle + CORE_RESET_QUIET && valid)
          fail($sformatf("stream %0d: egr_valid during core reset", c));
        else if (reset_acted && valid && egr_ready[c]) take_beat(c, data, ctrl);
        stalled[c] = 1'b0;
        continue;
      end
      if (valid && $isunknown({data, ctrl})) fail($sformatf("stream %0d: unknown bits in an offered beat", c));
      if (stalled[c]) begin
        if (!valid) fail($sformatf("stream %0d: offered beat withdrawn before it was taken (%s)", c, tag_text(stalled_data[c])));
        else if (data !== stalled_data[c] || ctrl !== stalled_ctrl[c])
          fail($sformatf("stream %0d: offered beat changed from %s to %s while not taken", c, tag_text(stalled_data[c]),
                         tag_text(data)));
      end
      if (source_of[c] >= 0 && !valid) fail($sformatf("stream %0d: gap inside a packet from input %0d", c, source_of[c]));

      // A packet whose last beat entered long ago is complete, so a ready stream may not idle before it.
      if (source_of[c] < 0 && !valid && egr_ready[c])
        for (int r = 0; r < INPUTS; r++)
          if (complete_last_in[r][c].size() > 0 && complete_last_in[r][c][0] + COMPLETE_WAIT <= cycle) begin
            fail($sformatf("stream %0d: idle while a packet from input %0d waits, last beat in at cycle %0d", c, r,
                           complete_last_in[r][c][0]));
            break;
          end

      // egress rate over cycles in which the stream owes a beat
      held = 1'b0;
      for (int r = 0; r < INPUTS; r++)
        if (complete_last_in[r][c].size() > 0 && complete_last_in[r][c][0] + held_after_last_beat(r) <= cycle) held = 1'b1;
      if (egress_window && egr_ready[c] && (source_of[c] >= 0 || held)) begin
        egress_eligible++;
        if (valid) egress_taken++;
        else if (egress_gaps_shown < 5) begin
          egress_gaps_shown++;
          $display("note cycle %0d: stream %0d idle while a packet has been complete for its latency bound", cycle, c);
        end
      end

      stalled[c] = valid && !egr_ready[c];
      stalled_data[c] = data;
      stalled_ctrl[c] = ctrl;
      if (valid && egr_ready[c]) take_beat(c, data, ctrl);
    end
  endfunction

  function automatic void drive_ready();
    for (int c = 0; c < COLUMNS; c++) begin
      logic ready;
      case (ready_mode[c])
        READY_RANDOM: ready = cycle_random(100) < ready_pct[c];
        READY_LOW: ready = 1'b0;
        READY_DROPS: begin
          if (ready_hold[c] > 0) ready_hold[c]--;
          else if (source_of[c] >= 0 && cycle_random(40) == 0) ready_hold[c] = 1 + int'(cycle_random(6));
          ready = ready_hold[c] == 0;
        end
        default: ready = 1'b1;
      endcase
      egr_ready[c] <= ready;
    end
  endfunction

  // foreign bus: two cycles of delay
  logic [FBUS_W-1:0] fbus_history[2];
  int fbus_checked = 0;

  function automatic void check_fbus();
    logic [FBUS_W-1:0] next;
    if (fbus_checked >= 2 && fbus_out !== fbus_history[1]) fail("fbus_out is not fbus_in of two cycles before");
    fbus_history[1] = fbus_history[0];
    fbus_history[0] = fbus_in;
    fbus_checked++;
    for (int k = 0; k < FBUS_W / 32; k++) next[32*k +: 32] = 32'(cycle_random(32'hffff_ffff)) ^ 32'(k);
    fbus_in <= next;
  endfunction

  // The design's assertions stay off until the power-up reset has reached every unit, since each
  // unit's reset is a flop with no start value of its own until then.
  initial $assertoff;

  // core clock: monitors first, then the stimulus of the next cycle
  int watchdog_limit = 200000;

  always @(posedge core_clk) begin
    check_fbus();
    if (!core_rst_n) begin
      if (cycle >= core_fall_cycle + CORE_RESET_QUIET) begin
        if (crd_ret != '0) fail("crd_ret during core reset");
        if (!reset_acted) $asserton;
        reset_acted = 1'b1;
      end else if (reset_acted) begin
        check_late_credits();
      end
    end
    if (reset_acted && $isunknown(crd_ret)) fail("crd_ret unknown");
    check_egress();
    if (!core_rst_n && cycle >= core_fall_cycle + CORE_RESET_QUIET - 1 && !core_flushed) begin
      flush_state();
      forget_sent();
      core_flushed = 1'b1;
    end
    if (!core_rst_n) reset_inputs();
    else begin
      check_credits();
      drive_inputs();
    end
    drive_ready();
    if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
      $display("BENCH FAIL");
      $finish;
    end
    cycle <= cycle + 1;
  end

  // register port
  int reg_cycle = 0;
  int reg_rise_cycle = -1000;
  logic reg_ack_seen = 1'b0;
  logic csr_ack_last = 1'b0;
  logic csr_req_last = 1'b0;
  logic csr_is_read = 1'b0;
  logic [31:0] csr_rdata_first;
  int csr_req_core_cycle;
  int csr_ack_core_cycle;
  int csr_linger = 0;

  int reg_fall_cycle = 0;

  always @(negedge reg_rst_n) reg_fall_cycle = reg_cycle;
  always @(posedge reg_rst_n) reg_rise_cycle = reg_cycle;

  // The monitor samples csr_ack as it was before the edge, and the k-th edge after a change of
  // reg_rst_n sees reg_cycle one below k past the recorded cycle. csr_ack must be 0 after the
  // third edge of a reset and stay 0 until a request can be taken at the third edge after it ends.
  always @(posedge reg_clk) begin
    if (!reg_rst_n || reg_cycle < reg_rise_cycle + REG_TAKE_EDGE) begin
      if (reg_cycle >= reg_fall_cycle + REG_ACK_CLEAR_EDGE && csr_ack !== 1'b0)
        fail($sformatf("csr_ack %b in reg_clk cycle %0d, reg_rst_n fell in %0d and rose in %0d", csr_ack, reg_cycle,
                       reg_fall_cycle, reg_rise_cycle));
    end else begin
      if ($isunknown(csr_ack)) fail("csr_ack unknown");
      if (csr_ack && !csr_ack_last && !csr_req_last) fail("csr_ack rose without a request");
      if (!csr_ack && csr_ack_last && csr_req_last) fail("csr_ack fell before the request was lowered");
      if (csr_ack && csr_ack_last && csr_is_read && csr_rdata !== csr_rdata_first)
        fail("csr_rdata changed while csr_ack was high");
      if (csr_ack && !csr_ack_last) csr_rdata_first = csr_rdata;
    end
    csr_ack_last = reg_rst_n ? csr_ack : 1'b0;
    csr_req_last = csr_req;
    reg_cycle <= reg_cycle + 1;
  end

  // one four-phase access; done is 0 when a register reset dropped it
  task automatic csr_setup(input logic write, input logic [15:0] address, input logic [31:0] value);
    csr_addr = address;
    csr_we = write;
    csr_wdata = value;
    csr_is_read = !write;
  endtask

  // The requester works on the falling edge of reg_clk, so that its outputs never race the
  // rising edge at which the tile and the monitor sample them.
  task automatic csr_access(input logic write, input logic [15:0] address, input logic [31:0] value,
                            input logic preset, output logic [31:0] data, output logic done);
    int waited;
    done = 1'b0;
    data = '0;
    if (!preset) begin
      @(negedge reg_clk);
      csr_setup(write, address, value);
    end
    @(negedge reg_clk);
    if (!reg_rst_n) return;
    csr_req = 1'b1;
    csr_req_core_cycle = cycle;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        csr_req = 1'b0;
        return;
      end
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no csr_ack within %0d reg_clk cycles, address %h", ACK_TIMEOUT, address));
        csr_req = 1'b0;
        return;
      end
    end while (csr_ack !== 1'b1);
    data = csr_rdata;
    csr_ack_core_cycle = cycle;

    // a slow requester keeps the request up for a while after the acknowledge
    repeat (csr_linger) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        csr_req = 1'b0;
        return;
      end
    end
    csr_req = 1'b0;
    done = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) return;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("csr_ack stays high, address %h", address));
        return;
      end
    end while (csr_ack !== 1'b0);
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic done;
    csr_access(1'b1, address, value, 1'b0, data, done);
    if (!done) fail($sformatf("write of %h not completed", address));
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    logic done;
    csr_access(1'b0, address, '0, 1'b0, data, done);
    if (!done) fail($sformatf("read of %h not completed", address));
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== value) fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  // sequencing helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic inputs_idle();
    for (int r = 0; r < INPUTS; r++) if (busy[r] || tx_queue[r].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int beats_outstanding();
    int total;
    total = 0;
    for (int r = 0; r < INPUTS; r++)
      for (int c = 0; c < COLUMNS; c++) total += expected[r][c].size();
    return total;
  endfunction

  function automatic string outstanding_text();
    string text;
    text = "";
    for (int r = 0; r < INPUTS; r++)
      for (int c = 0; c < COLUMNS; c++)
        if (expected[r][c].size() > 0)
          text = {text, $sformatf(" [input %0d stream %0d: %0d beats from %s, %0d credits]", r, c,
                                  expected[r][c].size(), tag_text(expected[r][c][0].data), credits[r][c])};
    return text;
  endfunction

  // all packets sent and delivered; limit counts cycles without a delivered beat
  task automatic wait_drain(input int limit);
    int quiet;
    int last;
    quiet = 0;
    last = beats_outstanding();
    while (!inputs_idle() || beats_outstanding() > 0) begin
      @(posedge core_clk);
      if (beats_outstanding() != last) quiet = 0;
      else quiet++;
      last = beats_outstanding();
      if (quiet > limit) begin
        fail($sformatf("traffic did not drain, %0d cycles without progress:%s", limit, outstanding_text()));
        flush_state();
        return;
      end
    end
  endtask

  // every crosspoint holds its credits again, less a segment that a packet end left open
  task automatic check_credits_home();
    wait_cycles(3 * READ_TO_CREDIT_MAX);
    for (int r = 0; r < INPUTS; r++)
      for (int c = 0; c < COLUMNS; c++) begin
        int open;
        open = sent_beats[r][c] % 4 != 0 ? 1 : 0;
        if (credits[r][c] != CREDITS - open)
          fail($sformatf("input %0d stream %0d: %0d credits after draining, expected %0d", r, c, credits[r][c],
                         CREDITS - open));
      end
  endtask

  task automatic wait_settled();
    int waited;
    logic order_failed;
    waited = 0;
    order_failed = 1'b0;
    settled = 1'b0;
    forever begin
      logic full;
      @(posedge core_clk);
      waited++;

      // the initial fill of a column alternates between its two rows, one credit each
      for (int s = 0; s < SLICES; s++)
        for (int c = 0; c < COLUMNS; c++) begin
          int row_a;
          int row_b;
          row_a = returned[ROWS * s][c];
          row_b = returned[ROWS * s + 1][c];
          if (!order_failed && sent_beats[ROWS * s][c] == 0 && sent_beats[ROWS * s + 1][c] == 0 &&
              (row_a > row_b + 1 || row_b > row_a + 1)) begin
            fail($sformatf("stream %0d: initial credits of inputs %0d and %0d do not alternate (%0d and %0d)", c,
                           ROWS * s, ROWS * s + 1, row_a, row_b));
            order_failed = 1'b1;
          end
        end

      full = 1'b1;
      for (int r = 0; r < INPUTS; r++)
        for (int c = 0; c < COLUMNS; c++) if (returned[r][c] != CREDITS) full = 1'b0;
      if (full) break;
      if (waited > SETTLE_CYCLES) begin
        fail($sformatf("credits not returned within %0d cycles of the reset", SETTLE_CYCLES));
        break;
      end
    end
    settled = 1'b1;
  endtask

  task automatic core_reset(input int length, input real delay_ns);
    @(posedge core_clk);
    #(delay_ns);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(delay_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int length);
    @(posedge reg_clk);
    #(0.1);
    reg_rst_n = 1'b0;
    repeat (length) @(posedge reg_clk);
    #(0.1);
    reg_rst_n = 1'b1;
  endtask

  task automatic ingress_start(input int inputs);
    ingress_beats = 0;
    ingress_cycles = 0;
    ingress_inputs = inputs;
    ingress_window = 1'b1;
  endtask

  task automatic ingress_stop(input string label);
    real rate;
    ingress_window = 1'b0;
    rate = 100.0 * real'(ingress_beats) / real'(ingress_inputs * ingress_cycles);
    $display("ingress %s: %0d beats in %0d cycles from %0d inputs, %0.2f%%", label, ingress_beats, ingress_cycles,
             ingress_inputs, rate);
    if (rate < ingress_rate_min) ingress_rate_min = rate;
  endtask

  task automatic report_egress();
    real rate;
    rate = egress_eligible == 0 ? 0.0 : 100.0 * real'(egress_taken) / real'(egress_eligible);
    $display("egress: %0d beats in %0d cycles that owed one", egress_taken, egress_eligible);
    $display("FIGURE egress_rate_pct %0.2f", rate);
  endtask

  // sustained traffic: input r to streams 2r and 2r+1 at full rate
  task automatic run_workload();
    int window;
    window = 1500;
    for (int r = 0; r < INPUTS; r++) begin
      int beats;
      beats = 0;
      while (beats < window + 400) begin
        int bytes;
        bytes = random_bytes();
        queue_packet(r, 2 * r + int'(random_below(2)), bytes, 0);
        beats += (bytes + 15) / 16;
      end
    end
    egress_window = 1'b1;
    wait_cycles(100);
    ingress_start(INPUTS);
    wait_cycles(window);
    ingress_stop("workload");
    egress_window = 1'b0;
    $display("FIGURE ingress_rate_pct %0.2f", ingress_rate_min);
    report_egress();
    wait_drain(2000);
  endtask

  // random destinations and egr_ready, with idle gaps
  task automatic run_uniform();
    for (int c = 0; c < COLUMNS; c++) begin
      ready_mode[c] = READY_RANDOM;
      ready_pct[c] = random_range(40, 100);
    end
    for (int r = 0; r < INPUTS; r++) begin
      int when;
      when = 0;
      for (int k = 0; k < 14; k++) begin
        int bytes;
        bytes = random_bytes();
        if (random_below(4) == 0) when = cycle + random_range(10, 300);
        queue_packet(r, int'(random_below(COLUMNS)), bytes, when);
      end
    end
    while (!inputs_idle()) wait_cycles(50);
    for (int c = 0; c < COLUMNS; c++) ready_mode[c] = READY_HIGH;
    wait_drain(2000);
  endtask

  // 64- and 65-byte packets alternating between two and between sixteen crosspoints
  task automatic run_alternate();
    int beats;
    beats = 0;
    for (int k = 0; k < 120; k++) begin
      int bytes;
      if (k < 40) bytes = 65;
      else if (k < 80) bytes = 64;
      else bytes = random_below(2) == 0 ? 64 : 65;
      queue_packet(0, 5 + k % 2, bytes, 0);
      queue_packet(5, (k * 7) % COLUMNS, k % 3 == 0 ? 64 : 65, 0);
      beats += (bytes + 15) / 16;
    end
    ingress_start(2);
    wait_cycles(beats - 40);
    ingress_stop("alternate");
    $display("FIGURE ingress_rate_pct %0.2f", ingress_rate_min);
    wait_drain(2000);

    // a lone odd packet followed by idle must complete
    queue_packet(2, 9, 65, 0);
    wait_drain(200);
    queue_packet(7, 14, 65, 0);
    wait_drain(200);
    queue_packet(7, 14, 65, cycle + 40);
    wait_drain(200);
  endtask

  // every ordered pair of slices into one stream, 64-byte packets at full load
  task automatic run_slice_pairs();
    egress_window = 1'b1;
    for (int c = 0; c < COLUMNS; c++) ready_mode[c] = READY_DROPS;
    for (int k = 0; k < SLICES; k++) begin
      for (int a = 0; a < SLICES; a++) begin
        int b;
        b = (a + k) % SLICES;
        for (int n = 0; n < 24; n++) begin
          queue_packet(2 * a, 4 * a + b, 64, 0);
          queue_packet(2 * b + 1, 4 * a + b, 64, cycle + 2);
        end
      end
      wait_drain(2000);
    end
    egress_window = 1'b0;
    report_egress();

    // both rows of each slice into one column at a time, while the column is read
    for (int c = 0; c < COLUMNS; c++) ready_mode[c] = READY_HIGH;
    for (int k = 0; k < COLUMNS; k++)
      for (int s = 0; s < SLICES; s++)
        for (int n = 0; n < 8; n++)
          for (int x = 0; x < ROWS; x++) queue_packet(ROWS * s + x, (4 * s + k) % COLUMNS, ragged_bytes(5), 0);
    wait_drain(2000);

    // One row of a column sends 10-beat packets back to back while the other row's 4-beat packets complete,
    // each after the one before it has left. The short packets start on a segment boundary and come 29 cycles
    // apart, so that their descriptor reads fall on every cycle of the long stream's segment crossings.
    for (int k = 0; k < 4; k++)
      for (int long_row = 0; long_row < ROWS; long_row++) begin
        for (int s = 0; s < SLICES; s++) begin
          int c;
          int short_input;
          int start;
          c = 4 * k + s;
          short_input = ROWS * s + 1 - long_row;
          start = cycle + 40;
          for (int n = 0; n < 14; n++) queue_packet(ROWS * s + long_row, c, 160, 0);
          queue_packet(short_input, c, 64 + 16 * ((4 - sent_beats[short_input][c] % 4) % 4), start);
          for (int n = 1; n < 4; n++) queue_packet(short_input, c, 64, start + 29 * n);
        end
        wait_drain(2000);
      end
  endtask

  // every crosspoint filled behind its stalled stream, then drained, in rounds
  task automatic run_fill_rounds(input int rounds);
    int target[INPUTS][COLUMNS][$];
    int round[COLUMNS];
    int waited;
    logic done;

    for (int c = 0; c < COLUMNS; c++) begin
      ready_mode[c] = READY_LOW;
      round[c] = 0;
    end
    for (int k = 0; k < rounds; k++)
      for (int c = 0; c < COLUMNS; c++)
        for (int r = 0; r < INPUTS; r++) begin
          int from;
          int beats;

          // a segment left open by earlier traffic stays allocated, and its credit with it
          from = k > 0 ? target[r][c][k - 1] : sent_beats[r][c];
          beats = from % 4 == 0 ? 4 * CREDITS : 4 - from % 4 + 4 * (CREDITS - 1);
          target[r][c].push_back(from + beats);
          queue_class_block(r, c, beats);
        end

    // a stream runs once its crosspoints are full and stops again once it is empty
    done = 1'b0;
    waited = 0;
    while (!done) begin
      wait_cycles(1);
      waited++;
      if (waited > FILL_CYCLES * rounds) begin
        fail($sformatf("crosspoints not filled and drained %0d times within %0d cycles", rounds, FILL_CYCLES * rounds));
        break;
      end
      done = 1'b1;
      for (int c = 0; c < COLUMNS; c++) begin
        logic full;
        logic empty;
        if (round[c] >= rounds) continue;
        done = 1'b0;
        full = 1'b1;
        empty = 1'b1;
        for (int r = 0; r < INPUTS; r++) begin
          if (sent_beats[r][c] < target[r][c][round[c]]) full = 1'b0;
          if (expected[r][c].size() > 0) empty = 1'b0;
        end
        if (ready_mode[c] == READY_LOW && full) begin
          ready_mode[c] = READY_HIGH;
        end else if (ready_mode[c] == READY_HIGH && empty) begin
          round[c]++;
          if (round[c] < rounds) ready_mode[c] = READY_LOW;
        end
      end
    end
    wait_drain(2000);
  endtask

  // short packets behind a long one, and a long egress stall
  task automatic run_backlog();
    egress_window = 1'b1;
    queue_packet(7, 5, 1536, 0);
    for (int n = 0; n < 32; n++) queue_packet(0, 5, 64, cycle + 90);
    for (int c = 8; c < 12; c++) ready_mode[c] = READY_LOW;
    for (int n = 0; n < 40; n++) begin
      queue_packet(1, 8 + n % 2, random_bytes(), 0);
      queue_packet(2, 9 + n % 3, n % 4 == 0 ? 1536 : 64, 0);
      queue_packet(4, 11, random_bytes(), 0);
      queue_packet(6, 8 + n % 4, 65, 0);
    end
    wait_cycles(500);
    for (int c = 8; c < 12; c++) ready_mode[c] = READY_HIGH;
    wait_drain(2000);
    egress_window = 1'b0;
    report_egress();

    // every length queue through all its entries
    run_fill_rounds(2);
  endtask

  // 1,536-byte packets that start mid-segment, one input to one stream each
  task automatic run_long_offset();
    int count;
    count = 8;
    queue_packet(3, 9, 65, 0);
    queue_packet(4, 10, 90, 0);
    queue_packet(6, 12, 100, 0);
    for (int n = 0; n < count; n++) begin
      queue_packet(3, 9, 1536, 0);
      queue_packet(4, 10, 1536, 0);
      queue_packet(6, 12, 1536, 0);
    end
    egress_window = 1'b1;
    ingress_start(3);
    wait_cycles(96 * count);
    ingress_stop("long_offset");
    $display("FIGURE ingress_rate_pct %0.2f", ingress_rate_min);
    wait_drain(2000);
    egress_window = 1'b0;
    report_egress();

    // every input through all entries of a long-length queue, with short packets of the next input between
    for (int n = 0; n < 9; n++)
      for (int r = 0; r < INPUTS; r++) begin
        queue_packet(r, (2 * r + 2) % COLUMNS, n == 4 ? 1025 : 1536 - 16 * n, 0);
        queue_packet((r + 1) % INPUTS, (2 * r + 2) % COLUMNS, ragged_bytes(4 + n % 3), 0);
      end
    wait_drain(2000);
  endtask

  // a crosspoint filled with egr_ready low until its sender has no credit, then drained
  task automatic run_full();
    int quiet;
    int last;
    ready_mode[11] = READY_LOW;
    ready_mode[3] = READY_LOW;
    for (int n = 0; n < 64; n++) queue_packet(2, 11, 64, 0);
    for (int n = 0; n < 16; n++) queue_packet(5, 3, random_bytes(), 0);
    quiet = 0;
    last = -1;
    while (quiet < 150) begin
      wait_cycles(1);
      if (returned[2][11] == last) quiet++;
      else quiet = 0;
      last = returned[2][11];
    end
    if (credits[2][11] != 0 || !busy[2] || sent_beats[2][11] % 4 != 0)
      fail($sformatf("input 2 stream 11: sender not stopped at a segment start with zero credits (%0d credits)",
                     credits[2][11]));
    if (credits[5][3] != 0) fail($sformatf("input 5 stream 3: %0d credits left while stalled", credits[5][3]));
    $display("full: crosspoint (2, 11) holds %0d beats, (5, 3) holds %0d beats with egr_ready low", sent_beats[2][11],
             sent_beats[5][3]);
    ready_mode[11] = READY_HIGH;
    ready_mode[3] = READY_HIGH;
    wait_drain(2000);
    check_credits_home();

    // a 7-beat packet followed by idle, then another to the same crosspoint
    queue_packet(2, 11, 100, 0);
    wait_drain(200);
    queue_packet(2, 11, 64, cycle + 30);
    queue_packet(2, 11, 97, cycle + 30);
    wait_drain(200);
    queue_packet(5, 3, 112, 0);
    wait_drain(200);
    queue_packet(5, 3, 1536, cycle + 10);
    wait_drain(400);

    // Input 0 fills six crosspoints in turn until it has no credit for each, so that every last
    // packet end waits for a free segment. The streams then start in one cycle, and the waiting
    // completions of the six columns fall into the same cycle of the slice's packet count.
    for (int c = 0; c < 6; c++) ready_mode[c] = READY_LOW;
    for (int c = 0; c < 6; c++) begin
      quiet = 0;
      last = returned[0][c];
      while (quiet < 150) begin
        if (!busy[0] && tx_queue[0].size() == 0 && credits[0][c] > 0) queue_packet(0, c, 64, 0);
        wait_cycles(1);
        if (returned[0][c] == last) quiet++;
        else quiet = 0;
        last = returned[0][c];
      end
      if (credits[0][c] != 0 || busy[0])
        fail($sformatf("input 0 stream %0d: %0d credits left while stalled", c, credits[0][c]));
    end
    for (int c = 0; c < 6; c++) ready_mode[c] = READY_HIGH;
    wait_drain(2000);
    check_credits_home();
    csr_expect(ADDR_SLICE_PACKETS, 32'(packets_sent[0] + packets_sent[1]));
  endtask

  // Input 2 runs out of credits for stream 4 and then sends each position-0 beat in the cycle after the crd_ret
  // pulse that allows it. Each time input 3's packets have left, it sends two that fill three segments, so that
  // their descriptor reads and refill meet input 2's refills on the bank's read port at random offsets.
  task automatic run_prompt_credit();
    ready_mode[4] = READY_DROPS;
    for (int n = 0; n < 60; n++) queue_packet(2, 4, random_range(300, 800), 0);
    for (int n = 0; n < 60; n++) begin
      int first;
      while (expected[3][4].size() > 0 || busy[3] || tx_queue[3].size() > 0) wait_cycles(1);
      wait_cycles(random_range(0, 7));
      first = random_range(5, 7);
      queue_packet(3, 4, ragged_bytes(first), 0);
      queue_packet(3, 4, ragged_bytes(12 - first), 0);
    end
    while (!inputs_idle()) wait_cycles(50);
    ready_mode[4] = READY_HIGH;
    wait_drain(2000);
  endtask

  // single packets into idle streams from every slice
  task automatic run_latency();
    int lengths[3] = '{64, 65, 1536};
    for (int r = 0; r < INPUTS; r++) begin
      for (int k = 0; k < 3; k++) begin
        int c;
        int last_in;
        int to_egress;
        int to_credit;
        int grant_to_egress;
        int read_to_credit;
        int first_credits;
        c = (2 * r + k) % COLUMNS;
        first_credits = returned[r][c];
        queue_packet(r, c, lengths[k], 0);
        wait_drain(400);
        wait_cycles(4 * READ_TO_CREDIT_MAX);
        last_in = last_send_cycle[r];
        to_egress = first_egress_latency[r][c];
        if (to_egress > ingress_to_egress_max) ingress_to_egress_max = to_egress;
        grant_to_egress = to_egress - GRANT_AFTER_LAST_BEAT[slice_of(r)];
        if (grant_to_egress > grant_to_egress_max) grant_to_egress_max = grant_to_egress;
        if (returned[r][c] == first_credits) begin
          fail($sformatf("input %0d stream %0d: no credit for the first segment", r, c));
          continue;
        end
        to_credit = -1;
        if (lengths[k] == 64 && sent_beats[r][c] == 4) begin
          to_credit = last_credit_cycle[r][c] - last_in;
          if (to_credit > ingress_to_credit_max) ingress_to_credit_max = to_credit;
          read_to_credit = to_credit - GRANT_AFTER_LAST_BEAT[slice_of(r)] - READ_AFTER_GRANT[slice_of(r)];
          if (read_to_credit > read_to_credit_max) read_to_credit_max = read_to_credit;
        end
        $display("latency: input %0d (slice %0d) stream %0d, %0d bytes: last beat in to first beat out %0d, to credit %0d",
                 r, slice_of(r), c, lengths[k], to_egress, to_credit);
      end
    end
    $display("FIGURE ingress_to_egress_cycles %0d", ingress_to_egress_max);
    $display("FIGURE ingress_to_credit_cycles %0d", ingress_to_credit_max);
    $display("FIGURE grant_to_egress_cycles %0d", grant_to_egress_max);
    $display("FIGURE read_to_credit_cycles %0d", read_to_credit_max);
    run_idle_latency();
  endtask

  // Every crosspoint gets packets of 4 to 7 beats whose last beat enters in an even and in an odd cycle. A
  // round sends one packet on each input to eight different streams, and a column is used again only two
  // rounds later, once its packet has left and its segments are free.
  task automatic run_idle_latency();
    foreach (idle_latency[s, half, parity]) idle_latency[s][half][parity] = -1;
    idle_window = 1'b1;
    for (int pass = 0; pass < 8; pass++)
      for (int k = 0; k < COLUMNS; k++) begin
        int start;
        start = cycle + 2;
        for (int r = 0; r < INPUTS; r++)
          queue_packet(r, (2 * r + k) % COLUMNS, ragged_bytes(4 + (pass + r + k) % 4), start + (pass / 4 + r + k) % 2);
        wait_cycles(24);
      end
    wait_drain(400);
    idle_window = 1'b0;

    // a high half is written by the cycle after it arrives, a low half only in the next even cycle
    for (int s = 0; s < SLICES; s++) begin
      int high;
      high = idle_latency[s][1][0];
      $display("idle latency, slice %0d: %0d and %0d cycles with the last beat in the high half, %0d and %0d in the low",
               s, high, idle_latency[s][1][1], idle_latency[s][0][0], idle_latency[s][0][1]);
      if (high < 0 || idle_latency[s][1][1] != high)
        fail($sformatf("slice %0d: idle latency %0d and %0d for a last beat in the high half, expected one figure", s,
                       high, idle_latency[s][1][1]));
      else if (idle_latency[s][0][0] + idle_latency[s][0][1] != 2 * high + 1 || idle_latency[s][0][0] < high ||
               idle_latency[s][0][1] < high)
        fail($sformatf("slice %0d: idle latency %0d and %0d for a last beat in the low half, expected %0d and %0d",
                       s, idle_latency[s][0][0], idle_latency[s][0][1], high, high + 1));
    end
  endtask

  function automatic void queue_mixed(input int packets);
    for (int r = 0; r < INPUTS; r++)
      for (int n = 0; n < packets; n++) queue_packet(r, 2 * r + n % 2, random_bytes(), 0);
  endfunction

  // expected SCRATCH after a write that a core reset met
  task automatic check_scratch_after_core_reset(input logic [31:0] value, input int ack_cycle, input int fall_cycle,
                                                input int rise_cycle);
    logic [31:0] data;
    csr_read(ADDR_SCRATCH, data);
    if (ack_cycle < fall_cycle && data !== 32'h0)
      fail($sformatf("SCRATCH %h after a core reset that followed its write, expected 0", data));
    else if (ack_cycle > rise_cycle && data !== value)
      fail($sformatf("SCRATCH %h after a write completed behind a core reset, expected %h", data, value));
    else if (data !== 32'h0 && data !== value)
      fail($sformatf("SCRATCH %h after a write met by a core reset, expected 0 or %h", data, value));
  endtask

  // core reset alone, at its minimum length
  task automatic run_core_reset();
    logic [31:0] data;
    logic done;
    int rise_cycle;
    int fall_cycle;

    // in mid-traffic, at a random phase, with a register read in the first cycle after it
    reset_noise = 1'b1;
    queue_mixed(6);
    for (int c = 0; c < COLUMNS; c++) begin
      ready_mode[c] = READY_RANDOM;
      ready_pct[c] = 80;
    end
    wait_cycles(300);
    csr_setup(1'b0, ADDR_SCRATCH, '0);
    core_reset(CORE_RESET_CYCLES, 0.05 + 0.8 * real'(random_below(100)) / 100.0 * core_period_ns);
    csr_access(1'b0, ADDR_SCRATCH, '0, 1'b1, data, done);
    if (!done || data !== 32'h0) fail($sformatf("SCRATCH %h in the first access after a core reset", data));
    csr_expect(ADDR_ID, ID_VALUE);
    for (int s = 0; s < SLICES; s++) csr_expect(ADDR_SLICE_PACKETS + 16'(s * 256), 32'h0);
    for (int c = 0; c < COLUMNS; c++) csr_expect(ADDR_EGRESS_PACKETS + 16'(c), 32'h0);
    wait_settled();
    queue_mixed(2);
    wait_drain(2000);

    // with egr_ready low inside a packet
    for (int c = 0; c < COLUMNS; c++) ready_mode[c] = READY_HIGH;
    queue_packet(1, 4, 1536, 0);
    queue_packet(3, 4, 200, 0);
    while (source_of[4] < 0) wait_cycles(1);
    wait_cycles(5);
    ready_mode[4] = READY_LOW;
    wait_cycles(20);
    core_reset(CORE_RESET_CYCLES, 0.1);
    ready_mode[4] = READY_HIGH;
    wait_settled();
    wait_cycles(50);
    queue_packet(3, 4, 64, 0);
    queue_packet(1, 4, 65, 0);
    wait_drain(400);

    // a request made during the reset completes after it
    fork
      core_reset(CORE_RESET_CYCLES, 0.2);
      begin
        repeat (2) @(posedge reg_clk);
        csr_write(ADDR_SCRATCH, 32'h1234_5678);
      end
    join
    if (csr_ack_core_cycle < core_fall_cycle + CORE_RESET_CYCLES)
      fail("a request made during the core reset was acknowledged before the reset ended");
    csr_expect(ADDR_SCRATCH, 32'h1234_5678);
    wait_settled();

    // in each reg_clk cycle of a write
    for (int k = 0; k < 10; k++) begin
      logic [31:0] value;
      value = 32'hc0de_0000 + 32'(k);
      fall_cycle = 0;
      rise_cycle = 0;
      fork
        csr_write(ADDR_SCRATCH, value);
        begin
          @(posedge reg_clk);
          repeat (k) @(posedge reg_clk);
          core_reset(CORE_RESET_CYCLES, 0.1);
          fall_cycle = core_fall_cycle;
          rise_cycle = cycle;
        end
      join
      check_scratch_after_core_reset(value, csr_ack_core_cycle, fall_cycle, rise_cycle);
      wait_settled();
    end

    queue_mixed(2);
    wait_drain(2000);
  endtask

  // A register access met by a core reset. csr_ack can still rise at the first two rising edges of
  // reg_clk after core_rst_n falls, since the register side sees the reset through a synchroniser.
  localparam int CORE_FALL_ACK_EDGES = 2;
  localparam int CORE_RESET_LONG_CYCLES = 60;
  localparam real CORE_FALL_SWEEP_NS = 20.0;

  int sweep_count[3] = '{0, 0, 0};

  // An access with core_rst_n falling offset_ns after csr_req rises, and a read of SCRATCH in the next
  // reg_clk cycle after it. Each csr_ack is classed 0 before the fall, 1 within the window and 2 after
  // the reset.
  task automatic core_fall_access(input logic write, input real offset_ns, input int length, input int step);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data[2];
    logic [31:0] expected;
    logic finished;
    logic fallen;
    logic risen;
    logic ack_last;
    real request_time;
    real fall_time;
    real rise_time;
    real edge_time;
    real ack_time[2];
    real limit_ns;
    int acks;
    int edges;
    int ack_edges[2];
    int ack_class[2];
    string label;

    previous = 32'h0bef_0000 + 32'(step);
    value = 32'h5a00_0000 + 32'(step);
    label = $sformatf("%s with core_rst_n falling %0.3f ns after csr_req for %0d cycles", write ? "write" : "read",
                      offset_ns, length);
    csr_write(ADDR_SCRATCH, previous);
    @(negedge reg_clk);
    csr_setup(write, ADDR_SCRATCH, value);
    finished = 1'b0;
    fallen = 1'b0;
    risen = 1'b0;
    ack_last = 1'b0;
    acks = 0;
    edges = 0;
    fall_time = 0.0;
    rise_time = 0.0;
    limit_ns = real'(ACK_TIMEOUT) * reg_period_ns + real'(length + ACK_TIMEOUT) * core_period_ns;
    for (int n = 0; n < 2; n++) begin
      data[n] = '0;
      ack_time[n] = 0.0;
      ack_edges[n] = 0;
      ack_class[n] = -1;
    end

    fork
      // requester, on the falling edge of reg_clk
      begin
        for (int n = 0; n < 2; n++) begin
          if (n == 1) csr_setup(1'b0, ADDR_SCRATCH, '0);
          @(negedge reg_clk);
          csr_req = 1'b1;
          request_time = $realtime;
          while (csr_ack !== 1'b1 && $realtime - request_time < limit_ns) @(negedge reg_clk);
          data[n] = csr_rdata;
          csr_req = 1'b0;
          request_time = $realtime;
          while (csr_ack !== 1'b0 && $realtime - request_time < limit_ns) @(negedge reg_clk);
        end
        finished = 1'b1;
      end

      // core reset at its own offset
      begin
        @(posedge csr_req);
        #(offset_ns);
        core_rst_n = 1'b0;
        fall_time = $realtime;
        fallen = 1'b1;
        repeat (length) @(posedge core_clk);
        #(0.1);
        core_rst_n = 1'b1;
        rise_time = $realtime;
        risen = 1'b1;
      end

      // rising edges of reg_clk since the fall, csr_ack sampled half a cycle after each
      begin
        while (!finished || !risen) begin
          @(posedge reg_clk);
          edge_time = $realtime;
          if (fallen) edges++;
          @(negedge reg_clk);
          if (csr_ack === 1'b1 && !ack_last && acks < 2) begin
            ack_time[acks] = edge_time;
            ack_edges[acks] = fallen ? edges : 0;
            acks++;
          end
          ack_last = csr_ack === 1'b1;
        end
      end
    join

    // An acknowledge within the window belongs to an access made before the reset, even where the
    // reset has ended by then.
    for (int n = 0; n < acks; n++) begin
      if (ack_time[n] < fall_time) begin
        ack_class[n] = 0;
      end else if (ack_edges[n] <= CORE_FALL_ACK_EDGES) begin
        ack_class[n] = 1;
      end else if (ack_time[n] >= rise_time) begin
        ack_class[n] = 2;
      end else begin
        fail($sformatf("%s: csr_ack %0d rose at rising edge %0d of reg_clk after the fall, %0.3f ns before the rise",
                       label, n, ack_edges[n], rise_time - ack_time[n]));
      end
    end
    if (acks < 2) fail($sformatf("%s: %0d of 2 accesses acknowledged within %0.1f ns each", label, acks, limit_ns));
    if (ack_class[0] >= 0) sweep_count[ack_class[0]]++;

    // read of the access itself, then the read in the next cycle
    expected = ack_class[0] == 2 ? 32'h0 : previous;
    if (!write && ack_class[0] >= 0 && data[0] !== expected)
      fail($sformatf("%s: read returned %h, expected %h", label, data[0], expected));
    if (ack_class[1] == 2)
      expected = write && ack_class[0] == 2 ? value : 32'h0;
    else
      expected = write ? value : previous;
    if (ack_class[1] >= 0 && data[1] !== expected)
      fail($sformatf("%s: the next read returned %h, expected %h", label, data[1], expected));

    // the reset clears SCRATCH unless the write completed after it
    wait_settled();
    expected = write && ack_class[0] == 2 ? value : 32'h0;
    csr_read(ADDR_SCRATCH, data[0]);
    if (data[0] !== expected)
      fail($sformatf("%s: SCRATCH reads %h after the reset, expected %h", label, data[0], expected));
  endtask

  // every offset of the fall, at the minimum reset length and a longer one
  task automatic run_core_reset_access();
    real period;
    real sweep_ns;
    real step_ns;
    int lengths[2];
    int step;

    // other clock ratios need a longer sweep to cover the access
    if ($value$plusargs("reg_period_ns=%f", period)) reg_period_ns = period;
    if (!$value$plusargs("sweep_ns=%f", sweep_ns)) sweep_ns = CORE_FALL_SWEEP_NS;
    step_ns = (core_period_ns < 0.9009 ? core_period_ns : 0.9009) / 2.0;
    watchdog_limit = cycle + 8000 * (int'(sweep_ns / step_ns) + 2);

    // the minimum length covers two reg_clk cycles as well
    lengths[0] = CORE_RESET_CYCLES;
    while (real'(lengths[0]) * core_period_ns < 2.0 * reg_period_ns) lengths[0]++;
    lengths[1] = CORE_RESET_LONG_CYCLES;
    $display("core reset sweep, reg_clk %0.4f ns, offsets to %0.1f ns in steps of %0.4f ns, resets of %0d and %0d",
             reg_period_ns, sweep_ns, step_ns, lengths[0], lengths[1]);

    step = 0;
    for (int n = 0; n < 2; n++)
      for (int kind = 0; kind < 2; kind++)
        for (int k = 0; real'(k - 1) * step_ns < sweep_ns; k++) begin
          real offset_ns;
          offset_ns = real'(k) * step_ns < sweep_ns ? real'(k) * step_ns : sweep_ns;
          core_fall_access(kind == 1, offset_ns, lengths[n], step);
          step++;
        end
    $display("core reset sweep: %0d accesses, %0d acknowledged before the fall, %0d within the window, %0d after it",
             step, sweep_count[0], sweep_count[1], sweep_count[2]);
  endtask

  // register reset alone and with the core reset, in each cycle of a transfer
  task automatic run_reg_reset();
    logic [31:0] data;
    logic [31:0] previous;
    logic done;

    for (int r = 0; r < 4; r++)
      for (int n = 0; n < 14; n++) queue_packet(r, 2 * r + n % 2, random_bytes(), 0);
    previous = 32'h0;
    for (int k = -1; k < 11; k++) begin
      logic [31:0] value;
      logic written;
      value = 32'h5ca1_ab00 + 32'(k + 1);
      written = 1'b0;
      fork
        begin
          csr_access(1'b1, ADDR_SCRATCH, value, 1'b0, data, done);
          written = done;
        end
        begin
          repeat (k + 2) @(posedge reg_clk);
          reg_reset(REG_RESET_CYCLES);
          csr_setup(1'b0, ADDR_SCRATCH, '0);
          repeat (REG_TAKE_EDGE - 1) @(posedge reg_clk);
        end
      join

      // a read in the first cycle in which requests are taken again
      csr_access(1'b0, ADDR_SCRATCH, '0, 1'b1, data, done);
      if (!done) fail("read in the first cycle after a register reset not completed");
      if (written && data !== value)
        fail($sformatf("SCRATCH %h after a register reset that followed its write, expected %h", data, value));
      else if (!written && data !== previous && data !== value)
        fail($sformatf("SCRATCH %h after a dropped write, expected %h or %h", data, previous, value));
      previous = data;
    end
    wait_drain(2000);

    // both resets together
    for (int k = 0; k < 6; k++) both_resets(k);
    queue_mixed(2);
    wait_drain(2000);
  endtask

  task automatic both_resets(input int k);
    logic [31:0] data;
    logic done;
    fork
      csr_access(1'b1, ADDR_SCRATCH, 32'hb0b0_0000 + 32'(k), 1'b0, data, done);
      begin
        repeat (k + 1) @(posedge reg_clk);
        fork
          reg_reset(REG_RESET_CYCLES);
          core_reset(CORE_RESET_CYCLES, 0.3);
        join
        csr_setup(1'b0, ADDR_SCRATCH, '0);
        repeat (REG_TAKE_EDGE - 1) @(posedge reg_clk);
      end
    join
    csr_access(1'b0, ADDR_SCRATCH, '0, 1'b1, data, done);
    if (!done || data !== 32'h0) fail($sformatf("SCRATCH %h in the first access after both resets, expected 0", data));
    csr_expect(ADDR_ID, ID_VALUE);
    wait_settled();
    queue_packet(k, 15 - k, 65, 0);
    wait_drain(400);
  endtask

  // event logs for count_between
  localparam int LOG_EOP = 0;
  localparam int LOG_SOP = 1;
  localparam int LOG_LAST_IN = 2;

  // The log is chosen by number, because a queue passed by reference does not build when the
  // simulator splits its output into several files.
  function automatic int count_between(input int log, input int index, input int later_than, input int earlier_than);
    int total;
    int size;
    int at;
    total = 0;
    case (log)
      LOG_EOP: size = eop_log[index].size();
      LOG_SOP: size = sop_log[index].size();
      default: size = last_in_log[index].size();
    endcase
    for (int i = 0; i < size; i++) begin
      case (log)
        LOG_EOP: at = eop_log[index][i];
        LOG_SOP: at = sop_log[index][i];
        default: at = last_in_log[index][i];
      endcase
      if (at > later_than && at < earlier_than) total++;
    end
    return total;
  endfunction

  // every register, counters, writes against counts, unmapped addresses
  task automatic run_registers();
    logic [31:0] data;
    logic [15:0] unmapped[14] = '{16'h0002, 16'h000f, 16'h0020, 16'h002f, 16'h0100, 16'h0fff, 16'h1002, 16'h10ff,
                                   16'h1400, 16'h1401, 16'h2000, 16'h7fff, 16'h8010, 16'hffff};
    logic [31:0] patterns[5] = '{32'hffff_ffff, 32'h0, 32'ha5a5_5a5a, 32'h5a5a_a5a5, 32'h0000_0001};

    csr_expect(ADDR_ID, ID_VALUE);
    csr_write(ADDR_ID, 32'h0);
    csr_expect(ADDR_ID, ID_VALUE);
    csr_expect(ADDR_SCRATCH, 32'h0);
    foreach (patterns[i]) begin
      csr_write(ADDR_SCRATCH, patterns[i]);
      csr_expect(ADDR_SCRATCH, patterns[i]);
    end
    for (int k = 0; k < 32; k++) begin
      csr_linger = k % 4;
      csr_write(ADDR_SCRATCH, 32'h1 << k);
      csr_expect(ADDR_SCRATCH, 32'h1 << k);
    end
    csr_linger = 0;
    for (int c = 0; c < COLUMNS; c++) csr_expect(ADDR_EGRESS_PACKETS + 16'(c), 32'h0);
    for (int s = 0; s < SLICES; s++) begin
      csr_expect(ADDR_SLICE_PACKETS + 16'(s * 256), 32'h0);
      csr_expect(ADDR_SLICE_PARITY_ERRORS + 16'(s * 256), 32'h0);
      csr_write(ADDR_SLICE_PARITY_ERRORS + 16'(s * 256), 32'hffff_ffff);
      csr_expect(ADDR_SLICE_PARITY_ERRORS + 16'(s * 256), 32'h0);
    end
    csr_write(ADDR_SCRATCH, 32'h600d_f00d);
    foreach (unmapped[i]) begin
      csr_write(unmapped[i], 32'hffff_ffff);
      csr_expect(unmapped[i], 32'h0);
    end
    csr_expect(ADDR_SCRATCH, 32'h600d_f00d);

    // counters after known traffic
    for (int r = 0; r < INPUTS; r++)
      for (int n = 0; n < 3 + r; n++) queue_packet(r, (3 * r + n) % COLUMNS, random_bytes(), 0);
    wait_drain(2000);
    for (int c = 0; c < COLUMNS; c++) csr_expect(ADDR_EGRESS_PACKETS + 16'(c), 32'(packets_out[c]));
    for (int s = 0; s < SLICES; s++)
      csr_expect(ADDR_SLICE_PACKETS + 16'(s * 256), 32'(packets_sent[2 * s] + packets_sent[2 * s + 1]));

    // writes set the counters, which wrap
    for (int c = 0; c < COLUMNS; c++) csr_write(ADDR_EGRESS_PACKETS + 16'(c), 32'hffff_fffe - 32'(c));
    for (int s = 0; s < SLICES; s++) csr_write(ADDR_SLICE_PACKETS + 16'(s * 256), 32'hffff_ffff);
    for (int c = 0; c < COLUMNS; c++) csr_expect(ADDR_EGRESS_PACKETS + 16'(c), 32'hffff_fffe - 32'(c));
    queue_packet(0, 0, 64, 0);
    queue_packet(0, 0, 64, 0);
    queue_packet(0, 0, 64, 0);
    queue_packet(2, 1, 64, 0);
    queue_packet(7, 15, 65, 0);
    wait_drain(400);
    csr_expect(ADDR_EGRESS_PACKETS + 16'(0), 32'h1);
    csr_expect(ADDR_EGRESS_PACKETS + 16'(1), 32'hffff_fffe);
    csr_expect(ADDR_EGRESS_PACKETS + 16'(15), 32'hffff_fff0);
    csr_expect(ADDR_SLICE_PACKETS + 16'(0), 32'h2);
    csr_expect(ADDR_SLICE_PACKETS + 16'(1 * 256), 32'h0);
    csr_expect(ADDR_SLICE_PACKETS + 16'(2 * 256), 32'hffff_ffff);
    csr_expect(ADDR_SLICE_PACKETS + 16'(3 * 256), 32'h0);

    // writes while the counters count
    logging = 1'b1;
    for (int n = 0; n < 160; n++) begin
      queue_packet(2, 3, 64, 0);
      queue_packet(3, 6, 64, 0);
    end
    wait_cycles(60);
    for (int k = 0; k < 8; k++) begin
      int write_req;
      int write_ack;
      int low;
      int high;
      logic [31:0] value;
      value = 32'h100 * 32'(k + 1);
      repeat (k % 3) @(posedge reg_clk);
      csr_write(ADDR_EGRESS_PACKETS + 16'(3), value);
      write_req = csr_req_core_cycle;
      write_ack = csr_ack_core_cycle;
      repeat (k % 2) @(posedge reg_clk);
      csr_read(ADDR_EGRESS_PACKETS + 16'(3), data);
      low = count_between(LOG_EOP, 3, write_ack, csr_req_core_cycle);
      high = count_between(LOG_EOP, 3, write_req - 4, csr_ack_core_cycle + 1);
      if (data < value + 32'(low) || data > value + 32'(high))
        fail($sformatf("EGRESS_PACKETS[3] %h, expected %h plus %0d to %0d packets", data, value, low, high));

      csr_write(ADDR_SLICE_PACKETS + 16'(256), value);
      write_req = csr_req_core_cycle;
      write_ack = csr_ack_core_cycle;
      csr_read(ADDR_SLICE_PACKETS + 16'(256), data);
      low = count_between(LOG_SOP, 1, -1, csr_req_core_cycle) - count_between(LOG_LAST_IN, 1, -1, write_ack + 1);
      high = count_between(LOG_LAST_IN, 1, -1, csr_ack_core_cycle) - count_between(LOG_SOP, 1, -1, write_req - 4);
      if (low < 0) low = 0;
      if (data < value + 32'(low) || data > value + 32'(high))
        fail($sformatf("SLICE_PACKETS[1] %h, expected %h plus %0d to %0d packets", data, value, low, high));
    end
    wait_drain(2000);
    logging = 1'b0;
  endtask

  // directed cases written by the reference model
  localparam int CASE_WORDS = 16384;
  logic [127:0] case_words[CASE_WORDS];

  task automatic run_case(input string path);
    int at;
    int count;
    int base;
    int beats;
    int low_from[$];
    int low_to[$];
    int low_stream[$];
    for (int k = 0; k < CASE_WORDS; k++) case_words[k] = '1;
    $readmemh(path, case_words);
    for (int r = 0; r < INPUTS; r++)
      for (int c = 0; c < COLUMNS; c++) delivered[r][c].delete();
    for (int r = 0; r < INPUTS; r++) packet_count[r] = 0;
    logging = 1'b1;
    base = cycle + 2;
    at = 0;

    // packets: input, stream, bytes, send cycle
    count = int'(case_words[at]);
    at++;
    for (int n = 0; n < count; n++) begin
      queue_packet(int'(case_words[at]), int'(case_words[at + 1]), int'(case_words[at + 2]), base + int'(case_words[at + 3]));
      at += 4;
    end

    // egr_ready low windows: stream, first cycle, last cycle
    count = int'(case_words[at]);
    at++;
    for (int n = 0; n < count; n++) begin
      low_stream.push_back(int'(case_words[at]));
      low_from.push_back(base + int'(case_words[at + 1]));
      low_to.push_back(base + int'(case_words[at + 2]));
      at += 3;
    end
    while (!inputs_idle() || beats_outstanding() > 0 || low_stream.size() > 0) begin
      @(posedge core_clk);
      for (int c = 0; c < COLUMNS; c++) ready_mode[c] = READY_HIGH;
      for (int n = 0; n < low_stream.size(); n++)
        if (cycle + 1 >= low_from[n] && cycle + 1 <= low_to[n]) ready_mode[low_stream[n]] = READY_LOW;
      for (int n = low_stream.size() - 1; n >= 0; n--)
        if (cycle > low_to[n]) begin
          low_stream.delete(n);
          low_from.delete(n);
          low_to.delete(n);
        end
      if (cycle > base + 20000) begin
        fail($sformatf("case %s did not finish", path));
        break;
      end
    end
    wait_drain(1000);
    check_credits_home();

    // beats per input and stream: input, stream, ctrl, data
    count = int'(case_words[at]);
    at++;
    beats = 0;
    for (int n = 0; n < count; n++) begin
      int r;
      int c;
      expect_t beat;
      r = int'(case_words[at]);
      c = int'(case_words[at + 1]);
      if (delivered[r][c].size() == 0) begin
        fail($sformatf("case %s: input %0d stream %0d: beat %0d predicted, none delivered", path, r, c, n));
      end else begin
        beat = delivered[r][c].pop_front();
        if (beat.ctrl !== case_words[at + 2][7:0] || beat.data !== case_words[at + 3])
          fail($sformatf("case %s: input %0d stream %0d: predicted %s ctrl %b, delivered %s ctrl %b", path, r, c,
                         tag_text(case_words[at + 3]), case_words[at + 2][7:0], tag_text(beat.data), beat.ctrl));
      end
      beats++;
      at += 4;
    end
    for (int r = 0; r < INPUTS; r++)
      for (int c = 0; c < COLUMNS; c++)
        if (delivered[r][c].size() > 0)
          fail($sformatf("case %s: input %0d stream %0d: %0d beats delivered beyond the prediction", path, r, c,
                         delivered[r][c].size()));

    // credits: input, stream, credits returned since reset, credits held after draining
    count = int'(case_words[at]);
    at++;
    for (int n = 0; n < count; n++) begin
      int r;
      int c;
      r = int'(case_words[at]);
      c = int'(case_words[at + 1]);
      if (returned[r][c] != int'(case_words[at + 2]) || credits[r][c] != int'(case_words[at + 3]))
        fail($sformatf("case %s: input %0d stream %0d: %0d credits returned and %0d held, predicted %0d and %0d", path,
                       r, c, returned[r][c], credits[r][c], case_words[at + 2], case_words[at + 3]));
      at += 4;
    end
    if (case_words[at] !== '1) fail($sformatf("case %s: words after the credit list", path));
    logging = 1'b0;
    $display("case %s: %0d beats as predicted", path, beats);
  endtask

  // each case starts from a core reset, since the credits it predicts count from there
  task automatic run_cases();
    string paths[3] = '{"tests/cases/alternate_pair.hex", "tests/cases/seven_beat.hex", "tests/cases/mixed_ready.hex"};
    foreach (paths[i]) begin
      core_reset(CORE_RESET_CYCLES, 0.1);
      wait_settled();
      run_case(paths[i]);
    end
  endtask

  initial begin
    for (int c = 0; c < COLUMNS; c++) begin
      ready_mode[c] = READY_HIGH;
      ready_pct[c] = 100;
      ready_hold[c] = 0;
      source_of[c] = -1;
      stalled[c] = 1'b0;
      packets_out[c] = 0;
    end
    for (int r = 0; r < INPUTS; r++) begin
      busy[r] = 1'b0;
      packet_count[r] = 0;
      packets_sent[r] = 0;
    end
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'(seed), 32'(seed * 7 + 1)};
    void'(random_below(1));

    // both resets at power-up
    fork
      begin
        repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
        #(0.1);
        core_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES + 1) @(posedge reg_clk);
        #(0.1);
        reg_rst_n = 1'b1;
      end
    join
    wait_settled();
    $display("test %s seed %0d, core_clk %0.4f ns", test_name, seed, core_period_ns);

    case (test_name)
      "workload": run_workload();
      "uniform": run_uniform();
      "alternate": run_alternate();
      "slice_pairs": run_slice_pairs();
      "backlog": run_backlog();
      "long_offset": run_long_offset();
      "full": run_full();
      "prompt_credit": run_prompt_credit();
      "latency": run_latency();
      "core_reset": begin
        run_core_reset();
        run_core_reset_access();
      end
      "core_reset_access": run_core_reset_access();
      "reg_reset": run_reg_reset();
      "registers": begin
        run_registers();
        // the register reset run starts from the core domain's reset values
        core_reset(CORE_RESET_CYCLES, 0.1);
        wait_settled();
        run_reg_reset();
      end
      "cases": run_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drain(2000);
    check_credits_home();
    for (int c = 0; c < COLUMNS; c++) if (egr_valid[c]) fail($sformatf("stream %0d offers a beat after draining", c));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
