-- Goslarite-RSQ message model

-- Cut down to finish within five minutes on four threads: two links, pools of
-- two flits, a window of two heads, a 3-bit sequence space, one fault in each
-- run (a bad CRC, a sequence never sent, a replayed flit or an uncorrectable
-- header) and one disturbance (a disable, a stripe mask removal or a core
-- reset). A flit arrives in one step and credits return in one step, so a
-- disable in the middle of a flit, credits in flight at a link reset and a
-- change of the pool are left out. The stripe mask changes in the core copy
-- and at the transmitter together. The transmitter keeps every sequence in
-- flight within three of the oldest one, inside the half space the
-- specification requires of it. Sequences are renumbered so that next is
-- zero, which keeps the arithmetic modular and drops only rotated copies.

const
  LINKS: 2;
  POOL_MAX: 2;
  SLOTS: 2;
  DEPTH: 2;
  SEQ_SPACE: 8;
  HALF: 4;
  STROBES: 2;
  QUEUE: 1;
  FAULTS: 1;
  LEAD: 3;
  UPSETS: 1;

type
  link_t: scalarset(LINKS);
  seq_t: 0..SEQ_SPACE-1;
  abs_t: 0..2*SEQ_SPACE-1;
  dist_t: 0..SEQ_SPACE-1;
  credit_t: 0..POOL_MAX;
  pool_t: 1..POOL_MAX;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  entry_t: 0..DEPTH-1;
  depth_t: 0..DEPTH;
  strobe_index_t: 0..STROBES-1;
  strobe_count_t: 0..STROBES;
  queue_t: 0..QUEUE;
  fault_t: 0..FAULTS;
  upset_t: 0..UPSETS;
  slot_state_t: enum { FREE, WRITING, STORED };

  head_t: record
    flit: abs_t;
    bad: boolean;
  end;

  strobe_t: record
    link: link_t;
    discard: boolean;
    flit: abs_t;
  end;

  partition_t: record
    enabled: boolean;
    pool: pool_t;
    tracked: credit_t;
    slot_state: array [slot_t] of slot_state_t;
    slot_flit: array [slot_t] of abs_t;
    write_ptr: slot_t;
    read_ptr: slot_t;
    stored: slot_count_t;
    window: array [entry_t] of head_t;
    heads: depth_t;
  end;

  transmitter_t: record
    credits: credit_t;
    pending: abs_t;
    trained: boolean;
  end;

var
  part: array [link_t] of partition_t;
  tx: array [link_t] of transmitter_t;
  stripe: array [link_t] of boolean;
  tx_flit: abs_t;
  last_sent: abs_t;
  faults: fault_t;
  upsets: upset_t;

  next_seq: seq_t;
  next_flit: abs_t;
  need_start: boolean;
  start_number: abs_t;
  strobe: array [strobe_index_t] of strobe_t;
  strobes: strobe_count_t;
  queue_reserved: queue_t;
  queue_filled: queue_t;

  core_pool: pool_t;
  fabric_en: array [link_t] of boolean;
  transfer_en: array [link_t] of boolean;
  request: boolean;
  acknowledge: boolean;
  dirty: boolean;
  fabric_sees_reset: boolean;
  core_in_reset: boolean;
  quiet: boolean;

-- sequence arithmetic modulo the space
function distance(a: seq_t; b: seq_t): dist_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function inc(a: seq_t): seq_t;
begin
  return (a + 1) % SEQ_SPACE;
end;

-- the header carries the low bits of the flit number, the rest is a ghost
function header(f: abs_t): seq_t;
begin
  return f % SEQ_SPACE;
end;

function held(l: link_t): 0..SLOTS+DEPTH;
var n: 0..SLOTS+DEPTH;
begin
  n := part[l].stored + part[l].heads;
  return n;
end;

function in_flight(l: link_t): strobe_count_t;
var n: strobe_count_t;
begin
  n := 0;
  for i: strobe_index_t do
    if i < strobes & strobe[i].link = l then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- head the merge sees, past the strobes in flight to that link
function has_front(l: link_t): boolean;
begin
  return in_flight(l) < part[l].heads;
end;

function front_bad(l: link_t): boolean;
begin
  return part[l].window[in_flight(l)].bad;
end;

function front_seq(l: link_t): seq_t;
begin
  return header(part[l].window[in_flight(l)].flit);
end;

function stale(s: seq_t): boolean;
begin
  return distance(s, next_seq) >= HALF;
end;

