-- descriptor bank and word assembly of one column of one slice, cycle by cycle
-- two rows write one column, the column's sequencer reads both crosspoints

const
  ROWS: 2;
  SEGS: 3;
  TAGS: 12;
  MAX_LEN: 5;
  GRANT_LEAD: 3;
  CPL_TO_GRANT: 4;
  GRANT_SLACK: 0;
  CREDIT_DELAY: 5; -- credit register, three transport stages and the input's port register
  STUCK_LIMIT: 16;

type
  row_t: 0..ROWS-1;
  seg_t: 0..SEGS-1;
  pos_t: 0..3;
  half_t: 0..1;
  tag_t: 0..TAGS-1;
  len_t: 0..MAX_LEN;
  beats_t: 0..SEGS*4;

  beat_t: record
    tag: tag_t;
    eop: boolean;
  end;

  slot_t: record
    beat: beat_t;
    pos: pos_t;
    len: len_t;
  end;

  owner_t: enum { FREE, PREFETCH, WRITER, STORED, FREEING };

  desc_t: record
    link: seg_t;
    last: boolean;
    fill: pos_t;
  end;

  word_t: array [half_t] of beat_t;

  latch_t: record
    seg: seg_t;
    word: half_t;
    data: word_t;
  end;

  carry_t: record
    row: row_t;
    seg: seg_t;
    pos: pos_t;
    beat: beat_t;
  end;

  request_t: record
    seg: seg_t;
    desc: desc_t;
  end;

  endwait_t: record
    seg: seg_t;
    fill: pos_t;
    len: len_t;
    written: boolean;
  end;

  packet_t: record
    row: row_t;
    len: len_t;
    wait: 0..GRANT_LEAD;
  end;

var
  phase: 0..1;

  -- ingress
  credits: array [row_t] of 0..SEGS;
  credit_pipe: array [row_t] of array [1..CREDIT_DELAY] of boolean;
  next_tag: array [row_t] of tag_t;
  left: array [row_t] of len_t;
  packet_len: array [row_t] of len_t;
  trunk: array [row_t] of array [half_t] of slot_t;

  -- word assembly and writer
  first_half: array [row_t] of slot_t;
  first_half_written: array [row_t] of boolean;
  write_seg: array [row_t] of seg_t;
  write_desc_done: array [row_t] of boolean;
  committed: array [row_t] of seg_t;
  endwait: array [row_t] of endwait_t;
  completing: array [row_t] of len_t;

  -- crosspoint tables
  owner: array [row_t] of array [seg_t] of owner_t;
  mem: array [row_t] of array [seg_t] of array [pos_t] of beat_t;
  desc: array [row_t] of array [seg_t] of desc_t;
  prefetch: array [row_t] of array [half_t] of seg_t;
  prefetch_count: array [row_t] of 0..2;
  fifo: array [row_t] of array [seg_t] of seg_t;
  fifo_count: array [row_t] of 0..SEGS;
  pushed: array [row_t] of boolean;
  pushed_seg: array [row_t] of seg_t;
  refill: array [row_t] of boolean;
  refill_seg: array [row_t] of seg_t;

  -- bank requests
  desc_write: array [row_t] of request_t;
  desc_write_pending: array [row_t] of boolean;
  push_seg: array [row_t] of seg_t;
  push_pending: array [row_t] of boolean;
  read_seg: array [row_t] of seg_t;
  read_pending: array [row_t] of boolean;
  read_turn: row_t;
  refill_turn: row_t;
  write_turn: row_t;

  -- read sequencer
  read_seg_ptr: array [row_t] of seg_t;
  read_pos: array [row_t] of pos_t;
  complete_beats: array [row_t] of beats_t;
  desc_current: array [row_t] of desc_t;
  desc_current_ok: array [row_t] of boolean;
  desc_next: array [row_t] of desc_t;
  desc_next_ok: array [row_t] of boolean;
  latch: array [row_t] of latch_t;
  carry: carry_t;
  expect_tag: array [row_t] of tag_t;

  -- grants
  waiting: array [row_t] of array [0..SEGS-1] of len_t;
  waiting_count: array [row_t] of 0..SEGS;
  head_age: array [row_t] of 0..CPL_TO_GRANT;
  lead: packet_t;
  lead_active: boolean;
  active: packet_t;
  active_on: boolean;
  column_free: len_t;
  withheld: 0..GRANT_SLACK;

  stuck: 0..STUCK_LIMIT;

