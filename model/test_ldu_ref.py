#!/usr/bin/env python3
"""Checks of the reference model and of the generated test cases; run as python3 model/test_ldu_ref.py [cases]."""

import pathlib
import random
import sys

import ldu_ref as ref
import ldu_system as system

CASES = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else pathlib.Path(__file__).parent.parent / "tests" / "cases"
checks = []


def check(function):
    checks.append(function)
    return function


def random_frame(generator):
    return [generator.getrandbits(256) for _ in range(ref.SLOTS)]


def receive(cycles, swap_delay=2, fabric_ready=lambda frame, slot, cycle: True, extra=300):
    receiver = ref.LinkReceiver()
    sync = ref.CycleSync(1)
    swap_register = 0
    for cycle in range(len(cycles) + extra):
        out = sync.step(cycle, [receiver.token()], [True], [0])
        lanes = cycles[cycle] if cycle < len(cycles) else [ref.GAP] * ref.LANES
        receiver.step(cycle, lanes, swap_register, fabric_ready)
        swap_register = out["swap"]
    return receiver


def lines(name):
    text = (CASES / name).read_text().splitlines()
    assert text[0].startswith("//") and "gen_cases.py" in text[0], f"{name}: generator line missing"
    return [line.split() for line in text[1:] if line.strip()]


# CRCs
@check
def crc_check_values():
    assert ref.crc32_bytes(0xFFFFFFFF, b"123456789") == 0x0376E6E7
    assert ref.crc8_bytes(0, b"123456789") == 0xF4


@check
def crc_tables_match_bitwise():
    generator = random.Random(1)
    crc = ref.MASK32
    for _ in range(40):
        word = generator.getrandbits(256)
        assert ref.crc32_slot(crc, word) == ref.crc32_slot_bitwise(crc, word)
        crc = ref.crc32_slot(crc, word)
        control = generator.getrandbits(64)
        assert ref.crc8_control(control) == ref.crc8_control_bitwise(control)


@check
def crc8_ignores_check_field():
    word = ref.control_encode(start=1, swaps=7, number=3)
    assert ref.crc8_control(word) == ref.crc8_control(word ^ (0xFF << 32))


# Control words
@check
def control_round_trip():
    generator = random.Random(2)
    for _ in range(200):
        fields = {"kind": generator.choice([ref.KIND_NORMAL, ref.KIND_RESYNC]), "start": generator.getrandbits(1),
                  "end": generator.getrandbits(1), "middle": generator.getrandbits(1),
                  "ready": generator.getrandbits(1), "swaps": generator.getrandbits(8),
                  "number": generator.getrandbits(8), "crc": generator.getrandbits(32)}
        word = ref.control_encode(**fields)
        assert ref.control_decode(word) == fields
        for bit in range(64):
            assert ref.control_decode(word ^ (1 << bit)) is None, (hex(word), bit)


@check
def control_bad_kind():
    word = ref.control_encode()
    word = (word & ~(0xF << 60)) | (0x3 << 60)
    word = (word & ~(0xFF << 32)) | (ref.crc8_control(word) << 32)
    assert ref.control_decode(word) is None


# Frames through lanes, deskew and banks
@check
def frames_round_trip_with_skew_and_gaps():
    generator = random.Random(3)
    frames = [random_frame(generator) for _ in range(4)]
    cycles = ref.encode_stream(frames)
    lanes = ref.skew_lanes(cycles, [0, 7, 22, 3], gaps=[(1, 10, 3), (2, 40, 1), (0, 70, 2), (3, 131, 5)])
    receiver = receive(lanes)
    assert not receiver.stopped(), receiver.flags
    got = [(frame, slot, word) for _, frame, slot, word in receiver.output]
    want = [(frame, slot, frames[frame][slot]) for frame in range(4) for slot in range(ref.SLOTS)]
    assert got == want
    assert receiver.peak_occupancy >= 23


