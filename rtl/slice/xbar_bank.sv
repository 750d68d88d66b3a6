module xbar_bank
  import xbar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // writers: segment prefetch
  output logic [1:0] pf_valid,
  output logic [1:0][SEG_W-1:0] pf_head,
  input  logic [1:0] pf_pop,

  // writers: descriptor writes
  input  logic [1:0] dw_req,
  input  logic [1:0][SEG_W-1:0] dw_seg,
  input  logic [1:0][DESC_W-1:0] dw_desc,
  input  logic [1:0][LEN_W-1:0] dw_len,
  output logic [1:0] dw_gnt,

  // sequencer: descriptor reads
  input  logic [1:0] dr_req,
  input  logic [1:0][SEG_W-1:0] dr_seg,
  output logic [1:0] dr_gnt,
  output logic dr_rvalid,
  output logic dr_rrow,
  output logic [DESC_W-1:0] dr_rdata,

  // sequencer: freed segments
  input  logic [1:0] free_valid,
  input  logic [1:0][SEG_W-1:0] free_seg,

  // events
  output logic cpl_valid,
  output logic cpl_row,
  output logic [LEN_W-1:0] cpl_len,
  output logic [1:0] crd
);

  localparam int END_BIT = 5;
  localparam logic [BANK_W-1:0] DESC_MASK = BANK_W'({DESC_W{1'b1}});
  localparam logic [BANK_W-1:0] SLOT_MASK = BANK_W'({SLOT_W{1'b1}});
  localparam logic [1:0][BANK_W-1:0] DESC_FIELD = {DESC_MASK << DESC_B_LSB, DESC_MASK << DESC_A_LSB};
  localparam logic [1:0][BANK_W-1:0] SLOT_FIELD = {SLOT_MASK << SLOT_B_LSB, SLOT_MASK << SLOT_A_LSB};

  logic ram_wen;
  logic [SEG_W-1:0] ram_waddr;
  logic [BANK_W-1:0] ram_wdata;
  logic [BANK_W-1:0] ram_wmask;
  logic ram_ren;
  logic [SEG_W-1:0] ram_raddr;
  logic [BANK_W-1:0] ram_rdata;

  logic [1:0][SEG_W-1:0] fifo_head;
  logic [1:0][SEG_W-1:0] fifo_tail;
  logic [1:0][5:0] fifo_count;
  logic [1:0][5:0] fill_count;

  logic [1:0][1:0] queue_valid;
  logic [1:0][1:0][SEG_W-1:0] queue_seg;

  logic [1:0][1:0] pf_entry_valid;
  logic [1:0][1:0][SEG_W-1:0] pf_entry_seg;

  logic read_desc;
  logic read_refill;
  logic read_row;
  logic read_turn;
  logic refill_turn;
  logic write_turn;
  logic push_turn;

  logic seq_any;
  logic seq_row;
  logic refill_urgent;
  logic [1:0] refill_inflight;
  logic [1:0] refill_need;
  logic [1:0] refill_empty;
  logic refill_go;
  logic refill_row;
  logic [1:0] refill_done;
  logic [1:0] refill_issue;
  logic [SEG_W-1:0] refill_seg;

  logic desc_any;
  logic desc_row;
  logic [1:0] fill_pending;
  logic [1:0] free_want;
  logic [1:0] push_want;
  logic [1:0] push_class;
  logic push_urgent;
  logic [1:0][SEG_W-1:0] push_seg;
  logic push_go;
  logic push_row;
  logic [1:0] push_done;
  logic [1:0] push_from_queue;
  logic [1:0] push_from_input;
  logic [1:0] push_from_fill;
  logic [1:0] enqueue;
  logic [SLOT_W-1:0] slot_field;
  logic [1:0] push_written;
  logic end_written;
  logic end_row;
  logic [LEN_W-1:0] end_len;

  xbar_ram_desc u_ram (
    .clk(clk),
    .wen(ram_wen),
    .waddr(ram_waddr),
    .wdata(ram_wdata),
    .wmask(ram_wmask),
    .ren(ram_ren),
    .raddr(ram_raddr),
    .rdata(ram_rdata)
  );

  // read port: refills into an empty prefetch, sequencer reads, then other refills
  assign seq_row = dr_req[1] & (~dr_req[0] | read_turn);
  assign seq_any = (|dr_req) & ~refill_urgent;
  assign dr_gnt[0] = seq_any & dr_req[0] & ~seq_row;
  assign dr_gnt[1] = seq_any & seq_row;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      refill_inflight[x] = read_refill & (read_row == 1'(x));
      refill_need[x] = (fifo_count[x] != '0) & ~pf_entry_valid[x][1] & ~(pf_entry_valid[x][0] & refill_inflight[x]);
      refill_empty[x] = ~pf_entry_valid[x][0] & ~refill_inflight[x];
    end
  end

  // An input may send a position-0 beat in the cycle after its credit reaches the west edge, which puts it at
  // the writer seven cycles after the push. Only a refill into an empty prefetch is that close to its deadline,
  // so it goes ahead of the sequencer, and the other row's empty prefetch delays it by at most one cycle.
  assign refill_urgent = |(refill_need & refill_empty);

  // an empty prefetch goes first, otherwise the rows take turns
  always_comb begin
    if (refill_need == 2'b10) begin
      refill_row = 1'b1;
    end else if (refill_need == 2'b01) begin
      refill_row = 1'b0;
    end else if (refill_empty[0] != refill_empty[1]) begin
      refill_row = refill_empty[1];
    end else begin
      refill_row = refill_turn;
    end
  end

  assign refill_go = ~seq_any & (|refill_need);
  assign refill_issue[0] = refill_go & ~refill_row;
  assign refill_issue[1] = refill_go & refill_row;
  assign ram_ren = seq_any | refill_go;
  assign ram_raddr = seq_any ? dr_seg[seq_row] : fifo_head[refill_row];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_desc <= 1'b0;
      read_refill <= 1'b0;
      read_row <= 1'b0;
      read_turn <= 1'b0;
      refill_turn <= 1'b0;
    end else begin
      read_desc <= seq_any;
      read_refill <= refill_go;
      read_row <= seq_any ? seq_row : refill_row;
      if (seq_any) begin
        read_turn <= ~seq_row;
      end
      if (refill_go) begin
        refill_turn <= ~refill_row;
      end
    end
  end

  // read data
  assign dr_rvalid = read_desc;
  assign dr_rrow = read_row;
  assign dr_rdata = read_row ? ram_rdata[DESC_B_LSB +: DESC_W] : ram_rdata[DESC_A_LSB +: DESC_W];
  assign refill_seg = read_row ? ram_rdata[SLOT_B_LSB +: SEG_W] : ram_rdata[SLOT_A_LSB +: SEG_W];
  assign refill_done = refill_inflight;

  // prefetch
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (!rst_n) begin
        pf_entry_valid[x] <= '0;
      end else if (pf_pop[x]) begin
        pf_entry_valid[x][0] <= pf_entry_valid[x][1] | refill_done[x];
        pf_entry_valid[x][1] <= pf_entry_valid[x][1] & refill_done[x];
      end else if (refill_done[x]) begin
        pf_entry_valid[x][0] <= 1'b1;
        pf_entry_valid[x][1] <= pf_entry_valid[x][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (pf_pop[x]) begin
        pf_entry_seg[x][0] <= pf_entry_valid[x][1] ? pf_entry_seg[x][1] : refill_seg;
        pf_entry_seg[x][1] <= refill_seg;
      end else if (refill_done[x]) begin
        if (pf_entry_valid[x][0]) begin
          pf_entry_seg[x][1] <= refill_seg;
        end else begin
          pf_entry_seg[x][0] <= refill_seg;
        end
      end
    end
  end

  assign pf_valid[0] = pf_entry_valid[0][0];
  assign pf_valid[1] = pf_entry_valid[1][0];
  assign pf_head[0] = pf_entry_seg[0][0];
  assign pf_head[1] = pf_entry_seg[1][0];

  // write port: descriptor writes, then free-fifo pushes
  // A freed segment that has already waited a cycle goes ahead of the descriptor writes, because its credit
  // must reach the west edge within the read-to-credit bound. A new one goes straight to the port when it is free.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      fill_pending[x] = ~fill_count[x][5];
      free_want[x] = queue_valid[x][0] | free_valid[x];
      push_want[x] = free_want[x] | fill_pending[x];
      if (queue_valid[x][0]) begin
        push_seg[x] = queue_seg[x][0];
      end else if (free_valid[x]) begin
        push_seg[x] = free_seg[x];
      end else begin
        push_seg[x] = fill_count[x][SEG_W-1:0];
      end
    end
  end

  always_comb begin
    if (queue_valid[0][0] || queue_valid[1][0]) begin
      push_class = {queue_valid[1][0], queue_valid[0][0]};
    end else if (free_want != 2'b00) begin
      push_class = free_want;
    end else begin
      push_class = fill_pending;
    end
  end

  assign push_urgent = queue_valid[0][0] | queue_valid[1][0];
  assign push_row = push_class[1] & (~push_class[0] | push_turn);
  assign push_go = push_urgent | (~(|dw_req) & (|push_want));

  assign desc_any = (|dw_req) & ~push_urgent;
  assign desc_row = dw_req[1] & (~dw_req[0] | write_turn);
  assign dw_gnt[0] = desc_any & dw_req[0] & ~desc_row;
  assign dw_gnt[1] = desc_any & desc_row;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      push_done[x] = push_go & (push_row == 1'(x));
      push_from_queue[x] = push_done[x] & queue_valid[x][0];
      push_from_input[x] = push_done[x] & ~queue_valid[x][0] & free_valid[x];
      push_from_fill[x] = push_done[x] & ~queue_valid[x][0] & ~free_valid[x];
      enqueue[x] = free_valid[x] & ~push_from_input[x];
    end
  end

  // The chosen write is registered and made in the next cycle, to keep the arbitration off the sram's input
  // paths. A pushed slot counts as readable only after that cycle.
  assign slot_field = {1'b0, push_seg[push_row]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_wen <= 1'b0;
      push_written <= '0;
      end_written <= 1'b0;
    end else begin
      ram_wen <= desc_any | push_go;
      push_written <= push_done;
      end_written <= desc_any & dw_desc[desc_row][END_BIT];
    end
  end

  always_ff @(posedge clk) begin
    ram_waddr <= desc_any ? dw_seg[desc_row] : fifo_tail[push_row];
    ram_wdata <= {{(BANK_W - 2 * SLOT_W - 2 * DESC_W){1'b0}}, slot_field, slot_field, dw_desc[desc_row], dw_desc[desc_row]};
    ram_wmask <= desc_any ? DESC_FIELD[desc_row] : SLOT_FIELD[push_row];
    end_row <= desc_row;
    end_len <= dw_len[desc_row];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= 1'b0;
      push_turn <= 1'b0;
    end else begin
      if (desc_any) begin
        write_turn <= ~desc_row;
      end
      if (push_go) begin
        push_turn <= ~push_row;
      end
    end
  end

  // free fifo pointers and initial fill
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (!rst_n) begin
        fifo_head[x] <= '0;
        fifo_tail[x] <= '0;
        fifo_count[x] <= '0;
        fill_count[x] <= '0;
      end else begin
        if (refill_issue[x]) begin
          fifo_head[x] <= fifo_head[x] + 1'b1;
        end
        if (push_done[x]) begin
          fifo_tail[x] <= fifo_tail[x] + 1'b1;
        end
        if (push_written[x] && !refill_issue[x]) begin
          fifo_count[x] <= fifo_count[x] + 1'b1;
        end else if (!push_written[x] && refill_issue[x]) begin
          fifo_count[x] <= fifo_count[x] - 1'b1;
        end
        if (push_from_fill[x]) begin
          fill_count[x] <= fill_count[x] + 1'b1;
        end
      end
    end
  end

  // freed segments waiting for the write port
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (!rst_n) begin
        queue_valid[x] <= '0;
      end else if (push_from_queue[x]) begin
        queue_valid[x][0] <= queue_valid[x][1] | enqueue[x];
        queue_valid[x][1] <= queue_valid[x][1] & enqueue[x];
      end else if (enqueue[x]) begin
        queue_valid[x][0] <= 1'b1;
        queue_valid[x][1] <= queue_valid[x][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (push_from_queue[x]) begin
        queue_seg[x][0] <= queue_valid[x][1] ? queue_seg[x][1] : free_seg[x];
        queue_seg[x][1] <= free_seg[x];
      end else if (enqueue[x]) begin
        if (queue_valid[x][0]) begin
          queue_seg[x][1] <= free_seg[x];
        end else begin
          queue_seg[x][0] <= free_seg[x];
        end
      end
    end
  end

  // completions and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_row <= 1'b0;
      cpl_len <= '0;
      crd <= '0;
    end else begin
      cpl_valid <= end_written;
      cpl_row <= end_row;
      cpl_len <= end_len;
      crd <= push_done;
    end
  end

`ifndef SYNTHESIS
  logic [1:0] refill_waited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_waited <= '0;
    end else begin
      refill_waited <= refill_need & refill_empty & ~refill_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int x = 0; x < 2; x++) begin
        assert (!(refill_waited[x] && refill_need[x] && refill_empty[x] && !refill_issue[x]))
          else $error("row %0d: empty prefetch waited two cycles for its refill", x);
        assert (!(pf_pop[x] && !pf_entry_valid[x][0]))
          else $error("row %0d: prefetch popped while empty", x);
        assert (!(refill_done[x] && !pf_pop[x] && pf_entry_valid[x][1]))
          else $error("row %0d: prefetch refilled while full", x);
        assert (!(enqueue[x] && queue_valid[x][1] && !push_from_queue[x]))
          else $error("row %0d: free queue overflow", x);
        assert (!(push_written[x] && fifo_count[x] == 6'd32))
          else $error("row %0d: free fifo overflow", x);
      end
    end
  end
`endif

endmodule