function good_front(l: link_t): boolean;
begin
  if !has_front(l) then
    return false;
  endif;
  if front_bad(l) then
    return false;
  endif;
  return !stale(front_seq(l));
end;

function counted(l: link_t): boolean;
begin
  return stripe[l] | part[l].enabled | held(l) > 0;
end;

function any_match(): boolean;
begin
  return exists l: link_t do good_front(l) & front_seq(l) = next_seq endexists;
end;

function any_good_front(): boolean;
begin
  return exists l: link_t do good_front(l) endexists;
end;

-- oldest head ahead of next_seq, over fronts that are good
function jump_target(): seq_t;
var best: dist_t;
begin
  best := SEQ_SPACE - 1;
  for l: link_t do
    if good_front(l) then
      if distance(front_seq(l), next_seq) > 0 & distance(front_seq(l), next_seq) < best then
        best := distance(front_seq(l), next_seq);
      endif;
    endif;
  endfor;
  return (next_seq + best) % SEQ_SPACE;
end;

-- true when sequence s can still reach a window, good
function live(s: seq_t): boolean;
begin
  for l: link_t do
    if !isundefined(tx[l].pending) then
      if header(tx[l].pending) = s then
        return true;
      endif;
    endif;
    for k: slot_t do
      if part[l].slot_state[k] != FREE then
        if header(part[l].slot_flit[k]) = s then
          return true;
        endif;
      endif;
    endfor;
    for e: entry_t do
      if e >= in_flight(l) & e < part[l].heads then
        if !part[l].window[e].bad then
          if header(part[l].window[e].flit) = s then
            return true;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function in_window(s: seq_t): boolean;
begin
  for l: link_t do
    for e: entry_t do
      if e >= in_flight(l) & e < part[l].heads then
        if !part[l].window[e].bad then
          if header(part[l].window[e].flit) = s then
            return true;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- transmitter keeps every live sequence within half the space
function window_ok(s: seq_t): boolean;
var base: seq_t;
begin
  if isundefined(next_seq) then
    base := header(start_number);
  else
    base := next_seq;
  endif;
  if distance(s, base) >= LEAD then
    return false;
  endif;
  for l: link_t do
    if !isundefined(tx[l].pending) then
      if distance(s, header(tx[l].pending)) >= LEAD then
        return false;
      endif;
    endif;
    for k: slot_t do
      if part[l].slot_state[k] != FREE then
        if distance(s, header(part[l].slot_flit[k])) >= LEAD then
          return false;
        endif;
      endif;
    endfor;
    for e: entry_t do
      if e < part[l].heads then
        if !part[l].window[e].bad then
          if distance(s, header(part[l].window[e].flit)) >= LEAD then
            return false;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

procedure clear_partition(l: link_t);
begin
  part[l].enabled := false;
  part[l].tracked := 0;
  for k: slot_t do
    part[l].slot_state[k] := FREE;
    undefine part[l].slot_flit[k];
  endfor;
  part[l].write_ptr := 0;
  part[l].read_ptr := 0;
  part[l].stored := 0;
  for e: entry_t do
    undefine part[l].window[e];
  endfor;
  part[l].heads := 0;
end;

function back(f: abs_t; d: abs_t): abs_t;
begin
  return (f + 2 * SEQ_SPACE - d) % (2 * SEQ_SPACE);
end;

-- renumber every flit so that next is zero, since only differences matter
procedure rotate(d: abs_t);
begin
  tx_flit := back(tx_flit, d);
  start_number := back(start_number, d);
  if !isundefined(last_sent) then
    last_sent := back(last_sent, d);
  endif;
  if !isundefined(next_flit) then
    next_flit := back(next_flit, d);
    next_seq := header(next_flit);
  endif;
  for l: link_t do
    if !isundefined(tx[l].pending) then
      tx[l].pending := back(tx[l].pending, d);
    endif;
    for k: slot_t do
      if part[l].slot_state[k] != FREE then
        part[l].slot_flit[k] := back(part[l].slot_flit[k], d);
      endif;
    endfor;
    for e: entry_t do
      if e < part[l].heads then
        if !part[l].window[e].bad then
          part[l].window[e].flit := back(part[l].window[e].flit, d);
        endif;
      endif;
    endfor;
  endfor;
  for i: strobe_index_t do
    if i < strobes then
      if !isundefined(strobe[i].flit) then
        strobe[i].flit := back(strobe[i].flit, d);
      endif;
    endif;
  endfor;
end;

