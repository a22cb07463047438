-- planted faults, switched on by the Makefile
const PLANT_NO_CARRY: false;
const PLANT_NO_GAP_RESYNC: false;
const PLANT_REFUSE_AFTER_UPDATE: false;
const PLANT_WAIT_FOR_TWO: false;

-- sizes
const CANDS: 2;
const SEQ_MOD: 4;
const TAG_MOD: 4;
const TUS: 2;
const TUS_OTHER: 1;
const MAX_LEN: 2;
const MAX_SIZE: 2;
const FINAL_SIZE: 1;
const STORE_WORDS: 4;
const QUEUE_BLOCKS: 2;
const PREAMBLE: 3;
const MAX_FAULTS: 1;
const MAX_RESTARTS: 1;

type
  Cand: 0..CANDS-1;
  Seq: 0..SEQ_MOD-1;
  Tag: 0..TAG_MOD-1;
  Index: 0..TUS-1;
  Count: 0..TUS;
  Size: 1..MAX_SIZE;
  Left: 0..MAX_SIZE;
  Offset: 0..MAX_LEN-1;
  Length: 0..MAX_LEN;
  Epoch: 0..MAX_RESTARTS;
  StoreIndex: 0..STORE_WORDS-1;
  StoreCount: 0..STORE_WORDS;
  QueueIndex: 0..QUEUE_BLOCKS-1;
  QueueCount: 0..QUEUE_BLOCKS;
  Fault: enum { CLEAN, DROP, HEADER, PAYLOAD, FLAG, FLAGGED };
  Kind: enum { DESC, COEF, JUNK, FILL, LOST };
  Arrival: enum { HUNT, PAYLOAD_WORDS, TRAILER };
  Phase: enum { CARRY, WORDS };

  Word: record
    kind: Kind;
    index: Index;
    epoch: Epoch;
    size: Size;
    pos: Size;
  end;

  Entry: record
    cand: Cand;
    restart: boolean;
    gap: boolean;
    good: boolean;
    tainted: boolean;
    epoch: Epoch;
    len: Length;
    has_first: boolean;
    first: Offset;
  end;

  Output: record
    valid: boolean;
    word: Word;
    eot: boolean;
    dmg: boolean;
    tag: Tag;
    count: 0..TAG_MOD;
  end;

  Sender: record
    seq: Seq;
    next: Count;
    left: Left;
    current: Index;
    size: Size;
    perr: boolean;
    rst: boolean;
    started: array [Epoch] of Count;
  end;

  Observer: record
    based: boolean;
    epoch: Epoch;
    next: Count;
    in_tu: boolean;
    index: Index;
    size: Size;
    pos: Left;
    filled: boolean;
  end;

var
  -- sender and wire
  sender: array [Cand] of Sender;
  tx_epoch: Epoch;
  restarts: 0..MAX_RESTARTS;
  faults: 0..MAX_FAULTS;
  quiet: 0..PREAMBLE;
  tx_busy: boolean;
  tx_cand: Cand;
  tx_left: Length;
  tx_fault: Fault;
  tx_size: Size;
  tx_final: boolean;

  -- arrival stage
  arrival: Arrival;
  a_entry: Entry;
  a_left: Length;
  a_trailer_ok: boolean;
  e_set: array [Cand] of boolean;
  e: array [Cand] of Seq;
  missed: array [Cand] of boolean;
  epoch_set: array [Cand] of boolean;
  epoch: array [Cand] of Epoch;
  err_known: array [Cand] of boolean;
  err: array [Cand] of boolean;

  -- block store and checked-block queue
  store: array [StoreIndex] of Word;
  stored: StoreCount;
  queue: array [QueueIndex] of Entry;
  queued: QueueCount;

  -- release stage
  r_busy: boolean;
  r_entry: Entry;
  r_phase: Phase;
  r_pos: Length;
  r_lost_sent: boolean;
  t_set: array [Cand] of boolean;
  t: array [Cand] of Tag;
  open: array [Cand] of boolean;
  remaining: array [Cand] of Left;
  resync: array [Cand] of boolean;

  -- outputs to the speed bridges
  out: array [Cand] of Output;
  obs: array [Cand] of Observer;

function tus(c: Cand): Count;
begin
  if c = 0 then
    return TUS;
  endif;
  return TUS_OTHER;
end;

-- output observer

