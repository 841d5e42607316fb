-- Reorder protocol messages

const
  NPORT: 1;
  NSLOT: 3;
  MAXLEN: 2;
  QMAX: 2;
  SEQMOD: 3;
  TM_PLACES: 1;
  INIT_RESET_VALUE: 2;
  RESETS: 1;

  -- The commit here reads only whole packets, so the reserve is one packet
  RESERVE: MAXLEN;

  -- Each nonzero value removes one rule of the design, and the run must then fail
  MUTANT: 0;

type
  port_t: 0..NPORT-1;
  slot_t: 0..NSLOT-1;
  seq_t: 0..SEQMOD-1;
  len_t: 1..MAXLEN;
  writer_t: 0..1;
  slot_state_t: enum { FREE, WRITTEN };
  seq_state_t: enum { OFF, STARTING, RELEASING, ON, DRAINING, STOPPING };

  packet_t: record
    port: port_t;
    seq: seq_t;
    len: len_t;
  end;

  -- A beat on the worker's transmit port, or the unknown value of an
  -- unreset worker
  tx_t: record
    valid: boolean;
    phantom: boolean;
    port: port_t;
    seq: seq_t;
    beat: 0..MAXLEN-1;
    last: boolean;
  end;

  writer_rec: record
    open: boolean;
    port: port_t;
    seq: seq_t;
    done: 0..MAXLEN;
    tail: slot_t;
    head: slot_t;
  end;

  desc_t: record
    head: slot_t;
    len: len_t;
  end;

  commit_rec: record
    head_seq: seq_t;
    count: 0..QMAX;
    active: boolean;
    next: slot_t;
    beat: 0..MAXLEN;
    len: len_t;
    credit: 0..TM_PLACES+INIT_RESET_VALUE+1;
  end;

var
  -- Buffer
  slot_state: array [slot_t] of slot_state_t;
  slot_data: array [slot_t] of record port: port_t; seq: seq_t; beat: 0..MAXLEN-1; end;
  link: array [slot_t] of slot_t;
  linked: array [slot_t] of boolean;

  -- Dispatcher, writers and descriptor queues
  next_seq: array [port_t] of seq_t;
  tagq: array [0..QMAX*NPORT-1] of packet_t;
  tagq_count: 0..QMAX*NPORT;
  writer: array [writer_t] of writer_rec;
  ingress: record busy: boolean; pkt: packet_t; beat: 0..MAXLEN; end;
  descq: array [port_t] of array [seq_t] of desc_t;
  commit: array [port_t] of commit_rec;

  -- Worker, its link and its sequencer
  rx: record valid: boolean; pkt: packet_t; end;
  worker: record
    rail: boolean;
    clock: boolean;
    reset: boolean;
    clean: boolean;
    busy: boolean;
    pkt: packet_t;
    sent: 0..MAXLEN;
  end;
  tx: tx_t;
  sequencer: seq_state_t;
  clamp: boolean;
  power_req: boolean;
  enable_seen: boolean;
  open: 0..QMAX*NPORT;

  -- Credits, registers and the traffic manager
  credit_init: 0..INIT_RESET_VALUE;
  loaded: boolean;
  tm_free: array [port_t] of 0..TM_PLACES;
  credit_wire: array [port_t] of 0..TM_PLACES;
  resets_left: 0..RESETS;

-- Helpers

function idle_worker(): boolean;
begin
  return !worker.busy & !rx.valid & !tx.valid;
end;

function pool_packets(p: port_t): 0..QMAX;
begin
  return commit[p].count;
end;

procedure clear_writer(w: writer_t);
begin
  writer[w].open := false;
  undefine writer[w].port;
  undefine writer[w].seq;
  undefine writer[w].tail;
  undefine writer[w].head;
  writer[w].done := 0;
end;

procedure clear_commit(p: port_t);
begin
  commit[p].active := false;
  undefine commit[p].next;
  undefine commit[p].len;
  commit[p].beat := 0;
end;

procedure clear_tx();
begin
  tx.valid := false;
  tx.phantom := false;
  undefine tx.port;
  undefine tx.seq;
  undefine tx.beat;
  tx.last := false;
end;

procedure worker_lose_state();
begin
  worker.clean := false;
  worker.busy := false;
  undefine worker.pkt;
  worker.sent := 0;
  rx.valid := false;
  undefine rx.pkt;
  clear_tx();