@check
def receive_timeline():
    generator = random.Random(4)
    receiver = receive(ref.encode_stream([random_frame(generator) for _ in range(3)]))
    # slot 63 of frame 0 is at lane cycle 65 and reaches its bank 8 cycles later
    assert receiver.written_frames[0] == 65 + 8
    # swap 3 cycles after the token edge, first read one cycle later
    assert receiver.stream_starts[0] == 65 + 8 + 3 + 1
    assert receiver.written_frames[1] == 65 + 66 + 8


@check
def gap_before_end_word_delays_token():
    generator = random.Random(11)
    frames = [random_frame(generator) for _ in range(2)]
    cycles = ref.encode_stream(frames)
    receiver = receive(ref.skew_lanes(cycles, [0, 0, 0, 0], gaps=[(0, 132, 12)]))
    assert not receiver.stopped(), receiver.flags
    assert receiver.token_cycles[1] == 131 + 1 + 12 + 1
    assert receiver.written_frames[1] < receiver.token_cycles[1]


@check
def skew_over_limit():
    frames = [random_frame(random.Random(5))]
    receiver = receive(ref.skew_lanes(ref.encode_stream(frames), [0, 0, 25, 0]))
    assert receiver.flags["skew"]
    receiver = receive(ref.skew_lanes(ref.encode_stream(frames), [0, 0, 24, 0]))
    assert not receiver.stopped(), receiver.flags


@check
def corrupt_slot_stops_link():
    frames = [random_frame(random.Random(6)) for _ in range(2)]
    cycles = ref.encode_stream(frames)
    valid, ctrl, data = cycles[40][2]
    cycles[40][2] = (valid, ctrl, data ^ 1)
    receiver = receive(cycles)
    assert receiver.flags["crc"]
    assert len(receiver.output) == 0


@check
def corrupt_control_word():
    frames = [random_frame(random.Random(7)) for _ in range(2)]
    cycles = ref.encode_stream(frames)
    cycles[33] = [(1, 1, data ^ (1 << 50)) for _, _, data in cycles[33]]
    receiver = receive(cycles)
    assert receiver.flags["check_error"] and receiver.flags["framing"]


@check
def wrong_frame_number():
    generator = random.Random(8)
    frames = [random_frame(generator) for _ in range(2)]
    cycles = ref.encode_frame(0, frames[0]) + ref.encode_frame(2, frames[1], previous_crc=ref.frame_crc(frames[0]))
    receiver = receive(cycles)
    assert receiver.flags["number"]


@check
def elastic_overrun():
    generator = random.Random(9)
    frames = [random_frame(generator) for _ in range(4)]
    receiver = receive(ref.encode_stream(frames), fabric_ready=lambda frame, slot, cycle: cycle > 400)
    assert receiver.flags["overrun"]


@check
def fabric_stall_queues_words():
    generator = random.Random(10)
    frames = [random_frame(generator) for _ in range(4)]
    stalls = system.StallPattern(per_frame=30, slot=5)
    receiver = receive(ref.encode_stream(frames), fabric_ready=lambda frame, slot, cycle: stalls(0, frame + 4, slot,
                                                                                               cycle))
    assert not receiver.stopped(), receiver.flags
    assert [entry[3] for entry in receiver.output] == [word for frame in frames for word in frame]
    assert receiver.bank_collisions == 0


# Credits
@check
def credits_count_and_wrap():
    credits = ref.Credits()
    for frame in range(600):
        assert credits.available() == 2
        credits.take()
        credits.take()
        assert credits.available() == 0
        credits.update((credits.far_swaps + 2) & 0xFF)
    assert not credits.error
    credits.update((credits.far_swaps + 1) & 0xFF)
    assert credits.error


