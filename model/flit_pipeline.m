-- =============================================================================
-- flit_pipeline.m : flit transmit pipeline, cycle by cycle
-- =============================================================================

-- ---------------------------------------------------------------------------
-- Sizes (the design has 16-word flits, a 64-flit window and 1,024 numbers)
-- ---------------------------------------------------------------------------
const
  FLIT_WORDS   : 4;
  TRAILER_SLOT : FLIT_WORDS - 1;
  BANKS        : 4;
  WINDOW       : 2;
  SEQ_COUNT    : 4;
  VALUE_COUNT  : 4;
  FULL_WINDOW  : WINDOW * TRAILER_SLOT;
  CUT_WORDS    : 3;
  STORED_WORDS : 2;
  CUT_GAPS     : 1;
  RESERVATION  : CUT_WORDS + CUT_GAPS;
  LINK_DROPS   : 1;
  DOWN_CYCLES  : 3;

type
  seq_t     : 0..SEQ_COUNT-1;
  value_t   : 0..VALUE_COUNT-1;
  slot_t    : 0..FLIT_WORDS-1;
  bank_t    : 0..BANKS-1;
  entry_t   : 0..WINDOW-1;
  free_t    : 0..FULL_WINDOW;
  advance_t : 0..WINDOW;

  -- a word on its way east; seq and word are what the trailer and framing carry
  word_t : record
    valid : boolean;
    tlp   : boolean;
    value : value_t;
    seq   : seq_t;
    word  : slot_t;
  end;

  link_e : enum { ACTIVE, WAIT_UP };

var
  -- link inputs and their port register
  up_in           : boolean;
  up_q            : boolean;
  acknak_q_valid  : boolean;
  acknak_q_nak    : boolean;
  acknak_q_seq    : seq_t;
  drops_left      : 0..LINK_DROPS;
  down_count      : 0..DOWN_CYCLES;

  -- flit layer state
  link_state      : link_e;
  flit_open       : boolean;
  slot            : slot_t;
  flit_seq        : seq_t;
  next_seq        : seq_t;
  acked_seq       : seq_t;
  last_sent       : seq_t;
  tlp_open        : boolean;
  free_words      : free_t;
  advance_q       : advance_t;
  nak_pending     : boolean;
  nak_first       : seq_t;
  closing         : boolean;
  replaying       : boolean;
  replay_seq      : seq_t;
  replay_word     : slot_t;
  bubble          : boolean;

  -- datapath registers
  word_q          : word_t;
  banks           : array [bank_t] of array [entry_t] of word_t;
  read_macro      : word_t;
  read_q          : word_t;
  east_q          : word_t;
  east_new        : boolean;

  -- segmenter model
  next_value      : value_t;
  committed       : boolean;
  cut_left        : 0..CUT_WORDS;
  stored_left     : 0..STORED_WORDS-1;
  gaps_left       : 0..CUT_GAPS;
  reserved_left   : 0..RESERVATION;

  -- link partner model
  rx_expect_seq   : seq_t;
  rx_expect_value : value_t;
  rx_word         : slot_t;
  rx_value        : value_t;
  rx_nak_sent     : boolean;
  response_due    : boolean;
  response_nak    : boolean;
  response_seq    : seq_t;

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

-- sent flits (trailer at the east port) from acked_seq + 1 to last_sent
function sent_unacked() : 0..SEQ_COUNT-1;
begin
  return seq_diff(last_sent, acked_seq);
end;

-- a replay starts only at a sent, unacknowledged flit
function sent_flit(s : seq_t) : boolean;
begin
  return seq_diff(s, acked_seq) >= 1 & seq_diff(s, acked_seq) <= sent_unacked();
end;

function entry_of(s : seq_t) : entry_t;
begin
  return s % WINDOW;
end;

procedure clear_word(var w : word_t);
begin
  w.valid := false;
  undefine w.tlp;
  undefine w.value;
  undefine w.seq;
  undefine w.word;
end;

procedure set_word(var w : word_t; t : boolean; v : value_t; s : seq_t; n : slot_t);
begin
  w.valid := true;
  w.tlp := t;
  if t then
    w.value := v;
  else
    undefine w.value;
  end;
  w.seq := s;
  w.word := n;
end;

