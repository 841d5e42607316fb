-- Commit pipeline of the reorder buffer

const
  NPORT: 2;
  NWRITER: 3;
  NSLOT: 8;
  BANKSLOTS: 4;
  MAXLEN: 2;
  QMAX: 3;
  SEQMOD: 4;
  CMAX: 1;
  STARVE: 2;
  RESERVE: 3;
  WBDEPTH: 1;
  PKTMAX: 3;
  FIRST_WAIT_MAX: 0;
  WRITE_WAIT_MAX: 1;
  PASS_WAIT_MAX: 3;

  -- Ingress stages and the throttle of a worker that waited WAIT cycles
  THROTTLE: 0;
  WAIT: 8;
  HOLD_MAX: 3;
  FIRST_DELAY_MAX: 3;

  -- A refusal that the design does not have: no first beat while a
  -- passthrough packet that is not the oldest of its port is open
  YOUNG_REFUSAL: 0;

  -- Each nonzero value removes one rule of the design, and the run must then fail
  MUTANT: 0;

type
  port_t: 0..NPORT-1;
  writer_t: 0..NWRITER-1;
  slot_t: 0..NSLOT-1;
  bank_t: 0..1;
  seq_t: 0..SEQMOD-1;
  beat_t: 0..MAXLEN-1;
  len_t: 1..MAXLEN;
  count_t: 0..QMAX;
  slot_state_t: enum { FREE, PREFETCHED, WRITTEN, HELD };
  age_t: 0..FIRST_DELAY_MAX+3;
  offer_t: 0..NPORT*MAXLEN+1;

  ingress_rec: record
    valid: boolean;
    first: boolean;
    port: port_t;
    len: len_t;
    age: age_t;
  end;

  content_t: record
    port: port_t;
    seq: seq_t;
    beat: beat_t;
  end;

  writer_rec: record
    open: boolean;
    port: port_t;
    seq: seq_t;
    len: len_t;
    done: 0..MAXLEN;
    head: slot_t;
    tail: slot_t;
    avail: boolean;
    lost: 0..STARVE+HOLD_MAX+2;
    waited: 0..WAIT;
  end;

  desc_t: record
    head: slot_t;
    len: len_t;
  end;

  port_rec: record
    head_seq: seq_t;
    parity: 0..1;
    count: count_t;
    active: boolean;
    ready: boolean;
    next: slot_t;
    last: slot_t;
    beat: 0..MAXLEN;
    len: 0..MAXLEN;
    credit: 0..CMAX;
    first: boolean;
    first_wait: 0..3;
    pre: array [0..1] of desc_t;
  end;

  record_t: record
    valid: boolean;
    port: port_t;
    src: slot_t;
    dst: slot_t;
  end;

  buffered_t: record
    port: port_t;
    seq: seq_t;
    desc: desc_t;
  end;

  pool_t: record
    state: array [slot_t] of slot_state_t;
    data: array [slot_t] of content_t;
    link: array [slot_t] of slot_t;
    prefetch: array [bank_t] of slot_t;
    writer: array [writer_t] of writer_rec;
    port: array [port_t] of port_rec;
    linkrec: record_t;
    queue: array [port_t] of array [seq_t] of desc_t;
    wbuf: array [0..WBDEPTH-1] of buffered_t;
    wbuf_count: 0..WBDEPTH;
    rr: port_t;
    gave_up: boolean;
    write_wait: 0..WRITE_WAIT_MAX+1;
    pass_next: boolean;
    pass_wait: 0..PASS_WAIT_MAX+1;
    head: ingress_rec;
    skid: ingress_rec;
    in_ready: boolean;
    in_left: 0..MAXLEN-1;
    pass_age: age_t;
    first_written: boolean;
  end;

var
  P: pool_t;

-- Helpers

function bank_of(s: slot_t): bank_t;
begin
  return s / BANKSLOTS;
end;

function seq_add(a: seq_t; k: 0..SEQMOD): seq_t;
begin
  return (a + k) % SEQMOD;
end;

function seq_dist(a: seq_t; b: seq_t): 0..SEQMOD-1;
begin
  return (b + SEQMOD - a) % SEQMOD;
end;

