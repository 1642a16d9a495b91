-- Credit protocol of one router input

-- The model has one sender (an upstream output unit) and one router input,
-- joined by a slot link and a credit link, each a pipeline of registers.
-- It runs at depth 4 with two VCs of one class (VC 0 request, VC 1 response),
-- so that both networks compete for the class reserve and the pool.
-- CREDIT_INIT_DELAY is 3 instead of 16 and the release skew is up to 3 cycles
-- either way. Both sides assert reset in the same cycle and the link
-- registers reset with them. The route of a slot is chosen per slot, not per
-- packet, and a slot may leave in any cycle after it is accepted (the
-- allocator, the output credits and the BW and BR stages are not modelled).
-- Register writes that fail the sum check are not modelled beyond not being
-- applied. A raised reserve is issued as slots free up; while a VC whose
-- downstream has stopped for good holds the buffer it can wait for ever, so
-- the liveness of the reserves is checked where no VC is blocked.
-- RAISE_FROM_FREE is an alternative rule that refuses such a write; it is
-- off, as in the design. NCLASS can be set to 2, which gives the two VCs a
-- class each.

const
  DEPTH: 4;
  NVC: 2;
  NCLASS: 1;
  CREDIT_INIT_DELAY: 3;
  MAX_SKEW: 3;
  SLOT_STAGES: 2;
  CREDIT_STAGES: 2;
  K_MIN: -3;
  K_MAX: 3;
  RAISE_FROM_FREE: false;

type
  vc_t: 0..NVC-1;
  vc_or_none_t: 0..NVC;
  class_t: 0..NCLASS-1;
  count_t: 0..2*DEPTH;
  wide_t: -4*DEPTH..4*DEPTH;
  reserve_t: 0..DEPTH-NVC;
  k_t: K_MIN..K_MAX;
  hold_t: 0..MAX_SKEW+1;
  slot_t: record
    valid: boolean;
    vc: vc_t;
    routed: boolean;
  end;
  credits_t: array [vc_t] of boolean;

var
  -- router input
  router_reset: hold_t;
  init_wait: 0..CREDIT_INIT_DELAY;
  occ: array [vc_t] of count_t;
  out: array [vc_t] of count_t;
  owed: array [vc_t] of count_t;
  vc_reserve: array [vc_t] of reserve_t;
  class_reserve: array [class_t] of reserve_t;
  threshold: k_t;

  -- link registers
  slot_link: array [0..SLOT_STAGES-1] of slot_t;
  credit_link: array [0..CREDIT_STAGES-1] of credits_t;

  -- upstream sender
  sender_reset: hold_t;
  counter: array [vc_t] of count_t;

  -- environment
  settled: boolean;
  blocked: array [vc_t] of boolean;

-- admission terms, all from the state at the start of the cycle
function class_of(v: vc_t): class_t;
begin
  return v % NCLASS;
end;

function reserve(v: vc_t): wide_t;
begin
  return vc_reserve[v] + 1;
end;

function held(v: vc_t): wide_t;
begin
  return occ[v] + out[v] + owed[v];
end;

function phys_free(): wide_t;
var total: wide_t;
begin
  total := 0;
  for v: vc_t do
    total := total + held(v);
  endfor;
  return DEPTH - total;
end;

function is_short(v: vc_t): boolean;
begin
  return held(v) < reserve(v);
end;

function any_short(): boolean;
begin
  return exists v: vc_t do is_short(v) endexists;
end;

function beyond(v: vc_t): wide_t;
begin
  if held(v) > reserve(v) then
    return held(v) - reserve(v);
  endif;
  return 0;
end;

function class_use(c: class_t): wide_t;
var total: wide_t;
begin
  total := 0;
  for v: vc_t do
    if class_of(v) = c then
      total := total + beyond(v);
    endif;
  endfor;
  return total;
end;

function class_room(c: class_t): boolean;
begin
  return class_use(c) < class_reserve[c];
end;

function pool_free(): wide_t;
var size: wide_t;
var used: wide_t;
begin
  size := DEPTH;
  for v: vc_t do
    size := size - reserve(v);
  endfor;
  used := 0;
  for c: class_t do
    size := size - class_reserve[c];
    if class_use(c) > class_reserve[c] then
      used := used + class_use(c) - class_reserve[c];
    endif;
  endfor;
  if size > used then
    return size - used;
  endif;
  return 0;
end;

function share_limit(free: wide_t): wide_t;
var limit: wide_t;
begin
  limit := free;
  if threshold >= 0 then
    for i: 1..K_MAX do
      if i <= threshold then
        limit := limit * 2;
      endif;
    endfor;
  else
    for i: 1..-K_MIN do
      if i <= -threshold then
        limit := limit / 2;
      endif;
    endfor;
  endif;
  return limit;
