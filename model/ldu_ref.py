"""Reference model of the Duddon-LDU link: formats, receive path, credits, resync and cycle synchronizer."""

from collections import deque

LANES = 4
SLOTS = 64
FRAME_CYCLES = 66
MIDDLE_POSITION = 33
ELASTIC_DEPTH = 64
SKEW_LIMIT = 24
CREDITS = 2
ROOM_LIMIT = 96
LEVEL_LATENCY = 3
TX_SKID_DEPTH = 7

KIND_NORMAL = 0xA
KIND_RESYNC = 0x5

CRC32_POLY = 0x04C11DB7
CRC8_POLY = 0x07
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


# CRC tables, most significant bit first
def _table(poly, width):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    table = []
    for byte in range(256):
        value = byte << (width - 8)
        for _ in range(8):
            value = ((value << 1) ^ poly) if value & top else (value << 1)
        table.append(value & mask)
    return table


CRC32_TABLE = _table(CRC32_POLY, 32)
CRC8_TABLE = _table(CRC8_POLY, 8)


def crc32_bytes(crc, data):
    for byte in data:
        crc = ((crc << 8) & MASK32) ^ CRC32_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def crc32_slot(crc, slot_word):
    return crc32_bytes(crc, slot_word.to_bytes(32, "big"))


def crc32_slot_bitwise(crc, slot_word):
    for bit in range(255, -1, -1):
        feedback = ((crc >> 31) ^ (slot_word >> bit)) & 1
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= CRC32_POLY
    return crc


def frame_crc(slots):
    crc = MASK32
    for word in slots:
        crc = crc32_slot(crc, word)
    return crc


def crc8_bytes(crc, data):
    for byte in data:
        crc = CRC8_TABLE[crc ^ byte]
    return crc


def crc8_control(word):
    covered = ((word >> 40) & 0xFFFFFF).to_bytes(3, "big") + (word & MASK32).to_bytes(4, "big")
    return crc8_bytes(0, covered)


