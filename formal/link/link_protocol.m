-- rule switches, rewritten by the Makefile for each variant
const RESTART_TAG_ZERO: true;
const RESTART_EPOCH: true;
const RETRAIN_RESYNC: true;
const PERR_UNKNOWN: true;
const PLANT_FLAG_UNCOVERED: false;
const PLANT_NO_RESYNC_ON_DROP: false;

-- sizes
const CANDS: 2;
const SEQ_MOD: 4;
const TAG_MOD: 4;
const TUS: 3;
const TUS_OTHER: 2;
const MAX_LEN: 2;
const MAX_SIZE: 2;
const FINAL_SIZE: 1;
const MAX_FAULTS: 2;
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
  FaultCount: 0..MAX_FAULTS;
  Fault: enum { CLEAN, DROP, HEADER, PAYLOAD, FLAG, TRUNCATE, ABANDON };
  Kind: enum { DESC, COEF };

  Word: record
    kind: Kind;
    index: Index;
    epoch: Epoch;
    size: Size;
    pos: Size;
  end;

  Block: record
    cand: Cand;
    seq: Seq;
    rst: boolean;
    perr: boolean;
    epoch: Epoch;
    len: Length;
    has_first: boolean;
    first: Offset;
    err: boolean;
    words: array [Offset] of Word;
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

  Checker: record
    e_set: boolean;
    e: Seq;
    t_set: boolean;
    t: Tag;
    open: boolean;
    remaining: Left;
    resync: boolean;
    err_known: boolean;
    err: boolean;
    epoch_set: boolean;
    epoch: Epoch;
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
  sender: array [Cand] of Sender;
  tx_epoch: Epoch;
  restarts: 0..MAX_RESTARTS;
  faults: FaultCount;
  swallow: boolean;
  rx: array [Cand] of Checker;
  obs: array [Cand] of Observer;

function tus(c: 0..1): Count;
begin
  if c = 0 then
    return TUS;
  endif;
  return TUS_OTHER;
end;

-- output observer

procedure observe_restart(c: Cand; epoch: Epoch);
begin
  assert !obs[c].in_tu "restart inside an open output TU";
  obs[c].based := true;
  obs[c].epoch := epoch;
  obs[c].next := 0;
end;

procedure observe_desc(c: Cand; w: Word);
begin
  if w.kind != DESC then
    error "coefficient word released as a descriptor";
  endif;
  assert !obs[c].in_tu "descriptor released inside an open TU";
  if !obs[c].based then
    obs[c].based := true;
    obs[c].epoch := w.epoch;
    obs[c].next := w.index;
  endif;
  if w.epoch != obs[c].epoch then
    error "TU of a restarted stream released without the restart";
  endif;
  if w.index != obs[c].next then
    error "TU released out of order, or an earlier TU vanished";
  endif;
  obs[c].in_tu := true;
  obs[c].index := w.index;
  obs[c].size := w.size;
  obs[c].pos := 0;
  obs[c].filled := false;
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

procedure observe_coef(c: Cand; w: Word; eot: boolean; dmg: boolean);
begin
  assert obs[c].in_tu "coefficient word outside a TU";
  if w.kind != COEF then
    error "descriptor joined to an open TU";
  endif;
  if w.epoch != obs[c].epoch | w.index != obs[c].index then
    error "words of another TU joined to an open TU";
  endif;
  assert !obs[c].filled "real word after zero fill";
  assert w.pos = obs[c].pos + 1 "coefficient word out of order";
  obs[c].pos := obs[c].pos + 1;
  observe_close(c, eot, dmg);
end;

procedure observe_fill(c: Cand; eot: boolean; dmg: boolean);
begin
  assert obs[c].in_tu "zero fill outside a TU";
  obs[c].filled := true;
  obs[c].pos := obs[c].pos + 1;
  observe_close(c, eot, dmg);
end;

procedure observe_lost(c: Cand; tag: Tag; count: 0..TAG_MOD);
var covered: 0..TUS+TAG_MOD;
begin
  assert !obs[c].in_tu "lost report inside an open TU";
  assert obs[c].based "lost report before any TU";
  assert count >= 1 "empty lost report";
  assert tag = obs[c].next % TAG_MOD "lost report does not start at the next TU";
  covered := obs[c].next + count;
  if covered > sender[c].started[obs[c].epoch] then
    error "lost report names TUs that were never sent";
  endif;
  obs[c].next := covered;
end;

-- receiver

procedure complete_damaged(c: Cand);
begin
  if rx[c].open then
    while rx[c].remaining > 0 do
      observe_fill(c, rx[c].remaining = 1, rx[c].remaining = 1);
      rx[c].remaining := rx[c].remaining - 1;
    endwhile;
    rx[c].open := false;
    undefine rx[c].remaining;
  endif;