procedure observe_restart(c: Cand; ep: Epoch);
begin
  obs[c].based := true;
  obs[c].epoch := ep;
  obs[c].next := 0;
end;

procedure observe_close(c: Cand; eot: boolean; dmg: boolean);
begin
  if obs[c].pos = obs[c].size then
    assert eot "TU longer than its descriptor";
    assert dmg = obs[c].filled "damaged flag disagrees with zero fill";
    obs[c].in_tu := false;
    obs[c].next := obs[c].index + 1;
    undefine obs[c].index;
    undefine obs[c].size;
    undefine obs[c].pos;
    undefine obs[c].filled;
  else
    assert !eot "TU ended early";
  endif;
end;

procedure observe(c: Cand; o: Output);
var covered: 0..TUS+TAG_MOD;
begin
  switch o.word.kind
  case DESC:
    assert !obs[c].in_tu "descriptor inside an open TU";
    if !obs[c].based then
      obs[c].based := true;
      obs[c].epoch := o.word.epoch;
      obs[c].next := o.word.index;
    endif;
    if o.word.epoch != obs[c].epoch then
      error "TU of a restarted stream released without the restart";
    endif;
    if o.word.index != obs[c].next then
      error "TU released out of order, or an earlier TU vanished";
    endif;
    obs[c].in_tu := true;
    obs[c].index := o.word.index;
    obs[c].size := o.word.size;
    obs[c].pos := 0;
    obs[c].filled := false;
  case COEF:
    assert obs[c].in_tu "coefficient word outside a TU";
    if o.word.epoch != obs[c].epoch | o.word.index != obs[c].index then
      error "words of another TU joined to an open TU";
    endif;
    assert !obs[c].filled "real word after zero fill";
    assert o.word.pos = obs[c].pos + 1 "coefficient word out of order";
    obs[c].pos := obs[c].pos + 1;
    observe_close(c, o.eot, o.dmg);
  case FILL:
    assert obs[c].in_tu "zero fill outside a TU";
    obs[c].filled := true;
    obs[c].pos := obs[c].pos + 1;
    observe_close(c, o.eot, o.dmg);
  case LOST:
    assert !obs[c].in_tu "lost report inside an open TU";
    assert obs[c].based "lost report before any TU";
    assert o.count >= 1 "empty lost report";
    assert o.tag = obs[c].next % TAG_MOD "lost report does not start at the next TU";
    covered := obs[c].next + o.count;
    if covered > sender[c].started[obs[c].epoch] then
      error "lost report names TUs that were never sent";
    endif;
    obs[c].next := covered;
  else
    error "junk word released";
  endswitch;
end;

-- release stage

procedure emit(c: Cand; w: Word; eot: boolean; dmg: boolean);
begin
  assert !out[c].valid "output register overwritten";
  out[c].valid := true;
  out[c].word := w;
  out[c].eot := eot;
  out[c].dmg := dmg;
end;

procedure pop_store();
begin
  assert stored > 0 "release read an empty store";
  for i: StoreIndex do
    if i < STORE_WORDS - 1 then
      store[i] := store[i + 1];
    endif;
  endfor;
  undefine store[STORE_WORDS - 1];
  stored := stored - 1;
end;

procedure pop_queue(var entry: Entry);
begin
  entry := queue[0];
  for i: QueueIndex do
    if i < QUEUE_BLOCKS - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[QUEUE_BLOCKS - 1];
  queued := queued - 1;
end;

procedure release_finish();
begin
  r_busy := false;
  undefine r_entry;
  undefine r_phase;
  undefine r_pos;
  undefine r_lost_sent;
end;

