-- Goslarite-RSQ merge pipeline model

-- One rule is one core_clk cycle. Cut down to finish within five minutes on
-- four threads: two links, a prefetch depth of 3, a 3-bit sequence space, one
-- head entering a window per cycle and one uncorrectable header in each run.
-- The skew buffer and the prefetch read are reduced to that choice of head,
-- every link is in the stripe mask, and the gap timer is an input that may
-- expire in any cycle in which it would count. At this sequence size the
-- transmitter cannot keep the merge busy in every cycle, so the invariant on
-- the queue rate holds without being exercised; a 4-bit space exercises it
-- and fails a 5-entry queue, but takes longer than the limit with 6 entries.

const
  LINKS: 2;
  DEPTH: 3;
  SEQ_SPACE: 8;
  HALF: 4;
  QUEUE: 6;
  COMPARE: 3;
  STAGES: 3;
  UPSETS: 1;
  RUN: 7;
  STALL: 8;

type
  link_t: 0..LINKS-1;
  seq_t: 0..SEQ_SPACE-1;
  dist_t: 0..SEQ_SPACE-1;
  entry_t: 0..DEPTH-1;
  depth_t: 0..DEPTH;
  queue_t: 0..QUEUE;
  stage_t: 1..STAGES;
  compare_t: 1..COMPARE;
  upset_t: 0..UPSETS;
  run_t: 0..RUN;
  stall_t: 0..STALL;
  arrival_t: enum { NONE, FRESH, AFTER_GAP, HOLD, BAD };

  head_t: record
    seq: seq_t;
    bad: boolean;
  end;

  -- one release or discard strobe on its way to the partition
  decision_t: record
    valid: boolean;
    link: link_t;
    discard: boolean;
    bad: boolean;
    seq: seq_t;
  end;

  -- one sample of the wraparound comparison
  verdict_t: record
    valid: boolean;
    stale: array [link_t] of boolean;
    jump: boolean;
    target: seq_t;
    used: array [link_t] of boolean;
    touched: array [link_t] of boolean;
    moved: boolean;
  end;

  head_data_t: record
    seq: seq_t;
    owned: boolean;
  end;

var
  window: array [link_t] of array [entry_t] of head_t;
  heads: array [link_t] of depth_t;
  head_data: array [link_t] of head_data_t;
  stage: array [stage_t] of decision_t;
  verdict: array [compare_t] of verdict_t;
  next_seq: seq_t;
  last_out: seq_t;
  queued: queue_t;
  free_slots: queue_t;
  freed: boolean;
  tx_seq: seq_t;
  held_seq: seq_t;
  held_link: link_t;
  upsets: upset_t;
  ready_run: run_t;
  quiet: boolean;
  stall: stall_t;

function distance(a: seq_t; b: seq_t): dist_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function stale(s: seq_t): boolean;
begin
  return distance(s, next_seq) >= HALF;
end;

