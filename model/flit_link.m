-- =============================================================================
-- flit_link.m : flit replay protocol over a lossy link
-- =============================================================================

-- ---------------------------------------------------------------------------
-- Sizes (the design has 1,024 sequence numbers and a 64-flit window)
-- ---------------------------------------------------------------------------
const
  SEQ_COUNT   : 8;
  WINDOW      : 4;
  DATA_COUNT  : 8;
  FLIT_SLOTS  : 2;
  ACK_SLOTS   : 2;
  LINK_DROPS  : 1;

type
  seq_t       : 0..SEQ_COUNT-1;
  data_t      : 0..DATA_COUNT-1;
  count_t     : 0..WINDOW;
  buffer_t    : 0..WINDOW-1;

  flit_t : record
    seq  : seq_t;
    data : data_t;
  end;

  acknak_t : record
    nak : boolean;
    seq : seq_t;
  end;

var
  -- link
  link_up       : boolean;
  drops_left    : 0..LINK_DROPS;
  flits         : array [0..FLIT_SLOTS-1] of flit_t;
  flit_count    : 0..FLIT_SLOTS;
  acks          : array [0..ACK_SLOTS-1] of acknak_t;
  ack_count     : 0..ACK_SLOTS;

  -- transmitter
  next_seq      : seq_t;
  acked_seq     : seq_t;
  next_data     : data_t;
  replay_buffer : array [buffer_t] of data_t;
  replaying     : boolean;
  replay_seq    : seq_t;

  -- receiver
  expect_seq    : seq_t;
  expect_data   : data_t;
  ack_due       : boolean;
  nak_sent      : boolean;

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------
function seq_add(a : seq_t; b : 0..SEQ_COUNT) : seq_t;
begin
  return (a + b) % SEQ_COUNT;
end;

function seq_diff(a : seq_t; b : seq_t) : 0..SEQ_COUNT-1;
begin
  return (a + SEQ_COUNT - b) % SEQ_COUNT;
end;

-- flits sent and not yet acknowledged
function outstanding() : 0..SEQ_COUNT-1;
begin
  return seq_diff(next_seq, seq_add(acked_seq, 1));
end;

procedure push_flit(s : seq_t; d : data_t);
begin
  flits[flit_count].seq := s;
  flits[flit_count].data := d;
  flit_count := flit_count + 1;
end;

procedure pop_flit();
begin
  for i : 0..FLIT_SLOTS-2 do
    flits[i] := flits[i+1];
  end;
  undefine flits[FLIT_SLOTS-1];
  flit_count := flit_count - 1;
end;

procedure push_acknak(n : boolean; s : seq_t);
begin
  if ack_count < ACK_SLOTS then
    acks[ack_count].nak := n;
    acks[ack_count].seq := s;
    ack_count := ack_count + 1;
  end;
end;

procedure pop_acknak();
begin
  for i : 0..ACK_SLOTS-2 do
    acks[i] := acks[i+1];
  end;
  undefine acks[ACK_SLOTS-1];
  ack_count := ack_count - 1;
end;

procedure start_replay(first : seq_t);
begin
  assert first != next_seq "replay of a flit not yet sent";
  replaying := true;
  replay_seq := first;
end;

procedure free_acknowledged();
begin
  for i : buffer_t do
    if seq_diff(i, seq_add(acked_seq, 1)) % WINDOW >= outstanding() then
      undefine replay_buffer[i];
    end;
  end;
end;

-- both ends restart at link-up, sequence number 1
procedure link_restart();
begin
  undefine flits;
  flit_count := 0;
  undefine acks;
  ack_count := 0;
  next_seq := 1;
  acked_seq := 0;
  undefine replay_buffer;
  replaying := false;
  undefine replay_seq;
  expect_seq := 1;
  expect_data := next_data;
  ack_due := false;
  nak_sent := false;
end;

-- ---------------------------------------------------------------------------
-- Transmitter
-- ---------------------------------------------------------------------------
rule "send new flit"
  link_up & !replaying & outstanding() < WINDOW & flit_count < FLIT_SLOTS