-- link state restarts: sequence 1, empty window, empty pipeline
procedure flit_layer_restart();
begin
  flit_open := false;
  undefine slot;
  undefine flit_seq;
  next_seq := 1;
  acked_seq := 0;
  last_sent := 0;
  tlp_open := false;
  free_words := FULL_WINDOW;
  advance_q := 0;
  nak_pending := false;
  undefine nak_first;
  closing := false;
  replaying := false;
  undefine replay_seq;
  undefine replay_word;
  bubble := false;
  clear_word(word_q);
  clear_word(read_macro);
  clear_word(read_q);
  clear_word(east_q);
  east_new := false;
  undefine banks;
  for b : bank_t do
    for e : entry_t do
      banks[b][e].valid := false;
    end;
  end;
end;

procedure partner_restart();
begin
  rx_expect_seq := 1;
  rx_expect_value := next_value;
  rx_word := 0;
  undefine rx_value;
  rx_nak_sent := false;
  response_due := false;
  undefine response_nak;
  undefine response_seq;
end;

procedure segmenter_restart();
begin
  committed := false;
  cut_left := 0;
  stored_left := 0;
  gaps_left := 0;
  reserved_left := 0;
end;

-- ---------------------------------------------------------------------------
-- One core clock cycle
-- present : the segmenter offers a word
-- commit  : the segmenter takes a cut-through frame if the rules let it
-- respond : the partner drives its Ack or Nak on the port
-- corrupt : the partner finds the flit ending this cycle corrupted
-- nak_now : the partner Naks its last good flit now
-- up      : lnk_up this cycle
-- ---------------------------------------------------------------------------
ruleset present : boolean; commit : boolean; respond : boolean;
        corrupt : boolean; nak_now : boolean; up : boolean do
rule "core clock"
  (up | drops_left > 0 | !up_in) &
  (up_in | !up | down_count = DOWN_CYCLES) &
  (!corrupt | (east_q.valid & east_q.word = TRAILER_SLOT & up_in)) &
  (!nak_now | (!response_due & !rx_nak_sent & up_in & !corrupt))
==>
var
  active         : boolean;
  flush          : boolean;
  replay_busy    : boolean;
  tlp_ready      : boolean;
  accept         : boolean;
  idle_slot      : boolean;
  trailer        : boolean;
  open_after     : boolean;
  write_bank     : 0..BANKS;
  read_bank      : 0..BANKS;
  in_range       : boolean;
  start_replay   : boolean;
  cut_word       : boolean;
  stored_word    : boolean;
  eot            : boolean;
  trailer_left   : boolean;
  trailer_seq    : seq_t;
  used           : 0..1;
  next_word      : word_t;
  next_east      : word_t;
  next_macro     : word_t;
