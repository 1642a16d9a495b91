-- Buffer pipeline of the router inputs

-- One input of depth 4 with two VCs is modelled cycle by cycle from RX to
-- the macro read, with its free list, lists, successor registers and
-- write and read registers. A second input competes with it for the one
-- output and for the ownership of its output VCs, but its own buffer is not
-- modelled, because two full inputs did not finish within five minutes.
-- The data of a slot is its VC and its position in the VC's stream, counted
-- from the next slot to be read, so the state does not grow with the number
-- of slots sent. The free list is a bitmap read lowest slot first, which
-- lets a slot freed at a grant be taken again at the next RC edge. Left
-- out: route lookup and unrouted slots (every packet goes to the one
-- output), admission (the upstream gets a credit back at every grant),
-- downstream credits and DWRR (the allocator may grant any eligible VC or
-- none), the end-of-packet copies beside the allocator (the slot table is
-- read instead) and the RD and TX stages, which only delay the data.
-- POP_BYPASS is the rule of the specification for an append on the edge
-- that pops a single-slot list: the appended slot becomes the head.

const
  DEPTH: 4;
  NIN: 1;
  OTHER: NIN;
  NONE: NIN+1;
  NVC: 2;
  POP_BYPASS: true;

type
  in_t: 0..NIN-1;
  owner_t: 0..NONE;
  vc_t: 0..NVC-1;
  slot_t: 0..DEPTH-1;
  pointer_t: 0..DEPTH;
  position_t: -1..DEPTH+1;
  word_t: record
    vc: vc_t;
    position: position_t;
  end;
  command_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    eop: boolean;
  end;
  input_t: record
    -- pipeline registers
    rx: command_t;
    write: command_t;
    read: command_t;
    -- slot tables
    free: array [slot_t] of boolean;
    next: array [slot_t] of slot_t;
    eop: array [slot_t] of boolean;
    data: array [slot_t] of word_t;
    -- lists and allocator registers
    head: array [vc_t] of pointer_t;
    tail: array [vc_t] of pointer_t;
    successor: array [vc_t] of pointer_t;
    lookup: array [vc_t] of boolean;
    in_packet: array [vc_t] of boolean;
    -- upstream
    credits: 0..DEPTH;
    sent: array [vc_t] of position_t;
  end;

var
  inputs: array [in_t] of input_t;
  owner: array [vc_t] of owner_t;
  streaming: array [vc_t] of owner_t;
  other_packet: array [vc_t] of boolean;

-- clear a pipeline register
procedure idle(var command: command_t);
begin
  command.valid := false;
  undefine command.slot;
  undefine command.word;
  undefine command.eop;
end;

startstate "reset"
begin
  for i: in_t do
    idle(inputs[i].rx);
    idle(inputs[i].write);
    idle(inputs[i].read);
    for s: slot_t do
      inputs[i].free[s] := true;
      undefine inputs[i].next[s];
      undefine inputs[i].eop[s];
      undefine inputs[i].data[s];
    endfor;
    for v: vc_t do
      inputs[i].head[v] := DEPTH;
      inputs[i].tail[v] := DEPTH;
      inputs[i].successor[v] := DEPTH;
      inputs[i].lookup[v] := false;
      inputs[i].in_packet[v] := false;
      inputs[i].sent[v] := 0;
    endfor;
    inputs[i].credits := DEPTH;
  endfor;
  for v: vc_t do
    owner[v] := NONE;
    streaming[v] := NONE;
    other_packet[v] := false;
  endfor;
end;

function has_free(i: in_t): boolean;
begin
  return exists s: slot_t do inputs[i].free[s] endexists;
end;

-- free list pick, lowest-numbered slot first
function first_free(i: in_t): slot_t;
begin
  for s: slot_t do
    if inputs[i].free[s] then
      return s;
    endif;
  endfor;
  error "free list is empty";
end;

-- allocator eligibility: a head, and a free or own output VC
function eligible(i: in_t; v: vc_t): boolean;
begin
  if inputs[i].head[v] = DEPTH then
    return false;
  endif;
  if inputs[i].in_packet[v] then
    return owner[v] = i;
  endif;
  return owner[v] = NONE;
end;

-- the other input holds a packet on v or may start one
function other_eligible(v: vc_t): boolean;
begin
  if other_packet[v] then
    return owner[v] = OTHER;
  endif;
  return owner[v] = NONE;
end;

