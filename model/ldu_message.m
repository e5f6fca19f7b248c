-- Duddon-LDU token, swap, credit and resync protocol between two chips.
-- Two chips, two links each, one FIFO per link and direction. A frame is one
-- message (its boundary word, slots, middle word and ending word), an idle or
-- middle control word is a CTRL message, and resync words carry `ready`.
-- Counts are modulo 3 here (modulo 256 on the lanes).
--
-- The lanes carry no resync count. The quiet time after sync_hold makes a
-- link ignore every far resync word sent before the far chip saw its new
-- resync, and this untimed model gets the same effect by giving each resync
-- word its sender's resync count and the last count the sender received:
-- a link accepts a far resync word only if it echoes its current count.
-- The session tag in every frame is ghost state too, so that the fabric
-- check can see a frame from another session.

const
  CHIPS: 2;
  LINKS: 2;
  DEPTH: 2;             -- messages in flight per link and direction
  MODULUS: 3;
  TAGS: 3;
  FRAME_FAULTS: 1;      -- lost or corrupted frames per run
  WORD_FAULTS: 1;       -- control words dropped by the CRC-8 check per run
  RESETS: 1;            -- core resets of one chip alone per run
  COMMANDS: 1;          -- resync commands written over the ring per run

type
  chip_t: scalarset(CHIPS);
  link_t: scalarset(LINKS);
  count_t: 0..MODULUS-1;
  tag_t: 0..TAGS-1;
  bank_t: 0..1;
  depth_t: 0..DEPTH;

  kind_t: enum { CTRL, FRAME, RESYNC };

  message_t: record
    kind: kind_t;
    swaps: count_t;     -- CTRL; RESYNC: echo of the far resync count (ghost)
    number: count_t;    -- FRAME; RESYNC: the sender's resync count (ghost)
    good: boolean;      -- FRAME: CRC-32 matches
    tag: tag_t;         -- FRAME, ghost
    ready: boolean;     -- RESYNC
  end;

  channel_t: record
    count: depth_t;
    word: array [0..DEPTH-1] of message_t;
  end;

  bank_state_t: enum { EMPTY, FULL, SWAPPED };

  frame_bank_t: record
    state: bank_state_t;
    number: count_t;
    tag: tag_t;
  end;

  mode_t: enum { IN_RESYNC, RUNNING, STOPPED };

  link_state_t: record
    mode: mode_t;
    -- resync handshake, defined only in IN_RESYNC
    heard: boolean;     -- a far resync word echoing our resync count was received
    sent_wait: boolean; -- a resync word with ready = 0 was sent
    sent_ready: boolean;-- a resync word with ready = 1 was sent
    far_epoch: count_t; -- resync count in the last far resync word
    -- receive side
    expect: count_t;
    bank: array [bank_t] of frame_bank_t;
    read_bank: bank_t;
    write_bank: bank_t; -- frame number modulo 2 on the lanes
    swaps: count_t;
    -- transmit side
    due: boolean;       -- a control word with a new swaps count is due
    started: count_t;
    far_swaps: count_t;
  end;

  chip_state_t: record
    in_reset: boolean;
    epoch: count_t;     -- resync count (ghost), kept through a core reset
    hold: boolean;      -- sync_hold
    resync: boolean;    -- fab_resync
    design_cycle: count_t;
    session: tag_t;     -- ghost
    peer: tag_t;        -- ghost: far session of the first frame taken
    link: array [link_t] of link_state_t;
  end;

var
  chip: array [chip_t] of chip_state_t;
  channel: array [chip_t] of array [link_t] of channel_t;  -- from chip c
  frame_faults: 0..FRAME_FAULTS;
  word_faults: 0..WORD_FAULTS;
  resets: 0..RESETS;
  commands: 0..COMMANDS;

-- Functions

function other(c: chip_t): chip_t;
begin
  for d: chip_t do
    if d != c then
      return d;
    end;
  end;
  error "one chip";
end;

function outstanding(started: count_t; far_swaps: count_t): count_t;
begin
  return (started + MODULUS - far_swaps) % MODULUS;
end;

function token(c: chip_t; l: link_t): boolean;
begin
  return chip[c].link[l].mode = RUNNING
       & exists b: bank_t do chip[c].link[l].bank[b].state = FULL end;
end;

function resync_word(c: chip_t; l: link_t): message_t;
var
  m: message_t;