begin
  -- Flit layer outputs from its flops
  active := link_state = ACTIVE;
  flush := !active | !up_q;
  replay_busy := nak_pending | closing | replaying | bubble;
  -- a TLP in progress ends before the flit is closed for a replay
  if flit_open then
    tlp_ready := active & up_q & (tlp_open | !closing) & slot != TRAILER_SLOT;
  else
    tlp_ready := active & up_q & (tlp_open | !closing) & !replaying & !bubble & free_words > 0;
  end;

  -- Segmenter: a stored TLP's words back to back, then cut-through words
  -- first, a new stored TLP only from unreserved space; each cut-through
  -- word is a TLP of its own
  stored_word := stored_left > 0;
  cut_word := committed & cut_left > 0 & !stored_word;
  if stored_word then
    present := !flush;
  elsif present & !cut_word then
    present := free_words >= STORED_WORDS + reserved_left & !flush;
  end;
  if !present & cut_word & gaps_left = 0 & flit_open & slot != TRAILER_SLOT then
    present := true;
  end;
  if cut_word & present & !flush then
    assert tlp_ready | (flit_open & slot = TRAILER_SLOT) "cut-through word refused";
  end;
  accept := present & tlp_ready;
  eot := cut_word | stored_left = 1;

  -- Link partner: a Nak of its last good flit at any time
  if nak_now then
    response_due := true;
    response_nak := true;
    response_seq := seq_add(rx_expect_seq, SEQ_COUNT - 1);
  end;

  -- Link partner: check the east register, answer at the trailer
  if up_in & east_q.valid then
    assert east_q.word = rx_word "east words out of order";
    if east_q.seq = rx_expect_seq & east_q.tlp then
      if rx_word = 0 | isundefined(rx_value) then
        rx_value := rx_expect_value;
      end;
      assert east_q.value = rx_value "data differ from the data sent";
      rx_value := (rx_value + 1) % VALUE_COUNT;
    end;
    if east_q.word = TRAILER_SLOT then
      if corrupt then
        rx_nak_sent := true;
        response_due := true;
        response_nak := true;
        response_seq := seq_add(rx_expect_seq, SEQ_COUNT - 1);
      elsif east_q.seq = rx_expect_seq then
        if !isundefined(rx_value) then
          rx_expect_value := rx_value;
        end;
        rx_expect_seq := seq_add(rx_expect_seq, 1);
        rx_nak_sent := false;
        response_due := true;
        response_nak := false;
        response_seq := east_q.seq;
      elsif seq_diff(rx_expect_seq, east_q.seq) <= WINDOW then
        if !rx_nak_sent then
          response_due := true;
          response_nak := false;
          response_seq := seq_add(rx_expect_seq, SEQ_COUNT - 1);
        end;
      else
        assert rx_nak_sent "flit skipped";
      end;
      undefine rx_value;
      rx_word := 0;
    else
      rx_word := rx_word + 1;
    end;
  else
    assert !up_in | rx_word = 0 "flit cut short";
  end;

  -- Ack and Nak stage: range check on the registered port
  in_range := false;
  if active & up_q & acknak_q_valid then
    in_range := seq_diff(acknak_q_seq, acked_seq) <= sent_unacked();
    assert in_range "Ack or Nak outside the window";
  end;

  -- Accept stage
  trailer := flit_open & slot = TRAILER_SLOT;
  idle_slot := flit_open & !trailer & !accept;
  assert !(idle_slot & tlp_open & !flush) "idle word inside a TLP";
  clear_word(next_word);
  if accept then
    if flit_open then
      set_word(next_word, true, next_value, flit_seq, slot);
    else
      set_word(next_word, true, next_value, next_seq, 0);
    end;
  elsif idle_slot then
    set_word(next_word, false, 0, flit_seq, slot);
  elsif trailer then
    set_word(next_word, false, 0, flit_seq, slot);
  end;
  open_after := (flit_open & !trailer) | (!flit_open & accept);
  start_replay := closing & nak_pending & !tlp_open & !open_after;

  -- Replay read request and flit word write share the single-port banks
  write_bank := BANKS;
  if word_q.valid then
    write_bank := word_q.word % BANKS;
  end;
  read_bank := BANKS;
  clear_word(next_macro);
  if replaying & active then
    read_bank := replay_word % BANKS;
    assert read_bank != write_bank "bank read and written in one cycle";
    next_macro := banks[read_bank][entry_of(replay_seq)];
    assert next_macro.valid & next_macro.seq = replay_seq & next_macro.word = replay_word
      "replay reads a word that is not the flit's";
  end;
  if word_q.valid & !flush then
    banks[write_bank][entry_of(word_q.seq)] := word_q;
  end;

  -- East output register
  assert !(word_q.valid & read_q.valid) "new and replayed words meet at the east register";
  if word_q.valid then
    next_east := word_q;
  else
    next_east := read_q;
  end;
  if flush then
    clear_word(next_east);
  end;

  -- Register updates
  trailer_left := east_q.valid & east_new & east_q.word = TRAILER_SLOT;
  if trailer_left then
    trailer_seq := east_q.seq;
  end;
  east_q := next_east;
  east_new := word_q.valid & !flush;
  if flush then
    clear_word(read_q);
    clear_word(read_macro);
  else
    read_q := read_macro;
    read_macro := next_macro;
  end;

  used := 0;
  if accept | idle_slot then
    used := 1;
  end;

  if link_state = ACTIVE & !up_q then
    link_state := WAIT_UP;
    flit_layer_restart();
    segmenter_restart();
  elsif link_state = WAIT_UP then
    if up_q then
      link_state := ACTIVE;
      rx_expect_value := next_value;
    end;
  else
    word_q := next_word;
    if accept then
      tlp_open := !eot;
    end;
    assert free_words >= used "window overrun";
    free_words := free_words - used + TRAILER_SLOT * advance_q;
    advance_q := 0;

    -- Sequence numbers and the open flit
    if accept & !flit_open then
      flit_seq := next_seq;
      next_seq := seq_add(next_seq, 1);
    end;
    if trailer then
      flit_open := false;
      undefine slot;
      undefine flit_seq;
    elsif flit_open then
      slot := slot + 1;
    elsif accept then
      flit_open := true;
      slot := 1;
    end;

    -- Replay sequencing
    bubble := false;
    if replaying then
      if replay_word = TRAILER_SLOT then
        if nak_pending then
          assert sent_flit(nak_first) "replay restarts at a flit not yet sent";
          replay_seq := nak_first;
          replay_word := 0;
          nak_pending := false;
          undefine nak_first;
        elsif seq_add(replay_seq, 1) = next_seq then
          replaying := false;
          undefine replay_seq;
          undefine replay_word;
          bubble := true;
          nak_pending := false;
          undefine nak_first;
        else
          replay_seq := seq_add(replay_seq, 1);
          replay_word := 0;
        end;
      else
        replay_word := replay_word + 1;
      end;
    elsif start_replay then
      assert sent_flit(nak_first) "replay starts at a flit not yet sent";
      closing := false;
      replaying := true;
      replay_seq := nak_first;
      replay_word := 0;
      nak_pending := false;
      undefine nak_first;
    else
      closing := nak_pending & (closing | !committed);
    end;

    -- Ack and Nak apply; naming the last sent flit leaves nothing to resend
    if in_range then
      advance_q := seq_diff(acknak_q_seq, acked_seq);
      if acknak_q_seq = last_sent then
        nak_pending := false;
        undefine nak_first;
      elsif acknak_q_nak | nak_pending then
        nak_pending := true;
        nak_first := seq_add(acknak_q_seq, 1);
      end;
      acked_seq := acknak_q_seq;
    end;

    -- a flit is sent once its trailer has left the east port
    if trailer_left then
      last_sent := trailer_seq;
    end;
  end;

  -- Segmenter state
  if link_state = ACTIVE & !flush then
    if cut_word then
      if accept then
        cut_left := cut_left - 1;
        reserved_left := reserved_left - 1;
        next_value := (next_value + 1) % VALUE_COUNT;
        if cut_left = 0 then
          committed := false;
          gaps_left := 0;
          reserved_left := 0;
        end;
      elsif idle_slot then
        gaps_left := gaps_left - 1;
        reserved_left := reserved_left - 1;
      end;
    elsif accept then
      next_value := (next_value + 1) % VALUE_COUNT;
      if stored_word then
        stored_left := stored_left - 1;
      else
        stored_left := STORED_WORDS - 1;
      end;
    end;
    if commit & !committed & !replay_busy & free_words >= RESERVATION + stored_left then
      committed := true;
      cut_left := CUT_WORDS;
      gaps_left := CUT_GAPS;
      reserved_left := RESERVATION;
    end;
  end;

  -- Port registers and the partner's answer
  acknak_q_valid := false;
  undefine acknak_q_nak;
  undefine acknak_q_seq;
  if respond & response_due & up_in then
    acknak_q_valid := true;
    acknak_q_nak := response_nak;
    acknak_q_seq := response_seq;
    response_due := false;
    undefine response_nak;
    undefine response_seq;
  end;
  if up_in & !up then
    drops_left := drops_left - 1;
    partner_restart();
  end;
  if up then
    down_count := 0;
  elsif down_count < DOWN_CYCLES then
    down_count := down_count + 1;
  end;
  up_q := up_in;
  up_in := up;
end;
endruleset;

-- ---------------------------------------------------------------------------
-- Start and properties
-- ---------------------------------------------------------------------------
startstate
begin
  up_in := true;
  up_q := true;
  acknak_q_valid := false;
  undefine acknak_q_nak;
  undefine acknak_q_seq;
  drops_left := LINK_DROPS;
  down_count := 0;
  link_state := ACTIVE;
  next_value := 0;
  flit_layer_restart();
  segmenter_restart();
  partner_restart();
end;

invariant "free words match the window"
  free_words + TRAILER_SLOT * advance_q
    + (flit_open ? slot : 0)
    = (WINDOW - seq_diff(next_seq, seq_add(acked_seq, 1))) * TRAILER_SLOT
      + (flit_open ? TRAILER_SLOT : 0)
    | link_state != ACTIVE;

invariant "reservation covers the committed frame"
  !committed | free_words + TRAILER_SLOT * advance_q >= reserved_left;

liveness "traffic drains"
  free_words = FULL_WINDOW & !flit_open & !replaying & !nak_pending;