function free_count(): 0..NSLOT;
var n: 0..NSLOT;
begin
  n := 0;
  for s: slot_t do
    if P.state[s] = FREE | P.state[s] = PREFETCHED then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function pool_packets(): 0..NPORT*QMAX;
var n: 0..NPORT*QMAX;
begin
  n := 0;
  for p: port_t do
    n := n + P.port[p].count;
  endfor;
  return n;
end;

function pool_empty(): boolean;
begin
  return forall p: port_t do P.port[p].count = 0 endforall;
end;

-- First beats taken by the ingress and not yet in the passthrough writer
function ingress_firsts(p: port_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if P.head.valid & P.head.first then
    if P.head.port = p then
      n := n + 1;
    endif;
  endif;
  if P.skid.valid & P.skid.first then
    if P.skid.port = p then
      n := n + 1;
    endif;
  endif;
  return n;
end;

function ingress_total(): 0..2;
var n: 0..2;
begin
  n := 0;
  if P.head.valid & P.head.first then
    n := n + 1;
  endif;
  if P.skid.valid & P.skid.first then
    n := n + 1;
  endif;
  return n;
end;

function may_write(v: writer_t): boolean;
begin
  return P.writer[v].open & P.writer[v].avail
    & (P.writer[v].seq = P.port[P.writer[v].port].head_seq | free_count() > RESERVE);
end;

function worker_starving(): boolean;
begin
  return THROTTLE = 1
    & exists v: writer_t do v > 0 & may_write(v) & P.writer[v].waited = WAIT endexists;
end;

-- Age a timed first beat by one cycle of the latency clock
function aged(a: age_t; step: 0..1): age_t;
begin
  assert a + step <= FIRST_DELAY_MAX + 2 "latency: a first beat waited too long between the ingress and its write";
  return a + step;
end;

procedure clear_ingress_beat(var b: ingress_rec);
begin
  b.valid := false;
  b.first := false;
  undefine b.port;
  undefine b.len;
  b.age := 0;
end;

-- Renumber each port's packets from its oldest one. Only the parity of the
-- oldest sequence number matters to the design, so this merges states that
-- differ by a rotation of sequence numbers.
procedure normalize();
var
  d: seq_t;
  rotated: array [seq_t] of desc_t;
begin
  for p: port_t do
    d := P.port[p].head_seq;
    if d != 0 then
      P.port[p].parity := (P.port[p].parity + d) % 2;
      P.port[p].head_seq := 0;
      for s: slot_t do
        if (P.state[s] = WRITTEN | P.state[s] = HELD) then
          if P.data[s].port = p then
            P.data[s].seq := (P.data[s].seq + SEQMOD - d) % SEQMOD;
          endif;
        endif;
      endfor;
      for w: writer_t do
        if P.writer[w].open then
          if P.writer[w].port = p then
            P.writer[w].seq := (P.writer[w].seq + SEQMOD - d) % SEQMOD;
          endif;
        endif;
      endfor;
      for q: seq_t do
        rotated[q] := P.queue[p][(q + d) % SEQMOD];
      endfor;
      P.queue[p] := rotated;
      for e: 0..WBDEPTH-1 do
        if e < P.wbuf_count then
          if P.wbuf[e].port = p then
            P.wbuf[e].seq := (P.wbuf[e].seq + SEQMOD - d) % SEQMOD;
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure clear_port_cursor(p: port_t);
begin
  P.port[p].active := false;
  P.port[p].ready := false;
  undefine P.port[p].next;
  undefine P.port[p].last;
  P.port[p].beat := 0;
  P.port[p].len := 0;
  P.port[p].first := false;
  P.port[p].first_wait := 0;
end;

procedure close_writer(w: writer_t);
begin
  P.writer[w].open := false;
  undefine P.writer[w].port;
  undefine P.writer[w].seq;
  undefine P.writer[w].len;
  undefine P.writer[w].head;
  undefine P.writer[w].tail;
  P.writer[w].done := 0;
  P.writer[w].avail := false;
  P.writer[w].lost := 0;
  P.writer[w].waited := 0;
end;

-- A slot leaves the buffer. No port may still need it.
procedure free_slot(s: slot_t; linked_now: boolean);
begin
  for p: port_t do
    if P.port[p].active & P.port[p].ready then
      assert P.port[p].next != s "ownership: slot freed while a port will read it";
    endif;
    if P.port[p].active & !P.port[p].ready & !isundefined(P.port[p].last) then
      if P.port[p].last = s then
        assert linked_now "ownership: slot freed while a port follows it";
      endif;
    endif;
  endfor;
  P.state[s] := FREE;
  undefine P.data[s];
  undefine P.link[s];
end;

-- Reset state

startstate "reset"
begin
  for s: slot_t do
    P.state[s] := FREE;
    undefine P.data[s];
    undefine P.link[s];
  endfor;
  for b: bank_t do
    P.prefetch[b] := b * BANKSLOTS;
    P.state[b * BANKSLOTS] := PREFETCHED;
  endfor;
  for w: writer_t do
    close_writer(w);
  endfor;
  for p: port_t do
    P.port[p].head_seq := 0;
    P.port[p].parity := 0;
    P.port[p].count := 0;
    P.port[p].credit := CMAX;
    clear_port_cursor(p);
    undefine P.port[p].pre;
    undefine P.queue[p];
  endfor;
  P.linkrec.valid := false;
  undefine P.linkrec.port;
  undefine P.linkrec.src;
  undefine P.linkrec.dst;
  undefine P.wbuf;
  P.wbuf_count := 0;
  P.rr := 0;
  P.gave_up := false;
  P.write_wait := 0;
  P.pass_next := false;
  P.pass_wait := 0;
  clear_ingress_beat(P.head);
  clear_ingress_beat(P.skid);
  P.in_ready := true;
  P.in_left := 0;
  P.pass_age := 0;
  P.first_written := false;
end;

-- Environment

-- Ingress is one stream, so nothing new is dispatched while the passthrough
-- writer holds an open packet or the descriptor write buffer is full. With
-- the ingress stages in the model, only a worker packet is dispatched here,
-- and only between the packets of the stream, as if its first beat had just
-- left the ingress head.
ruleset p: port_t; w: writer_t; l: len_t do
  rule "dispatch"
    !P.writer[w].open & P.port[p].count < QMAX
    & pool_packets() < PKTMAX & P.wbuf_count < WBDEPTH
    & (THROTTLE = 0 & !P.writer[0].open
       | THROTTLE = 1 & w > 0 & P.in_left = 0 & !P.head.valid & !P.skid.valid
         & (!worker_starving() | MUTANT = 8))
  ==>
  begin
    P.writer[w].open := true;
    P.writer[w].port := p;
    P.writer[w].seq := seq_add(P.port[p].head_seq, P.port[p].count);
    P.writer[w].len := l;
    P.writer[w].done := 0;
    P.writer[w].avail := false;
    P.writer[w].lost := 0;
    P.port[p].count := P.port[p].count + 1;
  end;
endruleset;

ruleset w: writer_t do
  rule "beat arrives"
    P.writer[w].open & !P.writer[w].avail & (THROTTLE = 0 | w > 0)
  ==>
  begin
    P.writer[w].avail := true;
  end;
endruleset;

ruleset p: port_t do
  rule "credit returns"
    P.port[p].credit < CMAX
  ==>
  begin
    P.port[p].credit := P.port[p].credit + 1;
  end;
endruleset;

-- One clock cycle. The sender offers the ingress nothing (0), the next beat
-- of its packet (1) or a first beat of a port and length (2 on), and offers
-- only while in_ready is high, so every offer is taken.

ruleset offer: offer_t do
rule "clock"
  offer = 0
  | THROTTLE = 1 & P.in_ready & offer = 1 & P.in_left > 0
  | THROTTLE = 1 & P.in_ready & offer >= 2 & P.in_left = 0
    & P.port[(offer - 2) / MAXLEN].count + ingress_firsts((offer - 2) / MAXLEN) < QMAX
    & pool_packets() + ingress_total() < PKTMAX
    & P.wbuf_count < WBDEPTH
==>
var
  O: pool_t;
  eligible: array [writer_t] of boolean;
  winner: writer_t;
  has_winner: boolean;
  candidate: array [port_t] of boolean;
  pick: port_t;
  reading: boolean;
  read_bank: bank_t;
  write_bank: bank_t;
  writing: boolean;
  s: slot_t;
  n: slot_t;
  w: writer_t;
  k: 0..SEQMOD-1;
  fseq: seq_t;
  closing: boolean;
  close_desc: buffered_t;
  first_write: boolean;
  tail_linked: boolean;
  macro_busy: array [bank_t] of boolean;
  found: boolean;
  all_in: boolean;
  starving: array [writer_t] of boolean;
  first_pending: boolean;
  hold: boolean;
  free_before: 0..NSLOT;
  pass_take: boolean;
  pop: boolean;
  arrival: ingress_rec;
  first_ok: boolean;
  tick: 0..1;
begin
  O := P;
  free_before := free_count();

  -- Find writers allowed to take a slot
  for v: writer_t do
    eligible[v] := O.writer[v].open & O.writer[v].avail
      & (O.writer[v].seq = O.port[O.writer[v].port].head_seq
         | free_count() > RESERVE);
  endfor;

  -- Arbitrate the write port
  has_winner := false;
  undefine winner;
  for v: writer_t do
    starving[v] := THROTTLE = 1 & v > 0 & eligible[v] & O.writer[v].waited = WAIT;
  endfor;
  first_pending := (O.head.valid & O.head.first) | (O.skid.valid & O.skid.first)
    | (O.writer[0].avail & O.writer[0].done = 0);
  hold := eligible[0] & (O.pass_next | (first_pending & MUTANT != 7));
  if THROTTLE = 1 & !hold then
    for v: writer_t do
      if !has_winner & starving[v] then
        winner := v;
        has_winner := true;
      endif;
    endfor;
  endif;
  if THROTTLE = 0 & MUTANT != 3 & !(O.pass_next & eligible[0]) then
    for v: writer_t do
      if v > 0 & !has_winner & eligible[v] & O.writer[v].lost >= STARVE then
        winner := v;
        has_winner := true;
      endif;
    endfor;
  endif;
  if !has_winner & eligible[0] then
    winner := 0;
    has_winner := true;
  endif;
  for v: writer_t do
    if v > 0 & eligible[v] then
      if !has_winner then
        winner := v;
        has_winner := true;
      elsif winner > 0 & THROTTLE = 0 & O.writer[v].lost > O.writer[winner].lost then
        winner := v;
      elsif winner > 0 & THROTTLE = 1 & O.writer[v].waited > O.writer[winner].waited then
        winner := v;
      endif;
    endif;
  endfor;

  -- Pick a port to commit
  for p: port_t do
    candidate[p] := O.port[p].ready & O.port[p].credit > 0;
  endfor;
  reading := false;
  undefine pick;
  if MUTANT != 4 then
    for p: port_t do
      if !reading & candidate[p] & O.port[p].first & O.port[p].beat = 0 then
        pick := p;
        reading := true;
      endif;
    endfor;
  endif;
  for i: 0..NPORT-1 do
    if !reading & candidate[(O.rr + i) % NPORT] then
      pick := (O.rr + i) % NPORT;
      reading := true;
    endif;
  endfor;

  -- Choose the banks
  writing := false;
  undefine read_bank;
  undefine write_bank;
  P.gave_up := false;
  if reading then
    read_bank := bank_of(O.port[pick].next);
    if has_winner & !isundefined(O.prefetch[1 - read_bank]) then
      write_bank := 1 - read_bank;
      writing := true;
    elsif has_winner & !isundefined(O.prefetch[read_bank]) & !O.gave_up & MUTANT != 2
          & (THROTTLE = 1 | !(O.port[pick].first & O.port[pick].beat = 0) | MUTANT = 6)
          & (THROTTLE = 0 | !O.first_written | MUTANT = 9) then
      -- The commit gives this cycle to the write, but never a priority first beat.
      -- With the ingress, the give-up is settled a cycle ahead as in the design,
      -- so it is refused in the cycle after any first beat's write.
      reading := false;
      write_bank := read_bank;
      writing := true;
      P.gave_up := true;
      undefine read_bank;
    endif;
  elsif has_winner then
    for b: bank_t do
      if !writing & !isundefined(O.prefetch[b]) then
        write_bank := b;
        writing := true;
      endif;
    endfor;
  endif;
  if !reading then
    undefine pick;
  endif;

  -- Check the wait of a write that a free slot could take
  if has_winner & !writing
     & (!isundefined(O.prefetch[0]) | !isundefined(O.prefetch[1])) then
    if THROTTLE = 0 & !(O.port[pick].first & O.port[pick].beat = 0)
       | THROTTLE = 1 & !O.first_written then
      P.write_wait := O.write_wait + 1;
      assert P.write_wait <= WRITE_WAIT_MAX "latency: a write waited on the bank being read";
    endif;
  else
    P.write_wait := 0;
  endif;

  -- Give a passthrough beat the write cycle after a starved worker's
  if writing & winner > 0 & eligible[0] then
    P.pass_next := true;
  elsif writing & winner = 0 then
    P.pass_next := false;
  endif;

  -- Check the wait of a passthrough beat
  if eligible[0] & !(writing & winner = 0)
     & (!isundefined(O.prefetch[0]) | !isundefined(O.prefetch[1])) then
    P.pass_wait := O.pass_wait + 1;
    assert P.pass_wait <= PASS_WAIT_MAX "latency: a passthrough beat waited too long for the write port";
  else
    P.pass_wait := 0;
  endif;

  -- Count lost write cycles
  for v: writer_t do
    if THROTTLE = 1 & starving[v] & writing & winner != v then
      P.writer[v].lost := O.writer[v].lost + 1;
      assert P.writer[v].lost <= HOLD_MAX "starvation: a worker that waited 8 cycles lost more write cycles than the beats inside";
    endif;
    if THROTTLE = 1 & v > 0 then
      if O.writer[v].avail & !(writing & winner = v) then
        if O.writer[v].waited < WAIT then
          P.writer[v].waited := O.writer[v].waited + 1;
        endif;
      else
        P.writer[v].waited := 0;
      endif;
    endif;
    if THROTTLE = 0 & v > 0 & eligible[v] & writing & winner != v then
      if P.writer[v].lost < STARVE + 2 then
        P.writer[v].lost := P.writer[v].lost + 1;
      endif;
      assert P.writer[v].lost <= STARVE + 1 "starvation: a worker writer lost the write port too often";
    endif;
  endfor;

  -- Write the beat and its link
  P.linkrec.valid := false;
  undefine P.linkrec.port;
  undefine P.linkrec.src;
  undefine P.linkrec.dst;
  closing := false;
  first_write := false;
  tail_linked := false;
  undefine n;
  undefine close_desc;
  if writing then
    w := winner;
    n := O.prefetch[write_bank];
    assert O.state[n] = PREFETCHED "ownership: write to a slot that is not free";
    P.state[n] := WRITTEN;
    P.data[n].port := O.writer[w].port;
    P.data[n].seq := O.writer[w].seq;
    P.data[n].beat := O.writer[w].done;
    undefine P.prefetch[write_bank];
    if O.writer[w].done = 0 then
      first_write := true;
      P.writer[w].head := n;
    else
      assert isundefined(O.link[O.writer[w].tail]) "ownership: a slot linked twice";
      P.link[O.writer[w].tail] := n;
      P.linkrec.valid := true;
      P.linkrec.port := O.writer[w].port;
      P.linkrec.src := O.writer[w].tail;
      P.linkrec.dst := n;
      tail_linked := true;
    endif;
    P.writer[w].tail := n;
    P.writer[w].done := O.writer[w].done + 1;
    P.writer[w].avail := false;
    P.writer[w].lost := 0;
    if O.writer[w].done + 1 = O.writer[w].len then
      closing := true;
      close_desc.port := O.writer[w].port;
      close_desc.seq := O.writer[w].seq;
      close_desc.desc.len := O.writer[w].len;
      if first_write then
        close_desc.desc.head := n;
      else
        close_desc.desc.head := O.writer[w].head;
      endif;
      close_writer(w);
    endif;
  endif;

  -- Release a tail that was read before its link
  if tail_linked & MUTANT != 1 then
    if O.state[O.writer[w].tail] = HELD then
      free_slot(O.writer[w].tail, true);
    endif;
  endif;

  -- Read the slot and check its beat
  if reading then
    s := O.port[pick].next;
    assert O.state[s] = WRITTEN "ownership: read of a slot that holds no beat";
    assert O.data[s].port = pick "data: beat of another port";
    assert O.data[s].seq = O.port[pick].head_seq "order: beat of another packet";
    assert O.data[s].beat = O.port[pick].beat "data: beat out of order";
    P.port[pick].credit := O.port[pick].credit - 1;
    P.rr := (pick + 1) % NPORT;

    -- Hold a writer's tail until it is linked
    found := false;
    for v: writer_t do
      if O.writer[v].open & O.writer[v].done > 0 & O.writer[v].tail = s then
        if !(writing & winner = v & tail_linked) then
          found := true;
        endif;
      endif;
    endfor;
    if found & MUTANT != 1 then
      P.state[s] := HELD;
    else
      P.port[pick].ready := false;
      if tail_linked then
        free_slot(s, O.writer[winner].tail = s);
      else
        free_slot(s, false);
      endif;
    endif;

    -- Advance the cursor
    P.port[pick].beat := O.port[pick].beat + 1;
    P.port[pick].first := false;
    P.port[pick].first_wait := 0;
    if O.port[pick].len != 0 & O.port[pick].beat + 1 = O.port[pick].len then
      P.port[pick].head_seq := seq_add(O.port[pick].head_seq, 1);
      P.port[pick].count := O.port[pick].count - 1;
      clear_port_cursor(pick);
      P.port[pick].pre[0] := O.port[pick].pre[1];
      undefine P.port[pick].pre[1];
    elsif !isundefined(O.link[s]) then
      P.port[pick].next := O.link[s];
      P.port[pick].ready := true;
    else
      P.port[pick].ready := false;
      undefine P.port[pick].next;
      P.port[pick].last := s;
    endif;
  endif;

  -- Follow a writer through the link-write record
  for p: port_t do
    if !(reading & pick = p) & O.port[p].active & !O.port[p].ready then
      if O.linkrec.valid & O.linkrec.port = p & O.linkrec.src = O.port[p].last then
        P.port[p].next := O.linkrec.dst;
        P.port[p].ready := true;
        undefine P.port[p].last;
      endif;
    endif;
  endfor;

  -- Find the head of each idle port
  for p: port_t do
    if !P.port[p].active & P.port[p].count > 0 then
      found := false;
      for v: writer_t do
        if !found & O.writer[v].open & O.writer[v].port = p
           & O.writer[v].seq = P.port[p].head_seq & O.writer[v].done >= 1 then
          P.port[p].next := O.writer[v].head;
          found := true;
        endif;
      endfor;
      if !found & first_write then
        if O.writer[winner].port = p & O.writer[winner].seq = P.port[p].head_seq then
          P.port[p].next := n;
          found := true;
          if O.writer[winner].len = 1 then
            P.port[p].len := 1;
          endif;
          P.port[p].first := O.port[p].credit > 0 & !O.port[p].active
            & O.port[p].head_seq = P.port[p].head_seq;
        endif;
      endif;
      if !found & !isundefined(P.port[p].pre[0].head) then
        P.port[p].next := P.port[p].pre[0].head;
        P.port[p].len := P.port[p].pre[0].len;
        found := true;
      endif;
      if found & MUTANT = 5 & !P.port[p].first then
        P.port[p].first := O.port[p].credit > 0;
      endif;
      if found then
        P.port[p].active := true;
        P.port[p].ready := true;
        P.port[p].beat := 0;
      endif;
    endif;
  endfor;

  -- A timed first beat must have priority
  if THROTTLE = 1 & first_write & winner = 0 & O.pass_age > 0 then
    assert P.port[O.writer[0].port].first "latency: a first beat with nothing older and a credit has no priority";
  endif;

  -- Route the descriptor of a closed packet
  if closing then
    fseq := close_desc.seq;
    for p: port_t do
      if p = close_desc.port & P.port[p].active & P.port[p].head_seq = fseq then
        P.port[p].len := close_desc.desc.len;
      endif;
    endfor;
    k := seq_dist(P.port[close_desc.port].head_seq, fseq);
    if k <= 1 then
      assert isundefined(P.port[close_desc.port].pre[k].head) "ownership: prefetched descriptor written twice";
      P.port[close_desc.port].pre[k] := close_desc.desc;
    else
      assert P.wbuf_count < WBDEPTH "descriptor write buffer overflow";
      P.wbuf[P.wbuf_count] := close_desc;
      P.wbuf_count := P.wbuf_count + 1;
    endif;
  endif;

  -- Prefetch descriptors, reads before writes
  for b: bank_t do
    macro_busy[b] := false;
  endfor;
  for p: port_t do
    for j: 0..1 do
      fseq := seq_add(P.port[p].head_seq, j);
      if isundefined(P.port[p].pre[j].head) & j < P.port[p].count then
        found := false;
        for e: 0..WBDEPTH-1 do
          if !found & e < P.wbuf_count then
            if P.wbuf[e].port = p & P.wbuf[e].seq = fseq then
              P.port[p].pre[j] := P.wbuf[e].desc;
              found := true;
              for f: 0..WBDEPTH-1 do
                if f >= e & f + 1 < P.wbuf_count then
                  P.wbuf[f] := P.wbuf[f + 1];
                endif;
              endfor;
              undefine P.wbuf[P.wbuf_count - 1];
              P.wbuf_count := P.wbuf_count - 1;
            endif;
          endif;
        endfor;
        if !found & !isundefined(P.queue[p][fseq].head) & !macro_busy[(P.port[p].parity + fseq) % 2] then
          macro_busy[(P.port[p].parity + fseq) % 2] := true;
          P.port[p].pre[j] := P.queue[p][fseq];
          undefine P.queue[p][fseq];
        endif;
      endif;
    endfor;
  endfor;

  -- Drain the write buffer into an idle macro
  if P.wbuf_count > 0 then
    if !macro_busy[(P.port[P.wbuf[0].port].parity + P.wbuf[0].seq) % 2] then
      assert isundefined(P.queue[P.wbuf[0].port][P.wbuf[0].seq].head) "ownership: descriptor entry written twice";
      P.queue[P.wbuf[0].port][P.wbuf[0].seq] := P.wbuf[0].desc;
      for f: 0..WBDEPTH-1 do
        if f + 1 < P.wbuf_count then
          P.wbuf[f] := P.wbuf[f + 1];
        endif;
      endfor;
      undefine P.wbuf[P.wbuf_count - 1];
      P.wbuf_count := P.wbuf_count - 1;
    endif;
  endif;

  -- Refill the free slot prefetch from the registered vector
  for b: bank_t do
    if isundefined(P.prefetch[b]) then
      for i: 0..BANKSLOTS-1 do
        if isundefined(P.prefetch[b]) & O.state[b * BANKSLOTS + i] = FREE
           & P.state[b * BANKSLOTS + i] = FREE then
          P.prefetch[b] := b * BANKSLOTS + i;
          P.state[b * BANKSLOTS + i] := PREFETCHED;
        endif;
      endfor;
    endif;
  endfor;

  -- Check the first-beat latency
  for p: port_t do
    if P.port[p].first & P.port[p].ready & P.port[p].beat = 0 & O.port[p].first & O.port[p].ready then
      P.port[p].first_wait := O.port[p].first_wait + 1;
      assert P.port[p].first_wait <= FIRST_WAIT_MAX "latency: a first beat with priority was not read at once";
    endif;
  endfor;

  -- Move the ingress stages
  if THROTTLE = 1 then
    P.first_written := first_write;
    pass_take := writing & winner = 0;
    pop := O.head.valid & (!O.writer[0].avail | pass_take);

    -- A port without credits that keeps the buffer at its reserve stops the
    -- clock of the first-beat latency, as the interface specification allows
    tick := 1;
    if free_before <= RESERVE then
      for r: slot_t do
        if O.state[r] = WRITTEN | O.state[r] = HELD then
          if O.port[O.data[r].port].credit = 0 then
            tick := 0;
          endif;
        endif;
      endfor;
    endif;

    -- Age a timed first beat left in the passthrough writer
    P.pass_age := 0;
    if O.writer[0].avail & !pass_take & O.pass_age > 0 then
      P.pass_age := aged(O.pass_age, tick);
    endif;

    -- Load the head beat into the passthrough writer
    if pop then
      if O.head.first then
        assert !P.writer[0].open "ingress: first beat behind an open passthrough packet";
        assert P.port[O.head.port].count < QMAX "ingress: more packets than the model holds";
        P.writer[0].open := true;
        P.writer[0].port := O.head.port;
        P.writer[0].seq := seq_add(P.port[O.head.port].head_seq, P.port[O.head.port].count);
        P.writer[0].len := O.head.len;
        P.writer[0].done := 0;
        P.writer[0].lost := 0;
        P.port[O.head.port].count := P.port[O.head.port].count + 1;
      else
        assert P.writer[0].open & !P.writer[0].avail "ingress: later beat without its packet";
      endif;
      P.writer[0].avail := true;
      if O.head.age > 0 then
        P.pass_age := aged(O.head.age, tick);
      endif;
    endif;

    -- Take the offered beat, timing a first beat whose port has nothing older and a credit
    clear_ingress_beat(arrival);
    if offer > 0 then
      arrival.valid := true;
      if offer >= 2 then
        arrival.first := true;
        arrival.port := (offer - 2) / MAXLEN;
        arrival.len := (offer - 2) % MAXLEN + 1;
        if O.port[arrival.port].count = 0 & O.port[arrival.port].credit > 0
           & !(O.head.valid & O.head.first & O.head.port = arrival.port)
           & !(O.skid.valid & O.skid.first & O.skid.port = arrival.port) then
          arrival.age := 1;
        endif;
        P.in_left := arrival.len - 1;
      else
        P.in_left := O.in_left - 1;
      endif;
    endif;

    -- Age the first beats that wait in the head and the skid entry
    if O.head.age > 0 then
      P.head.age := aged(O.head.age, tick);
    endif;
    if O.skid.age > 0 then
      P.skid.age := aged(O.skid.age, tick);
    endif;

    -- Shift the head and its skid entry
    if !O.head.valid | pop then
      if O.skid.valid then
        P.head := P.skid;
        P.skid := arrival;
      else
        P.head := arrival;
        clear_ingress_beat(P.skid);
      endif;
    else
      if O.skid.valid then
        assert offer = 0 "ingress: beat taken with the skid entry full";
      else
        P.skid := arrival;
      endif;
    endif;

    -- Register in_ready: room, no stalled head, and a first beat only where the rules allow
    first_ok := !(exists v: writer_t do starving[v] endexists) | MUTANT = 8;
    if YOUNG_REFUSAL = 1 then
      if P.writer[0].open then
        if P.writer[0].seq != P.port[P.writer[0].port].head_seq then
          first_ok := false;
        endif;
      endif;
      if P.head.valid & P.head.first then
        if P.port[P.head.port].count > 0 then
          first_ok := false;
        endif;
      endif;
      if P.skid.valid & P.skid.first then
        if P.port[P.skid.port].count > 0 | P.head.first & P.head.port = P.skid.port then
          first_ok := false;
        endif;
      endif;
    endif;
    P.in_ready := !(P.head.valid & P.skid.valid) & !(O.head.valid & !pop)
      & (P.in_left > 0 | first_ok);
  endif;

  -- A cycle that changes nothing while every credit and beat is in is a deadlock
  all_in := forall p: port_t do O.port[p].credit = CMAX endforall
    & forall v: writer_t do !O.writer[v].open | O.writer[v].avail | THROTTLE = 1 & v = 0 endforall
    & !(O.in_left > 0 & O.in_ready & offer = 0);
  assert !(all_in & (!pool_empty() | O.head.valid | !O.in_ready) & P = O) "deadlock: no progress with every credit and beat in";

  normalize();
end;
endruleset;

-- Properties

invariant "ownership: slot count"
  forall s: slot_t do
    (P.state[s] = FREE | P.state[s] = PREFETCHED) -> isundefined(P.data[s].port)
  endforall;

invariant "ownership: no slot leaks when the pool is empty"
  (pool_empty() & forall w: writer_t do !P.writer[w].open endforall)
  -> forall s: slot_t do P.state[s] = FREE | P.state[s] = PREFETCHED endforall;

invariant "ownership: a held slot is a tail"
  forall s: slot_t do
    P.state[s] = HELD ->
      exists w: writer_t do P.writer[w].open & P.writer[w].done > 0 & P.writer[w].tail = s endexists
  endforall;