function next_pos(p: pos_t): pos_t;
begin
  return (p + 1) % 4;
end;

function tag_pos(t: tag_t): pos_t;
begin
  return t % 4;
end;

function refill_need(x: row_t): boolean;
begin
  return fifo_count[x] > 0 & prefetch_count[x] + (refill[x] ? 1 : 0) < 2;
end;

function refill_empty(x: row_t): boolean;
begin
  return prefetch_count[x] = 0 & !refill[x];
end;

function count_owned(x: row_t; o: owner_t): 0..SEGS;
var n: 0..SEGS;
begin
  n := 0;
  for s: seg_t do
    if owner[x][s] = o then n := n + 1; end;
  end;
  return n;
end;

procedure write_half(x: row_t; s: seg_t; p: pos_t; b: beat_t);
begin
  mem[x][s][p] := b;
  if p = 3 then
    if owner[x][s] != WRITER then error "write to a segment the writer does not own"; end;
    owner[x][s] := STORED;
  end;
  if !isundefined(endwait[x].seg) then
    if endwait[x].seg = s & endwait[x].fill = p then
      endwait[x].written := true;
    end;
  end;
end;

-- offset of a stored position ahead of the read pointer, within two segments
function ahead(x: row_t; s: seg_t; p: pos_t): 0..8;
begin
  if s = read_seg_ptr[x] then
    return p - read_pos[x];
  else
    return 4 - read_pos[x] + p;
  end;
end;

function holds(x: row_t; s: seg_t; p: pos_t): boolean;
begin
  if isundefined(latch[x].seg) then return false; end;
  if latch[x].seg != s | latch[x].word != p / 2 then return false; end;
  return !isundefined(latch[x].data[p % 2].tag);
end;

-- read one word into the held output, keeping only the halves that are complete
procedure sram_read(x: row_t; s: seg_t; w: half_t);
var p: pos_t;
begin
  latch[x].seg := s;
  latch[x].word := w;
  for h: half_t do
    p := 2 * w + h;
    undefine latch[x].data[h];
    if s = read_seg_ptr[x] & p < read_pos[x] then
      -- consumed before the pointer
    elsif ahead(x, s, p) < complete_beats[x] then
      if isundefined(mem[x][s][p].tag) then
        error "complete beat missing from the data SRAM";
      end;
      latch[x].data[h] := mem[x][s][p];
    end;
  end;
end;

-- row A idles for at most one cycle at a time unless it waits for a credit, and row B sends
-- 4-beat packets without a gap, starting in odd cycles so that they reach the trunk in even
-- cycles, which keeps the run under five minutes
function input_ok(x: row_t; a: 0..2): boolean;
begin
  if x = 0 & a = 0 & isundefined(trunk[x][0].pos)
     & (tag_pos(next_tag[x]) != 0 | credits[x] > 0) then return false; end;
  if x = 1 & a = 0 & left[x] > 0 then return false; end;
  if x = 1 & a != 0 & left[x] = 0 & phase = 0 then return false; end;
  return (a = 0 | tag_pos(next_tag[x]) != 0 | credits[x] > 0) & (a != 2 | left[x] = 0 & x = 0);
end;

function grant_ok(x: row_t): boolean;
begin
  if waiting_count[x] = 0 | column_free != 0 | lead_active then return false; end;
  return head_age[x] = CPL_TO_GRANT;
end;

function carry_holds(x: row_t; s: seg_t; p: pos_t): boolean;
begin
  if isundefined(carry.row) then return false; end;
  return carry.row = x & carry.seg = s & carry.pos = p;
end;

procedure shift_beat(var b: beat_t; k: tag_t);
begin
  if !isundefined(b.tag) then b.tag := (b.tag + TAGS - k) % TAGS; end;
end;

-- only the tags of a row relative to each other and their value modulo 4 are observed,
-- so each row's tags are moved down to keep its expected tag below 4, which merges
-- states that differ only by a multiple of 4
procedure rebase_tags(x: row_t);
var k: tag_t;
begin
  k := expect_tag[x] - expect_tag[x] % 4;
  if k = 0 then return; end;
  expect_tag[x] := expect_tag[x] - k;
  next_tag[x] := (next_tag[x] + TAGS - k) % TAGS;
  for h: half_t do
    shift_beat(trunk[x][h].beat, k);
    shift_beat(latch[x].data[h], k);
  end;
  shift_beat(first_half[x].beat, k);
  for s: seg_t do
    for p: pos_t do shift_beat(mem[x][s][p], k); end;
  end;
  if !isundefined(carry.row) then
    if carry.row = x then shift_beat(carry.beat, k); end;
  end;