end;

procedure protocol_error(msg_code: 0..3);
begin
  -- every sender in the model is correct, so a count is a false alarm
  if msg_code = 0 then
    error "protocol error counted for a correct sender (perr)";
  else
    error "protocol error counted for a correct sender (first)";
  endif;
end;

procedure retrain();
begin
  for c: Cand do
    complete_damaged(c);
    if RETRAIN_RESYNC then
      rx[c].resync := true;
    endif;
    if PERR_UNKNOWN then
      rx[c].err_known := false;
      undefine rx[c].err;
    endif;
  endfor;
end;

procedure release(b: Block);
var c: Cand;
var w: Word;
var tag: Tag;
var start: boolean;
var started: boolean;
begin
  c := b.cand;
  started := false;
  for i: Offset do
    if i < b.len then
      w := b.words[i];
      start := false;
      if rx[c].resync then
        if b.has_first & i >= b.first then
          rx[c].resync := false;
          start := true;
        endif;
      endif;
      if !rx[c].resync then
        if rx[c].open then
          rx[c].remaining := rx[c].remaining - 1;
          observe_coef(c, w, rx[c].remaining = 0, false);
          if rx[c].remaining = 0 then
            rx[c].open := false;
            undefine rx[c].remaining;
          endif;
        else
          if w.kind != DESC then
            error "coefficient word released as a descriptor";
          endif;
          tag := w.index % TAG_MOD;
          if rx[c].t_set & tag != rx[c].t then
            observe_lost(c, rx[c].t, (tag - rx[c].t + TAG_MOD) % TAG_MOD);
          endif;
          rx[c].t_set := true;
          rx[c].t := (tag + 1) % TAG_MOD;
          observe_desc(c, w);
          if !start & !started & !(b.has_first & i = b.first) then
            protocol_error(1);
          endif;
          started := true;
          rx[c].open := true;
          rx[c].remaining := w.size;
        endif;
      endif;
    endif;
  endfor;
end;

procedure receive(b: Block; f: Fault; true_err: boolean);
var c: Cand;
var restart: boolean;
var crc_ok: boolean;
var err: boolean;
begin
  c := b.cand;
  if f = DROP | f = HEADER then
    return;
  endif;

  -- header, rules 2 to 5
  restart := b.rst;
  if RESTART_EPOCH & rx[c].epoch_set & b.epoch != rx[c].epoch then
    restart := true;
  endif;
  if restart then
    complete_damaged(c);
    if RESTART_TAG_ZERO then
      rx[c].t_set := true;
      rx[c].t := 0;
    else
      rx[c].t_set := false;
      undefine rx[c].t;
    endif;
    rx[c].resync := true;
    observe_restart(c, b.epoch);
  elsif rx[c].e_set & b.seq != rx[c].e then
    complete_damaged(c);
    rx[c].resync := true;
  elsif rx[c].err_known | !PERR_UNKNOWN then
    if b.perr != rx[c].err then
      protocol_error(0);
    endif;
  endif;
  rx[c].e_set := true;
  rx[c].e := (b.seq + 1) % SEQ_MOD;
  rx[c].epoch_set := true;
  rx[c].epoch := b.epoch;

  -- alignment lost inside the block
  if f = ABANDON then
    retrain();
    return;
  endif;

  -- trailer, rules 6 and 7
  crc_ok := !(f = PAYLOAD | f = TRUNCATE | (f = FLAG & !PLANT_FLAG_UNCOVERED));
  err := b.err;
  if f = FLAG then
    err := !err;
  endif;
  if !crc_ok | err then
    complete_damaged(c);
    if !PLANT_NO_RESYNC_ON_DROP then
      rx[c].resync := true;
    endif;
    if !crc_ok & PERR_UNKNOWN then
      rx[c].err_known := false;
      undefine rx[c].err;
    elsif err then
      rx[c].err_known := true;
      rx[c].err := true;
    endif;
  else
    if true_err | f != CLEAN then
      error "payload of a flagged or corrupted block released as good";
    endif;
    rx[c].err_known := true;
    rx[c].err := false;
    release(b);
  endif;
end;

-- sender

