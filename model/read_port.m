-- read port of one descriptor bank, cycle by cycle, with the credit loop of both rows
-- the sequencer may ask for a descriptor read in any cycle but the one after its grant

const
  ROWS: 2;
  SEGS: 4;
  CREDIT_STAGES: 4;
  INGRESS_STAGES: 2;
  SEGMENT_BEATS: 4;
  READ_WAIT_LIMIT: 3;

type
  row_t: 0..ROWS-1;
  count_t: 0..SEGS;
  push_t: 0..ROWS;

var
  -- free fifo, prefetch and the refill in flight
  fifo_count: array [row_t] of count_t;
  written: array [row_t] of boolean;
  prefetch: array [row_t] of 0..2;
  read_refill: boolean;
  read_row: row_t;
  read_turn: row_t;
  refill_turn: row_t;
  fill_count: array [row_t] of count_t;
  taken: array [row_t] of count_t;

  -- credit register, three transport stages, the input's count
  credit_pipe: array [row_t] of array [1..CREDIT_STAGES] of boolean;
  credits: array [row_t] of count_t;

  -- position-0 beats in the port and trunk registers, and beats since the last one
  ingress: array [row_t] of array [1..INGRESS_STAGES] of boolean;
  since_take: array [row_t] of 0..SEGMENT_BEATS;

  -- sequencer requests
  dr_req: array [row_t] of boolean;
  granted: array [row_t] of boolean;
  read_wait: array [row_t] of 0..READ_WAIT_LIMIT;
  empty_wait: array [row_t] of boolean;

function refill_need(x: row_t): boolean;
begin
  return fifo_count[x] > 0 & prefetch[x] + ((read_refill & read_row = x) ? 1 : 0) < 2;
end;

function refill_empty(x: row_t): boolean;
begin
  return prefetch[x] = 0 & !(read_refill & read_row = x);
end;

function credits_held(x: row_t): count_t;
var n: count_t;
begin
  n := credits[x];
  for i: 1..CREDIT_STAGES do
    if credit_pipe[x][i] then n := n + 1; end;
  end;
  for i: 1..INGRESS_STAGES do
    if ingress[x][i] then n := n + 1; end;
  end;
  return n;
end;

startstate
begin
  read_refill := false;
  read_row := 0;
  read_turn := 0;
  refill_turn := 0;
  for x: row_t do
    fifo_count[x] := 0;
    written[x] := false;
    prefetch[x] := 0;
    fill_count[x] := 0;
    taken[x] := 0;
    credits[x] := 0;
    for i: 1..CREDIT_STAGES do credit_pipe[x][i] := false; end;
    for i: 1..INGRESS_STAGES do ingress[x][i] := false; end;
    since_take[x] := SEGMENT_BEATS;
    dr_req[x] := false;
    granted[x] := false;
    read_wait[x] := 0;
    empty_wait[x] := false;
  end;
end;

-- ask0/ask1 raise a descriptor read, send0/send1 send a position-0 beat, push picks the row
-- whose freed or initial segment the write port pushes (0 none)
ruleset ask0: boolean; ask1: boolean; send0: boolean; send1: boolean; push: push_t do
rule "cycle"
  (!ask0 | !dr_req[0] & !granted[0]) & (!ask1 | !dr_req[1] & !granted[1])
  & (!send0 | credits[0] > 0 & since_take[0] = SEGMENT_BEATS)
  & (!send1 | credits[1] > 0 & since_take[1] = SEGMENT_BEATS)
  & (push = 0 | taken[push - 1] > 0 | fill_count[push - 1] < SEGS)
==>
var
  ask: array [row_t] of boolean;
  send: array [row_t] of boolean;
  urgent: boolean;
  seq_any: boolean;
  seq_row: row_t;
  refill_row: row_t;
  refill_go: boolean;
  done: array [row_t] of boolean;
  take: array [row_t] of boolean;