@check
def credit_waits_for_room():
    frames = [random_frame(random.Random(12)) for _ in range(2)]
    cycles = ref.encode_stream(frames)
    first_count = {}
    for limit in (ref.ROOM_LIMIT, None):
        receiver = ref.LinkReceiver(room_limit=limit)
        sync = ref.CycleSync(1)
        swap_register = 0
        counts, held = [], []
        for cycle in range(600):
            out = sync.step(cycle, [receiver.token()], [True], [0])
            lanes = cycles[cycle] if cycle < len(cycles) else [ref.GAP] * ref.LANES
            receiver.step(cycle, lanes, swap_register, lambda frame, slot, cycle: cycle >= 400)
            swap_register = out["swap"]
            counts.append(receiver.swaps)
            held.append(receiver.occupancy() + receiver.unread)
        first_count[limit] = counts.index(2)
        assert receiver.swaps == 2 and receiver.owed == 0
    # with both frames unread the second credit waits until 24 reads, then two registers
    assert first_count[None] == sync.swap_cycles[1]
    drained = next(cycle for cycle in range(400, 600) if held[cycle] <= ref.ROOM_LIMIT)
    assert drained == 400 + 128 - ref.ROOM_LIMIT - 1
    assert first_count[ref.ROOM_LIMIT] == drained + 2


# Resync
@check
def resync_handshake():
    near, far = ref.Resync(), ref.Resync()
    delay = 5
    to_far, to_near = [None] * delay, [None] * delay
    for cycle in range(60):
        to_far.append(near.word(cycle < 8) or ref.control_encode())
        to_near.append(far.word(cycle < 20) or ref.control_encode())
        at_far, at_near = to_far.pop(0), to_near.pop(0)
        far.receive(ref.control_decode(at_far) if at_far is not None else None)
        near.receive(ref.control_decode(at_near) if at_near is not None else None)
    assert near.running and far.running
    assert near.receive(ref.control_decode(ref.control_encode(kind=ref.KIND_RESYNC, ready=0)))


# Cycle synchronizer
@check
def design_clock_after_delivery():
    sync = ref.CycleSync(2)
    pulses = []
    for cycle in range(20):
        taken = [int(cycle == 5), int(cycle == 11)]
        pulses.append(sync.step(cycle, [0, 0], [True, True], taken)["fab_dclk_en"])
    assert pulses.index(1) == 12 and sum(pulses) == 1


# Two chips
@check
def two_chips_full_rate():
    result = system.run(10, 17, frames=40)
    assert result["full_rate"] and not result["errors"] and result["collisions"] == 0, result
    assert result["dclk_period"] == [66]


# Generated cases agree with the model
@check
def generated_crc32():
    crc = None
    for first, word, value in lines("crc32_vectors.hex"):
        crc = ref.MASK32 if first == "1" else crc
        crc = ref.crc32_slot(crc, int(word, 16))
        assert crc == int(value, 16), word


@check
def generated_crc8():
    for word, value in lines("crc8_vectors.hex"):
        assert ref.crc8_control(int(word, 16)) == int(value, 16), word


@check
def generated_control_words():
    for word, good, *fields in lines("control_words.hex"):
        decoded = ref.control_decode(int(word, 16))
        assert (decoded is not None) == (good == "1"), word
        if decoded:
            names = ("kind", "start", "end", "middle", "ready", "swaps", "number", "crc")
            assert [decoded[name] for name in names] == [int(field, 16) for field in fields], word


@check
def generated_frames():
    cycles = []
    for valid, ctrl, *data in lines("frame_lanes.hex"):
        valid, ctrl = int(valid, 16), int(ctrl, 16)
        words = [int(value, 16) for value in reversed(data)]
        cycles.append([((valid >> lane) & 1, (ctrl >> lane) & 1, words[lane]) for lane in range(ref.LANES)])
    receiver = receive(cycles)
    assert not receiver.stopped(), receiver.flags
    want = [(int(frame, 16), int(slot, 16), int(word, 16)) for frame, slot, word in lines("frame_slots.hex")]
    assert [entry[1:] for entry in receiver.output] == want


def main():
    failed = 0
    for function in checks:
        try:
            function()
            print(f"pass  {function.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {function.__name__}: {type(error).__name__} {error}")
    print(f"{len(checks) - failed} of {len(checks)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