procedure build(c: Cand; len: Length; size0: Size; size1: Size; final: boolean; var b: Block);
var n: Length;
var starts: 0..2;
var size: Size;
var last: boolean;
begin
  last := final;
  b.cand := c;
  b.seq := sender[c].seq;
  b.rst := sender[c].rst;
  b.perr := sender[c].perr;
  b.epoch := tx_epoch;
  b.has_first := false;
  undefine b.first;
  n := 0;
  starts := 0;
  while n < len & (sender[c].left > 0 | sender[c].next < tus(c) - 1 | last) do
    if sender[c].left > 0 then
      b.words[n].kind := COEF;
      b.words[n].index := sender[c].current;
      b.words[n].epoch := tx_epoch;
      b.words[n].pos := sender[c].size - sender[c].left + 1;
      sender[c].left := sender[c].left - 1;
      if sender[c].left = 0 then
        undefine sender[c].current;
        undefine sender[c].size;
      endif;
    else
      if last then
        size := FINAL_SIZE;
      elsif starts = 0 then
        size := size0;
      else
        size := size1;
      endif;
      if !b.has_first then
        b.has_first := true;
        b.first := n;
      endif;
      b.words[n].kind := DESC;
      b.words[n].index := sender[c].next;
      b.words[n].epoch := tx_epoch;
      b.words[n].size := size;
      sender[c].current := sender[c].next;
      sender[c].size := size;
      sender[c].left := size;
      sender[c].next := sender[c].next + 1;
      sender[c].started[tx_epoch] := sender[c].next;
      starts := starts + 1;
      last := false;
    endif;
    n := n + 1;
  endwhile;
  b.len := n;
  sender[c].seq := (sender[c].seq + 1) % SEQ_MOD;
  sender[c].rst := false;
end;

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

procedure initialise();
begin
  tx_epoch := 0;
  restarts := 0;
  faults := 0;
  swallow := false;
  for c: Cand do
    reset_sender(c);
    for e: Epoch do
      sender[c].started[e] := 0;
    endfor;
    rx[c].e_set := false;
    undefine rx[c].e;
    rx[c].t_set := false;
    undefine rx[c].t;
    rx[c].open := false;
    undefine rx[c].remaining;
    rx[c].resync := true;
    if PERR_UNKNOWN then
      rx[c].err_known := false;
      undefine rx[c].err;
    else
      rx[c].err_known := true;
      rx[c].err := false;
    endif;
    rx[c].epoch_set := false;
    undefine rx[c].epoch;
    obs[c].based := false;
    undefine obs[c].epoch;
    obs[c].next := 0;
    obs[c].in_tu := false;
    undefine obs[c].index;
    undefine obs[c].size;
    undefine obs[c].pos;
    undefine obs[c].filled;
  endfor;
end;

function body_left(c: Cand): boolean;
begin
  return sender[c].left > 0 | sender[c].next < tus(c) - 1;
end;

function cost(f: Fault; err: boolean): 0..2;
var n: 0..2;
begin
  n := 0;
  if f != CLEAN then
    n := n + 1;
  endif;
  if err then
    n := n + 1;
  endif;
  return n;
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

startstate "reset"
begin
  undefine sender;
  undefine rx;
  undefine obs;
  initialise();
end;

ruleset c: Cand; len: 1..MAX_LEN; size: Size; f: Fault; err: boolean do
  rule "send block"
    body_left(c) & faults + cost(f, err) <= MAX_FAULTS
  ==>
  var b: Block;
  begin
    undefine b;
    build(c, len, size, size, false, b);
    b.err := err;
    sender[c].perr := err;
    faults := faults + cost(f, err);
    if swallow then
      swallow := false;
      return;
    endif;
    if f = TRUNCATE then
      swallow := true;
    endif;
    receive(b, f, err);
  end;
endruleset;

-- the last TU of each stream is sent whole in a clean block, so every loss is followed by a descriptor
ruleset c: Cand do
  rule "send final block"
    sender[c].left = 0 & sender[c].next = tus(c) - 1
  ==>
  var b: Block;
  begin
    undefine b;
    build(c, MAX_LEN, FINAL_SIZE, FINAL_SIZE, true, b);
    b.err := false;
    sender[c].perr := false;
    swallow := false;
    receive(b, CLEAN, false);
  end;
endruleset;

rule "retrain between blocks"
  faults < MAX_FAULTS
==>
begin
  faults := faults + 1;
  retrain();
end;

rule "sender restart"
  restarts < MAX_RESTARTS
==>
begin
  restarts := restarts + 1;
  tx_epoch := tx_epoch + 1;
  swallow := false;
  for c: Cand do
    reset_sender(c);
  endfor;
end;

rule "end of run"
  all_sent()
==>
begin
  for c: Cand do
    assert obs[c].based & obs[c].epoch = tx_epoch "stream restart never seen";
    assert !obs[c].in_tu "TU left open at the end";
    assert obs[c].next = tus(c) "TU vanished without a lost report";
  endfor;
  undefine sender;
  undefine rx;
  undefine obs;
  initialise();
end;

invariant "no open TU while resynchronising"
  forall c: Cand do !(rx[c].resync & rx[c].open) end;

liveness "run can finish"
  all_sent();
