-- ============================================================================
-- retry_credit.m : go-back-N retry and FCT credit model
-- ============================================================================

const
  NUM_VC     : 1;
  SLOTS      : 2;
  WINDOW     : 2;
  SEQ_MOD    : 4;
  FCT_MOD    : 4;
  LINK_DEPTH : 2;

  -- 0 correct, 1 duplicate accepted, 2 no FCT refresh, 3 credit off by one
  FAULT      : 0;

type
  vc_t    : 0 .. NUM_VC - 1;
  seq_t   : 0 .. SEQ_MOD - 1;
  count_t : 0 .. FCT_MOD - 1;
  occ_t   : 0 .. SLOTS;
  depth_t : 0 .. LINK_DEPTH;
  pos_t   : 0 .. LINK_DEPTH - 1;
  slot_t  : 0 .. WINDOW - 1;

  frame_t : record
    seq  : seq_t;
    vc   : vc_t;
    data : count_t;
    bad  : boolean;
  end;

  token_kind_t : enum { ACK, NACK, FCT };

  token_t : record
    kind  : token_kind_t;
    value : count_t;
    vc    : vc_t;
  end;

var
  -- transmitter
  tx_next    : seq_t;
  tx_acked   : seq_t;
  tx_replay  : seq_t;
  limit      : array [vc_t] of count_t;
  sent       : array [vc_t] of count_t;
  replay_vc  : array [slot_t] of vc_t;
  replay_dat : array [slot_t] of count_t;

  -- receiver
  rx_expect  : seq_t;
  nack_sent  : boolean;
  occupied   : array [vc_t] of occ_t;
  fct_count  : array [vc_t] of count_t;
  fct_pend   : array [vc_t] of boolean;
  ack_pend   : boolean;
  ack_value  : seq_t;
  nack_pend  : boolean;
  nack_value : seq_t;
  delivered  : array [vc_t] of count_t;

  -- lane, frames forward and tokens back
  frames     : array [pos_t] of frame_t;
  frame_len  : depth_t;
  tokens     : array [pos_t] of token_t;
  token_len  : depth_t;

-- ----------------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------------

function seq_diff(a : seq_t; b : seq_t) : seq_t;
begin
  return (a - b + SEQ_MOD) % SEQ_MOD;
end;

function count_diff(a : count_t; b : count_t) : count_t;
begin
  return (a - b + FCT_MOD) % FCT_MOD;
end;

function in_flight() : seq_t;
begin
  return seq_diff(tx_next, (tx_acked + 1) % SEQ_MOD);
end;

function replaying() : boolean;
begin
  return tx_replay != tx_next;
end;

function credit(v : vc_t) : count_t;
begin
  return count_diff(limit[v], sent[v]);
end;

procedure drop_frame(i : pos_t);
begin
  for j := i to LINK_DEPTH - 2 do
    if j + 1 < frame_len then
      frames[j] := frames[j + 1];
    end;
  end;
  frame_len := frame_len - 1;
  undefine frames[frame_len];
end;

procedure drop_token(i : pos_t);
begin
  for j := i to LINK_DEPTH - 2 do
    if j + 1 < token_len then
      tokens[j] := tokens[j + 1];
    end;
  end;
  token_len := token_len - 1;
  undefine tokens[token_len];
end;

procedure push_frame(s : seq_t; v : vc_t; d : count_t);
begin
  frames[frame_len].seq := s;
  frames[frame_len].vc := v;
  frames[frame_len].data := d;
  frames[frame_len].bad := false;
  frame_len := frame_len + 1;
end;

procedure push_token(k : token_kind_t; value : count_t; v : vc_t);
begin
  tokens[token_len].kind := k;
  tokens[token_len].value := value;
  if k = FCT then
    tokens[token_len].vc := v;
  end;
  token_len := token_len + 1;
end;

-- Frames A+1 to N-1 keep their replay slots, the rest are cleared.
procedure trim_replay();
var s : seq_t;
begin
  for i : slot_t do
    s := (tx_acked + 1 + i) % SEQ_MOD;
    if i >= in_flight() then
      undefine replay_vc[s % WINDOW];
      undefine replay_dat[s % WINDOW];
    end;
  end;
end;

-- Acknowledge up to and including s, already known to lie in A to N-1.
procedure acknowledge(s : seq_t);
var step : seq_t;
begin
  step := seq_diff(s, tx_acked);
  if replaying() & seq_diff(tx_replay, (tx_acked + 1) % SEQ_MOD) < step then
    tx_replay := (s + 1) % SEQ_MOD;
  end;
  tx_acked := s;
  trim_replay();
end;

procedure send_nack();
begin
  if !nack_sent then
    nack_pend := true;
    nack_value := (rx_expect + SEQ_MOD - 1) % SEQ_MOD;
    nack_sent := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start in RUN, every receive VC with an FCT pending
-- ----------------------------------------------------------------------------

startstate "link enters RUN"
begin
  tx_next := 0;
  tx_acked := SEQ_MOD - 1;
  tx_replay := 0;
  rx_expect := 0;
  nack_sent := false;
  ack_pend := false;
  nack_pend := false;
  undefine ack_value;
  undefine nack_value;
  frame_len := 0;
  token_len := 0;
  undefine frames;
  undefine tokens;
  undefine replay_vc;
  undefine replay_dat;
  for v : vc_t do
    limit[v] := 0;
    sent[v] := 0;
    occupied[v] := 0;
    fct_count[v] := SLOTS;
    fct_pend[v] := true;
    delivered[v] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Transmitter
-- ----------------------------------------------------------------------------