-- decisions of the two previous cycles, not yet in the window
function in_flight(l: link_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for k: 1..2 do
    if stage[k].valid & stage[k].link = l then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function has_front(l: link_t): boolean;
begin
  return in_flight(l) < heads[l];
end;

function good_front(l: link_t): boolean;
begin
  if !has_front(l) then
    return false;
  endif;
  if window[l][in_flight(l)].bad then
    return false;
  endif;
  return !stale(window[l][in_flight(l)].seq);
end;

function front_seq(l: link_t): seq_t;
begin
  return window[l][in_flight(l)].seq;
end;

function front_bad(l: link_t): boolean;
begin
  return has_front(l) & window[l][in_flight(l)].bad;
end;

function front_stale(l: link_t): boolean;
begin
  if !has_front(l) then
    return false;
  endif;
  if window[l][in_flight(l)].bad then
    return false;
  endif;
  return stale(window[l][in_flight(l)].seq);
end;

function any_match(): boolean;
begin
  return exists l: link_t do good_front(l) & front_seq(l) = next_seq endexists;
end;

-- true when s is a good head in a window, not yet decided
function in_window(s: seq_t): boolean;
begin
  for l: link_t do
    for e: entry_t do
      if e >= in_flight(l) & e < heads[l] then
        if !window[l][e].bad then
          if window[l][e].seq = s then
            return true;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- transmitter keeps every sequence in flight within half the space
function fresh_ok(s: seq_t): boolean;
begin
  if distance(s, next_seq) >= HALF then
    return false;
  endif;
  for l: link_t do
    for e: entry_t do
      if e < heads[l] then
        if !window[l][e].bad then
          if distance(s, window[l][e].seq) >= HALF then
            return false;
          endif;
        endif;
      endif;
    endfor;
    if head_data[l].owned then
      if distance(s, head_data[l].seq) >= HALF then
        return false;
      endif;
    endif;
  endfor;
  if !isundefined(last_out) then
    if distance(s, last_out) >= HALF then
      return false;
    endif;
  endif;
  if !isundefined(held_seq) then
    if distance(s, held_seq) >= HALF then
      return false;
    endif;
  endif;
  return true;
end;

function back(s: seq_t; d: seq_t): seq_t;
begin
  return (s + SEQ_SPACE - d) % SEQ_SPACE;
end;

-- renumber every sequence so that next is zero, since only differences matter
procedure rotate(d: seq_t);
begin
  for l: link_t do
    for e: entry_t do
      if e < heads[l] then
        if !window[l][e].bad then
          window[l][e].seq := back(window[l][e].seq, d);
        endif;
      endif;
    endfor;
    if head_data[l].owned then
      head_data[l].seq := back(head_data[l].seq, d);
    endif;
  endfor;
  for k: stage_t do
    if stage[k].valid then
      if !stage[k].bad then
        stage[k].seq := back(stage[k].seq, d);
      endif;
    endif;
  endfor;
  for c: compare_t do
    if verdict[c].valid & verdict[c].jump then
      verdict[c].target := back(verdict[c].target, d);
    endif;
  endfor;
  if !isundefined(last_out) then
    last_out := back(last_out, d);
  endif;
  tx_seq := back(tx_seq, d);
  if !isundefined(held_seq) then
    held_seq := back(held_seq, d);
  endif;
  next_seq := 0;
end;

-- a head that becomes a front cancels every comparison in flight
procedure append(l: link_t; s: seq_t; bad: boolean);
begin
  if heads[l] >= DEPTH then
    error "window entry written while owned";
  endif;
  if heads[l] <= in_flight(l) then
    for c: compare_t do
      if verdict[c].valid then
        verdict[c].touched[l] := true;
      endif;
    endfor;
  endif;
  window[l][heads[l]].bad := bad;
  if bad then
    undefine window[l][heads[l]].seq;
  else
    window[l][heads[l]].seq := s;
  endif;
  heads[l] := heads[l] + 1;
end;

startstate
begin
  for l: link_t do
    for e: entry_t do
      undefine window[l][e];
    endfor;
    heads[l] := 0;
    undefine head_data[l].seq;
    head_data[l].owned := false;
  endfor;
  for k: stage_t do
    undefine stage[k];
    stage[k].valid := false;
  endfor;
  for c: compare_t do
    undefine verdict[c];
    verdict[c].valid := false;
  endfor;
  next_seq := 0;
  undefine last_out;
  queued := 0;
  free_slots := QUEUE;
  freed := false;
  tx_seq := 0;
  undefine held_seq;
  undefine held_link;
  upsets := 0;
  ready_run := 0;
  quiet := false;
  stall := 0;
end;

-- once traffic stops, noc_rdy stays high and the timer expires at once
ruleset
  noc_rdy: boolean;
  timer_expired: boolean;
  arrival_link: link_t;
  arrival: arrival_t
do
  rule "core_clk cycle"
    (!quiet | noc_rdy & timer_expired & arrival = NONE)
    & (arrival != NONE | arrival_link = 0)
    & (arrival != BAD | upsets < UPSETS)
  ==>
  var decision: decision_t;
  var sample: verdict_t;
  var out: verdict_t;
  var released: boolean;
  var best: dist_t;
  var exhausted: boolean;
  var timing: boolean;
  var handshake: boolean;
  var popped: head_t;
  var l: link_t;
  var s: seq_t;
  var old_next: seq_t;
  var kind: arrival_t;
  begin
    -- sample the heads for the wraparound comparison
    undefine sample;
    sample.valid := true;
    sample.jump := false;
    sample.moved := false;
    best := SEQ_SPACE - 1;
    exhausted := true;
    timing := !any_match();
    for k: link_t do
      sample.stale[k] := front_stale(k);
      sample.used[k] := has_front(k);
      sample.touched[k] := false;
      if !good_front(k) then
        exhausted := false;
      endif;
      if front_bad(k) | front_stale(k) then
        timing := false;
      endif;
      if good_front(k) then
        if distance(front_seq(k), next_seq) > 0 & distance(front_seq(k), next_seq) < best then
          best := distance(front_seq(k), next_seq);
        endif;
      endif;
    endfor;
    if best < HALF & !any_match() & (exhausted | timing & timer_expired) then
      sample.jump := true;
      sample.target := (next_seq + best) % SEQ_SPACE;
    endif;

    -- decide in the cycle loop
    undefine decision;
    decision.valid := false;
    released := false;
    old_next := next_seq;
    out := verdict[COMPARE];
    for k: link_t do
      if !decision.valid & good_front(k) & front_seq(k) = next_seq & free_slots > 0 then
        decision.valid := true;
        decision.link := k;
        decision.discard := false;
        decision.bad := false;
        decision.seq := next_seq;
        released := true;
      endif;
    endfor;
    for k: link_t do
      if !decision.valid & front_bad(k) then
        decision.valid := true;
        decision.link := k;
        decision.discard := true;
        decision.bad := true;
      endif;
    endfor;

    -- act on the comparison started COMPARE cycles ago
    if out.valid then
      for k: link_t do
        if !decision.valid & out.stale[k] & !out.touched[k] & has_front(k) then
          if !front_stale(k) then
            error "stale verdict discards a good head";
          endif;
          decision.valid := true;
          decision.link := k;
          decision.discard := true;
          decision.bad := false;
          decision.seq := front_seq(k);
        endif;
      endfor;
      if !decision.valid & out.jump & !out.moved
         & forall k: link_t do !out.touched[k] endforall then
        s := next_seq;
        while s != out.target do
          if in_window(s) then
            error "gap jump passes a head that is in a window";
          endif;
          s := (s + 1) % SEQ_SPACE;
        endwhile;
        if distance(out.target, next_seq) = 0 | distance(out.target, next_seq) >= HALF then
          error "gap jump moves next backwards";
        endif;
        next_seq := out.target;
      endif;
    endif;
    if released then
      next_seq := (next_seq + 1) % SEQ_SPACE;
    endif;

    -- record this cycle's decision against every sample in flight
    for c: compare_t do
      if c < COMPARE & verdict[c].valid then
        if decision.valid then
          verdict[c].touched[decision.link] := true;
        endif;
        if next_seq != old_next then
          verdict[c].moved := true;
        endif;
      endif;
    endfor;
    if decision.valid then
      sample.touched[decision.link] := true;
    endif;
    if next_seq != old_next then
      sample.moved := true;
    endif;
    for c: compare_t do
      if c > 1 then
        verdict[COMPARE + 2 - c] := verdict[COMPARE + 1 - c];
      endif;
    endfor;
    verdict[1] := sample;

    -- output queue takes the head data loaded last cycle
    handshake := queued > 0 & noc_rdy;
    if stage[3].valid & !stage[3].discard then
      l := stage[3].link;
      if !head_data[l].owned then
        error "queue took head data that holds no released head";
      endif;
      if head_data[l].seq != stage[3].seq then
        error "released flit is not the one the merge decided for";
      endif;
      if !isundefined(last_out) then
        if distance(stage[3].seq, last_out) = 0 | distance(stage[3].seq, last_out) >= HALF then
          error "release out of global order";
        endif;
      endif;
      last_out := stage[3].seq;
      head_data[l].owned := false;
      if queued = QUEUE then
        error "output queue overflow";
      endif;
      queued := queued + 1;
    endif;
    if handshake then
      queued := queued - 1;
    endif;

    -- free-slot count, registered once more on its way to the merge
    if released then
      free_slots := free_slots - 1;
    endif;
    if freed then
      free_slots := free_slots + 1;
    endif;
    freed := handshake;

    -- partition pops the head two cycles after the strobe leaves
    if stage[2].valid then
      l := stage[2].link;
      if heads[l] = 0 then
        error "strobe reached a partition with no head";
      endif;
      popped := window[l][0];
      if stage[2].bad then
        if !popped.bad then
          error "discard strobe met a head it was not decided for";
        endif;
      elsif popped.bad then
        error "strobe decided for a good head met a bad one";
      elsif popped.seq != stage[2].seq then
        error "strobe met a head it was not decided for";
      endif;
      for e: entry_t do
        if e + 1 < heads[l] then
          window[l][e] := window[l][e + 1];
        endif;
      endfor;
      heads[l] := heads[l] - 1;
      undefine window[l][heads[l]];
      if !stage[2].discard then
        if head_data[l].owned then
          error "head data overwritten before the queue took it";
        endif;
        head_data[l].seq := popped.seq;
        head_data[l].owned := true;
      endif;
    endif;
    for k: link_t do
      if !head_data[k].owned then
        undefine head_data[k].seq;
      endif;
    endfor;
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := decision;
    if !stage[3].valid then
      undefine stage[3];
      stage[3].valid := false;
    endif;

    -- new heads from the prefetch
    l := arrival_link;
    kind := arrival;
    if heads[l] = DEPTH then
      kind := NONE;
    endif;
    -- a flit held back on its link comes first on that link
    if kind != NONE & kind != BAD & !isundefined(held_link) then
      if held_link = l then
        append(l, held_seq, false);
        undefine held_seq;
        undefine held_link;
        kind := NONE;
      endif;
    endif;
    switch kind
    case NONE:
    case HOLD:
      if fresh_ok(tx_seq) & isundefined(held_link) then
        held_seq := tx_seq;
        held_link := l;
        tx_seq := (tx_seq + 1) % SEQ_SPACE;
      endif;
    case FRESH:
      if fresh_ok(tx_seq) then
        append(l, tx_seq, false);
        tx_seq := (tx_seq + 1) % SEQ_SPACE;
      endif;
    case AFTER_GAP:
      s := (tx_seq + 1) % SEQ_SPACE;
      if fresh_ok(s) then
        append(l, s, false);
        tx_seq := (s + 1) % SEQ_SPACE;
      endif;
    case BAD:
      upsets := upsets + 1;
      append(l, 0, true);
    endswitch;

    rotate(next_seq);

    -- count cycles in which flits are held and nothing moves
    if decision.valid | handshake | !quiet then
      stall := 0;
    elsif queued > 0 | exists k: link_t do heads[k] > 0 endexists then
      if stall = STALL then
        error "deadlock: flits held and nothing moves";
      endif;
      stall := stall + 1;
    endif;

    if noc_rdy then
      if ready_run < RUN then
        ready_run := ready_run + 1;
      endif;
    else
      ready_run := 0;
    endif;
  end;
endruleset;

-- properties

invariant "queue never limits the rate once noc_rdy has stayed high"
  ready_run < RUN | free_slots > 0;

invariant "slots counted by the merge match the slots in use"
  free_slots + queued + (freed ? 1 : 0)
  + (stage[1].valid & !stage[1].discard ? 1 : 0)
  + (stage[2].valid & !stage[2].discard ? 1 : 0)
  + (stage[3].valid & !stage[3].discard ? 1 : 0) = QUEUE;

rule "stop traffic"
  !quiet
==>
begin
  quiet := true;
end;