-- move next forward, the ghost flit number with it
procedure advance(d: dist_t);
begin
  if d = 0 | d >= HALF then
    error "next sequence moved backwards or too far";
  endif;
  next_seq := (next_seq + d) % SEQ_SPACE;
  next_flit := (next_flit + d) % (2 * SEQ_SPACE);
  rotate(next_flit);
end;

procedure push_strobe(l: link_t; discard: boolean; bad: boolean; f: abs_t);
begin
  assert strobes < STROBES "strobe queue overflow";
  strobe[strobes].link := l;
  strobe[strobes].discard := discard;
  if bad then
    undefine strobe[strobes].flit;
  else
    strobe[strobes].flit := f;
  endif;
  strobes := strobes + 1;
end;

-- flit reaches the partition, the transmitter spends its credit
procedure receive_flit(l: link_t; f: abs_t; good: boolean);
begin
  tx[l].credits := tx[l].credits - 1;
  if core_in_reset then
    return;
  endif;
  if part[l].tracked = 0 then
    if part[l].enabled then
      error "flit started on an enabled link that holds no credit";
    endif;
    return;
  endif;
  part[l].tracked := part[l].tracked - 1;
  if part[l].slot_state[part[l].write_ptr] != FREE then
    error "skew buffer slot written while owned";
  endif;
  if good then
    part[l].slot_state[part[l].write_ptr] := STORED;
    part[l].slot_flit[part[l].write_ptr] := f;
    part[l].write_ptr := (part[l].write_ptr + 1) % SLOTS;
    part[l].stored := part[l].stored + 1;
  endif;
end;

-- enable and disable as the core copy changes
procedure core_enable(l: link_t);
begin
  part[l].enabled := true;
  part[l].pool := core_pool;
  part[l].tracked := 0;
  if need_start then
    next_flit := start_number;
    next_seq := header(start_number);
    need_start := false;
    rotate(next_flit);
  endif;
end;

procedure core_disable(l: link_t);
begin
  part[l].enabled := false;
  part[l].tracked := 0;
end;

startstate
begin
  for l: link_t do
    clear_partition(l);
    part[l].enabled := true;
    part[l].pool := POOL_MAX;
    tx[l].credits := 0;
    undefine tx[l].pending;
    tx[l].trained := true;
    stripe[l] := true;
    fabric_en[l] := true;
    transfer_en[l] := true;
  endfor;
  tx_flit := 0;
  undefine last_sent;
  faults := 0;
  upsets := 0;
  next_seq := 0;
  next_flit := 0;
  need_start := false;
  start_number := 0;
  for i: strobe_index_t do
    undefine strobe[i];
  endfor;
  strobes := 0;
  queue_reserved := 0;
  queue_filled := 0;
  core_pool := POOL_MAX;
  request := false;
  acknowledge := false;
  dirty := false;
  fabric_sees_reset := false;
  core_in_reset := false;
  quiet := false;
end;

-- transmitter

ruleset l: link_t do
  rule "assign next sequence to a link"
    !quiet & stripe[l] & isundefined(tx[l].pending) & window_ok(header(tx_flit))
  ==>
  begin
    tx[l].pending := tx_flit;
    last_sent := tx_flit;
    tx_flit := (tx_flit + 1) % (2 * SEQ_SPACE);
  end;

  rule "send pending flit"
    !isundefined(tx[l].pending) & tx[l].credits > 0
  ==>
  begin
    receive_flit(l, tx[l].pending, true);
    undefine tx[l].pending;
  end;

  rule "send pending flit with bad CRC"
    !quiet & !isundefined(tx[l].pending) & tx[l].credits > 0 & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    receive_flit(l, tx[l].pending, false);
    undefine tx[l].pending;
  end;

  rule "replay last flit"
    !quiet & faults < FAULTS & !isundefined(last_sent) & tx[l].credits > 0
    & isundefined(tx[l].pending) & stripe[l]
  ==>
  begin
    faults := faults + 1;
    receive_flit(l, last_sent, true);
  end;

endruleset;

rule "sequence never sent"
  !quiet & faults < FAULTS & window_ok(header(tx_flit))
==>
begin
  faults := faults + 1;
  undefine last_sent;
  tx_flit := (tx_flit + 1) % (2 * SEQ_SPACE);
end;

-- partition