-- renumber the stream of VC v of one input after a read
procedure advance(var unit: input_t; v: vc_t);
begin
  for s: slot_t do
    if !isundefined(unit.data[s].vc) then
      if unit.data[s].vc = v then
        unit.data[s].position := unit.data[s].position - 1;
      endif;
    endif;
  endfor;
  if unit.rx.valid then
    if unit.rx.word.vc = v then
      unit.rx.word.position := unit.rx.word.position - 1;
    endif;
  endif;
  if unit.write.valid then
    if unit.write.word.vc = v then
      unit.write.word.position := unit.write.word.position - 1;
    endif;
  endif;
  unit.sent[v] := unit.sent[v] - 1;
end;

-- one clock edge of both inputs and the output
ruleset arrive_0: 0..2*NVC; grant_in: owner_t; grant_vc: vc_t; other_eop: boolean do
rule "cycle"
  (grant_in = NONE -> (grant_vc = 0 & !other_eop))
  & (grant_in < NIN -> (eligible(grant_in, grant_vc) & !other_eop))
  & (grant_in = OTHER -> other_eligible(grant_vc))
  & (arrive_0 > 0 -> inputs[0].credits > 0)
==>
var
  now: input_t;
  unit: input_t;
  arrive: 0..2*NVC;
  take: slot_t;
  appended: pointer_t;
  appended_vc: vc_t;
  found: pointer_t;
  new_head: pointer_t;
  granted: boolean;
  h: slot_t;
  word: word_t;
begin
  for i: in_t do
    now := inputs[i];
    unit := inputs[i];
    arrive := arrive_0;

    -- BR: macro read of the slot granted at the last edge
    if now.read.valid then
      h := now.read.slot;
      if now.write.valid & now.write.slot = h then
        error "slot written in the edge of its read";
      endif;
      if isundefined(now.data[h].vc) then
        error "read of a slot that holds no data";
      endif;
      word := now.data[h];
      if word.vc != now.read.word.vc | word.position != 0 then
        error "read data is not the next slot of its VC";
      endif;
      if streaming[word.vc] = NONE then
        streaming[word.vc] := i;
      elsif streaming[word.vc] != i then
        error "packets interleaved on an output VC";
      endif;
      if now.read.eop then
        streaming[word.vc] := NONE;
      endif;
      idle(unit.read);
    endif;

    -- BW: macro write and list append
    appended := DEPTH;
    if now.write.valid then
      h := now.write.slot;
      if now.read.valid & now.read.slot = h then
        error "slot rewritten before its read";
      endif;
      unit.data[h] := now.write.word;
      unit.eop[h] := now.write.eop;
      appended := h;
      appended_vc := now.write.word.vc;
      if now.tail[appended_vc] = DEPTH then
        unit.head[appended_vc] := h;
      else
        unit.next[now.tail[appended_vc]] := h;
        if now.tail[appended_vc] = now.head[appended_vc]
           & !now.lookup[appended_vc] then
          unit.successor[appended_vc] := h;
        endif;
      endif;
      unit.tail[appended_vc] := h;
    endif;

    -- RC: take a free slot and register the write command
    if now.rx.valid then
      if !has_free(i) then
        error "no free slot at RC";
      endif;
      take := first_free(i);
      unit.free[take] := false;
      unit.write := now.rx;
      unit.write.slot := take;
    else
      idle(unit.write);
    endif;

    -- RX: slot from the upstream sender
    if arrive > 0 then
      unit.rx.valid := true;
      unit.rx.word.vc := (arrive - 1) / 2;
      unit.rx.word.position := unit.sent[unit.rx.word.vc];
      unit.rx.eop := (arrive - 1) % 2 = 1;
      undefine unit.rx.slot;
      unit.sent[unit.rx.word.vc] := unit.sent[unit.rx.word.vc] + 1;
      unit.credits := unit.credits - 1;
    else
      idle(unit.rx);
    endif;

    -- SA: grant, pop and successor lookup
    for v: vc_t do
      granted := grant_in = i & grant_vc = v;
      found := DEPTH;
      if now.lookup[v] then
        if now.head[v] = now.tail[v] then
          if appended != DEPTH & appended_vc = v then
            found := appended;
          endif;
        else
          found := now.next[now.head[v]];
        endif;
      endif;

      if granted then
        h := now.head[v];
        if now.lookup[v] then
          new_head := found;
        else
          new_head := now.successor[v];
          if POP_BYPASS & new_head = DEPTH
             & appended != DEPTH & appended_vc = v then
            new_head := appended;
          endif;
        endif;
        unit.read.valid := true;
        unit.read.slot := h;
        unit.read.word := now.data[h];
        unit.read.eop := now.eop[h];
        unit.free[h] := true;
        undefine unit.next[h];
        undefine unit.eop[h];
        unit.credits := unit.credits + 1;
        if !now.in_packet[v] then
          owner[v] := i;
        endif;
        unit.in_packet[v] := !now.eop[h];
        if now.eop[h] then
          owner[v] := NONE;
        endif;
        if new_head != DEPTH then
          unit.head[v] := new_head;
          unit.successor[v] := DEPTH;
          unit.lookup[v] := true;
        else
          unit.head[v] := DEPTH;
          unit.successor[v] := DEPTH;
          unit.lookup[v] := false;
          if !(appended != DEPTH & appended_vc = v) then
            unit.tail[v] := DEPTH;
          endif;
        endif;
      elsif now.lookup[v] then
        unit.successor[v] := found;
        unit.lookup[v] := false;
      endif;
    endfor;

    -- renumber the stream that was read
    if now.read.valid then
      undefine unit.data[now.read.slot];
      advance(unit, now.read.word.vc);
    endif;

    inputs[i] := unit;
  endfor;

  -- grant to the other input
  if grant_in = OTHER then
    if streaming[grant_vc] = NONE then
      streaming[grant_vc] := OTHER;
    elsif streaming[grant_vc] != OTHER then
      error "packets interleaved on an output VC";
    endif;
    owner[grant_vc] := OTHER;
    other_packet[grant_vc] := !other_eop;
    if other_eop then
      owner[grant_vc] := NONE;
      streaming[grant_vc] := NONE;
    endif;
  endif;