procedure release_step();
var c: Cand;
var w: Word;
var fill: Word;
var tag: Tag;
var carry: boolean;
begin
  if !r_busy then
    if queued = 0 | (PLANT_WAIT_FOR_TWO & queued < 2) then
      return;
    endif;
    pop_queue(r_entry);
    r_busy := true;
    r_phase := CARRY;
    r_pos := 0;
    r_lost_sent := false;
  endif;
  c := r_entry.cand;

  -- damaged completion, restart and gap
  if r_phase = CARRY then
    carry := r_entry.restart | r_entry.gap | (!r_entry.good & !PLANT_NO_CARRY);
    if carry & open[c] then
      if out[c].valid then
        return;
      endif;
      undefine fill;
      fill.kind := FILL;
      emit(c, fill, remaining[c] = 1, remaining[c] = 1);
      remaining[c] := remaining[c] - 1;
      if remaining[c] = 0 then
        open[c] := false;
        undefine remaining[c];
      endif;
      return;
    endif;
    if r_entry.restart then
      -- hold the restart until the old stream's last word has left
      if out[c].valid then
        return;
      endif;
      t_set[c] := true;
      t[c] := 0;
      resync[c] := true;
      observe_restart(c, r_entry.epoch);
    elsif r_entry.gap & !PLANT_NO_GAP_RESYNC then
      resync[c] := true;
    endif;
    if !r_entry.good then
      if !PLANT_NO_CARRY then
        resync[c] := true;
      endif;
      for i: Offset do
        if i < r_entry.len then
          pop_store();
        endif;
      endfor;
      release_finish();
      return;
    endif;
    if r_entry.tainted then
      error "payload of a flagged or corrupted block released as good";
    endif;
    r_phase := WORDS;
  endif;

  -- payload words, one per cycle
  w := store[0];
  if resync[c] then
    if !r_entry.has_first | r_pos < r_entry.first then
      pop_store();
      r_pos := r_pos + 1;
      if r_pos = r_entry.len then
        release_finish();
      endif;
      return;
    endif;
    resync[c] := false;
  endif;
  if out[c].valid then
    return;
  endif;
  if open[c] then
    remaining[c] := remaining[c] - 1;
    emit(c, w, remaining[c] = 0, false);
    if remaining[c] = 0 then
      open[c] := false;
      undefine remaining[c];
    endif;
  else
    if w.kind != DESC then
      error "coefficient word released as a descriptor";
    endif;
    tag := w.index % TAG_MOD;
    if t_set[c] & tag != t[c] & !r_lost_sent then
      undefine fill;
      fill.kind := LOST;
      emit(c, fill, true, false);
      out[c].tag := t[c];
      out[c].count := (tag - t[c] + TAG_MOD) % TAG_MOD;
      r_lost_sent := true;
      return;
    endif;
    t_set[c] := true;
    t[c] := (tag + 1) % TAG_MOD;
    open[c] := true;
    remaining[c] := w.size;
    emit(c, w, false, false);
  endif;
  r_lost_sent := false;
  pop_store();
  r_pos := r_pos + 1;
  if r_pos = r_entry.len then
    release_finish();
  endif;
end;

-- arrival stage, one wire word per cycle

procedure arrive_header(c: Cand; seq: Seq; rst: boolean; perr: boolean; ep: Epoch;
                        len: Length; has_first: boolean; first: Offset);
var restart: boolean;
var gap: boolean;
var room: boolean;
begin
  restart := rst | (epoch_set[c] & ep != epoch[c]);
  gap := !restart & (missed[c] | (e_set[c] & seq != e[c]));
  room := STORE_WORDS - stored >= len & queued < QUEUE_BLOCKS;

  -- a refused block leaves the tables alone and marks the gap itself, because a long stall can wrap seq
  if !room & !PLANT_REFUSE_AFTER_UPDATE then
    missed[c] := true;
    return;
  endif;

  if !restart & !gap & err_known[c] & perr != err[c] then
    error "protocol error counted for a correct sender";
  endif;
  e_set[c] := true;
  e[c] := (seq + 1) % SEQ_MOD;
  epoch_set[c] := true;
  epoch[c] := ep;
  if !room then
    return;
  endif;
  missed[c] := false;

  arrival := PAYLOAD_WORDS;
  a_left := len;
  a_entry.cand := c;
  a_entry.restart := restart;
  a_entry.gap := gap;
  a_entry.epoch := ep;
  a_entry.len := len;
  a_entry.has_first := has_first;
  if has_first then
    a_entry.first := first;
  else
    undefine a_entry.first;
  endif;
end;

procedure arrive_payload(w: Word);
begin
  assert stored < STORE_WORDS "store written beyond its reservation";
  store[stored] := w;
  stored := stored + 1;
  a_left := a_left - 1;
  if a_left = 0 then
    arrival := TRAILER;
  endif;
end;

