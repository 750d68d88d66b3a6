module xbar_egress_fifo
  import xbar_pkg::*;
#(
  parameter int HOLD_LEVEL = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // column chain at the south edge of u_slice3
  input  logic [CHAIN_W-1:0] col_beat,
  input  logic col_run,

  // egress port
  output logic [BEAT_W-1:0] egr_data,
  output logic [EGR_CTRL_W-1:0] egr_ctrl,
  output logic egr_valid,
  input  logic egr_ready,

  // to the scheduler and the registers
  output logic hold,
  output logic beat_taken,
  output logic packet_taken
);

  localparam int DEPTH = 64;
  localparam int COUNT_W = 7;
  localparam int RAMS = 3;
  localparam int RAM_W = RAMS * 64;

  logic write;
  logic [CHAIN_W-1:0] beat_q;
  logic beat_q_valid;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic stored_any;
  logic stored_one;
  logic [COUNT_W-1:0] occupancy;
  logic [RAM_W-1:0] ram_wdata;
  logic [RAM_W-1:0] ram_rdata_all;
  logic [CHAIN_W-1:0] ram_rdata;
  logic read;
  logic advance;
  (* keep *) logic [5:0] read_pointer_next;
  (* keep *) logic [COUNT_W-1:0] occupancy_up;
  (* keep *) logic [COUNT_W-1:0] occupancy_down;
  logic read_valid;
  logic output_free;
  logic bypass_ready;
  logic bypass;
  logic output_valid;
  logic output_enable;
  logic output_clk;
  logic take;
  logic [CHAIN_W-1:0] output_beat;
  logic stage_ready;
  logic move;
  logic port_load;
  logic port_take;
  logic port_valid;
  logic [CHAIN_W-1:0] port_beat;
  logic skid_valid;
  logic [CHAIN_W-1:0] skid_beat;

  // write every beat of a column cycle into the SRAMs, one cycle before the input register
  // offers it, so that a beat queued behind the read stage is readable in time and the
  // stream keeps one beat per cycle
  assign write = col_run & (col_beat[BEAT_W+5:BEAT_W+1] != 5'd0);

  always_ff @(posedge clk) begin
    beat_q <= col_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q_valid <= 1'b0;
    end else begin
      beat_q_valid <= write;
    end
  end

  // The SRAM output is the read stage, since it holds the last word read until the next read.
  // The input register bypasses the SRAMs only when its beat is the next in order.
  assign take = output_valid & stage_ready;
  assign output_free = ~output_valid | stage_ready;
  // The occupancy stays below 64, so the pointers alone tell how many beats the SRAMs hold.
  assign stored_any = write_pointer != read_pointer;
  assign stored_one = write_pointer == read_pointer_next;
  assign bypass_ready = beat_q_valid & stored_one & ~read_valid;
  assign bypass = bypass_ready & output_free;
  assign read = stored_any & (~read_valid | output_free) & ~bypass;

  // read or bypass, written out because a bypass meets both terms
  assign advance = stored_any & (~read_valid | output_free);

  // three 64-bit SRAMs, 136 of their 192 bits used
  assign ram_wdata = {{(RAM_W - CHAIN_W){1'b0}}, col_beat};
  assign ram_rdata = ram_rdata_all[CHAIN_W-1:0];

  for (genvar m = 0; m < RAMS; m++) begin : g_ram
    xbar_ram_fifo u_ram (
      .clk(clk),
      .we(write),
      .waddr(write_pointer),
      .wdata(ram_wdata[m*64 +: 64]),
      .re(read),
      .raddr(read_pointer),
      .rdata(ram_rdata_all[m*64 +: 64])
    );
  end

  // the stage's ready comes late in the cycle, so the counts only choose between precomputed values,
  // which are kept as nets to stop synthesis from folding the late bit into a carry chain
  assign read_pointer_next = read_pointer + 6'd1;
  assign occupancy_up = occupancy + COUNT_W'(1);
  assign occupancy_down = occupancy - COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'(write);
      read_pointer <= advance ? read_pointer_next : read_pointer;
      read_valid <= read | (read_valid & ~output_free);
    end
  end

  // output register
  assign output_enable = output_free & (read_valid | bypass_ready);

  xbar_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      output_beat[CHAIN_W-1:BEAT_W] <= '0;
    end else if (read_valid) begin
      output_beat[CHAIN_W-1:BEAT_W] <= ram_rdata[CHAIN_W-1:BEAT_W];
    end else begin
      output_beat[CHAIN_W-1:BEAT_W] <= beat_q[CHAIN_W-1:BEAT_W];
    end
  end

  always_ff @(posedge output_clk) begin
    if (read_valid) begin
      output_beat[BEAT_W-1:0] <= ram_rdata[BEAT_W-1:0];
    end else begin
      output_beat[BEAT_W-1:0] <= beat_q[BEAT_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= read_valid | bypass;
    end
  end

  // Port stage with a registered ready. egr_ready arrives 450 ps into the cycle (the port budget)
  // and reaches only the port and skid registers' load terms; the FIFO behind them sees the skid
  // register's state. A beat that leaves the output register while the port holds a stalled beat
  // waits in the skid register, so the stream keeps one beat per cycle.
  assign stage_ready = ~skid_valid;
  assign move = output_valid & ~skid_valid;
  assign port_load = ~port_valid | egr_ready;
  assign port_take = port_valid & egr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= skid_valid | move;
      skid_valid <= 1'b0;
    end else if (move) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid register takes the output register's beat whenever it is empty. Neither register is
  // clock-gated: behind a gate of their own the clock tree clocked them 130 ps after the other
  // registers at SS, which the port's budget could not spare.
  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_beat <= output_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_beat[CHAIN_W-1:BEAT_W] <= '0;
    end else if (port_load) begin
      port_beat[CHAIN_W-1:BEAT_W] <= skid_valid ? skid_beat[CHAIN_W-1:BEAT_W] : output_beat[CHAIN_W-1:BEAT_W];
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_beat[BEAT_W-1:0] <= skid_valid ? skid_beat[BEAT_W-1:0] : output_beat[BEAT_W-1:0];
    end
  end

  assign egr_data = port_beat[BEAT_W-1:0];
  assign egr_ctrl = port_beat[CHAIN_W-1:BEAT_W];
  assign egr_valid = port_valid;

  // At most 8 column cycles are past the hold decision (6 in the delay line and 2 in the
  // occupancy and hold registers), so any level up to 56 keeps the 64 entries from overflowing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      hold <= 1'b0;
      beat_taken <= 1'b0;
      packet_taken <= 1'b0;
    end else begin
      case ({write, take})
        2'b10: occupancy <= occupancy_up;
        2'b01: occupancy <= occupancy_down;
        default: occupancy <= occupancy;
      endcase
      hold <= occupancy >= COUNT_W'(HOLD_LEVEL);
      beat_taken <= port_take;
      packet_taken <= port_take & port_beat[BEAT_W+6];
    end
  end

`ifndef SYNTHESIS
  fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) write |-> occupancy < COUNT_W'(DEPTH));
  // a stalled beat stays on the port unchanged until it is taken
  port_stall_stable: assert property (@(posedge clk) disable iff (!rst_n) egr_valid && !egr_ready |=> egr_valid && $stable(egr_data) && $stable(egr_ctrl));
  skid_only_behind_port: assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> port_valid);
`endif

endmodule