end;

function pool_ok(v: vc_t): boolean;
begin
  return !any_short()
       & phys_free() >= 1
       & (class_room(class_of(v))
          | (pool_free() >= 1 & beyond(v) < share_limit(pool_free())));
end;

function keeps_credit(v: vc_t): boolean;
begin
  return held(v) - 1 < reserve(v)
       | class_use(class_of(v)) - 1 < class_reserve[class_of(v)]
       | (!any_short() & beyond(v) - 1 < share_limit(pool_free()));
end;

function reserve_sum(): wide_t;
var total: wide_t;
begin
  total := 0;
  for v: vc_t do
    total := total + vc_reserve[v];
  endfor;
  for c: class_t do
    total := total + class_reserve[c];
  endfor;
  return total;
end;

-- credits and slots of v on the link
function in_flight(v: vc_t): wide_t;
var total: wide_t;
begin
  total := 0;
  for i: 0..CREDIT_STAGES-1 do
    if credit_link[i][v] then
      total := total + 1;
    endif;
  endfor;
  for i: 0..SLOT_STAGES-1 do
    if slot_link[i].valid then
      if slot_link[i].vc = v then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- reset of both sides, released router_hold and sender_hold cycles later
procedure reset_both(router_hold: hold_t; sender_hold: hold_t);
begin
  router_reset := router_hold;
  sender_reset := sender_hold;
  init_wait := CREDIT_INIT_DELAY;
  for v: vc_t do
    occ[v] := 0;
    out[v] := 0;
    owed[v] := 0;
    vc_reserve[v] := 0;
    counter[v] := 0;
  endfor;
  for c: class_t do
    class_reserve[c] := 0;
  endfor;
  threshold := 0;
  for i: 0..SLOT_STAGES-1 do
    slot_link[i].valid := false;
    undefine slot_link[i].vc;
    undefine slot_link[i].routed;
  endfor;
  for i: 0..CREDIT_STAGES-1 do
    for v: vc_t do
      credit_link[i][v] := false;
    endfor;
  endfor;
end;

ruleset skew: 0..MAX_SKEW; sender_late: boolean do
startstate "reset"
begin
  settled := false;
  for v: vc_t do
    blocked[v] := false;
  endfor;
  if sender_late then
    reset_both(1, 1 + skew);
  else
    reset_both(1 + skew, 1);
  endif;
end;
end;

-- one clock cycle of the router, the link and the sender
ruleset send_vc: vc_or_none_t; routed: boolean; depart_vc: vc_or_none_t do
rule "cycle"
  (send_vc = NVC -> !routed)
  & (send_vc < NVC -> (sender_reset = 0 & counter[send_vc] > 0))
  & (depart_vc < NVC -> (router_reset = 0 & occ[depart_vc] > 0 & !blocked[depart_vc]))
==>
var
  arrival: slot_t;
  credit_in: credits_t;
  credit_out: credits_t;
  next_occ: array [vc_t] of count_t;
  next_out: array [vc_t] of count_t;
  next_owed: array [vc_t] of count_t;
  free: wide_t;
  shorts: 0..NVC;
  topped: boolean;
  sent: slot_t;
