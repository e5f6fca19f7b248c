#!/usr/bin/env python3
"""Two chips joined by one or eight links, cycle by cycle, on the reference model."""

import argparse
import functools
import multiprocessing
import random
from collections import deque

import ldu_ref as ref

# The RTL's split of the link loop (specification, Link round trip): 8 + 5 cycles from slot 63 at the lane
# port to the swaps count on the lane port, and 5 from a far control word to the start word. With the
# model's token-to-swap step of 3, the count reaches the lane 2 cycles after the swap, and the far count
# is held 3 cycles on its way to the credit count. Until the specification's sweep was made again the
# model had 3 and 2 here, a split of 14 and 4 with the same sum.
SWAP_TO_LANE = 2
START_LATENCY = 3
TAKE_LATENCY = 3


class Delay:
    def __init__(self, cycles, initial=0):
        self.line = deque([initial] * cycles)

    def push(self, value):
        if not self.line:
            return value
        self.line.append(value)
        return self.line.popleft()


@functools.lru_cache(maxsize=512)
def _frame_crc(number):
    return ref.frame_crc(_slots(number))


@functools.lru_cache(maxsize=512)
def _slots(number):
    return tuple((number << 8) | slot for slot in range(ref.SLOTS))


class Link:
    def __init__(self, settings, paced=False):
        self.framer = ref.TxFramer(lambda index: _slots(index & 0xFF), lambda index: _frame_crc(index & 0xFF), paced)
        self.receiver = ref.LinkReceiver(token_delay=settings["token_delay"], gate_at_read=settings["gate_at_read"],
                                         keep_data=settings["keep_data"], room_limit=settings["room_limit"])
        self.resync = ref.Resync()
        self.far_swaps_view = Delay(settings["start_latency"])
        self.swaps_view = Delay(settings["swap_to_lane"] - 1)
        self.swap_register = 0
        self.taken = 0


class Chip:
    def __init__(self, name, settings, fabric_start, stall, offer=None):
        self.name = name
        self.offer = offer or Offer()
        self.links = [Link(settings, self.offer.paced(index)) for index in range(settings["links"])]
        self.sync = ref.CycleSync(settings["links"])
        self.fabric_start = fabric_start
        self.stall = stall
        self.resync_fall = None
        self.sync_out = {"swap": 0, "fab_dclk_en": 0, "sync_hold": 1, "fab_resync": 1}

    def step(self, cycle, arrivals, send):
        tokens = [link.receiver.token() for link in self.links]
        running = [link.resync.running for link in self.links]
        last_taken = []
        for link in self.links:
            output = link.receiver.output
            taken = 0
            while output and output[0][0] + TAKE_LATENCY <= cycle:
                taken += output.popleft()[2] == ref.SLOTS - 1
            last_taken.append(taken)
        cause = cycle == 0
        self.sync_out = self.sync.step(cycle, tokens, running, last_taken, cause)
        if self.resync_fall is None and not self.sync_out["fab_resync"]:
            self.resync_fall = cycle
        fabric_has_frame = self.resync_fall is not None and cycle >= self.resync_fall + self.fabric_start

        for index, link in enumerate(self.links):
            receiver = link.receiver

            # transmit
            far_view = link.far_swaps_view.push(receiver.far_swaps)
            swaps_view = link.swaps_view.push(receiver.swaps)
            resync_word = link.resync.word(self.sync_out["sync_hold"])
            lanes = link.framer.step(cycle, far_view, swaps_view, fabric_has_frame, resync_word,
                                     self.offer(index, cycle))
            link.framer.credits.update(receiver.far_swaps)
            if link.framer.credits.error:
                receiver.flags["credit"] = True
            send(index, lanes)

            # receive
            fabric_ready = functools.partial(self.stall, index)
            receiver.step(cycle, arrivals(index), link.swap_register, fabric_ready)
            link.swap_register = self.sync_out["swap"]
            for fields in receiver.lane0_control:
                link.resync.receive(fields)
            receiver.lane0_control.clear()


class Channel:
    def __init__(self, delays):
        self.delays = delays
        self.lines = [deque() for _ in delays]

    def send(self, cycle, lanes):
        for lane, word in enumerate(lanes):
            self.lines[lane].append((cycle + self.delays[lane], word))

    def arrive(self, cycle):
        words = []
        for line in self.lines:
            if line and line[0][0] <= cycle:
                words.append(line.popleft()[1])
            else:
                words.append(ref.GAP)
        return words