end;

-- rst_n of the pool clears every clk register. The traffic manager is drained.
procedure pool_reset();
begin
  for s: slot_t do
    slot_state[s] := FREE;
    undefine slot_data[s];
    undefine link[s];
    linked[s] := false;
  endfor;
  for p: port_t do
    next_seq[p] := 0;
    commit[p].head_seq := 0;
    commit[p].count := 0;
    clear_commit(p);
    if MUTANT = 3 then
      commit[p].credit := INIT_RESET_VALUE;
    else
      commit[p].credit := 0;
    endif;
    undefine descq[p];
    tm_free[p] := TM_PLACES;
  endfor;
  undefine tagq;
  tagq_count := 0;
  for w: writer_t do
    clear_writer(w);
  endfor;
  ingress.busy := false;
  undefine ingress.pkt;
  ingress.beat := 0;
  sequencer := OFF;
  clamp := true;
  worker.clock := false;
  worker.reset := true;
  power_req := false;
  enable_seen := false;
  open := 0;
  worker_lose_state();
  credit_init := INIT_RESET_VALUE;
  loaded := false;
end;

startstate "power on"
begin
  worker.rail := true;
  for p: port_t do
    credit_wire[p] := 0;
  endfor;
  resets_left := RESETS;
  pool_reset();
end;

-- Buffer messages. A message that the slot's state does not expect is an error.

procedure msg_write(s: slot_t; p: port_t; q: seq_t; b: 0..MAXLEN-1);
begin
  if slot_state[s] != FREE then
    error "beat write to a slot that is not free";
  endif;
  slot_state[s] := WRITTEN;
  slot_data[s].port := p;
  slot_data[s].seq := q;
  slot_data[s].beat := b;
end;

procedure msg_link(w: writer_t; src: slot_t; dst: slot_t);
begin
  if slot_state[src] != WRITTEN | linked[src] | src != writer[w].tail then
    error "link from a slot that is not the writer's unlinked tail";
  endif;
  link[src] := dst;
  linked[src] := true;
end;

procedure msg_desc(p: port_t; q: seq_t; d: desc_t);
begin
  if !isundefined(descq[p][q].head) then
    error "descriptor written to a full entry";
  endif;
  if (q + SEQMOD - commit[p].head_seq) % SEQMOD >= commit[p].count then
    error "descriptor for a sequence number outside the port's window";
  endif;
  descq[p][q] := d;
end;

procedure msg_free(s: slot_t);
begin
  if slot_state[s] != WRITTEN then
    error "free of a slot that holds no beat";
  endif;
  slot_state[s] := FREE;
  undefine slot_data[s];
  undefine link[s];
  linked[s] := false;
end;

-- Write one beat for a writer into the lowest free slot
procedure write_beat(w: writer_t; last: boolean);
var
  n: slot_t;
  d: desc_t;
begin
  n := 0;
  while slot_state[n] != FREE do
    n := n + 1;
  endwhile;
  msg_write(n, writer[w].port, writer[w].seq, writer[w].done);
  if writer[w].done = 0 then
    writer[w].head := n;
  else
    msg_link(w, writer[w].tail, n);
  endif;
  writer[w].tail := n;
  writer[w].done := writer[w].done + 1;
  if last then
    d.head := writer[w].head;
    d.len := writer[w].done;
    msg_desc(writer[w].port, writer[w].seq, d);
    clear_writer(w);
  endif;
end;

function slot_available(p: port_t; q: seq_t): boolean;
var free: 0..NSLOT;
begin
  free := 0;
  for s: slot_t do
    if slot_state[s] = FREE then
      free := free + 1;
    endif;
  endfor;
  if q = commit[p].head_seq then
    return free > 0;
  endif;
  return free > RESERVE;
end;

-- Software

rule "software programs CREDIT_INIT"
  credit_init != TM_PLACES
==>
begin
  credit_init := TM_PLACES;
end;

rule "software writes CREDIT_LOAD"
  credit_init = TM_PLACES
==>
begin
  if !loaded | MUTANT = 4 then
    for p: port_t do
      commit[p].credit := credit_init;
    endfor;
    loaded := true;
  endif;
end;

rule "software sets POWER"
  !power_req & worker.rail
==>
begin
  power_req := true;
end;

