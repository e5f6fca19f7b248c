-- Duddon-LDU receive pipeline of one link, cycle by cycle: far transmitter,
-- elastic buffers (as occupancy counts of the earliest and the latest lane),
-- elastic read to bank write, the two single-port frame banks, token, cycle
-- synchronizer, queued swap, fabric stalls, the room rule and the credit that
-- returns to the far chip. One rule firing is one clk_core cycle, and its
-- parameters are the free choices of that cycle.

const
  FRAME_CYCLES: 66;     -- boundary word, 32 slots, middle word, 32 slots
  MIDDLE: 33;
  SLOTS: 64;
  WRITE_DELAY: 5;       -- elastic read to bank write
  SWAP_LATENCY: 4;      -- last write to first read of the swapped bank
  TOKEN_LATE: 0;        -- 1: token set one cycle after the last write
  GATE_AT_READ: 0;      -- 1: hold slot 0 at the elastic read, not at the write
  SYNC_HOLDOFF: 4;      -- cycles the synchronizer ignores tokens after a swap
  OTHER_LINKS_LATE: 2;  -- latest token of the other seven links after ours
  OTHERS_FREE: 0;       -- 1: their tokens may come any number of cycles later
  STALL_RATE: 1;        -- fabric stall cycles granted per frame
  STALL_BURST: 4;       -- fabric stall cycles that can be saved up
  CREDIT_MIN: 3;        -- our count rising to the far credit, fastest
  CREDIT_MAX: 0;        -- and slowest, 0 for no upper bound
  SKEW: 0;              -- words the latest lane arrives after the earliest
  ROOM_LIMIT: 96;       -- earliest lane level plus unread bank words
  BOUND: 39;            -- earliest lane occupancy to prove
  LEVEL_LATENCY: 3;     -- lane occupancy to level, through the max pipeline
  AGE_TOP: CREDIT_MAX = 0 ? CREDIT_MIN : CREDIT_MAX;

type
  slot_t: 0..SLOTS-1;
  bank_t: 0..1;
  bank_state_t: enum { EMPTY, WRITING, FULL, SWAPPED };
  marker_t: enum { BUBBLE, FIRST, MIDDLE_SLOT, LAST };
  credit_timer_t: 0..AGE_TOP;
  position_t: 0..FRAME_CYCLES;        -- FRAME_CYCLES: idle, no credit

var
  -- far transmitter
  position: position_t;              -- at the earliest lane
  late_position: position_t;         -- at the latest lane, SKEW cycles behind
  late_start: 0..SKEW;               -- cycles until the latest lane starts a frame
  far_credits: 0..2;
  credit_in_flight: array [0..1] of record
    valid: boolean;
    age: credit_timer_t;
  end;

  -- write side
  fill: 0..SLOTS;                     -- words every lane holds
  early_fill: 0..SLOTS;               -- words the earliest lane holds
  read_slot: slot_t;                  -- next slot out of the elastic buffer
  gate_bank: bank_t;
  pipe: array [1..WRITE_DELAY] of marker_t;
  write_bank: bank_t;
  bank: array [bank_t] of bank_state_t;

  -- token and synchronizer
  pending: 0..2;                      -- frames written and not swapped
  token_flop: 0..2;                   -- as seen at the partition boundary
  token_late: 0..2;
  waited: 0..OTHER_LINKS_LATE;
  holdoff: 0..SYNC_HOLDOFF;
  swap_pipe: array [1..SWAP_LATENCY-2] of boolean;
  swap_bank: bank_t;

  -- read side
  queued: 0..2;
  streaming: boolean;
  stream_bank: bank_t;
  stream_slot: slot_t;
  stall_budget: 0..STALL_BURST;

  -- room rule
  unread: 0..2*SLOTS;                 -- bank words written and not read
  level: array [1..LEVEL_LATENCY] of 0..SLOTS;
  room: boolean;
  owed: 0..2;

function is_slot(p: position_t): boolean;
begin
  return p != 0 & p != MIDDLE & p < FRAME_CYCLES;
end;

function advance(p: position_t): position_t;
begin
  return (p >= FRAME_CYCLES - 1) ? FRAME_CYCLES : p + 1;