def no_stall(link, frame, slot, cycle):
    return True


class StallPattern:
    """fab_rx_ready held low for some cycles before given slots of every frame, or once as a burst."""

    def __init__(self, per_frame=0, burst=0, burst_frame=20, slot=16, split=1, links=None):
        self.per_frame = per_frame
        self.burst = burst
        self.burst_frame = burst_frame
        self.slot = slot
        self.split = split
        self.links = links
        self.waited = {}

    def __call__(self, link, frame, slot, cycle):
        if self.links is not None and link not in self.links:
            return True
        wanted = 0
        step = ref.SLOTS // self.split
        if self.per_frame and frame >= 4 and slot % step == self.slot % step:
            share, extra = divmod(self.per_frame, self.split)
            wanted += share + (slot // step < extra)
        if self.burst and frame == self.burst_frame and slot == self.slot:
            wanted += self.burst
        key = (link, frame, slot)
        done = self.waited.get(key, 0)
        if done < wanted:
            self.waited[key] = done + 1
            return False
        return True


class PeriodicStalls:
    """Chip A's fab_rx_ready low for length cycles in every period, link l's bursts stagger x l cycles late."""

    def __init__(self, period=1320, length=20, stagger=0, start=300):
        self.period = period
        self.length = length
        self.stagger = stagger
        self.start = start

    def __call__(self, link, frame, slot, cycle):
        since = cycle - self.start - self.stagger * link
        return since < 0 or since % self.period >= self.length


class Offer:
    """Chip B's transmit fabric: a word with probability rate a cycle on the paced links, always on the others."""

    def __init__(self, rate=1.0, links=(), seed=0):
        self.rate = rate
        self.links = set(links) if rate < 1.0 else set()
        self.generators = {link: random.Random(seed * 1000 + link) for link in self.links}

    def paced(self, link):
        return link in self.links

    def __call__(self, link, cycle):
        if link not in self.links:
            return True
        return self.generators[link].random() < self.rate


def run(delay, phase, links=1, frames=120, token_delay=1, gate_at_read=False, keep_data=False,
        skews=(0, 0, 0, 0), link_spread=0, stall=None, swap_to_lane=SWAP_TO_LANE, start_latency=START_LATENCY,
        room_limit=ref.ROOM_LIMIT, link_delays=None, skew_one_way=False, bursts=None, offer=None):
    settings = {"links": links, "token_delay": token_delay, "gate_at_read": gate_at_read, "keep_data": keep_data,
                "swap_to_lane": swap_to_lane, "start_latency": start_latency, "room_limit": room_limit}
    stall_a = PeriodicStalls(**bursts) if bursts else StallPattern(**stall) if stall else no_stall
    chip_a = Chip("A", settings, 0, stall_a)
    chip_b = Chip("B", settings, phase, StallPattern(**stall) if stall and not bursts else no_stall,
                  Offer(**offer) if offer else None)
    if link_delays is None:
        link_delays = [delay + (link * link_spread) % 8 for link in range(links)]
    to_b = [Channel([link_delays[link] + (0 if skew_one_way else skew) for skew in skews]) for link in range(links)]
    to_a = [Channel([link_delays[link] + skew for skew in skews]) for link in range(links)]
    cycles = 200 + (frames + 4) * ref.FRAME_CYCLES
    window = cycles // 2
    for cycle in range(cycles):
        if cycle == window:
            read_at_window = [link.receiver.words_read for link in chip_a.links]
        chip_a.step(cycle, lambda l: to_a[l].arrive(cycle), lambda l, lanes: to_b[l].send(cycle, lanes))
        chip_b.step(cycle, lambda l: to_b[l].arrive(cycle), lambda l, lanes: to_a[l].send(cycle, lanes))
    result = summarize((chip_a, chip_b), frames)
    result["links"] = [{"peak": link.receiver.peak_occupancy, "held_at_swap": link.receiver.peak_held_at_swap,
                        "owed_cycles": link.receiver.owed_cycles,
                        "rate": (link.receiver.words_read - read) * ref.FRAME_CYCLES / (cycles - window)}
                       for link, read in zip(chip_a.links, read_at_window)]
    return result


def summarize(chips, frames):
    result = {"full_rate": True, "settle_frames": 0, "peak_occupancy": 0, "errors": [], "collisions": 0,
              "late_occupancy": 0, "dclk_period": set(), "started": []}
    window = frames // 2
    for chip in chips:
        for index, link in enumerate(chip.links):
            starts = link.framer.starts
            result["started"].append(len(starts))
            result["last_starts"] = result.get("last_starts", ()) + (starts[-1] if starts else None,)
            gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]
            if len(starts) < frames or any(gap != ref.FRAME_CYCLES for gap in gaps[-window:]):
                result["full_rate"] = False
            irregular = [number for number, gap in enumerate(gaps) if gap != ref.FRAME_CYCLES]
            if irregular:
                result["settle_frames"] = max(result["settle_frames"], irregular[-1] + 2)
            receiver = link.receiver
            result["peak_occupancy"] = max(result["peak_occupancy"], receiver.peak_occupancy)
            result["collisions"] += receiver.bank_collisions
            for name, value in receiver.flags.items():
                if value:
                    result["errors"].append(f"{chip.name}{index}:{name}")
        dclk = chip.sync.dclk_cycles
        result["dclk_period"] |= {later - earlier for earlier, later in zip(dclk[-window:], dclk[-window + 1:])}
    result["dclk_period"] = sorted(result["dclk_period"])
    return result