procedure arrive_trailer(crc_ok: boolean; flag: boolean; tainted: boolean);
var c: Cand;
begin
  c := a_entry.cand;
  a_entry.good := crc_ok & !flag;
  a_entry.tainted := tainted;
  if !crc_ok then
    err_known[c] := false;
    undefine err[c];
  else
    err_known[c] := true;
    err[c] := flag;
  endif;
  assert queued < QUEUE_BLOCKS "queue written beyond its reservation";
  queue[queued] := a_entry;
  queued := queued + 1;
  arrival := HUNT;
  undefine a_entry;
  undefine a_left;
end;

procedure drain(ready0: boolean; ready1: boolean);
begin
  for c: Cand do
    if out[c].valid & ((c = 0 & ready0) | (c = 1 & ready1)) then
      observe(c, out[c]);
      out[c].valid := false;
      undefine out[c].word;
      undefine out[c].eot;
      undefine out[c].dmg;
      undefine out[c].tag;
      undefine out[c].count;
    endif;
  endfor;
end;

procedure idle_word();
var junk: Word;
begin
  if arrival = PAYLOAD_WORDS then
    undefine junk;
    junk.kind := JUNK;
    arrive_payload(junk);
  elsif arrival = TRAILER then
    arrive_trailer(false, false, true);
  endif;
end;

-- sender

procedure reset_sender(c: Cand);
begin
  sender[c].seq := 0;
  sender[c].next := 0;
  sender[c].left := 0;
  undefine sender[c].current;
  undefine sender[c].size;
  sender[c].perr := false;
  sender[c].rst := true;
end;

procedure next_word(var w: Word);
var c: Cand;
begin
  c := tx_cand;
  undefine w;
  if sender[c].left > 0 then
    w.kind := COEF;
    w.index := sender[c].current;
    w.epoch := tx_epoch;
    w.pos := sender[c].size - sender[c].left + 1;
    sender[c].left := sender[c].left - 1;
    if sender[c].left = 0 then
      undefine sender[c].current;
      undefine sender[c].size;
    endif;
  else
    w.kind := DESC;
    w.index := sender[c].next;
    w.epoch := tx_epoch;
    w.size := tx_size;
    sender[c].current := sender[c].next;
    sender[c].size := tx_size;
    sender[c].left := tx_size;
    sender[c].next := sender[c].next + 1;
    sender[c].started[tx_epoch] := sender[c].next;
  endif;
end;

function drained(): boolean;
begin
  return arrival = HUNT & stored = 0 & queued = 0 & !r_busy & !out[0].valid & !out[1].valid;
end;

function all_sent(): boolean;
begin
  for c: Cand do
    if sender[c].left > 0 | sender[c].next < tus(c) then
      return false;
    endif;
  endfor;
  return true;
end;

procedure initialise();
begin
  undefine sender;
  tx_epoch := 0;
  restarts := 0;
  faults := 0;
  quiet := 0;
  tx_busy := false;
  undefine tx_cand;
  undefine tx_left;
  undefine tx_fault;
  undefine tx_size;
  undefine tx_final;
  arrival := HUNT;
  undefine a_entry;
  undefine a_left;
  undefine store;
  stored := 0;
  undefine queue;
  queued := 0;
  r_busy := false;
  undefine r_entry;
  undefine r_phase;
  undefine r_pos;
  undefine r_lost_sent;
  undefine out;
  undefine obs;
  undefine e;
  undefine epoch;
  undefine err;
  undefine t;
  undefine remaining;
  for c: Cand do
    reset_sender(c);
    for ep: Epoch do
      sender[c].started[ep] := 0;
    endfor;
    e_set[c] := false;
    missed[c] := false;
    epoch_set[c] := false;
    err_known[c] := false;
    t_set[c] := false;
    open[c] := false;
    resync[c] := true;
    out[c].valid := false;
    obs[c].based := false;
    obs[c].next := 0;
    obs[c].in_tu := false;
  endfor;
end;

startstate "reset"
begin
  initialise();
end;

-- one clock cycle: the bridges drain, the release stage moves, then the wire word arrives