begin
  undefine m;
  m.kind := RESYNC;
  m.number := chip[c].epoch;
  m.swaps := chip[c].link[l].far_epoch;
  m.ready := !chip[c].hold & chip[c].link[l].heard;
  return m;
end;

procedure push(c: chip_t; l: link_t; m: message_t);
begin
  assert channel[c][l].count < DEPTH "push on a full channel";
  channel[c][l].word[channel[c][l].count] := m;
  channel[c][l].count := channel[c][l].count + 1;
end;

procedure pop(c: chip_t; l: link_t);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < channel[c][l].count then
      channel[c][l].word[i] := channel[c][l].word[i + 1];
    end;
  end;
  channel[c][l].count := channel[c][l].count - 1;
  undefine channel[c][l].word[channel[c][l].count];
end;

procedure clear_bank(c: chip_t; l: link_t; b: bank_t);
begin
  chip[c].link[l].bank[b].state := EMPTY;
  undefine chip[c].link[l].bank[b].number;
  undefine chip[c].link[l].bank[b].tag;
end;

-- Chip-wide resync: every link drops its frames and counts together.
procedure start_resync(c: chip_t);
begin
  chip[c].epoch := (chip[c].epoch + 1) % MODULUS;
  chip[c].hold := true;
  chip[c].resync := true;
  chip[c].design_cycle := 0;
  chip[c].session := (chip[c].session + 1) % TAGS;
  undefine chip[c].peer;
  for l: link_t do
    alias k: chip[c].link[l] do
      k.mode := IN_RESYNC;
      k.heard := false;
      k.sent_wait := false;
      k.sent_ready := false;
      k.expect := 0;
      for b: bank_t do
        clear_bank(c, l, b);
      end;
      k.read_bank := 0;
      k.write_bank := 0;
      k.swaps := 0;
      k.started := 0;
      k.far_swaps := 0;
      undefine k.due;
    end;
  end;
end;

procedure leave_resync(c: chip_t; l: link_t);
begin
  alias k: chip[c].link[l] do
    k.mode := RUNNING;
    undefine k.heard;
    undefine k.sent_wait;
    undefine k.sent_ready;
    k.due := true;
  end;
  if forall j: link_t do chip[c].link[j].mode != IN_RESYNC end then
    chip[c].resync := false;
  end;
end;

-- A good normal word on a link that has left resync
procedure receive_normal(c: chip_t; l: link_t; m: message_t);
var
  step: count_t;
begin
  alias k: chip[c].link[l] do
    -- running swap count and credit check
    if m.kind = CTRL then
      step := (m.swaps + MODULUS - k.far_swaps) % MODULUS;
      assert step <= outstanding(k.started, k.far_swaps) "credit check fired on a fault-free count";
      k.far_swaps := m.swaps;
    end;

    if m.kind = FRAME & k.mode = RUNNING then
      if !m.good then
        assert frame_faults > 0 "crc error without a frame fault";
        k.mode := STOPPED;
      elsif m.number != k.expect then
        assert frame_faults > 0 "number error without a frame fault";
        k.mode := STOPPED;
      else
        assert k.bank[k.write_bank].state = EMPTY "frame written over a bank that was not swapped";
        k.bank[k.write_bank].state := FULL;
        k.bank[k.write_bank].number := m.number;
        k.bank[k.write_bank].tag := m.tag;
        k.write_bank := 1 - k.write_bank;
        k.expect := (k.expect + 1) % MODULUS;
      end;
    end;
  end;
end;

-- Start

startstate "power-up"
begin
  for c: chip_t do
    chip[c].in_reset := false;
    chip[c].epoch := 0;
    chip[c].session := 0;
    for l: link_t do
      chip[c].link[l].far_epoch := 0;
    end;
    start_resync(c);
    for l: link_t do
      channel[c][l].count := 0;
      for i: 0..DEPTH-1 do
        undefine channel[c][l].word[i];
      end;
    end;
  end;
  frame_faults := 0;
  word_faults := 0;
  resets := 0;
  commands := 0;
end;

-- Transmit

