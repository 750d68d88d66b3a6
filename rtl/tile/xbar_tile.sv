module xbar_tile
  import xbar_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // west edge
  input  logic [INPUTS*BEAT_W-1:0] ing_data,
  input  logic [INPUTS*ING_CTRL_W-1:0] ing_ctrl,
  output logic [INPUTS*COLUMNS-1:0] crd_ret,

  // south edge
  output logic [COLUMNS*BEAT_W-1:0] egr_data,
  output logic [COLUMNS*EGR_CTRL_W-1:0] egr_ctrl,
  output logic [COLUMNS-1:0] egr_valid,
  input  logic [COLUMNS-1:0] egr_ready,

  // foreign bus, north in and south out
  input  logic [FBUS_W-1:0] fbus_in,
  output logic [FBUS_W-1:0] fbus_out,

  // east edge: register port on reg_clk
  input  logic csr_req,
  input  logic csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata
);


  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic [SLICES-1:0][1:0] slice_rst_line;
  logic [SLICES-1:0] slice_rst_n;
  logic [3:0] group_rst_n;
  logic [COLUMNS-1:0] sched_rst_n;
  logic [COLUMNS-1:0] fifo_rst_n;

  logic [SLICES:0][COLUMNS*CHAIN_W-1:0] chain;
  logic [SLICES:0][SCAN_CHAINS-1:0] scan;
  logic [SLICES-1:0][FBUS_W-1:0] fbus_north;
  logic [SLICES-1:0][FBUS_W-1:0] fbus_south;
  logic [SLICES-1:0][ROWS*COLUMNS-1:0] slice_crd;

  logic [SLICES-1:0][COLUMNS-1:0] slice_hold;
  logic [SLICES-1:0][COLUMNS-1:0] slice_gnt_valid;
  logic [SLICES-1:0][COLUMNS-1:0] slice_gnt_row;
  logic [SLICES-1:0][COLUMNS-1:0] slice_gnt_long;
  logic [SLICES-1:0][COLUMNS-1:0] slice_cpl_valid;
  logic [SLICES-1:0][COLUMNS-1:0] slice_cpl_row;
  logic [SLICES-1:0][COLUMNS*LEN_W-1:0] slice_cpl_len;
  logic [SLICES-1:0][COLUMNS-1:0] slice_end_valid;
  logic [SLICES-1:0][COLUMNS*LEN_W-1:0] slice_end_len;

  logic [SLICES-1:0][COLUMNS-1:0] cpl_valid;
  logic [SLICES-1:0][COLUMNS-1:0] cpl_row;
  logic [SLICES-1:0][COLUMNS*LEN_W-1:0] cpl_len;
  logic [SLICES-1:0][COLUMNS-1:0] end_valid;
  logic [SLICES-1:0][COLUMNS*LEN_W-1:0] end_len;

  logic [COLUMNS-1:0] run;
  logic [COLUMNS-1:0] gnt_valid;
  logic [COLUMNS-1:0][2:0] gnt_point;
  logic [COLUMNS-1:0] gnt_long;
  logic [COLUMNS-1:0] fifo_run;
  logic [COLUMNS-1:0] hold;
  logic [COLUMNS-1:0] beat_taken;
  logic [COLUMNS-1:0] packet_taken;
  logic [COLUMNS-1:0] packet_taken_q;
  logic [COLUMNS-1:0] fifo_valid;

  logic [SLICES-1:0] rb_req;
  logic rb_we;
  logic [RB_ADDR_W-1:0] rb_addr;
  logic [31:0] rb_wdata;
  logic [SLICES-1:0] rb_ack;
  logic [SLICES-1:0] slice_rb_req;
  logic [SLICES-1:0] slice_rb_we;
  logic [SLICES-1:0][RB_ADDR_W-1:0] slice_rb_addr;
  logic [SLICES-1:0][31:0] slice_rb_wdata;
  logic [SLICES-1:0] slice_rb_ack;
  logic [SLICES-1:0][31:0] slice_rb_rdata;
  logic [SLICES-1:0][31:0] rb_rdata;
  logic access_valid;
  logic access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;

  // reset synchronisers
  xbar_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .async_in(core_rst_n),
    .sync_out(core_rst_sync_n)
  );

  xbar_sync u_reg_rst_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .async_in(reg_rst_n),
    .sync_out(reg_rst_sync_n)
  );

  // Core reset tree. Every branch is two flops deep, so that all units leave reset in one cycle.
  // The branches are kept apart in synthesis and placed near their loads, since one synchronised
  // reset cannot reach the whole tile within a cycle. The pipelines between the band and the slices
  // have no reset: their sources stay idle through a reset, which flushes them.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_rst
    always_ff @(posedge core_clk) begin
      slice_rst_line[s][0] <= core_rst_sync_n;
      slice_rst_line[s][1] <= slice_rst_line[s][0];
    end

    assign slice_rst_n[s] = slice_rst_line[s][1];
  end

  always_ff @(posedge core_clk) begin
    group_rst_n <= {4{core_rst_sync_n}};
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_stream_rst
    always_ff @(posedge core_clk) begin
      sched_rst_n[c] <= group_rst_n[c / 4];
      fifo_rst_n[c] <= group_rst_n[c / 4];
    end
  end

  // foreign bus, registered below u_slice0 and below u_slice2
  // Each stage inverts, so the bus crosses u_slice1 and u_slice2 as its complement.
  assign fbus_north[0] = fbus_in;

  xbar_fbus_stage u_fbus_stage1 (
    .clk(core_clk),
    .bus_in(fbus_south[0]),
    .bus_out_n(fbus_north[1])
  );

  assign fbus_north[2] = fbus_south[1];

  xbar_fbus_stage u_fbus_stage2 (
    .clk(core_clk),
    .bus_in(fbus_south[2]),
    .bus_out_n(fbus_north[3])
  );

  assign fbus_out = fbus_south[3];

  // slices, north to south
  assign chain[0] = '0;
  assign scan[0] = scan_in;
  assign scan_out = scan[SLICES];

  xbar_slice u_slice0 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan[0]),
    .scan_out(scan[1]),
    .ing_data(ing_data[0*ROWS*BEAT_W +: ROWS*BEAT_W]),
    .ing_ctrl(ing_ctrl[0*ROWS*ING_CTRL_W +: ROWS*ING_CTRL_W]),
    .crd_ret(slice_crd[0]),
    .col_in(chain[0]),
    .col_out(chain[1]),
    .fbus_in(fbus_north[0]),
    .fbus_out(fbus_south[0]),
    .gnt_hold(slice_hold[0]),
    .gnt_valid(slice_gnt_valid[0]),
    .gnt_row(slice_gnt_row[0]),
    .gnt_long(slice_gnt_long[0]),
    .cpl_valid(slice_cpl_valid[0]),
    .cpl_row(slice_cpl_row[0]),
    .cpl_len(slice_cpl_len[0]),
    .end_valid(slice_end_valid[0]),
    .end_len(slice_end_len[0]),
    .rb_req(slice_rb_req[0]),
    .rb_we(slice_rb_we[0]),
    .rb_addr(slice_rb_addr[0]),
    .rb_wdata(slice_rb_wdata[0]),
    .rb_ack(slice_rb_ack[0]),
    .rb_rdata(slice_rb_rdata[0])
  );

  xbar_slice u_slice1 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan[1]),
    .scan_out(scan[2]),
    .ing_data(ing_data[1*ROWS*BEAT_W +: ROWS*BEAT_W]),
    .ing_ctrl(ing_ctrl[1*ROWS*ING_CTRL_W +: ROWS*ING_CTRL_W]),
    .crd_ret(slice_crd[1]),
    .col_in(chain[1]),
    .col_out(chain[2]),
    .fbus_in(fbus_north[1]),
    .fbus_out(fbus_south[1]),
    .gnt_hold(slice_hold[1]),
    .gnt_valid(slice_gnt_valid[1]),
    .gnt_row(slice_gnt_row[1]),
    .gnt_long(slice_gnt_long[1]),
    .cpl_valid(slice_cpl_valid[1]),
    .cpl_row(slice_cpl_row[1]),
    .cpl_len(slice_cpl_len[1]),
    .end_valid(slice_end_valid[1]),
    .end_len(slice_end_len[1]),
    .rb_req(slice_rb_req[1]),
    .rb_we(slice_rb_we[1]),
    .rb_addr(slice_rb_addr[1]),
    .rb_wdata(slice_rb_wdata[1]),
    .rb_ack(slice_rb_ack[1]),
    .rb_rdata(slice_rb_rdata[1])
  );

  xbar_slice u_slice2 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan[2]),
    .scan_out(scan[3]),
    .ing_data(ing_data[2*ROWS*BEAT_W +: ROWS*BEAT_W]),
    .ing_ctrl(ing_ctrl[2*ROWS*ING_CTRL_W +: ROWS*ING_CTRL_W]),
    .crd_ret(slice_crd[2]),
    .col_in(chain[2]),
    .col_out(chain[3]),
    .fbus_in(fbus_north[2]),
    .fbus_out(fbus_south[2]),
    .gnt_hold(slice_hold[2]),
    .gnt_valid(slice_gnt_valid[2]),
    .gnt_row(slice_gnt_row[2]),
    .gnt_long(slice_gnt_long[2]),
    .cpl_valid(slice_cpl_valid[2]),
    .cpl_row(slice_cpl_row[2]),
    .cpl_len(slice_cpl_len[2]),
    .end_valid(slice_end_valid[2]),
    .end_len(slice_end_len[2]),
    .rb_req(slice_rb_req[2]),
    .rb_we(slice_rb_we[2]),
    .rb_addr(slice_rb_addr[2]),
    .rb_wdata(slice_rb_wdata[2]),
    .rb_ack(slice_rb_ack[2]),
    .rb_rdata(slice_rb_rdata[2])
  );

  xbar_slice u_slice3 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan[3]),
    .scan_out(scan[4]),
    .ing_data(ing_data[3*ROWS*BEAT_W +: ROWS*BEAT_W]),
    .ing_ctrl(ing_ctrl[3*ROWS*ING_CTRL_W +: ROWS*ING_CTRL_W]),
    .crd_ret(slice_crd[3]),
    .col_in(chain[3]),
    .col_out(chain[4]),
    .fbus_in(fbus_north[3]),
    .fbus_out(fbus_south[3]),
    .gnt_hold(slice_hold[3]),
    .gnt_valid(slice_gnt_valid[3]),
    .gnt_row(slice_gnt_row[3]),
    .gnt_long(slice_gnt_long[3]),
    .cpl_valid(slice_cpl_valid[3]),
    .cpl_row(slice_cpl_row[3]),
    .cpl_len(slice_cpl_len[3]),
    .end_valid(slice_end_valid[3]),
    .end_len(slice_end_len[3]),
    .rb_req(slice_rb_req[3]),
    .rb_we(slice_rb_we[3]),
    .rb_addr(slice_rb_addr[3]),
    .rb_wdata(slice_rb_wdata[3]),
    .rb_ack(slice_rb_ack[3]),
    .rb_rdata(slice_rb_rdata[3])
  );

  // credits leave each slice from its own registers
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign crd_ret[s*ROWS*COLUMNS +: ROWS*COLUMNS] = slice_crd[s];
  end

  // Register bus: stages each way between the register block and each slice, as many as the
  // completion events take over the same distance (four for u_slice0, three for u_slice1, two for
  // the slices beside the band). The bus is a request and acknowledge handshake, so the stages add
  // latency only.
  for (genvar s = 0; s < SLICES; s++) begin : g_rb
    localparam int STAGES = (s < SLICES - 2) ? SLICES - s : 2;

    logic [STAGES-1:0] req_line;
    logic [STAGES-1:0] we_line;
    logic [STAGES-1:0][RB_ADDR_W-1:0] addr_line;
    logic [STAGES-1:0][31:0] wdata_line;
    logic [STAGES-1:0] ack_line;
    logic [STAGES-1:0][31:0] rdata_line;

    always_ff @(posedge core_clk) begin
      req_line <= {req_line[STAGES-2:0], rb_req[s]};
      we_line <= {we_line[STAGES-2:0], rb_we};
      addr_line <= {addr_line[STAGES-2:0], rb_addr};
      wdata_line <= {wdata_line[STAGES-2:0], rb_wdata};
      ack_line <= {ack_line[STAGES-2:0], slice_rb_ack[s]};
      rdata_line <= {rdata_line[STAGES-2:0], slice_rb_rdata[s]};
    end

    assign slice_rb_req[s] = req_line[STAGES-1];
    assign slice_rb_we[s] = we_line[STAGES-1];
    assign slice_rb_addr[s] = addr_line[STAGES-1];
    assign slice_rb_wdata[s] = wdata_line[STAGES-1];
    assign rb_ack[s] = ack_line[STAGES-1];
    assign rb_rdata[s] = rdata_line[STAGES-1];
  end

  // Completion events and long lengths: a stage beside each slice, one in each channel on the way
  // south, and one at the top of the band before the schedulers' queues, whose writes fan out widely.
  for (genvar s = 0; s < SLICES; s++) begin : g_event
    localparam int STAGES = (s < SLICES - 2) ? SLICES - s : 2;

    logic [STAGES-1:0][COLUMNS-1:0] cpl_valid_line;
    logic [STAGES-1:0][COLUMNS-1:0] cpl_row_line;
    logic [STAGES-1:0][COLUMNS*LEN_W-1:0] cpl_len_line;
    logic [STAGES-1:0][COLUMNS-1:0] end_valid_line;
    logic [STAGES-1:0][COLUMNS*LEN_W-1:0] end_len_line;

    always_ff @(posedge core_clk) begin
      cpl_valid_line[0] <= slice_cpl_valid[s];
      cpl_row_line[0] <= slice_cpl_row[s];
      cpl_len_line[0] <= slice_cpl_len[s];
      end_valid_line[0] <= slice_end_valid[s];
      end_len_line[0] <= slice_end_len[s];
      for (int i = 1; i < STAGES; i++) begin
        cpl_valid_line[i] <= cpl_valid_line[i-1];
        cpl_row_line[i] <= cpl_row_line[i-1];
        cpl_len_line[i] <= cpl_len_line[i-1];
        end_valid_line[i] <= end_valid_line[i-1];
        end_len_line[i] <= end_len_line[i-1];
      end
    end

    assign cpl_valid[s] = cpl_valid_line[STAGES-1];
    assign cpl_row[s] = cpl_row_line[STAGES-1];
    assign cpl_len[s] = cpl_len_line[STAGES-1];
    assign end_valid[s] = end_valid_line[STAGES-1];
    assign end_len[s] = end_len_line[STAGES-1];
  end

  // output schedulers and egress FIFOs
  for (genvar c = 0; c < COLUMNS; c++) begin : g_stream
    logic [SLICES-1:0] stream_cpl_valid;
    logic [SLICES-1:0] stream_cpl_row;
    logic [SLICES-1:0][LEN_W-1:0] stream_cpl_len;
    logic [SLICES-1:0] stream_end_valid;
    logic [SLICES-1:0][LEN_W-1:0] stream_end_len;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign stream_cpl_valid[s] = cpl_valid[s][c];
      assign stream_cpl_row[s] = cpl_row[s][c];
      assign stream_cpl_len[s] = cpl_len[s][c*LEN_W +: LEN_W];
      assign stream_end_valid[s] = end_valid[s][c];
      assign stream_end_len[s] = end_len[s][c*LEN_W +: LEN_W];
    end

    xbar_out_sched u_sched (
      .clk(core_clk),
      .rst_n(sched_rst_n[c]),
      .test_mode(test_mode),
      .cpl_valid(stream_cpl_valid),
      .cpl_row(stream_cpl_row),
      .cpl_len(stream_cpl_len),
      .end_valid(stream_end_valid),
      .end_len(stream_end_len),
      .hold(hold[c]),
      .beat_taken(beat_taken[c]),
      .run(run[c]),
      .gnt_valid(gnt_valid[c]),
      .gnt_point(gnt_point[c]),
      .gnt_long(gnt_long[c])
    );

    xbar_egress_fifo u_fifo (
      .clk(core_clk),
      .rst_n(fifo_rst_n[c]),
      .test_mode(test_mode),
      .col_beat(chain[SLICES][c*CHAIN_W +: CHAIN_W]),
      .col_run(fifo_run[c]),
      .egr_data(egr_data[c*BEAT_W +: BEAT_W]),
      .egr_ctrl(egr_ctrl[c*EGR_CTRL_W +: EGR_CTRL_W]),
      .egr_valid(fifo_valid[c]),
      .egr_ready(egr_ready[c]),
      .hold(hold[c]),
      .beat_taken(beat_taken[c]),
      .packet_taken(packet_taken[c])
    );

    assign egr_valid[c] = fifo_valid[c];
  end

  // delay lines to the slices and the FIFOs
  xbar_skew_pipe u_skew_pipe (
    .clk(core_clk),
    .run(run),
    .gnt_valid(gnt_valid),
    .gnt_point(gnt_point),
    .gnt_long(gnt_long),
    .slice_hold(slice_hold),
    .slice_valid(slice_gnt_valid),
    .slice_row(slice_gnt_row),
    .slice_long(slice_gnt_long),
    .fifo_run(fifo_run)
  );

  // The egress counters stand in the register block at the east end of the band, so each FIFO's
  // count pulse takes a register on the way. It needs no reset, since the FIFOs send none in reset.
  always_ff @(posedge core_clk) begin
    packet_taken_q <= packet_taken;
  end

  // register port
  xbar_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_sync_n),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .core_clk(core_clk),
    .core_rst_n(slice_rst_n[SLICES-1]),
    .core_rst_pin_n(core_rst_n),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // the core side leaves reset with the slices, so that a waiting access finds their register bus awake
  xbar_tile_regs u_regs (
    .clk(core_clk),
    .rst_n(slice_rst_n[SLICES-1]),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .packet_taken(packet_taken_q),
    .rb_req(rb_req),
    .rb_we(rb_we),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_ack(rb_ack),
    .rb_rdata(rb_rdata)
  );