==>
begin
  replay_buffer[next_seq % WINDOW] := next_data;
  push_flit(next_seq, next_data);
  next_seq := seq_add(next_seq, 1);
  next_data := (next_data + 1) % DATA_COUNT;
end;

rule "replay one flit"
  link_up & replaying & flit_count < FLIT_SLOTS
==>
begin
  assert !isundefined(replay_buffer[replay_seq % WINDOW]) "replay of a freed flit";
  push_flit(replay_seq, replay_buffer[replay_seq % WINDOW]);
  replay_seq := seq_add(replay_seq, 1);
  if replay_seq = next_seq then
    replaying := false;
    undefine replay_seq;
    free_acknowledged();
  end;
end;

rule "take Ack or Nak"
  link_up & ack_count > 0
==>
var
  number : seq_t;
begin
  number := acks[0].seq;
  assert seq_diff(number, acked_seq) <= outstanding() "Ack or Nak outside the window";
  acked_seq := number;
  -- a Nak of the last sent flit only acknowledges
  if acks[0].nak & seq_add(number, 1) != next_seq then
    start_replay(seq_add(number, 1));
  end;
  if !replaying then
    free_acknowledged();
  end;
  pop_acknak();
end;

-- a timer long against the round trip: nothing is in flight either way
rule "replay timer expires"
  link_up & !replaying & outstanding() > 0 & flit_count = 0 & ack_count = 0
==>
begin
  start_replay(seq_add(acked_seq, 1));
end;

-- ---------------------------------------------------------------------------
-- Receiver
-- ---------------------------------------------------------------------------
rule "receive good flit"
  link_up & flit_count > 0
==>
var
  offset : 0..SEQ_COUNT-1;
begin
  offset := seq_diff(flits[0].seq, expect_seq);
  if offset = 0 then
    assert flits[0].data = expect_data "delivered data differ from the data sent";
    expect_seq := seq_add(expect_seq, 1);
    expect_data := (expect_data + 1) % DATA_COUNT;
    ack_due := true;
    nak_sent := false;
  elsif offset >= SEQ_COUNT - WINDOW then
    ack_due := true;
  elsif offset < WINDOW then
    if !nak_sent then
      push_acknak(true, seq_add(expect_seq, SEQ_COUNT - 1));
      nak_sent := true;
    end;
  else
    error "flit number outside both windows";
  end;
  pop_flit();
end;

rule "receive corrupted flit"
  link_up & flit_count > 0
==>
begin
  if !nak_sent then
    push_acknak(true, seq_add(expect_seq, SEQ_COUNT - 1));
    nak_sent := true;
  end;
  pop_flit();
end;

rule "send Ack"
  link_up & ack_due & ack_count < ACK_SLOTS
==>
begin
  push_acknak(false, seq_add(expect_seq, SEQ_COUNT - 1));
  ack_due := false;
end;

-- ---------------------------------------------------------------------------
-- Link faults
-- ---------------------------------------------------------------------------
rule "lose flit"
  link_up & flit_count > 0
==>
begin
  pop_flit();
end;

rule "lose Ack or Nak"
  link_up & ack_count > 0
==>
begin
  pop_acknak();
end;

rule "link goes down"
  link_up & drops_left > 0
==>
begin
  link_up := false;
  drops_left := drops_left - 1;
  link_restart();
end;

rule "link comes up"
  !link_up
==>
begin
  link_up := true;
end;

-- ---------------------------------------------------------------------------
-- Start and properties
-- ---------------------------------------------------------------------------
startstate
begin
  link_up := true;
  drops_left := LINK_DROPS;
  next_data := 0;
  link_restart();
end;

invariant "window never exceeded"
  outstanding() <= WINDOW;

invariant "receiver never ahead of the transmitter"
  seq_diff(seq_add(expect_seq, SEQ_COUNT - 1), acked_seq) <= outstanding();

invariant "replay pointer behind the next new flit"
  !replaying | (seq_diff(next_seq, replay_seq) >= 1 & seq_diff(next_seq, replay_seq) <= WINDOW);

liveness "every flit is acknowledged eventually"
  outstanding() = 0 & flit_count = 0 & ack_count = 0;