ruleset c: chip_t; l: link_t do

  -- Resync words repeat every cycle on the lanes. Here one is sent when its
  -- content changes or the channel is empty.
  rule "send resync word"
    !chip[c].in_reset
    & chip[c].link[l].mode = IN_RESYNC
    & channel[c][l].count < DEPTH
    & (channel[c][l].count = 0
       | channel[c][l].word[channel[c][l].count - 1] != resync_word(c, l))
  ==>
  var
    m: message_t;
  begin
    m := resync_word(c, l);
    if m.ready then
      chip[c].link[l].sent_ready := true;
    else
      chip[c].link[l].sent_wait := true;
    end;
    push(c, l, m);
  end;

  -- The fabric offers frame n after fab_dclk_en for frame n - 1, as an
  -- emulator does when every net between chips leaves a register.
  rule "start frame"
    !chip[c].in_reset
    & !chip[c].resync
    & chip[c].link[l].mode != IN_RESYNC
    & (chip[c].link[l].started + MODULUS - chip[c].design_cycle) % MODULUS != 1
    & outstanding(chip[c].link[l].started, chip[c].link[l].far_swaps) < 2
    & channel[c][l].count < DEPTH
  ==>
  var
    m: message_t;
  begin
    undefine m;
    m.kind := FRAME;
    m.number := chip[c].link[l].started;
    m.good := true;
    m.tag := chip[c].session;
    chip[c].link[l].started := (chip[c].link[l].started + 1) % MODULUS;
    push(c, l, m);
  end;

  -- Lanes carry the swaps count in a control word at least every 33
  -- cycles. Here one is sent after the count moves, after resync and after
  -- a control word was lost.
  rule "send control word"
    !chip[c].in_reset
    & chip[c].link[l].mode != IN_RESYNC
    & chip[c].link[l].due
    & channel[c][l].count < DEPTH
  ==>
  var
    m: message_t;
  begin
    undefine m;
    m.kind := CTRL;
    m.swaps := chip[c].link[l].swaps;
    chip[c].link[l].due := false;
    push(c, l, m);
  end;

end;

-- Receive, on chip c from the far chip's channel on link l

ruleset c: chip_t; l: link_t do

  rule "drop word in reset"
    chip[c].in_reset & channel[other(c)][l].count > 0
  ==>
  begin
    pop(other(c), l);
  end;

  rule "receive"
    !chip[c].in_reset
    & channel[other(c)][l].count > 0
    -- a frame waits in the elastic buffers while its bank still streams
    & !(channel[other(c)][l].word[0].kind = FRAME
        & chip[c].link[l].mode = RUNNING
        & channel[other(c)][l].word[0].good
        & channel[other(c)][l].word[0].number = chip[c].link[l].expect
        & chip[c].link[l].bank[chip[c].link[l].write_bank].state = SWAPPED)
  ==>
  var
    m: message_t;
  begin
    m := channel[other(c)][l].word[0];
    pop(other(c), l);
    alias k: chip[c].link[l] do
      if k.mode = IN_RESYNC then
        if m.kind = RESYNC then
          k.far_epoch := m.number;
          if m.swaps = chip[c].epoch then
            k.heard := true;
            if m.ready & k.sent_ready then
              leave_resync(c, l);
            end;
          end;
        elsif k.heard & k.sent_ready then
          -- the first normal word also ends resync, and is used
          leave_resync(c, l);
          receive_normal(c, l, m);
        end;
        -- other normal words are from before the far chip's resync
      else
        if m.kind = RESYNC then
          if !m.ready then
            start_resync(c);
            chip[c].link[l].far_epoch := m.number;
          else
            -- ignored, and only ever left over from the finished handshake
            assert m.number = k.far_epoch & m.swaps = chip[c].epoch
                   "resync word with ready = 1 from another handshake while running";
          end;
        else
          receive_normal(c, l, m);
        end;
      end;
    end;
  end;

end;

-- Cycle synchronizer and fabric

ruleset c: chip_t do

  rule "swap"
    !chip[c].in_reset
    & !chip[c].resync
    & forall l: link_t do token(c, l) end
  ==>
  begin
    for l: link_t do
      alias k: chip[c].link[l] do
        if k.bank[k.read_bank].state = FULL then
          k.bank[k.read_bank].state := SWAPPED;
        else
          assert k.bank[k.read_bank].state = SWAPPED
               & k.bank[1 - k.read_bank].state = FULL "swap with no frame in order";
          k.bank[1 - k.read_bank].state := SWAPPED;
        end;
        k.swaps := (k.swaps + 1) % MODULUS;
        k.due := true;
      end;
    end;
  end;

end;