def _sweep_point(arguments):
    delay, phase, options = arguments
    return delay, phase, run(delay, phase, **options)


def sweep(delays, phases, processes=4, **options):
    points = [(delay, phase, options) for delay in delays for phase in phases]
    with multiprocessing.Pool(processes) as pool:
        return pool.map(_sweep_point, points, chunksize=4)


def by_delay(results):
    table = {}
    for delay, phase, result in results:
        row = table.setdefault(delay, {"full": 0, "phases": 0, "settle": 0, "occupancy": 0, "errors": set()})
        row["phases"] += 1
        row["full"] += result["full_rate"]
        if result["full_rate"]:
            row["settle"] = max(row["settle"], result["settle_frames"])
        row["occupancy"] = max(row["occupancy"], result["peak_occupancy"])
        row["errors"] |= set(error.split(":")[1] for error in result["errors"])
    return table


def _burst_point(arguments):
    delay, phase, options = arguments
    baseline = run(delay, phase, **options)
    lossless = clean = 0
    for burst in range(1, 65):
        result = run(delay, phase, stall={"burst": burst, "burst_frame": 30}, **options)
        if result["errors"] or not result["full_rate"]:
            break
        clean = burst
        if result["last_starts"] == baseline["last_starts"]:
            lossless = burst
    peak = run(delay, phase, stall={"burst": clean, "burst_frame": 30}, **options)["peak_occupancy"] if clean else 0
    return phase, baseline["full_rate"], lossless, clean, peak


def bursts(delay, phases, processes=4, **options):
    """Longest single fab_rx_ready-low burst per start phase: without a late frame, and without an error."""
    points = [(delay, phase, options) for phase in phases]
    with multiprocessing.Pool(processes) as pool:
        return pool.map(_burst_point, points)


def _seed_point(arguments):
    seed, options = arguments
    generator = random.Random(seed)
    options = dict(options)
    options["link_delays"] = [generator.randint(0, 12) if value == "r" else int(value)
                              for value in options["link_delays"]] if options["link_delays"] else None
    if options["bursts"]:
        options["bursts"] = dict(options["bursts"], start=300 + generator.randrange(options["bursts"]["period"]))
    if options["offer"]:
        options["offer"] = dict(options["offer"], seed=seed)
    phase = generator.randrange(ref.FRAME_CYCLES)
    return seed, phase, options["link_delays"], run(0, phase, **options)