rule "software clears POWER"
  power_req
==>
begin
  power_req := false;
end;

rule "board turns VDD_FRAG off"
  worker.rail & sequencer = OFF & !power_req
==>
begin
  worker.rail := false;
  worker_lose_state();
end;

rule "board turns VDD_FRAG on"
  !worker.rail
==>
begin
  worker.rail := true;
end;

rule "rst_n with the traffic manager drained"
  resets_left > 0
  & forall p: port_t do tm_free[p] = TM_PLACES & credit_wire[p] = 0 endforall
==>
begin
  resets_left := resets_left - 1;
  pool_reset();
end;

-- Sequencer

rule "sequencer starts the worker clock"
  sequencer = OFF & power_req & worker.rail
==>
begin
  sequencer := STARTING;
  worker.clock := true;
end;

rule "worker reset sees a clock edge"
  worker.clock & worker.reset & worker.rail & !worker.clean
==>
begin
  worker.clean := true;
  worker.busy := false;
  undefine worker.pkt;
  worker.sent := 0;
  clear_tx();
end;

rule "sequencer releases the clamps"
  sequencer = STARTING & (worker.clean | MUTANT = 1)
==>
begin
  clamp := false;
  sequencer := RELEASING;
end;

rule "sequencer releases the worker reset"
  sequencer = RELEASING
==>
begin
  worker.reset := false;
  sequencer := ON;
end;

rule "dispatcher sees the enable"
  enable_seen != (sequencer = ON & power_req)
==>
begin
  enable_seen := (sequencer = ON & power_req);
end;

rule "sequencer starts to drain"
  sequencer = ON & !power_req
==>
begin
  sequencer := DRAINING;
end;

rule "sequencer isolates a drained worker"
  sequencer = DRAINING & idle_worker() & open = 0 & (!enable_seen | MUTANT = 2)
==>
begin
  clamp := true;
  worker.reset := true;
  sequencer := STOPPING;
end;

rule "sequencer stops the worker clock"
  sequencer = STOPPING
==>
begin
  worker.clock := false;
  sequencer := OFF;
end;

-- Dispatcher

ruleset p: port_t; l: len_t; frag: boolean do
  rule "dispatcher takes a packet"
    !ingress.busy & commit[p].count < QMAX & !(frag & enable_seen & rx.valid)
  ==>
  var pkt: packet_t;
  begin
    pkt.port := p;
    pkt.seq := next_seq[p];
    pkt.len := l;
    next_seq[p] := (next_seq[p] + 1) % SEQMOD;
    commit[p].count := commit[p].count + 1;
    if frag & enable_seen then
      rx.valid := true;
      rx.pkt := pkt;
      tagq[tagq_count] := pkt;
      tagq_count := tagq_count + 1;
      open := open + 1;
    else
      ingress.busy := true;
      ingress.pkt := pkt;
      ingress.beat := 0;
    endif;
  end;
endruleset;

-- Passthrough writer

rule "passthrough writes a beat"
  ingress.busy & slot_available(ingress.pkt.port, ingress.pkt.seq)
==>
begin
  if !writer[0].open then
    writer[0].open := true;
    writer[0].port := ingress.pkt.port;
    writer[0].seq := ingress.pkt.seq;
    writer[0].done := 0;
  endif;
  write_beat(0, ingress.beat + 1 = ingress.pkt.len);
  ingress.beat := ingress.beat + 1;
  if ingress.beat = ingress.pkt.len then
    ingress.busy := false;
    undefine ingress.pkt;
    ingress.beat := 0;
  endif;
end;

-- Worker

rule "worker takes a packet"
  rx.valid & !worker.busy
==>
begin
  if !worker.rail | !worker.clock | worker.reset | clamp then
    error "packet sent to a worker that is not on";
  endif;
  worker.busy := true;
  worker.pkt := rx.pkt;
  worker.sent := 0;
  rx.valid := false;
  undefine rx.pkt;
end;

rule "worker sends a beat"
  worker.busy & !tx.valid & worker.clock & !worker.reset
==>
begin
  tx.valid := true;
  tx.phantom := false;
  tx.port := worker.pkt.port;
  tx.seq := worker.pkt.seq;
  tx.beat := worker.sent;
  tx.last := worker.sent + 1 = worker.pkt.len;
  worker.sent := worker.sent + 1;
  if worker.sent = worker.pkt.len then
    worker.busy := false;
    undefine worker.pkt;
    worker.sent := 0;
  endif;