ruleset c: chip_t do

  -- The fabric takes slot 63 on every link before the pulse for the frame.
  -- Taking the links one by one adds states and nothing to the protocol:
  -- a link can run at most one frame ahead, because the next swap needs
  -- the bank that the slow link still streams.
  rule "fabric takes slot 63 and fab_dclk_en"
    !chip[c].in_reset
    & forall l: link_t do
        chip[c].link[l].bank[chip[c].link[l].read_bank].state = SWAPPED
      end
  ==>
  begin
    for l: link_t do
      alias k: chip[c].link[l] do
        alias b: k.bank[k.read_bank] do
          assert b.number = chip[c].design_cycle
                 "frame handed to the fabric out of order or for another design cycle";
          if isundefined(chip[c].peer) then
            chip[c].peer := b.tag;
          else
            assert b.tag = chip[c].peer "frames of two far sessions in one session";
          end;
        end;
        clear_bank(c, l, k.read_bank);
        k.read_bank := 1 - k.read_bank;
      end;
    end;
    chip[c].design_cycle := (chip[c].design_cycle + 1) % MODULUS;
  end;

end;

-- Resets, commands and recovery

ruleset c: chip_t do

  rule "core reset of one chip"
    !chip[c].in_reset & resets < RESETS
  ==>
  begin
    resets := resets + 1;
    chip[c].in_reset := true;
    for l: link_t do
      chip[c].link[l].far_epoch := 0;
    end;
    start_resync(c);
    -- The reset is longer than the lane delay, so every word in flight
    -- towards this chip arrives during the reset and is dropped.
    for l: link_t do
      while channel[other(c)][l].count > 0 do
        pop(other(c), l);
      end;
    end;
  end;

  rule "core reset ends"
    chip[c].in_reset
  ==>
  begin
    chip[c].in_reset := false;
  end;

  -- sync_hold lasts 8 cycles, so every link sends at least one ready = 0 word
  rule "sync_hold falls"
    !chip[c].in_reset
    & chip[c].hold
    & forall l: link_t do chip[c].link[l].mode != IN_RESYNC | chip[c].link[l].sent_wait end
  ==>
  begin
    chip[c].hold := false;
  end;

  rule "resync command"
    !chip[c].in_reset & commands < COMMANDS
  ==>
  begin
    commands := commands + 1;
    start_resync(c);
  end;

  rule "resync after a stop"
    !chip[c].in_reset
    & exists l: link_t do chip[c].link[l].mode = STOPPED end
  ==>
  begin
    start_resync(c);
  end;

end;

-- Faults on the lanes

ruleset c: chip_t; l: link_t do

  rule "frame lost"
    frame_faults < FRAME_FAULTS
    & channel[c][l].count > 0
    & channel[c][l].word[0].kind = FRAME
  ==>
  begin
    frame_faults := frame_faults + 1;
    pop(c, l);
  end;

  rule "frame CRC error"
    frame_faults < FRAME_FAULTS
    & channel[c][l].count > 0
    & channel[c][l].word[0].kind = FRAME
    & channel[c][l].word[0].good
  ==>
  begin
    frame_faults := frame_faults + 1;
    channel[c][l].word[0].good := false;
  end;

  -- The next control word carries the running count again.
  rule "control word fails its check"
    word_faults < WORD_FAULTS
    & channel[c][l].count > 0
    & channel[c][l].word[0].kind != FRAME
  ==>
  begin
    word_faults := word_faults + 1;
    pop(c, l);
    if chip[c].link[l].mode != IN_RESYNC then
      chip[c].link[l].due := true;
    end;
  end;

end;

-- Properties

invariant "credits never above two"
  forall c: chip_t do forall l: link_t do
    chip[c].link[l].mode = IN_RESYNC
    | outstanding(chip[c].link[l].started, chip[c].link[l].far_swaps) <= 2
  end end;

invariant "banks drain in frame order"
  forall c: chip_t do forall l: link_t do
    chip[c].link[l].bank[chip[c].link[l].read_bank].state != EMPTY
    | chip[c].link[l].bank[1 - chip[c].link[l].read_bank].state = EMPTY
  end end;

invariant "no swap or fabric traffic in resync"
  forall c: chip_t do
    !chip[c].resync
    | forall l: link_t do
        forall b: bank_t do chip[c].link[l].bank[b].state != SWAPPED end
      end
  end;

liveness "design cycles advance on both chips"
  forall c: chip_t do chip[c].design_cycle = 2 end;