end;
end;

-- list membership by walking from the head
function in_list(i: in_t; v: vc_t; s: slot_t): boolean;
var p: pointer_t;
begin
  p := inputs[i].head[v];
  for step: 0..DEPTH-1 do
    if p != DEPTH then
      if p = s then
        return true;
      endif;
      if p = inputs[i].tail[v] then
        return false;
      endif;
      if isundefined(inputs[i].next[p]) then
        return false;
      endif;
      p := inputs[i].next[p];
    endif;
  endfor;
  return false;
end;

function list_length(i: in_t; v: vc_t): 0..DEPTH+1;
var count: 0..DEPTH+1;
begin
  count := 0;
  for s: slot_t do
    if in_list(i, v, s) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function listed(i: in_t): 0..NVC*(DEPTH+1);
var count: 0..NVC*(DEPTH+1);
begin
  count := 0;
  for v: vc_t do
    count := count + list_length(i, v);
  endfor;
  return count;
end;

function places(i: in_t; s: slot_t): 0..NVC+2;
var count: 0..NVC+2;
begin
  count := 0;
  if inputs[i].free[s] then
    count := count + 1;
  endif;
  if inputs[i].write.valid then
    if inputs[i].write.slot = s then
      count := count + 1;
    endif;
  endif;
  for v: vc_t do
    if in_list(i, v, s) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

invariant "every slot is free, being written or in exactly one list"
  forall i: in_t do forall s: slot_t do places(i, s) = 1 endforall endforall;

invariant "every list runs from its head to its tail"
  forall i: in_t do forall v: vc_t do
    (inputs[i].head[v] = DEPTH) = (inputs[i].tail[v] = DEPTH)
    & (inputs[i].tail[v] != DEPTH -> in_list(i, v, inputs[i].tail[v]))
  endforall endforall;

invariant "successor register matches the list"
  forall i: in_t do forall v: vc_t do
    (inputs[i].head[v] != DEPTH & !inputs[i].lookup[v])
    -> (inputs[i].head[v] = inputs[i].tail[v]
          ? inputs[i].successor[v] = DEPTH
          : inputs[i].successor[v] = inputs[i].next[inputs[i].head[v]])
  endforall endforall;

invariant "one owner per output VC, from header to end of packet"
  forall v: vc_t do forall i: in_t do
    inputs[i].in_packet[v] = (owner[v] = i)
  endforall
  & other_packet[v] = (owner[v] = OTHER)
  endforall;

invariant "slots conserved between upstream and buffer"
  forall i: in_t do
    inputs[i].credits
    + (inputs[i].rx.valid ? 1 : 0)
    + (inputs[i].write.valid ? 1 : 0)
    + listed(i)
    = DEPTH
  endforall;

liveness "every buffered slot can leave"
  forall i: in_t do forall v: vc_t do
    inputs[i].head[v] = DEPTH & !inputs[i].rx.valid & !inputs[i].write.valid
  endforall endforall;