def seeds(count, processes=4, **options):
    """Chip B's start phase, chip A's first burst, random link delays and fabric gaps drawn from each seed."""
    points = [(seed, options) for seed in range(count)]
    with multiprocessing.Pool(processes) as pool:
        return pool.map(_seed_point, points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delays", default="0:40")
    parser.add_argument("--phases", default="0:66")
    parser.add_argument("--links", type=int, default=1)
    parser.add_argument("--frames", type=int, default=120)
    parser.add_argument("--token-delay", type=int, default=1)
    parser.add_argument("--gate-at-read", action="store_true")
    parser.add_argument("--link-spread", type=int, default=0)
    parser.add_argument("--phase-step", type=int, default=1)
    parser.add_argument("--skews", default="0,0,0,0")
    parser.add_argument("--skew-one-way", action="store_true", help="skew only from chip B to chip A")
    parser.add_argument("--stall-per-frame", type=int, default=0)
    parser.add_argument("--stall-split", type=int, default=1)
    parser.add_argument("--stall-burst", type=int, default=0)
    parser.add_argument("--stall-period", type=int, default=1320)
    parser.add_argument("--stall-length", type=int, default=0, help="chip A's fab_rx_ready low this long every period")
    parser.add_argument("--stall-stagger", type=int, default=0)
    parser.add_argument("--tx-rate", type=float, default=1.0, help="chip B's fab_tx_valid probability a cycle")
    parser.add_argument("--tx-links", default="0")
    parser.add_argument("--link-delays", default="", help="one-way delay per link, r for 0 to 12 at random")
    parser.add_argument("--room-limit", type=int, default=ref.ROOM_LIMIT)
    parser.add_argument("--room-off", action="store_true", help="swaps count rises on every swap")
    parser.add_argument("--swap-to-lane", type=int, default=SWAP_TO_LANE)
    parser.add_argument("--start-latency", type=int, default=START_LATENCY)
    parser.add_argument("--bursts", action="store_true")
    parser.add_argument("--seeds", type=int, default=0, help="per-link figures of chip A over this many seeds")
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()
    first, last = (int(value) for value in arguments.delays.split(":"))
    low, high = (int(value) for value in arguments.phases.split(":"))
    skews = tuple(int(value) for value in arguments.skews.split(","))
    room_limit = None if arguments.room_off else arguments.room_limit
    if arguments.bursts:
        print("delay  phase  full rate  burst without a late frame  burst without error  peak occupancy")
        for delay in range(first, last):
            for phase, full, lossless, clean, peak in bursts(
                    delay, range(low, high, arguments.phase_step), arguments.processes, links=arguments.links,
                    frames=arguments.frames, skews=skews, room_limit=room_limit):
                print(f"{delay:5d}  {phase:5d}  {full!s:9}  {lossless:26d}  {clean:19d}  {peak:14d}")
        return
    stall = None
    if arguments.stall_per_frame or arguments.stall_burst:
        stall = {"per_frame": arguments.stall_per_frame, "split": arguments.stall_split,
                 "burst": arguments.stall_burst}
    if arguments.seeds:
        bursts_a = None
        if arguments.stall_length:
            bursts_a = {"period": arguments.stall_period, "length": arguments.stall_length,
                        "stagger": arguments.stall_stagger}
        offer = None
        if arguments.tx_rate < 1.0:
            offer = {"rate": arguments.tx_rate, "links": [int(value) for value in arguments.tx_links.split(",")]}
        link_delays = arguments.link_delays.split(",") if arguments.link_delays else None
        print("seed  phase  full rate  peak occupancy per link          lowest rate  delays  errors")
        for seed, phase, delays, result in seeds(
                arguments.seeds, arguments.processes, links=arguments.links, frames=arguments.frames, skews=skews,
                skew_one_way=arguments.skew_one_way, room_limit=room_limit, link_delays=link_delays,
                bursts=bursts_a, offer=offer):
            peaks = " ".join(f"{link['peak']:2d}" for link in result["links"])
            rate = min(link["rate"] for link in result["links"])
            print(f"{seed:4d}  {phase:5d}  {result['full_rate']!s:9}  {peaks:31}  {rate:11.1f}  "
                  f"{','.join(str(value) for value in delays) if delays else '-'}  {','.join(result['errors']) or '-'}")
        return
    results = sweep(range(first, last), range(low, high, arguments.phase_step), arguments.processes,
                    links=arguments.links, frames=arguments.frames, token_delay=arguments.token_delay,
                    gate_at_read=arguments.gate_at_read, link_spread=arguments.link_spread, skews=skews,
                    skew_one_way=arguments.skew_one_way, stall=stall, swap_to_lane=arguments.swap_to_lane,
                    start_latency=arguments.start_latency, room_limit=room_limit)
    print("delay  full-rate phases  settle frames  peak occupancy  errors")
    for delay, row in sorted(by_delay(results).items()):
        print(f"{delay:5d}  {row['full']:3d} of {row['phases']:3d}      {row['settle']:5d}          "
              f"{row['occupancy']:5d}        {','.join(sorted(row['errors'])) or '-'}")


if __name__ == "__main__":
    main()