end;

startstate "after resync"
begin
  position := FRAME_CYCLES;
  if SKEW = 0 then
    undefine late_position;
  else
    late_position := FRAME_CYCLES;
  end;
  late_start := 0;
  far_credits := 2;
  for i: 0..1 do
    credit_in_flight[i].valid := false;
    undefine credit_in_flight[i].age;
  end;
  fill := 0;
  early_fill := 0;
  read_slot := 0;
  gate_bank := 0;
  for i: 1..WRITE_DELAY do
    pipe[i] := BUBBLE;
  end;
  write_bank := 0;
  for b: bank_t do
    bank[b] := EMPTY;
  end;
  pending := 0;
  token_flop := 0;
  token_late := 0;
  waited := 0;
  holdoff := 0;
  for i: 1..SWAP_LATENCY-2 do
    swap_pipe[i] := false;
  end;
  swap_bank := 0;
  queued := 0;
  streaming := false;
  stream_bank := 0;
  undefine stream_slot;
  stall_budget := 0;
  unread := 0;
  for i: 1..LEVEL_LATENCY do
    level[i] := 0;
  end;
  room := false;
  owed := 0;
end;

ruleset stall: boolean; others_ready: boolean; credit_arrives: boolean do
  rule "clk_core cycle"
    (!stall | ((streaming | queued > 0) & stall_budget > 0))
    & (credit_arrives
       -> credit_in_flight[0].valid & credit_in_flight[0].age >= CREDIT_MIN)
    & (!credit_arrives
       -> !(CREDIT_MAX > 0 & credit_in_flight[0].valid & credit_in_flight[0].age = CREDIT_MAX))
  ==>
  var
    read_bank: 0..2;                  -- 2: no read this cycle
    lane_slot: boolean;
    swap_now: boolean;
    hold: boolean;
    drained: array [bank_t] of boolean;
    next_position: position_t;
    release: boolean;
    held: 0..3*SLOTS;
  begin
    -- room register, from the level and unread registers of the last cycle
    held := level[LEVEL_LATENCY] + unread;
    for i := LEVEL_LATENCY to 2 by -1 do
      level[i] := level[i - 1];
    end;
    level[1] := early_fill;

    -- bank states as registered at the start of the cycle
    for b: bank_t do
      drained[b] := bank[b] = EMPTY;
    end;

    -- read side: one bank read per cycle unless the fabric stalls
    read_bank := 2;
    if !streaming & queued > 0 then
      assert bank[stream_bank] = SWAPPED "stream starts on a bank that was not swapped";
      streaming := true;
      stream_slot := 0;
      queued := queued - 1;
      stall_budget := (stall_budget + STALL_RATE > STALL_BURST) ? STALL_BURST : stall_budget + STALL_RATE;
    end;
    if streaming then
      if stall then
        stall_budget := stall_budget - 1;
      else
        read_bank := stream_bank;
        unread := unread - 1;
        if stream_slot = SLOTS - 1 then
          bank[stream_bank] := EMPTY;
          stream_bank := 1 - stream_bank;
          streaming := false;
          undefine stream_slot;
        else
          stream_slot := stream_slot + 1;
        end;
      end;
    end;

    -- bank write at the end of the delay line; the line holds while its
    -- head is a first slot whose bank has not drained
    hold := GATE_AT_READ = 0 & pipe[WRITE_DELAY] = FIRST & !drained[write_bank];
    if !hold then
      if pipe[WRITE_DELAY] != BUBBLE then
        assert read_bank != write_bank "read and write of one single-port bank in one cycle";
        unread := unread + 1;
        if pipe[WRITE_DELAY] = FIRST then
          assert drained[write_bank] "first slot written before its bank drained";
          bank[write_bank] := WRITING;
        end;
        if pipe[WRITE_DELAY] = LAST then
          bank[write_bank] := FULL;
          write_bank := 1 - write_bank;
          pending := pending + 1;
        end;
      end;
      for i := WRITE_DELAY to 2 by -1 do
        pipe[i] := pipe[i - 1];
      end;
      pipe[1] := BUBBLE;

      -- elastic read
      if fill > 0 & (GATE_AT_READ = 0 | read_slot != 0 | drained[gate_bank]) then
        pipe[1] := (read_slot = 0) ? FIRST : ((read_slot = SLOTS - 1) ? LAST : MIDDLE_SLOT);
        fill := fill - 1;
        early_fill := early_fill - 1;
        if read_slot = SLOTS - 1 then
          read_slot := 0;
          gate_bank := 1 - gate_bank;
        else
          read_slot := read_slot + 1;
        end;
      end;
    end;

    -- elastic writes of this cycle's lane words
    if is_slot(position) then
      assert early_fill < BOUND "earliest lane occupancy beyond the bound";
      early_fill := early_fill + 1;
    end;
    lane_slot := (SKEW = 0) ? is_slot(position) : is_slot(late_position);
    if lane_slot then
      fill := fill + 1;
    end;

    -- partition swap register: clears one pending frame, queues the stream
    -- and returns a credit
    swap_now := swap_pipe[SWAP_LATENCY - 2];
    for i := SWAP_LATENCY - 2 to 2 by -1 do
      swap_pipe[i] := swap_pipe[i - 1];
    end;
    swap_pipe[1] := false;
    if swap_now then
      assert pending > 0 "swap with no pending frame";
      assert bank[swap_bank] = FULL "swap of a bank that holds no complete frame";
      bank[swap_bank] := SWAPPED;
      swap_bank := 1 - swap_bank;
      pending := pending - 1;
      queued := queued + 1;
    end;

    -- synchronizer: AND of the tokens and enable register
    if holdoff > 0 then
      holdoff := holdoff - 1;
    elsif token_flop > 0 then
      if others_ready | (OTHERS_FREE = 0 & waited = OTHER_LINKS_LATE) then
        swap_pipe[1] := true;
        holdoff := SYNC_HOLDOFF;
        waited := 0;
      elsif OTHERS_FREE = 0 then
        waited := waited + 1;
      end;
    end;
    if TOKEN_LATE = 0 then
      token_flop := pending;
    else
      token_flop := (pending < token_late) ? pending : token_late;
    end;
    token_late := pending;

    -- A swap is owed until a cycle with room, and at most one is counted a cycle.
    release := room & (swap_now | owed > 0);
    owed := owed + (swap_now ? 1 : 0) - (release ? 1 : 0);
    room := held <= ROOM_LIMIT;

    -- credits on their way back, the oldest first
    if credit_arrives then
      far_credits := far_credits + 1;
      credit_in_flight[0] := credit_in_flight[1];
      credit_in_flight[1].valid := false;
      undefine credit_in_flight[1].age;
    end;
    for i: 0..1 do
      if credit_in_flight[i].valid & credit_in_flight[i].age < AGE_TOP then
        credit_in_flight[i].age := credit_in_flight[i].age + 1;
      end;
    end;
    if release then
      if !credit_in_flight[0].valid then
        credit_in_flight[0].valid := true;
        credit_in_flight[0].age := 0;
      else
        assert !credit_in_flight[1].valid "more than two credits in flight";
        credit_in_flight[1].valid := true;
        credit_in_flight[1].age := 0;
      end;
    end;

    -- far transmitter: back-to-back frames while it holds a credit
    if position = FRAME_CYCLES | position = FRAME_CYCLES - 1 then
      if far_credits > 0 then
        next_position := 0;
        far_credits := far_credits - 1;
      else
        next_position := FRAME_CYCLES;
      end;
    else
      next_position := position + 1;
    end;
    position := next_position;

    -- latest lane: the same words SKEW cycles later
    if SKEW > 0 then
      late_position := (late_start = 1) ? 0 : advance(late_position);
      if late_start > 0 then
        late_start := late_start - 1;
      end;
      if next_position = 0 then
        assert late_start = 0 "two frame starts within the skew";
        late_start := SKEW;
      end;
    end;
  end;
end;

invariant "queued swaps never lost"
  queued + (streaming ? 1 : 0) <= 2;

invariant "banks in order"
  bank[0] != SWAPPED | bank[1] != SWAPPED | streaming;