begin
  ask[0] := ask0;
  ask[1] := ask1;
  send[0] := send0;
  send[1] := send1;

  -- requests of this cycle
  for x: row_t do
    if ask[x] then dr_req[x] := true; end;
  end;

  -- read port
  urgent := refill_need(0) & refill_empty(0) | refill_need(1) & refill_empty(1);
  seq_row := (dr_req[1] & (!dr_req[0] | read_turn = 1)) ? 1 : 0;
  seq_any := (dr_req[0] | dr_req[1]) & !urgent;
  if refill_need(0) & !refill_need(1) then
    refill_row := 0;
  elsif refill_need(1) & !refill_need(0) then
    refill_row := 1;
  elsif refill_empty(0) != refill_empty(1) then
    refill_row := refill_empty(1) ? 1 : 0;
  else
    refill_row := refill_turn;
  end;
  refill_go := !seq_any & (refill_need(0) | refill_need(1));

  -- waits of the sequencer's requests
  for x: row_t do
    granted[x] := seq_any & seq_row = x;
    if dr_req[x] & !granted[x] then
      if read_wait[x] = READ_WAIT_LIMIT then error "descriptor read waited beyond its bound"; end;
      read_wait[x] := read_wait[x] + 1;
    else
      read_wait[x] := 0;
    end;
    if granted[x] then dr_req[x] := false; end;
  end;
  for x: row_t do
    if refill_need(x) & refill_empty(x) & !(refill_go & refill_row = x) then
      if empty_wait[x] then error "empty prefetch waited two cycles for its refill"; end;
      empty_wait[x] := true;
    else
      empty_wait[x] := false;
    end;
  end;
  if seq_any then read_turn := 1 - seq_row; end;
  if refill_go then refill_turn := 1 - refill_row; end;

  -- writers take a segment when a position-0 beat reaches them
  for x: row_t do
    done[x] := read_refill & read_row = x;
    take[x] := ingress[x][INGRESS_STAGES];
    if take[x] then
      if prefetch[x] = 0 then error "position-0 beat found no prefetched segment"; end;
      prefetch[x] := prefetch[x] - 1;
      taken[x] := taken[x] + 1;
    end;
    if done[x] then
      if prefetch[x] = 2 then error "prefetch refilled while full"; end;
      prefetch[x] := prefetch[x] + 1;
    end;
  end;

  -- free fifo counts: a push is written in the next cycle and counted after it
  for x: row_t do
    if written[x] then fifo_count[x] := fifo_count[x] + 1; end;
    written[x] := false;
  end;
  if refill_go then
    fifo_count[refill_row] := fifo_count[refill_row] - 1;
  end;
  read_refill := refill_go;
  if refill_go then read_row := refill_row; end;

  -- credits move one stage a cycle and count at the input after the last
  for x: row_t do
    if credit_pipe[x][CREDIT_STAGES] then credits[x] := credits[x] + 1; end;
    for i := CREDIT_STAGES to 2 by -1 do
      credit_pipe[x][i] := credit_pipe[x][i - 1];
    end;
    credit_pipe[x][1] := false;
  end;

  -- write port push, freed segments ahead of the initial fill
  if push > 0 then
    if taken[push - 1] > 0 then
      taken[push - 1] := taken[push - 1] - 1;
    else
      fill_count[push - 1] := fill_count[push - 1] + 1;
    end;
    written[push - 1] := true;
    credit_pipe[push - 1][1] := true;
  end;

  -- inputs
  for x: row_t do
    for i := INGRESS_STAGES to 2 by -1 do
      ingress[x][i] := ingress[x][i - 1];
    end;
    ingress[x][1] := send[x];
    if send[x] then
      credits[x] := credits[x] - 1;
      since_take[x] := 1;
    elsif since_take[x] < SEGMENT_BEATS then
      since_take[x] := since_take[x] + 1;
    end;
  end;
end;
end;

invariant "credits match pushed, free and prefetched segments"
  forall x: row_t do
    credits_held(x)
      = fifo_count[x] + (written[x] ? 1 : 0) + ((read_refill & read_row = x) ? 1 : 0) + prefetch[x]
  end;

invariant "every segment counted once"
  forall x: row_t do
    taken[x] + fifo_count[x] + (written[x] ? 1 : 0) + ((read_refill & read_row = x) ? 1 : 0) + prefetch[x]
      + (SEGS - fill_count[x]) = SEGS
  end;