end;

startstate
begin
  phase := 0;
  read_turn := 0;
  refill_turn := 0;
  write_turn := 0;
  undefine carry;
  undefine lead;
  lead_active := false;
  undefine active;
  active_on := false;
  column_free := 0;
  withheld := 0;
  stuck := 0;
  for x: row_t do
    credits[x] := SEGS;
    for i: 1..CREDIT_DELAY do credit_pipe[x][i] := false; end;
    next_tag[x] := 0;
    left[x] := 0;
    packet_len[x] := 0;
    undefine trunk[x];
    undefine first_half[x];
    first_half_written[x] := true;
    undefine write_seg[x];
    write_desc_done[x] := true;
    undefine committed[x];
    undefine endwait[x];
    completing[x] := 0;
    undefine mem[x];
    undefine desc[x];
    owner[x][0] := PREFETCH;
    owner[x][1] := PREFETCH;
    owner[x][2] := FREE;
    prefetch[x][0] := 0;
    prefetch[x][1] := 1;
    prefetch_count[x] := 2;
    undefine fifo[x];
    fifo[x][0] := 2;
    fifo_count[x] := 1;
    pushed[x] := false;
    undefine pushed_seg[x];
    refill[x] := false;
    undefine refill_seg[x];
    undefine desc_write[x];
    desc_write_pending[x] := false;
    undefine push_seg[x];
    push_pending[x] := false;
    undefine read_seg[x];
    read_pending[x] := false;
    read_seg_ptr[x] := 0;
    read_pos[x] := 0;
    complete_beats[x] := 0;
    undefine desc_current[x];
    desc_current_ok[x] := false;
    undefine desc_next[x];
    desc_next_ok[x] := false;
    undefine latch[x];
    expect_tag[x] := 0;
    undefine waiting[x];
    waiting_count[x] := 0;
    undefine head_age[x];
  end;
end;

-- action 0 idle or beat elsewhere, 1 beat (a new packet has 4 beats), 2 new packet of 5 beats
-- grant 0 none, 1 + row grants that row's oldest complete packet
ruleset a0: 0..2; a1: 0..2; g: 0..ROWS do
rule "cycle"
  input_ok(0, a0) & input_ok(1, a1)
  & (g = 0 ? (withheld < GRANT_SLACK | !grant_ok(0) & !grant_ok(1)) : grant_ok(g - 1))
==>
var
  action: array [row_t] of 0..2;
  read_grant: 0..ROWS;
  pop_grant: 0..ROWS;
  pop_row: row_t;
  urgent: boolean;
  write_grant: 0..ROWS;
  push_grant: 0..ROWS;
  read_result: desc_t;
  pop_result: seg_t;
  cur: slot_t;
  prev: slot_t;
  beat_seg: seg_t;
  s: seg_t;
  p: pos_t;
  b: beat_t;
  x: row_t;
  progress: boolean;
  pending: boolean;
  grantable: boolean;
  insert_next: 0..ROWS;
  new_slot: slot_t;
  d: desc_t;
  wrote: boolean;