`ifndef SYNTHESIS
  // every grant's first beat leaves within 16 cycles while the stream stays ready
  for (genvar c = 0; c < COLUMNS; c++) begin : g_latency_check
    localparam int BOUND = 16;

    logic [31:0] granted_packets;
    logic [31:0] departed_packets;
    logic [4:0] ready_cycles;
    logic first_beat_taken;
    logic [BOUND-1:0] watch_valid;
    logic [BOUND-1:0][31:0] watch_packet;

    assign first_beat_taken = egr_valid[c] & egr_ready[c] & egr_ctrl[c*EGR_CTRL_W + 7];

    always_ff @(posedge core_clk) begin
      if (!fifo_rst_n[c]) begin
        granted_packets <= '0;
        departed_packets <= '0;
        ready_cycles <= '0;
        watch_valid <= '0;
      end else begin
        granted_packets <= granted_packets + 32'(gnt_valid[c]);
        departed_packets <= departed_packets + 32'(first_beat_taken);
        ready_cycles <= !egr_ready[c] ? '0 : (ready_cycles == 5'd31) ? ready_cycles : ready_cycles + 5'd1;
        watch_valid <= {watch_valid[BOUND-2:0], gnt_valid[c]};
        watch_packet <= {watch_packet[BOUND-2:0], granted_packets};
      end
    end

    grant_to_egress: assert property (@(posedge core_clk) disable iff (!fifo_rst_n[c])
      watch_valid[BOUND-1] && egr_ready[c] && ready_cycles >= 5'(BOUND) |-> departed_packets + 32'(first_beat_taken) > watch_packet[BOUND-1]);
  end
`endif

endmodule