ruleset ready0: boolean; ready1: boolean do

  -- the wire idles only when the sender has nothing it may send
  rule "idle word"
    !tx_busy & (quiet > 0 | !exists c: Cand do sender[c].left > 0 | sender[c].next < tus(c) - 1 endexists)
  ==>
  begin
    drain(ready0, ready1);
    release_step();
    if quiet > 0 then
      quiet := quiet - 1;
    endif;
    idle_word();
  end;

  ruleset c: Cand; len: 1..MAX_LEN; size: Size; f: Fault do
    rule "header word"
      !tx_busy & quiet = 0 & (f = CLEAN | faults < MAX_FAULTS)
      & (sender[c].left > 0 | sender[c].next < tus(c) - 1)
    ==>
    var has_first: boolean;
    var first: Offset;
    var n: Length;
    begin
      drain(ready0, ready1);
      release_step();
      if f != CLEAN then
        faults := faults + 1;
      endif;

      -- a new TU may start only if it is not the last one of the stream
      n := len;
      if sender[c].left < len & sender[c].next = tus(c) - 1 then
        n := sender[c].left;
      endif;
      has_first := sender[c].left < n;
      if has_first then
        first := sender[c].left;
      else
        undefine first;
      endif;

      assert arrival = HUNT "header arrived inside a block";
      if f != DROP & f != HEADER then
        arrive_header(c, sender[c].seq, sender[c].rst, sender[c].perr, tx_epoch, n, has_first, first);
      endif;
      sender[c].seq := (sender[c].seq + 1) % SEQ_MOD;
      sender[c].rst := false;
      sender[c].perr := (f = FLAGGED);
      tx_busy := true;
      tx_cand := c;
      tx_left := n;
      tx_fault := f;
      tx_size := size;
      tx_final := false;
    end;
  endruleset;

  -- the last TU goes whole in a clean block that the store has room for, so a loss is always followed by a descriptor
  ruleset c: Cand do
    rule "final header word"
      !tx_busy & quiet = 0 & arrival = HUNT
      & STORE_WORDS - stored >= 1 + FINAL_SIZE & queued < QUEUE_BLOCKS
      & sender[c].left = 0 & sender[c].next = tus(c) - 1
    ==>
    begin
      drain(ready0, ready1);
      release_step();
      arrive_header(c, sender[c].seq, sender[c].rst, sender[c].perr, tx_epoch,
                    1 + FINAL_SIZE, true, 0);
      sender[c].seq := (sender[c].seq + 1) % SEQ_MOD;
      sender[c].rst := false;
      sender[c].perr := false;
      tx_busy := true;
      tx_cand := c;
      tx_left := 1 + FINAL_SIZE;
      tx_fault := CLEAN;
      tx_size := FINAL_SIZE;
      tx_final := true;
    end;
  endruleset;

  rule "payload or trailer word"
    tx_busy
  ==>
  var w: Word;
  begin
    drain(ready0, ready1);
    release_step();
    if tx_left > 0 then
      next_word(w);
      tx_left := tx_left - 1;
      if tx_fault = DROP | tx_fault = HEADER | arrival != PAYLOAD_WORDS then
        idle_word();
      else
        arrive_payload(w);
      endif;
    else
      if tx_fault = DROP | tx_fault = HEADER | arrival != TRAILER then
        idle_word();
      else
        arrive_trailer(tx_fault != PAYLOAD & tx_fault != FLAG, tx_fault = FLAGGED, tx_fault != CLEAN);
      endif;
      tx_busy := false;
      undefine tx_cand;
      undefine tx_left;
      undefine tx_fault;
      undefine tx_size;
      undefine tx_final;
    endif;
  end;

  -- a restart cuts the block on the wire, and the preamble that follows is longer than any block
  rule "sender restart"
    restarts < MAX_RESTARTS & !(tx_busy & tx_final)
  ==>
  begin
    drain(ready0, ready1);
    release_step();
    idle_word();
    restarts := restarts + 1;
    tx_epoch := tx_epoch + 1;
    for c: Cand do
      reset_sender(c);
    endfor;
    tx_busy := false;
    undefine tx_cand;
    undefine tx_left;
    undefine tx_fault;
    undefine tx_size;
    undefine tx_final;
    quiet := PREAMBLE;
  end;

endruleset;

rule "end of run"
  all_sent() & !tx_busy & drained()
==>
begin
  for c: Cand do
    assert obs[c].based & obs[c].epoch = tx_epoch "stream restart never seen";
    assert !obs[c].in_tu "TU left open at the end";
    assert obs[c].next = tus(c) "TU vanished without a lost report";
  endfor;
  initialise();
end;

invariant "no open TU while resynchronising"
  forall c: Cand do !(resync[c] & open[c]) end;

liveness "run can finish"
  all_sent() & !tx_busy & drained();