begin
  arrival := slot_link[SLOT_STAGES-1];
  credit_in := credit_link[CREDIT_STAGES-1];
  for v: vc_t do
    credit_out[v] := false;
  endfor;

  -- router input
  if router_reset > 0 then
    if arrival.valid then
      error "slot arrived while the router input is in reset";
    endif;
    router_reset := router_reset - 1;
  else
    for v: vc_t do
      next_occ[v] := occ[v];
      next_out[v] := out[v];
      next_owed[v] := owed[v];
    endfor;

    -- send owed credits
    if init_wait = 0 then
      for v: vc_t do
        if owed[v] > 0 then
          credit_out[v] := true;
          next_owed[v] := next_owed[v] - 1;
          next_out[v] := next_out[v] + 1;
        endif;
      endfor;
    endif;

    -- accept the arrival at RC
    if arrival.valid then
      if out[arrival.vc] = 0 then
        error "slot arrived on a VC without an outstanding credit";
      endif;
      next_out[arrival.vc] := next_out[arrival.vc] - 1;
      if arrival.routed then
        next_occ[arrival.vc] := next_occ[arrival.vc] + 1;
      else
        next_owed[arrival.vc] := next_owed[arrival.vc] + 1;
      endif;
      if pool_ok(arrival.vc) then
        next_owed[arrival.vc] := next_owed[arrival.vc] + 1;
      endif;
    endif;

    -- pop at the SA grant
    if depart_vc < NVC then
      next_occ[depart_vc] := next_occ[depart_vc] - 1;
      if keeps_credit(depart_vc) then
        next_owed[depart_vc] := next_owed[depart_vc] + 1;
      endif;
    endif;

    -- top up short reserves
    if init_wait = 0 then
      free := phys_free();
      shorts := 0;
      for v: vc_t do
        if is_short(v) then
          shorts := shorts + 1;
        endif;
      endfor;
      topped := false;
      for v: vc_t do
        if is_short(v) & (shorts <= free | (!topped & free >= 1)) then
          next_owed[v] := next_owed[v] + 1;
          topped := true;
        endif;
      endfor;
    else
      init_wait := init_wait - 1;
    endif;

    for v: vc_t do
      occ[v] := next_occ[v];
      out[v] := next_out[v];
      owed[v] := next_owed[v];
    endfor;
  endif;

  -- upstream sender
  sent.valid := false;
  if sender_reset > 0 then
    for v: vc_t do
      if credit_in[v] then
        error "credit arrived while the sender is in reset";
      endif;
    endfor;
    sender_reset := sender_reset - 1;
  else
    if send_vc < NVC then
      counter[send_vc] := counter[send_vc] - 1;
      sent.valid := true;
      sent.vc := send_vc;
      sent.routed := routed;
    endif;
    for v: vc_t do
      if credit_in[v] then
        counter[v] := counter[v] + 1;
      endif;
    endfor;
  endif;

  -- shift the link registers
  for i: 0..SLOT_STAGES-2 do
    slot_link[SLOT_STAGES-1-i] := slot_link[SLOT_STAGES-2-i];
  endfor;
  if sent.valid then
    slot_link[0] := sent;
  else
    slot_link[0].valid := false;
    undefine slot_link[0].vc;
    undefine slot_link[0].routed;
  endif;
  for i: 0..CREDIT_STAGES-2 do
    credit_link[CREDIT_STAGES-1-i] := credit_link[CREDIT_STAGES-2-i];
  endfor;
  credit_link[0] := credit_out;
end;
end;

-- slots still owed to reserves if VC_RESERVE[v] becomes value
function shortfall_after(v: vc_t; value: reserve_t): wide_t;
var total: wide_t;
var target: wide_t;
begin
  total := 0;
  for u: vc_t do
    target := reserve(u);
    if u = v then
      target := value + 1;
    endif;
    if held(u) < target then
      total := total + target - held(u);
    endif;
  endfor;
  return total;
end;

-- register writes, applied only when the sum check passes
-- Every reserve still owed must also fit in the physically free slots,
-- because a blocked VC can hold its pool share for good and a raised
-- reserve would then never issue.
ruleset v: vc_t; value: reserve_t do
rule "write VC_RESERVE"
  !settled & router_reset = 0 & vc_reserve[v] != value
  & reserve_sum() - vc_reserve[v] + value <= DEPTH - NVC
  & (RAISE_FROM_FREE -> shortfall_after(v, value) <= phys_free())
==>
begin
  vc_reserve[v] := value;
end;
end;

ruleset c: class_t; value: reserve_t do
rule "write CLASS_RESERVE"
  !settled & router_reset = 0 & class_reserve[c] != value
  & reserve_sum() - class_reserve[c] + value <= DEPTH - NVC
==>
begin
  class_reserve[c] := value;
end;
end;

ruleset value: k_t do
rule "write THRESHOLD"
  !settled & router_reset = 0 & threshold != value
==>
begin
  threshold := value;
end;
end;

-- reset in mid-traffic
ruleset skew: 0..MAX_SKEW; sender_late: boolean do
rule "reset"
  !settled & (skew > 0 | sender_late)
==>
begin
  if sender_late then
    reset_both(1, 1 + skew);
  else
    reset_both(1 + skew, 1);
  endif;
end;
end;

-- downstream of one VC stops for good
ruleset v: vc_t do
rule "block"
  !settled & !blocked[v] & !(exists u: vc_t do blocked[u] endexists)
==>
begin
  blocked[v] := true;
end;
end;

-- no more writes or resets from here on
rule "settle"
  !settled
==>
begin
  settled := true;
end;

invariant "occupancy plus outstanding credits within the depth (DR-4)"
  router_reset > 0 | phys_free() >= 0;

invariant "credits conserved on every VC"
  forall v: vc_t do out[v] = counter[v] + in_flight(v) endforall;

ruleset v: vc_t do
liveness "every unblocked VC can send again (DR-9)"
  !settled | blocked[v] | counter[v] > 0;
end;

ruleset v: vc_t do
liveness "every reserve is issued"
  !settled | (exists u: vc_t do blocked[u] endexists) | held(v) >= reserve(v);
end;