begin
  action[0] := a0;
  action[1] := a1;
  progress := false;
  grantable := grant_ok(0) | grant_ok(1);

  -- refill row: the only row that needs one, else an empty prefetch, else by turn
  if refill_need(0) & !refill_need(1) then
    pop_row := 0;
  elsif refill_need(1) & !refill_need(0) then
    pop_row := 1;
  elsif refill_empty(0) != refill_empty(1) then
    pop_row := refill_empty(1) ? 1 : 0;
  else
    pop_row := refill_turn;
  end;
  urgent := refill_need(0) & refill_empty(0) | refill_need(1) & refill_empty(1);

  -- refills into an empty prefetch, descriptor reads alternating rows, then other refills
  read_grant := 0;
  pop_grant := 0;
  if urgent then
    pop_grant := pop_row + 1;
  elsif read_pending[read_turn] then
    read_grant := read_turn + 1;
  elsif read_pending[1 - read_turn] then
    read_grant := 2 - read_turn;
  elsif refill_need(0) | refill_need(1) then
    pop_grant := pop_row + 1;
  end;

  -- descriptor writes first, alternating rows, then free pushes
  write_grant := 0;
  push_grant := 0;
  if desc_write_pending[write_turn] then
    write_grant := write_turn + 1;
  elsif desc_write_pending[1 - write_turn] then
    write_grant := 2 - write_turn;
  else
    for y: row_t do
      if push_grant = 0 & push_pending[y] then push_grant := y + 1; end;
    end;
  end;

  -- bank read port
  if read_grant > 0 then
    x := read_grant - 1;
    read_turn := 1 - x;
    if isundefined(desc[x][read_seg[x]].link) then
      error "descriptor read before it was written";
    end;
    read_result := desc[x][read_seg[x]];
    progress := true;
  end;
  if pop_grant > 0 then
    x := pop_grant - 1;
    refill_turn := 1 - x;
    pop_result := fifo[x][0];
    if owner[x][pop_result] != FREE then error "popped segment is not free"; end;
    for i: 0..SEGS-2 do
      if i + 1 < fifo_count[x] then
        fifo[x][i] := fifo[x][i + 1];
      else
        undefine fifo[x][i];
      end;
    end;
    undefine fifo[x][SEGS - 1];
    fifo_count[x] := fifo_count[x] - 1;
    progress := true;
  end;

  -- the free FIFO slot written in the cycle after its push can be popped in the cycle after that
  for y: row_t do
    if pushed[y] then
      fifo[y][fifo_count[y]] := pushed_seg[y];
      fifo_count[y] := fifo_count[y] + 1;
      pushed[y] := false;
      undefine pushed_seg[y];
    end;
  end;

  -- completion one cycle after the end descriptor write
  for y: row_t do
    if completing[y] > 0 then
      complete_beats[y] := complete_beats[y] + completing[y];
      waiting[y][waiting_count[y]] := completing[y];
      if waiting_count[y] = 0 then head_age[y] := 0; end;
      waiting_count[y] := waiting_count[y] + 1;
      completing[y] := 0;
    end;
  end;

  -- credits
  for y: row_t do
    if credit_pipe[y][1] then
      credits[y] := credits[y] + 1;
    end;
    for i: 1..CREDIT_DELAY-1 do
      credit_pipe[y][i] := credit_pipe[y][i + 1];
    end;
    credit_pipe[y][CREDIT_DELAY] := false;
  end;

  -- bank write port
  if write_grant > 0 then
    x := write_grant - 1;
    write_turn := 1 - x;
    s := desc_write[x].seg;
    if !isundefined(desc[x][s].link) then error "descriptor written twice"; end;
    desc[x][s] := desc_write[x].desc;
    if desc_write[x].desc.last then
      completing[x] := endwait[x].len;
      undefine endwait[x];
    end;
    desc_write_pending[x] := false;
    undefine desc_write[x];
    progress := true;
  end;
  if push_grant > 0 then
    x := push_grant - 1;
    s := push_seg[x];
    if owner[x][s] != FREEING then error "pushed segment is not being freed"; end;
    pushed[x] := true;
    pushed_seg[x] := s;
    owner[x][s] := FREE;
    undefine mem[x][s];
    undefine desc[x][s];
    credit_pipe[x][CREDIT_DELAY] := true;
    push_pending[x] := false;
    undefine push_seg[x];
    progress := true;
  end;

  -- word assembly and allocation, per row
  for y: row_t do
    cur := trunk[y][0];
    prev := trunk[y][1];
    wrote := false;

    -- even cycles write whole words or flush a pending low half
    if phase = 0 then
      if !isundefined(prev.pos) & prev.pos % 2 = 1 then
        if isundefined(first_half[y].pos) then error "high half without its low half"; end;
        if first_half[y].pos != prev.pos - 1 then error "first-half register holds the wrong beat"; end;
        write_half(y, write_seg[y], first_half[y].pos, first_half[y].beat);
        write_half(y, write_seg[y], prev.pos, prev.beat);
        first_half_written[y] := true;
        wrote := true;
      end;
      if !isundefined(cur.pos) & cur.pos % 2 = 1 then
        if wrote then error "two writes to one data SRAM in one cycle"; end;
        if isundefined(first_half[y].pos) then error "high half without its low half"; end;
        if first_half[y].pos != cur.pos - 1 then error "first-half register holds the wrong beat"; end;
        write_half(y, write_seg[y], first_half[y].pos, first_half[y].beat);
        write_half(y, write_seg[y], cur.pos, cur.beat);
        first_half_written[y] := true;
        wrote := true;
      end;
      if !wrote & !first_half_written[y] & isundefined(cur.pos) then
        write_half(y, write_seg[y], first_half[y].pos, first_half[y].beat);
        undefine mem[y][write_seg[y]][first_half[y].pos + 1];
        first_half_written[y] := true;
        wrote := true;
      end;
    end;
    if wrote then
      progress := true;
      if !isundefined(first_half[y].pos) then
        if !isundefined(mem[y][write_seg[y]][first_half[y].pos + 1].tag) then
          undefine first_half[y];
        end;
      end;
    end;

    -- a beat at position 0 takes the prefetch head
    if !isundefined(cur.pos) then
      progress := true;
      if cur.pos = 0 then
        if prefetch_count[y] = 0 then error "segment entered with an empty prefetch"; end;
        s := prefetch[y][0];
        if !isundefined(committed[y]) then
          if committed[y] != s then error "new segment is not the committed link"; end;
        end;
        undefine committed[y];
        if owner[y][s] != PREFETCH then error "allocated segment is not prefetched"; end;
        owner[y][s] := WRITER;
        if prefetch_count[y] = 2 then
          prefetch[y][0] := prefetch[y][1];
        else
          undefine prefetch[y][0];
        end;
        undefine prefetch[y][1];
        prefetch_count[y] := prefetch_count[y] - 1;
        if !isundefined(write_seg[y]) then
          if !write_desc_done[y] then
            if desc_write_pending[y] then error "second descriptor write request"; end;
            desc_write[y].seg := write_seg[y];
            desc_write[y].desc.link := s;
            desc_write[y].desc.last := false;
            desc_write[y].desc.fill := 0;
            desc_write_pending[y] := true;
          end;
        end;
        write_seg[y] := s;
        write_desc_done[y] := false;
      end;

      -- low halves wait in the first-half register
      if cur.pos % 2 = 0 then
        if !first_half_written[y] then error "low half lost before its write"; end;
        first_half[y] := cur;
        undefine first_half[y].len;
        first_half_written[y] := false;
      end;

      if cur.beat.eop then
        if !isundefined(endwait[y].seg) then error "second packet end before the first completed"; end;
        endwait[y].seg := write_seg[y];
        endwait[y].fill := cur.pos;
        endwait[y].len := cur.len;
        endwait[y].written := (phase = 0 & cur.pos % 2 = 1);
        write_desc_done[y] := true;
      end;
    end;

    -- the end descriptor waits for its last beat's write and for a prefetched segment
    if !isundefined(endwait[y].seg) then
      -- the writer may already have entered the next segment, which is then the link
      if endwait[y].written & !desc_write_pending[y] & write_seg[y] != endwait[y].seg then
        desc_write[y].seg := endwait[y].seg;
        desc_write[y].desc.link := write_seg[y];
        desc_write[y].desc.last := true;
        desc_write[y].desc.fill := endwait[y].fill;
        desc_write_pending[y] := true;
      elsif endwait[y].written & !desc_write_pending[y] & prefetch_count[y] > 0 & isundefined(committed[y]) then
        desc_write[y].seg := endwait[y].seg;
        desc_write[y].desc.link := prefetch[y][0];
        desc_write[y].desc.last := true;
        desc_write[y].desc.fill := endwait[y].fill;
        desc_write_pending[y] := true;
        committed[y] := prefetch[y][0];
      end;
    end;
  end;

  -- a refill read in the cycle before lands after the allocation above
  for y: row_t do
    if refill[y] then
      prefetch[y][prefetch_count[y]] := refill_seg[y];
      prefetch_count[y] := prefetch_count[y] + 1;
      refill[y] := false;
      undefine refill_seg[y];
    end;
  end;
  if pop_grant > 0 then
    x := pop_grant - 1;
    refill[x] := true;
    refill_seg[x] := pop_result;
    owner[x][pop_result] := PREFETCH;
  end;

  -- sequencer inserts one beat
  if active_on then
    x := active.row;
    s := read_seg_ptr[x];
    p := read_pos[x];
    if !desc_current_ok[x] then error "descriptor not read before its beat"; end;
    if complete_beats[x] = 0 then error "beat of an incomplete packet inserted"; end;
    if carry_holds(x, s, p) then
      b := carry.beat;
    elsif holds(x, s, p) then
      b := latch[x].data[p % 2];
      undefine latch[x].data[p % 2];
    else
      error "beat not ready when its column cycle came";
    end;
    undefine carry;
    if b.tag != expect_tag[x] then error "beat read is not the beat written"; end;
    if b.eop != (desc_current[x].last & desc_current[x].fill = p) then
      error "end from the descriptor disagrees with the packet";
    end;
    if b.eop != (active.len = 1) then error "packet length differs from the completion"; end;
    expect_tag[x] := (expect_tag[x] + 1) % TAGS;
    complete_beats[x] := complete_beats[x] - 1;
    progress := true;
    if p = 3 then
      if owner[x][s] != STORED then error "segment freed while it is not stored"; end;
      if push_pending[x] then error "second free before the first push"; end;
      owner[x][s] := FREEING;
      push_seg[x] := s;
      push_pending[x] := true;
      read_seg_ptr[x] := desc_current[x].link;
      read_pos[x] := 0;
      desc_current[x] := desc_next[x];
      desc_current_ok[x] := desc_next_ok[x];
      undefine desc_next[x];
      desc_next_ok[x] := false;
      if !isundefined(latch[x].seg) then
        if latch[x].seg = s then undefine latch[x]; end;
      end;
    else
      read_pos[x] := p + 1;
    end;
    if active.len = 1 then
      undefine active;
      active_on := false;
    else
      active.len := active.len - 1;
    end;
  end;

  undefine carry;

  -- descriptor read result goes to the current or next descriptor
  if read_grant > 0 then
    x := read_grant - 1;
    if !desc_current_ok[x] & read_seg_ptr[x] = read_seg[x] then
      desc_current[x] := read_result;
      desc_current_ok[x] := true;
    elsif desc_current_ok[x] & !desc_next_ok[x] & desc_current[x].link = read_seg[x] then
      desc_next[x] := read_result;
      desc_next_ok[x] := true;
    else
      error "descriptor read result has no place";
    end;
    read_pending[x] := false;
    undefine read_seg[x];
  end;

  -- the row inserting in the next cycle
  insert_next := 0;
  if active_on then
    insert_next := active.row + 1;
  elsif lead_active & lead.wait = 0 then
    insert_next := lead.row + 1;
  end;

  -- data SRAM reads in odd cycles, both crosspoints at once
  if phase = 1 then
    for y: row_t do
      s := read_seg_ptr[y];
      p := read_pos[y];
      if complete_beats[y] > 0 & !holds(y, s, p) then
        sram_read(y, s, p / 2);
        progress := true;
      elsif complete_beats[y] > 1 & p % 2 = 1 & insert_next = y + 1 & holds(y, s, p) then
        if p = 3 then
          if desc_current_ok[y] then
            carry.row := y;
            carry.seg := s;
            carry.pos := p;
            carry.beat := latch[y].data[1];
            sram_read(y, desc_current[y].link, 0);
            progress := true;
          end;
        else
          carry.row := y;
          carry.seg := s;
          carry.pos := p;
          carry.beat := latch[y].data[1];
          sram_read(y, s, 1);
          progress := true;
        end;
      end;
    end;
  end;

  -- descriptor read requests, current segment first, then the next one read ahead, none in the
  -- cycle after a grant while the read data is on its way
  for y: row_t do
    if !read_pending[y] & read_grant != y + 1 then
      if !desc_current_ok[y] & complete_beats[y] > 0 then
        read_seg[y] := read_seg_ptr[y];
        read_pending[y] := true;
      elsif desc_current_ok[y] & !desc_next_ok[y] & complete_beats[y] > 4 - read_pos[y] then
        read_seg[y] := desc_current[y].link;
        read_pending[y] := true;
      end;
    end;
  end;

  -- grant lead and column time
  if lead_active then
    if lead.wait = 0 then
      if active_on then error "granted packet collides with the one inserting"; end;
      active := lead;
      active_on := true;
      undefine lead;
      lead_active := false;
    else
      lead.wait := lead.wait - 1;
    end;
  end;
  if column_free > 0 then column_free := column_free - 1; end;

  if g > 0 then
    x := g - 1;
    lead.row := x;
    lead.len := waiting[x][0];
    lead.wait := GRANT_LEAD - 2;
    lead_active := true;
    column_free := waiting[x][0] - 1;
    for i: 0..SEGS-2 do
      if i + 1 < waiting_count[x] then
        waiting[x][i] := waiting[x][i + 1];
      else
        undefine waiting[x][i];
      end;
    end;
    undefine waiting[x][SEGS - 1];
    waiting_count[x] := waiting_count[x] - 1;

    -- a packet behind the granted one is older than the L >= 4 cycles until the column is
    -- free, so only the oldest packet's age can hold a grant back
    if waiting_count[x] > 0 then
      head_age[x] := CPL_TO_GRANT;
    else
      undefine head_age[x];
    end;
    withheld := 0;
  elsif grantable then
    withheld := withheld + 1;
  else
    withheld := 0;
  end;
  for y: row_t do
    if waiting_count[y] > 0 then
      if head_age[y] < CPL_TO_GRANT then head_age[y] := head_age[y] + 1; end;
    end;
  end;

  -- ingress port register feeds the trunk
  for y: row_t do
    undefine trunk[y][1];
    if phase = 1 & !isundefined(trunk[y][0].pos) then
      if trunk[y][0].pos % 2 = 1 then
        trunk[y][1] := trunk[y][0];
      end;
    end;
    undefine new_slot;
    if action[y] != 0 then
      if left[y] = 0 then
        left[y] := (action[y] = 2) ? 5 : 4;
        packet_len[y] := left[y];
      end;
      if tag_pos(next_tag[y]) = 0 then
        credits[y] := credits[y] - 1;
      end;
      new_slot.beat.tag := next_tag[y];
      new_slot.beat.eop := (left[y] = 1);
      new_slot.pos := tag_pos(next_tag[y]);
      if new_slot.beat.eop then new_slot.len := packet_len[y]; end;
      next_tag[y] := (next_tag[y] + 1) % TAGS;
      left[y] := left[y] - 1;
      if left[y] = 0 then packet_len[y] := 0; end;
      progress := true;
    end;
    trunk[y][0] := new_slot;
  end;

  -- no progress while work is pending is a deadlock
  pending := active_on | lead_active;
  for y: row_t do
    pending := pending | complete_beats[y] > 0 | !isundefined(endwait[y].seg)
      | desc_write_pending[y] | push_pending[y] | read_pending[y] | completing[y] > 0;
  end;
  if progress | !pending then
    stuck := 0;
  elsif stuck = STUCK_LIMIT - 1 then
    error "no progress with work pending";
  else
    stuck := stuck + 1;
  end;

  -- a held output whose beats have all been inserted is idle
  for y: row_t do
    if !isundefined(latch[y].seg) then
      if isundefined(latch[y].data[0].tag) & isundefined(latch[y].data[1].tag) then
        undefine latch[y];
      end;
    end;
    rebase_tags(y);
  end;

  phase := 1 - phase;
end;
end;

invariant "credits match free and prefetched segments"
  forall x: row_t do
    credits[x]
      + (credit_pipe[x][1] ? 1 : 0) + (credit_pipe[x][2] ? 1 : 0) + (credit_pipe[x][3] ? 1 : 0)
      + (credit_pipe[x][4] ? 1 : 0) + (credit_pipe[x][5] ? 1 : 0)
      + ((!isundefined(trunk[x][0].pos) & trunk[x][0].pos = 0) ? 1 : 0)
    = count_owned(x, FREE) + count_owned(x, PREFETCH)
  end;

invariant "free FIFO and prefetch hold exactly their segments"
  forall x: row_t do
    fifo_count[x] + (pushed[x] ? 1 : 0) = count_owned(x, FREE)
    & prefetch_count[x] + (refill[x] ? 1 : 0) = count_owned(x, PREFETCH)
  end;

invariant "writer owns at most its current segment"
  forall x: row_t do
    isundefined(write_seg[x])
      ? count_owned(x, WRITER) = 0
      : (count_owned(x, WRITER) <= 1 & (count_owned(x, WRITER) = 0 | owner[x][write_seg[x]] = WRITER))
  end;