ruleset v : vc_t do
  rule "tx new frame"
    frame_len < LINK_DEPTH
    & in_flight() < WINDOW
    & !replaying()
    & (credit(v) > 0 | (FAULT = 3 & credit(v) = 0))
  ==>
  begin
    push_frame(tx_next, v, sent[v]);
    replay_vc[tx_next % WINDOW] := v;
    replay_dat[tx_next % WINDOW] := sent[v];
    sent[v] := (sent[v] + 1) % FCT_MOD;
    tx_next := (tx_next + 1) % SEQ_MOD;
    tx_replay := tx_next;
  end;
end;

rule "tx replayed frame"
  frame_len < LINK_DEPTH & replaying()
==>
begin
  push_frame(tx_replay, replay_vc[tx_replay % WINDOW], replay_dat[tx_replay % WINDOW]);
  tx_replay := (tx_replay + 1) % SEQ_MOD;
end;

-- The timer is free to expire at any point with frames in flight, which
-- covers every replay timeout value.
rule "tx replay timeout"
  in_flight() > 0
==>
begin
  tx_replay := (tx_acked + 1) % SEQ_MOD;
end;

rule "tx token received"
  token_len > 0
==>
var t : token_t;
    step : seq_t;
begin
  t := tokens[0];
  drop_token(0);
  switch t.kind
  case ACK:
    step := seq_diff(t.value, tx_acked);
    if step >= 1 & step <= in_flight() then
      acknowledge(t.value);
    elsif step != 0 then
      error "ACK for a frame never sent";
    end;
  case NACK:
    step := seq_diff(t.value, tx_acked);
    if step <= in_flight() then
      acknowledge(t.value);
      tx_replay := (tx_acked + 1) % SEQ_MOD;
    else
      error "NACK for a frame never sent";
    end;
  case FCT:
    if count_diff(t.value, limit[t.vc]) >= 1
       & count_diff(t.value, limit[t.vc]) <= SLOTS
       & count_diff(t.value, sent[t.vc]) <= SLOTS then
      limit[t.vc] := t.value;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

rule "rx frame received"
  frame_len > 0
==>
var f : frame_t;
    behind : seq_t;
begin
  f := frames[0];
  drop_frame(0);
  if f.bad then
    send_nack();
    return;
  end;
  behind := seq_diff(rx_expect, f.seq);
  -- A copy of an accepted frame is acknowledged even when its VC is full.
  if occupied[f.vc] = SLOTS & f.seq = rx_expect then
    error "frame E arrived with no free receive slot";
  elsif f.seq = rx_expect
      | (FAULT = 1 & behind >= 1 & behind <= SEQ_MOD / 2 & occupied[f.vc] < SLOTS) then
    if f.data != delivered[f.vc] then
      error "frame delivered out of order or with wrong data";
    end;
    occupied[f.vc] := occupied[f.vc] + 1;
    delivered[f.vc] := (delivered[f.vc] + 1) % FCT_MOD;
    ack_pend := true;
    ack_value := f.seq;
    nack_sent := false;
    rx_expect := (rx_expect + 1) % SEQ_MOD;
  elsif behind >= 1 & behind <= SEQ_MOD / 2 then
    ack_pend := true;
    ack_value := (rx_expect + SEQ_MOD - 1) % SEQ_MOD;
  else
    send_nack();
  end;
end;

ruleset v : vc_t do
  rule "rx drain frees a slot"
    occupied[v] > 0
  ==>
  begin
    occupied[v] := occupied[v] - 1;
    fct_count[v] := (fct_count[v] + 1) % FCT_MOD;
    fct_pend[v] := true;
  end;

  rule "rx FCT refresh"
    FAULT != 2 & !fct_pend[v]
  ==>
  begin
    fct_pend[v] := true;
  end;
end;

-- Token precedence NACK, ACK, FCT
rule "rx sends NACK"
  nack_pend & token_len < LINK_DEPTH
==>
begin
  push_token(NACK, nack_value, 0);
  nack_pend := false;
  undefine nack_value;
end;

rule "rx sends ACK"
  ack_pend & !nack_pend & token_len < LINK_DEPTH
==>
begin
  push_token(ACK, ack_value, 0);
  ack_pend := false;
  undefine ack_value;
end;

ruleset v : vc_t do
  rule "rx sends FCT"
    fct_pend[v] & !ack_pend & !nack_pend & token_len < LINK_DEPTH
  ==>
  begin
    push_token(FCT, fct_count[v], v);
    fct_pend[v] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lane faults
-- ----------------------------------------------------------------------------

ruleset i : pos_t do
  rule "lane loses a frame"
    i < frame_len
  ==>
  begin
    drop_frame(i);
  end;

  rule "lane corrupts a frame"
    i < frame_len & !frames[i].bad
  ==>
  begin
    frames[i].bad := true;
    undefine frames[i].seq;
    undefine frames[i].vc;
    undefine frames[i].data;
  end;

  -- A corrupted token fails its check byte and is dropped, as a lost one.
  rule "lane loses a token"
    i < token_len
  ==>
  begin
    drop_token(i);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits never exceed free receive slots"
  forall v : vc_t do
    credit(v) + count_diff(sent[v], delivered[v]) + occupied[v] <= SLOTS
  end;

invariant "receiver stays inside the transmit window"
  seq_diff(rx_expect, (tx_acked + 1) % SEQ_MOD) <= in_flight();

-- A VC that stops delivering is frozen at one count, so one of the two
-- targets becomes unreachable.
liveness "VC 0 can deliver count 0" delivered[0] = 0;
liveness "VC 0 can deliver count 1" delivered[0] = 1;
