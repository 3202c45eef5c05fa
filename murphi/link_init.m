-- ============================================================================
-- link_init.m : link initialisation handshake with link resets
-- ============================================================================

const
  LINK_DEPTH : 2;
  EPOCHS     : 3;
  LOSSY      : 1;
  RESETS     : 1;

  -- 0 as specified, 1 with a round-trip hold-off in REQUEST and a last
  -- acknowledge sent on entering RUN, 2 with a hold-off that covers only
  -- the words in flight at the reset
  FIX        : 1;

type
  node_t  : 0 .. 1;
  epoch_t : 0 .. EPOCHS - 1;
  depth_t : 0 .. LINK_DEPTH;
  pos_t   : 0 .. LINK_DEPTH - 1;

  state_t : enum { REQUEST, ACKNOWLEDGE, RUN };
  kind_t  : enum { INIT_REQ, INIT_ACK, TRAFFIC };

  -- TRAFFIC stands for every frame and token sent in RUN.  All fields but
  -- kind are ghosts.  epoch names the sender's run, and a receiver that
  -- takes traffic of two far-end runs without clearing in between has
  -- sequence numbers and credits that no longer match the far end.  current
  -- marks a word sent since the sender last entered REQUEST, answers one sent
  -- after a current request of the receiver had arrived, and early one that
  -- was on the lane when the receiver last entered REQUEST.
  word_t : record
    kind    : kind_t;
    epoch   : epoch_t;
    current : boolean;
    answers : boolean;
    early   : boolean;
  end;

  node_rec_t : record
    state      : state_t;
    epoch      : epoch_t;
    ran        : boolean;
    peer_epoch : epoch_t;
    heard_req  : boolean;
    ack_heard  : boolean;
  end;

  lane_t : record
    words : array [pos_t] of word_t;
    len   : depth_t;
  end;

var
  node : array [node_t] of node_rec_t;
  lane : array [node_t] of lane_t;   -- lane[n] carries words towards node n

function other(n : node_t) : node_t;
begin
  return 1 - n;
end;

procedure drop_word(var l : lane_t; i : pos_t);
begin
  for j := i to LINK_DEPTH - 2 do
    if j + 1 < l.len then
      l.words[j] := l.words[j + 1];
    end;
  end;
  l.len := l.len - 1;
  undefine l.words[l.len];
end;

-- Entering REQUEST clears the link state.  A node that has run since its
-- last clear starts a new epoch, so that its older traffic is recognisable.
procedure enter_request(n : node_t);
begin
  if node[n].ran then
    node[n].epoch := (node[n].epoch + 1) % EPOCHS;
    node[n].ran := false;
  end;
  node[n].state := REQUEST;
  node[other(n)].heard_req := false;
  for i : pos_t do
    if i < lane[n].len then
      lane[n].words[i].answers := false;
      lane[n].words[i].early := true;
    end;
    if i < lane[other(n)].len then
      lane[other(n)].words[i].current := false;
    end;
  end;
  undefine node[n].peer_epoch;
end;

procedure enter_acknowledge(n : node_t);
begin
  node[n].state := ACKNOWLEDGE;
  node[n].ack_heard := false;
end;

procedure enter_run(n : node_t);
begin
  node[n].state := RUN;
  node[n].ran := true;
  undefine node[n].ack_heard;
end;

function acks_towards(n : node_t) : boolean;
begin
  return exists i : pos_t do
    i < lane[n].len & lane[n].words[i].kind = INIT_ACK
  end;
end;

startstate "core reset"
begin
  for n : node_t do
    node[n].state := REQUEST;
    node[n].epoch := 0;
    node[n].ran := false;
    undefine node[n].peer_epoch;
    node[n].heard_req := false;
    undefine node[n].ack_heard;
    lane[n].len := 0;
    undefine lane[n].words;
  end;
end;

ruleset n : node_t do

  -- Sending on a free lane slot
  rule "node sends"
    lane[other(n)].len < LINK_DEPTH
  ==>
  var w : word_t;
  begin
    switch node[n].state
    case REQUEST:
      w.kind := INIT_REQ;
    case ACKNOWLEDGE:
      w.kind := INIT_ACK;
    case RUN:
      w.kind := TRAFFIC;
    end;
    w.epoch := node[n].epoch;
    w.current := true;
    w.early := false;
    w.answers := node[n].heard_req;
    lane[other(n)].words[lane[other(n)].len] := w;
    lane[other(n)].len := lane[other(n)].len + 1;
    if node[n].state = ACKNOWLEDGE & node[n].ack_heard then
      enter_run(n);
    end;
  end;

  -- Receiving the oldest word on the lane
  rule "node receives"
    lane[n].len > 0
  ==>
  var w : word_t;
  begin
    w := lane[n].words[0];
    drop_word(lane[n], 0);
    if w.kind = INIT_REQ & w.current then
      node[n].heard_req := true;
    end;
    switch node[n].state
    case REQUEST:
      -- The round-trip hold-off is modelled by the answers bit, as a far
      -- end that has answered a request of this REQUEST is a round trip on.
      if w.kind != TRAFFIC
         & (FIX = 0 | (FIX = 1 & w.answers) | (FIX = 2 & !w.early)) then
        enter_acknowledge(n);
      end;
    case ACKNOWLEDGE:
      -- A request in ACKNOWLEDGE is ignored, as the state table lists no
      -- exit for it.
      -- With the fix the node sends one last acknowledge before RUN.
      if w.kind = INIT_ACK then
        if FIX = 0 then
          enter_run(n);
        else
          node[n].ack_heard := true;
        end;
      end;
    case RUN:
      if w.kind = INIT_REQ then
        enter_request(n);
      elsif w.kind = TRAFFIC then
        if isundefined(node[n].peer_epoch) then
          node[n].peer_epoch := w.epoch;
        elsif w.epoch != node[n].peer_epoch then
          error "traffic of two far-end runs accepted in one run";
        end;
      end;
    end;
  end;

  rule "link reset written"
    RESETS = 1
  ==>
  begin
    enter_request(n);
  end;

  -- 4096 cycles is many round trips, so the timer expires only once no
  -- acknowledge is on its way in either direction and the far end has
  -- stopped sending them.
  rule "acknowledge timeout"
    node[n].state = ACKNOWLEDGE
    & !acks_towards(n)
    & !acks_towards(other(n))
    & node[other(n)].state != ACKNOWLEDGE
  ==>
  begin
    enter_request(n);
  end;

  ruleset i : pos_t do
    rule "lane loses a word"
      LOSSY = 1 & i < lane[n].len
    ==>
    begin
      drop_word(lane[n], i);
    end;
  end;
end;

-- On a lossless lane without link resets the timer is never needed to leave
-- ACKNOWLEDGE while the far end runs.
invariant "ACKNOWLEDGE against RUN still has an acknowledge coming"
  LOSSY = 1 | RESETS = 1
  | forall n : node_t do
      (node[n].state = ACKNOWLEDGE & node[other(n)].state = RUN)
      -> (acks_towards(n) | node[n].ack_heard)
    end;

liveness "both nodes can reach RUN"
  node[0].state = RUN & node[1].state = RUN;