end;

-- An unreset worker drives unknown values, which may look like a beat
rule "unreset worker drives a phantom beat"
  worker.rail & worker.clock & !worker.reset & !worker.clean & !tx.valid
==>
begin
  tx.valid := true;
  tx.phantom := true;
end;

-- Worker writer, behind the clamps

rule "worker beat passes the clamps"
  tx.valid & !clamp & (tx.phantom | slot_available(tx.port, tx.seq))
==>
var t: packet_t;
begin
  if tx.phantom then
    error "phantom beat from an unreset worker passed the clamps";
  endif;
  if tagq_count = 0 then
    error "worker beat with no tag in the queue";
  endif;
  t := tagq[0];
  if t.port != tx.port | t.seq != tx.seq then
    error "worker beat whose tag is not the oldest in the queue";
  endif;
  if !writer[1].open then
    if tx.beat != 0 then
      error "worker beat that does not start a packet";
    endif;
    writer[1].open := true;
    writer[1].port := tx.port;
    writer[1].seq := tx.seq;
    writer[1].done := 0;
  endif;
  write_beat(1, tx.last);
  if tx.last then
    for i: 0..QMAX*NPORT-2 do
      if i + 1 < tagq_count then
        tagq[i] := tagq[i + 1];
      endif;
    endfor;
    undefine tagq[tagq_count - 1];
    tagq_count := tagq_count - 1;
    open := open - 1;
  endif;
  clear_tx();
end;

-- Commit, one beat of one port

ruleset p: port_t do
  rule "commit finds a descriptor"
    !commit[p].active & commit[p].count > 0
    & !isundefined(descq[p][commit[p].head_seq].head)
  ==>
  begin
    commit[p].active := true;
    commit[p].next := descq[p][commit[p].head_seq].head;
    commit[p].len := descq[p][commit[p].head_seq].len;
    commit[p].beat := 0;
    undefine descq[p][commit[p].head_seq];
  end;

  rule "commit sends a beat"
    commit[p].active & commit[p].credit > 0
  ==>
  var s: slot_t;
  begin
    s := commit[p].next;
    if slot_state[s] != WRITTEN then
      error "commit read of a slot that holds no beat";
    endif;
    assert slot_data[s].port = p "data: beat of another port";
    assert slot_data[s].seq = commit[p].head_seq "order: beat of another packet";
    assert slot_data[s].beat = commit[p].beat "data: beat out of order";
    if tm_free[p] = 0 then
      error "egress beat with no place in the traffic manager";
    endif;
    tm_free[p] := tm_free[p] - 1;
    commit[p].credit := commit[p].credit - 1;
    commit[p].beat := commit[p].beat + 1;
    if commit[p].beat = commit[p].len then
      msg_free(s);
      commit[p].head_seq := (commit[p].head_seq + 1) % SEQMOD;
      commit[p].count := commit[p].count - 1;
      clear_commit(p);
    else
      if !linked[s] then
        error "commit follows a link that was never written";
      endif;
      commit[p].next := link[s];
      msg_free(s);
    endif;
  end;

  rule "traffic manager returns a credit"
    tm_free[p] < TM_PLACES & credit_wire[p] + tm_free[p] < TM_PLACES
  ==>
  begin
    credit_wire[p] := credit_wire[p] + 1;
  end;

  rule "credit arrives"
    credit_wire[p] > 0
  ==>
  begin
    credit_wire[p] := credit_wire[p] - 1;
    tm_free[p] := tm_free[p] + 1;
    if loaded then
      if commit[p].credit >= TM_PLACES then
        error "credit counter above the traffic manager's places";
      endif;
      commit[p].credit := commit[p].credit + 1;
    endif;
  end;
endruleset;

-- Properties

invariant "a worker with a packet in the pool is not isolated"
  (open > 0) -> (sequencer = ON | sequencer = DRAINING | sequencer = RELEASING);

invariant "the rail is off only while the worker is off"
  !worker.rail -> (sequencer = OFF & clamp & worker.reset & !worker.clock);

invariant "the reset holds until the clamps release"
  !clamp -> worker.clean;

liveness "the pool can drain"
  forall p: port_t do commit[p].count = 0 endforall;