ruleset l: link_t do
  ruleset bad: boolean do
    rule "prefetch oldest slot"
      part[l].stored > 0 & part[l].heads < DEPTH & !core_in_reset
      & (!bad | faults < FAULTS & !quiet)
    ==>
    var r: slot_t;
    begin
      r := part[l].read_ptr;
      if part[l].slot_state[r] != STORED then
        error "prefetch read a slot that is not committed";
      endif;
      part[l].window[part[l].heads].bad := bad;
      if bad then
        faults := faults + 1;
        undefine part[l].window[part[l].heads].flit;
      else
        part[l].window[part[l].heads].flit := part[l].slot_flit[r];
      endif;
      part[l].heads := part[l].heads + 1;
      part[l].slot_state[r] := FREE;
      undefine part[l].slot_flit[r];
      part[l].read_ptr := (r + 1) % SLOTS;
      part[l].stored := part[l].stored - 1;
    end;
  endruleset;

  rule "grant credits"
    part[l].enabled & !core_in_reset & part[l].tracked + held(l) < part[l].pool
  ==>
  var grant: credit_t;
  begin
    grant := part[l].pool - part[l].tracked - held(l);
    part[l].tracked := part[l].tracked + grant;
    tx[l].credits := tx[l].credits + grant;
  end;
endruleset;

-- release strobe reaches its partition and the head leaves
rule "strobe reaches partition"
  strobes > 0
==>
var l: link_t;
begin
  l := strobe[0].link;
  if part[l].heads = 0 then
    error "strobe reached a partition with no head";
  endif;
  if strobe[0].discard then
    if part[l].window[0].bad then
      if !isundefined(strobe[0].flit) then
        error "discard strobe met a head it was not decided for";
      endif;
    elsif isundefined(strobe[0].flit) then
      error "discard strobe met a head it was not decided for";
    elsif part[l].window[0].flit != strobe[0].flit then
      error "discard strobe met a head it was not decided for";
    endif;
  else
    if part[l].window[0].bad then
      error "released head has an uncorrectable header";
    endif;
    if part[l].window[0].flit != strobe[0].flit then
      error "released flit is not the one the merge decided for";
    endif;
    queue_reserved := queue_reserved - 1;
    queue_filled := queue_filled + 1;
  endif;
  for e: entry_t do
    if e + 1 < part[l].heads then
      part[l].window[e] := part[l].window[e + 1];
    endif;
  endfor;
  part[l].heads := part[l].heads - 1;
  undefine part[l].window[part[l].heads];
  for i: strobe_index_t do
    if i + 1 < strobes then
      strobe[i] := strobe[i + 1];
    endif;
  endfor;
  strobes := strobes - 1;
  undefine strobe[strobes];
end;

rule "NoC takes a flit"
  queue_filled > 0
==>
begin
  queue_filled := queue_filled - 1;
end;

-- merge

ruleset l: link_t do
  rule "discard stale or bad head"
    !core_in_reset & !isundefined(next_seq) & has_front(l) & strobes < STROBES
    & (front_bad(l) | stale(front_seq(l)))
  ==>
  begin
    if front_bad(l) then
      push_strobe(l, true, true, 0);
    else
      push_strobe(l, true, false, part[l].window[in_flight(l)].flit);
    endif;
  end;

  rule "release next in order"
    !core_in_reset & !isundefined(next_seq) & good_front(l) & front_seq(l) = next_seq
    & strobes < STROBES & queue_reserved + queue_filled < QUEUE
  ==>
  begin
    if part[l].window[in_flight(l)].flit != next_flit then
      error "released flit is not the one sent with that sequence";
    endif;
    push_strobe(l, false, false, next_flit);
    queue_reserved := queue_reserved + 1;
    advance(1);
  end;
endruleset;

rule "skip gap when every counted link shows a head"
  !core_in_reset & !isundefined(next_seq) & any_good_front() & !any_match()
  & forall l: link_t do !counted(l) | good_front(l) endforall
==>
var target: seq_t;
var s: seq_t;
begin
  target := jump_target();
  s := next_seq;
  while s != target do
    if live(s) then
      error "gap skip passed a flit that can still arrive";
    endif;
    s := inc(s);
  endwhile;
  advance(distance(target, next_seq));
end;

-- the gap timer runs only while no head matches and none waits for a
-- discard, so backpressure or a pending discard never skips a flit
rule "skip gap at timeout"
  !core_in_reset & !isundefined(next_seq) & any_good_front() & !any_match()
  & !exists l: link_t do has_front(l) & !good_front(l) endexists