def crc8_control_bitwise(word):
    crc = 0
    bits = list(range(63, 39, -1)) + list(range(31, -1, -1))
    for bit in bits:
        feedback = ((crc >> 7) ^ (word >> bit)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC8_POLY
    return crc


# Control word
def control_encode(kind=KIND_NORMAL, start=0, end=0, middle=0, ready=0, swaps=0, number=0, crc=0):
    word = (kind & 0xF) << 60
    word |= (start & 1) << 59
    word |= (end & 1) << 58
    word |= (middle & 1) << 57
    word |= (ready & 1) << 56
    word |= (swaps & 0xFF) << 48
    word |= (number & 0xFF) << 40
    word |= crc & MASK32
    return word | (crc8_control(word) << 32)


def control_decode(word):
    if crc8_control(word) != (word >> 32) & 0xFF:
        return None
    kind = word >> 60
    if kind not in (KIND_NORMAL, KIND_RESYNC):
        return None
    return {
        "kind": kind,
        "start": (word >> 59) & 1,
        "end": (word >> 58) & 1,
        "middle": (word >> 57) & 1,
        "ready": (word >> 56) & 1,
        "swaps": (word >> 48) & 0xFF,
        "number": (word >> 40) & 0xFF,
        "crc": word & MASK32,
    }


# Lane words are (valid, ctrl, data)
def control_lanes(word):
    return [(1, 1, word)] * LANES


def slot_lanes(slot_word):
    return [(1, 0, (slot_word >> (64 * lane)) & MASK64) for lane in range(LANES)]


def encode_frame(number, slots, swaps_start=0, swaps_middle=0, previous_crc=None):
    """Lane cycles of one frame at full rate, positions 0 to 65."""
    assert len(slots) == SLOTS
    end = previous_crc is not None
    cycles = [control_lanes(control_encode(start=1, end=end, swaps=swaps_start, number=number,
                                           crc=previous_crc if end else 0))]
    cycles += [slot_lanes(word) for word in slots[:32]]
    cycles.append(control_lanes(control_encode(middle=1, swaps=swaps_middle)))
    cycles += [slot_lanes(word) for word in slots[32:]]
    return cycles


def encode_stream(frames, swaps=0):
    """Back-to-back frames followed by the closing end word."""
    cycles = []
    previous_crc = None
    for number, slots in enumerate(frames):
        cycles += encode_frame(number & 0xFF, slots, swaps, swaps, previous_crc)
        previous_crc = frame_crc(slots)
    cycles.append(control_lanes(control_encode(end=1, swaps=swaps, crc=previous_crc)))
    return cycles


GAP = (0, 0, 0)


def skew_lanes(cycles, skews, gaps=()):
    """Per-lane delay in words, and gaps inserted as (lane, before cycle index, length)."""
    per_lane = []
    for lane in range(LANES):
        words = [GAP] * skews[lane]
        for index, cycle in enumerate(cycles):
            for gap_lane, before, length in gaps:
                if gap_lane == lane and before == index:
                    words += [GAP] * length
            words.append(cycle[lane])
        per_lane.append(words)
    length = max(len(words) for words in per_lane)
    for words in per_lane:
        words += [GAP] * (length - len(words))
    return [[per_lane[lane][index] for lane in range(LANES)] for index in range(length)]


class Credits:
    def __init__(self):
        self.started = 0
        self.far_swaps = 0
        self.error = False

    def available(self, far_swaps=None):
        far = self.far_swaps if far_swaps is None else far_swaps
        return (CREDITS - (self.started - far)) & 0xFF

    def take(self):
        assert self.available() > 0
        self.started = (self.started + 1) & 0xFF

    def update(self, swaps):
        rise = (swaps - self.far_swaps) & 0xFF
        if rise > (self.started - self.far_swaps) & 0xFF:
            self.error = True
            return
        self.far_swaps = swaps


class TxFramer:
    """One link's transmit side, one lane cycle per step."""

    def __init__(self, slots_for, crc_for=None, paced=False):
        self.slots_for = slots_for
        self.crc_for = crc_for or (lambda index: frame_crc(slots_for(index)))
        self.credits = Credits()
        self.position = None
        self.frame = 0
        self.slots = None
        self.ending_crc = None
        self.starts = []
        self.skid = 0 if paced else None

    def step(self, cycle, far_swaps_view, swaps, fabric_has_frame, resync_word=None, offered=True):
        if resync_word is not None:
            return control_lanes(resync_word)
        holds_word = self.skid is None or self.skid > 0
        lanes = self._send(cycle, far_swaps_view, swaps, fabric_has_frame and holds_word)
        if self.skid is not None and offered and self.skid < TX_SKID_DEPTH:
            self.skid += 1
        return lanes

    def _send(self, cycle, far_swaps_view, swaps, can_start):
        # frame body, with a gap where the skid runs dry
        if self.position is not None and self.position < FRAME_CYCLES - 1:
            if self.position + 1 == MIDDLE_POSITION:
                self.position += 1
                return control_lanes(control_encode(middle=1, swaps=swaps))
            if self.skid is not None:
                if not self.skid:
                    return [GAP] * LANES
                self.skid -= 1
            self.position += 1
            slot = self.position - 1 if self.position < MIDDLE_POSITION else self.position - 2
            return slot_lanes(self.slots[slot])

        # boundary or idle word
        end = self.position is not None
        crc = self.ending_crc if end else 0
        self.position = None
        if self.credits.available(far_swaps_view) > 0 and can_start:
            self.credits.take()
            self.slots = self.slots_for(self.frame)
            word = control_encode(start=1, end=end, swaps=swaps, number=self.frame & 0xFF, crc=crc)
            self.ending_crc = self.crc_for(self.frame)
            self.starts.append(cycle)
            self.frame += 1
            self.position = 0
            return control_lanes(word)
        return control_lanes(control_encode(end=end, swaps=swaps, crc=crc))


class LinkReceiver:
    """One link's receive side: lane input registers, elastic buffers, slot pipeline, banks and stream."""

    def __init__(self, pipeline=6, token_delay=1, gate_at_read=False, keep_data=True, room_limit=ROOM_LIMIT):
        self.pipeline_depth = pipeline
        self.room_limit = room_limit
        self.token_delay = token_delay
        self.gate_at_read = gate_at_read
        self.keep_data = keep_data
        self.flags = {name: False for name in
                      ("crc", "number", "framing", "overrun", "skew", "credit", "check_error")}
        self.input_register = [GAP] * LANES
        self.elastic = [deque() for _ in range(LANES)]
        self.lane_slot = [None] * LANES
        self.lane_middle = [False] * LANES
        self.lane_frames = [0] * LANES
        self.received_crc = deque()
        self.computed_crc = deque()
        self.far_swaps = 0
        self.lane0_control = []
        self.pipeline = [None] * pipeline
        self.write_frame = 0
        self.write_slot = 0
        self.running_crc = MASK32
        self.banks = [[None] * SLOTS, [None] * SLOTS]
        self.pending = 0
        self.token_line = [0] * token_delay
        self.swap_queue = deque()
        self.swapped = 0
        self.swaps = 0
        self.owed = 0
        self.room = room_limit is None
        self.level_line = [0] * LEVEL_LATENCY
        self.unread = 0
        self.owed_cycles = 0
        self.peak_held_at_swap = 0
        self.stream_frame = None
        self.stream_slot = 0
        self.streamed = 0
        self.words_read = 0
        self.last_read = [-1, -1]
        self.stream_stall = None
        self.output = deque()
        self.peak_occupancy = 0
        self.bank_collisions = 0
        self.written_frames = []
        self.token_cycles = []
        self.stream_starts = []

    def stopped(self):
        return any(value for name, value in self.flags.items() if name != "check_error")

    def token(self):
        return self.token_line[0]

    def occupancy(self):
        return max(len(buffer) for buffer in self.elastic)

    # lane write side
    def _lane_word(self, cycle, lane, word):
        valid, ctrl, data = word
        if not valid:
            return
        if ctrl:
            fields = control_decode(data)
            if fields is None:
                self.flags["check_error"] = True
                return
            if lane == 0:
                self.lane0_control.append(fields)
            if fields["kind"] != KIND_NORMAL:
                return
            if lane == 0:
                self.far_swaps = fields["swaps"]
            count = self.lane_slot[lane]
            if count is not None and count == SLOTS and not fields["end"]:
                self.flags["framing"] = True
            if fields["end"]:
                if count != SLOTS:
                    self.flags["framing"] = True
                elif lane == 0 and self.keep_data:
                    self.received_crc.append(fields["crc"])
                self.lane_slot[lane] = None
            if fields["middle"]:
                self.lane_middle[lane] = True
                if count != 32:
                    self.flags["framing"] = True
            if fields["start"]:
                if count is not None and count != SLOTS:
                    self.flags["framing"] = True
                if fields["number"] != self.lane_frames[lane] & 0xFF:
                    self.flags["number"] = True
                self.lane_frames[lane] += 1
                self.lane_slot[lane] = 0
                self.lane_middle[lane] = False
            return
        count = self.lane_slot[lane]
        if count is None or count >= SLOTS or (count == 32 and not self.lane_middle[lane]):
            self.flags["framing"] = True
            return
        if len(self.elastic[lane]) >= ELASTIC_DEPTH:
            self.flags["overrun"] = True
            return
        self.elastic[lane].append((cycle + 1, data, count == 0))
        self.lane_slot[lane] = count + 1

    # bank side
    def _bank_free(self, frame, cycle):
        return frame < 2 or (self.streamed >= frame - 1 and self.last_read[frame % 2] < cycle)

    def _write(self, cycle, entry):
        frame, slot, word = entry
        bank = frame % 2
        if slot == 0 and not self._bank_free(frame, cycle):
            return False
        if self.last_read[bank] == cycle:
            self.bank_collisions += 1
        self.banks[bank][slot] = (frame, slot, word)
        self.unread += 1
        if self.keep_data:
            self.running_crc = crc32_slot(self.running_crc, word)
        if slot == SLOTS - 1:
            self.computed_crc.append(self.running_crc if self.keep_data else None)
            self.written_frames.append(cycle)
            self.running_crc = MASK32
        return True

    # A gap before the end word can delay the CRC verdict past the slot 63 write, so the token then waits for it.
    def _frame_complete(self, cycle):
        while self.computed_crc and (self.received_crc or not self.keep_data):
            computed = self.computed_crc.popleft()
            if self.keep_data and self.received_crc.popleft() != computed:
                self.flags["crc"] = True
                continue
            self.pending += 1
            self.token_cycles.append(cycle)

    def _stream(self, cycle, fabric_ready):
        if self.stream_frame is None:
            if self.swap_queue and self.swap_queue[0] < cycle:
                self.swap_queue.popleft()
                self.stream_frame = self.streamed
                self.stream_slot = 0
                self.stream_starts.append(cycle)
            else:
                return
        if not fabric_ready(self.stream_frame, self.stream_slot, cycle):
            return
        bank = self.stream_frame % 2
        entry = self.banks[bank][self.stream_slot]
        if entry is None or entry[:2] != (self.stream_frame, self.stream_slot):
            self.flags["framing"] = True
        self.last_read[bank] = cycle
        self.unread -= 1
        self.words_read += 1
        self.output.append((cycle, self.stream_frame, self.stream_slot, entry[2] if entry else None))
        self.stream_slot += 1
        if self.stream_slot == SLOTS:
            self.streamed += 1
            self.stream_frame = None

    def step(self, cycle, lane_words, swap, fabric_ready=lambda frame, slot, cycle: True):
        if self.stopped():
            lane_words = [GAP] * LANES
        depth = self.occupancy()
        level = self.level_line[-1]
        unread = self.unread

        # bank read stream
        self._stream(cycle, fabric_ready)

        # bank write stage, the whole slot pipeline holds while it waits
        head = self.pipeline[-1]
        hold = head is not None and not self._write(cycle, head)
        if not hold:
            entry = self._elastic_read(cycle)
            self.pipeline = [entry] + self.pipeline[:-1]

        # lane write side
        for lane in range(LANES):
            self._lane_word(cycle, lane, self.input_register[lane])
        self.input_register = list(lane_words)
        depths = [len(buffer) for buffer in self.elastic]
        self.peak_occupancy = max(self.peak_occupancy, max(depths))
        if max(depths) - min(depths) > SKEW_LIMIT:
            self.flags["skew"] = True

        # swap and token
        self._frame_complete(cycle)
        if swap:
            if self.pending == 0:
                self.flags["framing"] = True
            else:
                self.pending -= 1
            self.swap_queue.append(cycle)
            self.owed += 1
            self.peak_held_at_swap = max(self.peak_held_at_swap, level + unread)
        self._release_credit()
        self.token_line = self.token_line[1:] + [int(self.pending > 0 and not self.stopped())]

        # room for the frame a credit releases, from the registers of the last cycle
        self.room = self.room_limit is None or level + unread <= self.room_limit
        self.level_line = [depth] + self.level_line[:-1]

    # The count sent to the far chip rises at most once a cycle, for a swap that is owed and only with room set.
    def _release_credit(self):
        if not self.owed:
            return
        if not self.room:
            self.owed_cycles += 1
            return
        self.owed -= 1
        self.swaps = (self.swaps + 1) & 0xFF

    def _elastic_read(self, cycle):
        if not all(buffer and buffer[0][0] <= cycle for buffer in self.elastic):
            return None
        firsts = {buffer[0][2] for buffer in self.elastic}
        if firsts != {self.write_slot == 0}:
            self.flags["framing"] = True
            return None
        if self.write_slot == 0 and self.gate_at_read and not self._bank_free(self.write_frame, cycle):
            return None
        word = 0
        for lane in range(LANES):
            word |= self.elastic[lane].popleft()[1] << (64 * lane)
        entry = (self.write_frame, self.write_slot, word)
        self.write_slot += 1
        if self.write_slot == SLOTS:
            self.write_slot = 0
            self.write_frame += 1
        return entry


class CycleSync:
    """Top synchronizer: token AND, swap pulses, design-clock enable after delivery, resync hold."""

    HOLD_CYCLES = 8
    LOOK_AGAIN = 6

    def __init__(self, links):
        self.links = links
        self.enable_register = 0
        self.next_look = 0
        self.hold_count = 0
        self.delivered = [0] * links
        self.design_cycles = 0
        self.dclk_register = 0
        self.fab_resync = 1
        self.dclk_cycles = []
        self.swap_cycles = []

    def step(self, cycle, tokens, running, last_taken, resync_cause=False):
        swap = self.enable_register
        dclk = self.dclk_register

        # resync hold
        if resync_cause:
            self.hold_count = self.HOLD_CYCLES
            self.fab_resync = 1
            self.delivered = [0] * self.links
            self.design_cycles = 0
        elif self.hold_count:
            self.hold_count -= 1
        all_running = all(running) and not self.hold_count
        if all_running:
            self.fab_resync = 0

        # token AND
        self.enable_register = 0
        if all_running and cycle >= self.next_look and all(tokens):
            self.enable_register = 1
            self.next_look = cycle + self.LOOK_AGAIN
            self.swap_cycles.append(cycle + 2)

        # design clock after delivery on every link
        for link in range(self.links):
            self.delivered[link] += last_taken[link]
        self.dclk_register = 0
        if all_running and min(self.delivered) > self.design_cycles:
            self.dclk_register = 1
            self.design_cycles += 1
            self.dclk_cycles.append(cycle + 1)
        return {"swap": swap, "fab_dclk_en": dclk, "sync_hold": int(self.hold_count > 0 or resync_cause),
                "fab_resync": self.fab_resync}


class Resync:
    """One link's resync handshake."""

    def __init__(self):
        self.running = False
        self.heard_far = False
        self.sent_ready = False
        self.seen_normal = False

    def restart(self):
        self.running = False
        self.heard_far = False
        self.sent_ready = False
        self.seen_normal = False

    def word(self, sync_hold):
        if self.running:
            return None
        ready = int(not sync_hold and self.heard_far)
        self.sent_ready = self.sent_ready or bool(ready)
        return control_encode(kind=KIND_RESYNC, ready=ready)

    def receive(self, fields):
        """Returns True when this word is a resync cause for a running link."""
        if fields is None:
            return False
        if self.running:
            if fields["kind"] == KIND_NORMAL:
                self.seen_normal = True
                return False
            return fields["ready"] == 0 or self.seen_normal
        if fields["kind"] == KIND_RESYNC:
            self.heard_far = True
            if fields["ready"] and self.sent_ready:
                self.running = True
        elif self.sent_ready:
            self.running = True
            self.seen_normal = True
        return False