==>
var target: seq_t;
var s: seq_t;
begin
  target := jump_target();
  s := next_seq;
  while s != target do
    if in_window(s) then
      error "timeout skip passed a head that is in a window";
    endif;
    s := inc(s);
  endwhile;
  advance(distance(target, next_seq));
end;

-- software and link layer

ruleset l: link_t do
  rule "software enables a trained link"
    !fabric_en[l] & tx[l].trained & !fabric_sees_reset
  ==>
  begin
    fabric_en[l] := true;
    dirty := true;
  end;

  rule "software disables a link"
    !quiet & fabric_en[l] & !fabric_sees_reset & upsets < UPSETS
  ==>
  begin
    upsets := upsets + 1;
    fabric_en[l] := false;
    tx[l].trained := false;
    dirty := true;
  end;

  -- retraining resets the link at both ends, software waits for the transfer
  rule "software retrains a disabled link"
    !fabric_en[l] & !tx[l].trained & !dirty & !request & !acknowledge & !fabric_sees_reset
  ==>
  begin
    tx[l].credits := 0;
    tx[l].trained := true;
  end;

  -- the transmitter restripes before software removes the link
  rule "remove link from the stripe"
    !quiet & stripe[l] & isundefined(tx[l].pending) & upsets < UPSETS
  ==>
  begin
    upsets := upsets + 1;
    stripe[l] := false;
  end;

  rule "add link to the stripe"
    !stripe[l]
  ==>
  begin
    stripe[l] := true;
  end;
endruleset;


-- configuration handshake


rule "fabric starts a transfer"
  dirty & !request & !acknowledge & !fabric_sees_reset
==>
begin
  for l: link_t do
    transfer_en[l] := fabric_en[l];
  endfor;
  request := true;
  dirty := false;
end;

rule "core captures the configuration"
  request & !acknowledge & !core_in_reset
==>
begin
  for l: link_t do
    if transfer_en[l] & !part[l].enabled then
      core_enable(l);
    elsif !transfer_en[l] & part[l].enabled then
      core_disable(l);
    endif;
  endfor;
  acknowledge := true;
end;

rule "fabric sees the acknowledge"
  request & acknowledge
==>
begin
  request := false;
end;

rule "core drops the acknowledge"
  !request & acknowledge & !core_in_reset
==>
begin
  acknowledge := false;
end;

-- core reset

-- a register write just before the reset leaves a transfer open across it
ruleset open: boolean do
rule "core reset asserts"
  !quiet & !core_in_reset & upsets < UPSETS & (!open | !request & !acknowledge & !dirty)
==>
begin
  upsets := upsets + 1;
  if open then
    for l: link_t do
      transfer_en[l] := fabric_en[l];
    endfor;
    request := true;
  endif;
  core_in_reset := true;
  for l: link_t do
    clear_partition(l);
    tx[l].trained := false;
  endfor;
  for i: strobe_index_t do
    undefine strobe[i];
  endfor;
  strobes := 0;
  queue_reserved := 0;
  queue_filled := 0;
  acknowledge := false;
  undefine next_seq;
  undefine next_flit;
  need_start := true;
  start_number := tx_flit;
end;
endruleset;

rule "fabric sees the core reset"
  core_in_reset & !fabric_sees_reset
==>
begin
  fabric_sees_reset := true;
  request := false;
  for l: link_t do
    transfer_en[l] := false;
    fabric_en[l] := false;
  endfor;
  dirty := false;
end;

-- the minimum reset length covers the fabric seeing the status
rule "core reset releases"
  core_in_reset & fabric_sees_reset
==>
begin
  core_in_reset := false;
end;

rule "fabric sees the core reset end"
  !core_in_reset & fabric_sees_reset
==>
begin
  fabric_sees_reset := false;
  dirty := true;
end;

-- properties

invariant "credits plus flits held within the pool"
  forall l: link_t do
    tx[l].credits = 0
    | tx[l].credits + held(l) <= part[l].pool
  endforall;

invariant "transmitter holds at least the credits the partition counts"
  forall l: link_t do
    core_in_reset | part[l].tracked <= tx[l].credits
  endforall;

invariant "flits held fit the skew buffer"
  forall l: link_t do
    part[l].stored <= SLOTS
  endforall;

-- deadlock: once traffic stops, some rule fires until every flit has left
rule "stop traffic"
  !quiet
==>
begin
  quiet := true;
end;

rule "traffic has drained"
  quiet & strobes = 0 & queue_reserved = 0 & queue_filled = 0
  & forall l: link_t do held(l) = 0 endforall
==>
begin
end;
