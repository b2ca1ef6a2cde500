#!/usr/bin/env python3
# =============================================================================
# generate.py : writes the testbench case files of every run
# =============================================================================
"""Writes tests/cases/RUN/{lane0..3.hex, expect.hex, config.hex}.

Run from the repository root: python3 tests/cases/generate.py
The testbench reads the files with $readmemh; see tb/README.rst for the
record layouts.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import epb_ref  # noqa: E402

# -----------------------------------------------------------------------------
# Record layout shared with the testbench
# -----------------------------------------------------------------------------

FLAG_CT_CLASS = 1 << 0
FLAG_GOOD = 1 << 1
FLAG_DELIVER = 1 << 2
FLAG_LOSSY = 1 << 3
FLAG_PREFIX = 1 << 4
FLAG_NEVER = 1 << 5
FLAG_MUST_CT = 1 << 6
FLAG_LATENCY = 1 << 7
FLAG_RING_DROP = 1 << 24
FLAG_NULLIFY = 1 << 25

EVENT_REG_WRITE = 1
EVENT_RX_RESET = 2
EVENT_CORE_RESET = 3
EVENT_CFG_RESET = 4
EVENT_LINK_DROP = 5
EVENT_CREDIT_HOLD = 6
EVENT_ACK_MODE = 7
EVENT_NAK = 8
EVENT_BAD_ACKNAK = 9
EVENT_CHECK_LOCK = 10
EVENT_READ_WRITE_MEET = 11
EVENT_POLL_COUNTERS = 12
EVENT_CORRUPT_FLIT = 13
EVENT_LINK_STATUS = 60
EVENT_MARKER_INTERVAL = 61
EVENT_COUNTER_MARK = 62
EVENT_COUNTER_STEP = 63
EVENT_DURING = 0x80

# Arguments of EVENT_CHECK_LOCK
CHECK_LOCKED = 0
CHECK_UNALIGNED = 1
CHECK_UNLOCKED = 2

ACK_NORMAL = 0
ACK_HOLD = 1
ACK_KEEP = 2

CONFIG_MAGIC = 0x45504243
RING_COUNT = 8
RING_BASE = 0x0000_00A0_0000_0000
RING_STRIDE = 0x0100_0000
RING_PAGES = 4
CT_MASK = 0xF0
REQUESTER_ID = 0x0A5C
LANE_WORDS_MAX = 1 << 18
EXPECT_WORDS_MAX = 1 << 22
FRAMES_MAX = 1 << 17
EVENTS_MAX = 256
FIRST_MARKER_ROUND = 320

# 4,096 core cycles of the flit layer's replay timer and some margin, in
# blocks of the aggregate stream (0.64 ns each)
REPLAY_TIMER_BLOCKS = 8000

# a replay of 60 flits and the drain of a full staging buffer, with margin
REPLAY_DRAIN_BLOCKS = 4000

# idle blocks after which no earlier frame holds a reservation, and after
# which 4 KB of stored frames have left
RESERVATION_GAP_BLOCKS = 200
STORED_DRAIN_BLOCKS = 1000
ALIGN_MARKER_ROUNDS = 3

# idle blocks that put a frame's space check behind the verdict of a long
# stored frame ahead of it; taken from a later gap of the same run, so that
# the frames after keep their places against the marker rounds
CHECK_GAP_BLOCKS = 20
LOCK_MARGIN_ROUNDS = 60

# Block lock section: zero bits give an invalid sync header at every
# alignment and alternating bits a valid one at every alignment, so a run of
# 63 blocks less one bit of alternating bits never holds 64 valid headers in
# a row. The zero runs between them differ, so that each stream meets the
# runs at several phases of its slip search.
LOCK_LEAD_BLOCKS = 48
LOCK_TRIALS = 8
LOCK_TAIL_BLOCKS = 40
LOCK_ALTERNATING_BITS = 63 * 66 - 1
LOCK_CHECK_FROM_BLOCK = 40
BLOCK_NS = 12.8


def ring_register(ring, field):
    return 0x800 + 16 * ring + 4 * field


class Event:
    def __init__(self, frame, code, arg=0, data=0, lead_blocks=0, section_block=None,
                 marker_round=None):
        self.frame = frame
        self.code = code
        self.arg = arg
        self.data = data
        self.lead_blocks = lead_blocks
        self.section_block = section_block
        self.marker_round = marker_round


class Run:
    """One run: its frames, configuration and timed events."""

    def __init__(self, name, seed, am_interval=255):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.am_interval = am_interval
        self.lane_map = list(range(20))
        self.skew_bits = [0] * 20
        self.ppm = [100, -100, 50, -50]
        self.phase_ps = [0, 700, 1300, 1900]
        self.ctrl = 0x1 | 0x2 | (CT_MASK << 8)
        self.prio_ring = list(range(8))
        self.frames = []
        self.events = []
        self.exact_counters = False
        self.lane_ends = False
        # Deskew starts its queues at the marker round after the one that
        # completes marker lock, so the first frame follows the third round
        self.lead_rounds = (FIRST_MARKER_ROUND + (ALIGN_MARKER_ROUNDS - 1) * (am_interval + 1)
                            + LOCK_MARGIN_ROUNDS)
        self.relock_blocks = 20 * ((ALIGN_MARKER_ROUNDS + 1) * (am_interval + 1) + 320)
        self.bad_lane = None
        self.missing_marker = None
        self.lock_section = None
        self.marker_switch = None

    def frame(self, length, cut=None, good=True, gap=0, flags=0, group=0xFF, tagged=True,
              pcp=None, sync_error_block=-1):
        if pcp is None:
            if cut is None:
                cut = self.random.random() < 0.5
            pcp = self.random.choice([4, 5, 6, 7] if cut else [0, 1, 2, 3])
            if not cut and self.random.random() < 0.25:
                tagged = False
                pcp = 0
        frame = epb_ref.Frame(ident=len(self.frames), length=length, pcp=pcp, tagged=tagged,
                              fcs_good=good, gap_blocks=gap, flags=flags, group=group,
                              sync_error_block=sync_error_block)
        epb_ref.build_frame(frame, self.seed)
        self.frames.append(frame)
        return frame.ident

    def runt(self, length, gap=0):
        """A frame of 1 to 7 bytes in its terminate block, untagged and so stored."""
        frame = epb_ref.Frame(ident=len(self.frames), length=length, tagged=False, gap_blocks=gap)
        frame.data = bytes(self.random.getrandbits(8) for _ in range(length))
        self.frames.append(frame)
        return frame.ident

    def event(self, frame, code, arg=0, data=0, lead_blocks=40, section_block=None,
              marker_round=None):
        """marker_round (k, rounds) times the event that many marker rounds
        after the k-th missing marker."""
        self.events.append(Event(frame, code, arg, data, lead_blocks, section_block,
                                 marker_round))


# -----------------------------------------------------------------------------
# Expectations
# -----------------------------------------------------------------------------

def apply_register(table, state, address, value):
    if address == 0x008:
        state["ctrl"] = value
    elif address == 0x014:
        for pcp in range(4):
            state["prio"][pcp] = (value >> (8 * pcp)) & 0x1F
    elif address == 0x018:
        for pcp in range(4):
            state["prio"][pcp + 4] = (value >> (8 * pcp)) & 0x1F
    elif address >= 0x800:
        ring = (address - 0x800) // 16
        field = (address // 4) % 4
        if field == 0:
            state["shadow"][ring] = value & 0xFFFFF000
        elif field == 1:
            table.base[ring] = (value << 32) | state["shadow"][ring]
        elif field == 2:
            table.size[ring] = value & 0xFFFFF
        elif value & 1:
            table.enable[ring] = True
        else:
            table.disable(ring)


def expectations(run):
    """Per frame: flags, ring, slot address and TLPs; and predicted counters."""
    table = epb_ref.RingTable(32)
    for ring in range(RING_COUNT):
        table.base[ring] = RING_BASE + ring * RING_STRIDE
        table.size[ring] = RING_PAGES
        table.enable[ring] = True
    state = {"ctrl": run.ctrl, "prio": list(run.prio_ring), "shadow": [0] * 32}
    counters = {name: 0 for name in epb_ref.COUNTER_NAMES}
    records = []
    for frame in run.frames:
        for event in run.events:
            during = event.code & EVENT_DURING
            due = event.frame == frame.ident - 1 if during else event.frame == frame.ident
            if not due:
                continue
            code = event.code & ~EVENT_DURING
            if code == EVENT_REG_WRITE:
                apply_register(table, state, event.arg, event.data)
            elif code == EVENT_CORE_RESET:
                table.offset = [0] * len(table.offset)
            elif code == EVENT_CFG_RESET:
                for ring in range(32):
                    table.disable(ring)
                    table.enable[ring] = ring < RING_COUNT
                state["ctrl"] = run.ctrl
                state["prio"] = list(run.prio_ring)
        pcp = frame.pcp if frame.tagged else 0
        ctrl = state["ctrl"]
        cut = bool(ctrl & 0x2) and bool((ctrl >> (8 + pcp)) & 1)
        ring = state["prio"][pcp]
        address = table.admit(ring) if ctrl & 0x1 else None
        good = epb_ref.frame_verdict_good(frame)
        flags = frame.flags
        if cut:
            flags |= FLAG_CT_CLASS
        if good:
            flags |= FLAG_GOOD
        if address is None:
            flags |= FLAG_RING_DROP | FLAG_NEVER
            flags &= ~(FLAG_DELIVER | FLAG_MUST_CT)
            address = 0
        elif not good and not cut:
            flags |= FLAG_NEVER
            flags &= ~FLAG_DELIVER
        elif not good:
            flags |= FLAG_NULLIFY
        epb_ref.count_frame(counters, frame, cut, address != 0 or not flags & FLAG_RING_DROP)
        tlp_list = epb_ref.tlps(epb_ref.received_bytes(frame), address, REQUESTER_ID)
        records.append((frame, flags | (frame.group << 8) | ((ring & 0x1F) << 16)
                        | (pcp << 21), address, tlp_list))
    return records, counters


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def hex_lines(values, digits):
    return "".join(format(value, "0{}x".format(digits)) + "\n" for value in values)


def lock_section_blocks():
    """66-bit values of the block lock section, the same on every lane."""
    bits = [0] * (66 * LOCK_LEAD_BLOCKS)
    for trial in range(LOCK_TRIALS):
        bits += [index % 2 for index in range(LOCK_ALTERNATING_BITS)]
        bits += [0] * (600 + 37 * trial)
    bits += [0] * (-len(bits) % 66 + 66 * LOCK_TAIL_BLOCKS)
    return [sum(bit << place for place, bit in enumerate(bits[start:start + 66]))
            for start in range(0, len(bits), 66)]


def write_run(run, root):
    lead = run.lead_rounds * 20
    blocks, spans = epb_ref.encode_frames(run.frames, lead_blocks=lead)
    blocks += [epb_ref.idle_block() for _ in range(20 * 60)]
    scrambled = epb_ref.scramble_blocks(blocks, run.random.getrandbits(64))
    if run.marker_switch is not None:
        aggregate, position = insert_markers_switched(run, scrambled, spans)
    else:
        aggregate, position = epb_ref.insert_markers(scrambled, run.am_interval, FIRST_MARKER_ROUND)
    if run.bad_lane is not None:
        lane, frame = run.bad_lane
        first = position[spans[frame].start_block]
        first += (lane - first) % 20
        for index in range(40):
            aggregate[first + 20 * index] |= 0b11
    missing_rounds = []
    if run.missing_marker is not None:
        lanes, frame = run.missing_marker
        first = position[spans[frame].start_block]
        for lane in ([lanes] if isinstance(lanes, int) else lanes):
            missing_rounds = []
            for index in range(first + (lane - first) % 20, len(aggregate), 20):
                if len(missing_rounds) == 5:
                    break
                if epb_ref.find_marker(aggregate[index]) == lane:
                    aggregate[index] = epb_ref.make_block(epb_ref.SYNC_CONTROL, [0] * 8)
                    missing_rounds.append(index - index % 20)
    section_start = None
    if run.lock_section is not None:
        frame, offset = run.lock_section
        section_start = position[spans[frame].end_block] + offset
        section_start += -section_start % 20
        for index, value in enumerate(lock_section_blocks()):
            for lane in range(20):
                aggregate[section_start + 20 * index + lane] = value
    streams = epb_ref.lane_bit_strings(aggregate, run.skew_bits)
    words = epb_ref.interleave(streams, run.lane_map)
    if len(words[0]) > LANE_WORDS_MAX:
        raise ValueError("{}: {} lane words".format(run.name, len(words[0])))
    if len(run.frames) > FRAMES_MAX:
        raise ValueError("{}: {} frames".format(run.name, len(run.frames)))
    if len(run.events) > EVENTS_MAX:
        raise ValueError("{}: {} events".format(run.name, len(run.events)))

    def word_of(block_index):
        block_index = min(max(block_index, 0), len(position) - 1)
        return epb_ref.block_position(position[block_index], run.skew_bits, run.lane_map)

    records, counters = expectations(run)
    expect = []
    for (frame, flags, address, tlp_list), span in zip(records, spans):
        end_lane, end_word = word_of(span.last_fcs_block)
        expect += [0xF0000000 | frame.ident, flags,
                   frame.length | (min(frame.length, 2048) << 16),
                   address & 0xFFFFFFFF, address >> 32,
                   word_of(span.start_block)[1], end_word | (end_lane << 28), len(tlp_list)]
        for header, payload in tlp_list:
            expect += header + payload
    if len(expect) > EXPECT_WORDS_MAX:
        raise ValueError("{}: expectation too long".format(run.name))

    config = [CONFIG_MAGIC, len(words[0]), len(run.frames), len(expect), run.am_interval,
              run.ctrl, pack_prio(run.prio_ring[0:4]), pack_prio(run.prio_ring[4:8]),
              REQUESTER_ID, RING_COUNT]
    for ring in range(RING_COUNT):
        base = RING_BASE + ring * RING_STRIDE
        config += [base & 0xFFFFFFFF, base >> 32, RING_PAGES, 1]
    config += run.lane_map
    config += [ppm & 0xFFFFFFFF for ppm in run.ppm]
    config += run.phase_ps
    first_frame_word = word_of(spans[0].start_block)[1] if spans else 0
    config += [first_frame_word, 1 if run.exact_counters else 0]
    config += [counters[name] for name in epb_ref.COUNTER_NAMES]
    assert len(config) == 88
    for event in sorted(run.events, key=lambda item: item.frame):
        start = spans[event.frame].start_block
        word = word_of(start - event.lead_blocks)[1]
        if event.section_block is not None:
            word = epb_ref.block_position(section_start + 20 * event.section_block, run.skew_bits,
                                          run.lane_map)[1]
        if event.marker_round is not None:
            missed, rounds = event.marker_round
            word = epb_ref.block_position(missing_rounds[missed] + 20 * rounds, run.skew_bits,
                                          run.lane_map)[1]
        config += [word, event.code | (event.frame << 8), event.arg, event.data]
    config += [0xFFFFFFFF] * 4

    folder = os.path.join(root, run.name)
    os.makedirs(folder, exist_ok=True)
    banner = "// generated by tests/cases/generate.py, run {}\n".format(run.name)
    for lane in range(4):
        with open(os.path.join(folder, "lane{}.hex".format(lane)), "w") as handle:
            handle.write(banner + hex_lines(words[lane], 16))
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.write(banner + hex_lines(expect, 8))
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        handle.write(banner + hex_lines(config, 8))
    if run.lane_ends:
        ends = [last_block_bit(position[span.last_fcs_block], run.skew_bits) for span in spans]
        with open(os.path.join(folder, "ends.hex"), "w") as handle:
            handle.write(banner + hex_lines(ends, 8))
    return len(words[0]), len(run.frames)


def last_block_bit(aggregate_index, skew_bits):
    """Logical lane (bits 28:24) and bit of that lane's stream (bits 23:0)
    holding a block's last bit, from which the testbench finds its lane word
    under any lane order."""
    logical = aggregate_index % epb_ref.STREAMS
    local = aggregate_index // epb_ref.STREAMS
    bit = max(66 * local + 65 - (max(skew_bits) - skew_bits[logical]), 0)
    return (logical << 24) | bit


def pack_prio(rings):
    return sum((ring & 0x1F) << (8 * index) for index, ring in enumerate(rings))


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

SWEEP = [64, 65, 79, 128, 256, 512, 1024, 1518, 2048]


def frames_for(length, nanoseconds):
    return max(6, int(nanoseconds / ((length + 20) * 0.08)))


def run_workload():
    run = Run("workload", 11)
    for group, length in enumerate(SWEEP):
        for _ in range(frames_for(length, 1200)):
            run.frame(length, flags=FLAG_DELIVER | FLAG_LOSSY, group=group)
    group = len(SWEEP)
    for _ in range(8):
        run.frame(2048, cut=False, flags=FLAG_DELIVER | FLAG_LOSSY, group=group)
        run.frame(64, cut=False, flags=FLAG_DELIVER | FLAG_LOSSY, group=group)
        for _ in range(3):
            run.frame(run.random.choice([64, 65, 100]), flags=FLAG_DELIVER | FLAG_LOSSY,
                      group=group)
    add_workload_chains(run, group + 1)
    run.exact_counters = True
    return run


def run_skew(name, seed, permuted, ppm):
    run = Run(name, seed)
    if permuted:
        run.random.shuffle(run.lane_map)
    run.skew_bits = [run.random.randrange(0, 929) for _ in range(20)]
    run.skew_bits[run.random.randrange(20)] = 0
    run.skew_bits[run.random.randrange(20)] = 929
    run.ppm = ppm
    for _ in range(90):
        length = run.random.choice([64, 65, 66, 100, 200, 256, 600, 1024, 1518, 2048])
        run.frame(length, flags=FLAG_DELIVER)
    run.exact_counters = True
    return run


def run_fcs():
    run = Run("fcs", 21, am_interval=127)
    deliver = FLAG_DELIVER
    bad_ct = FLAG_DELIVER | FLAG_MUST_CT | FLAG_LATENCY

    # bad FCS on both classes; a 2,048-byte stored frame and the one behind
    # it exceed 240 staging words, so a gap lets the stored frame's verdict
    # free its words before the cut-through frame's space check
    for length in [64, 300, 1518, 2048]:
        run.frame(length, cut=False, good=False, gap=CHECK_GAP_BLOCKS if length == 2048 else 0)
        run.frame(length, cut=True, good=False, flags=bad_ct)
        run.frame(length, cut=True, flags=deliver)

    # short cut-through frame behind long stored frames (R1)
    for long_length in [1518, 2048]:
        run.frame(long_length, cut=False, flags=deliver)
        run.frame(64, cut=False, flags=deliver)
        run.frame(64, cut=True, good=False, flags=bad_ct, gap=20)

    # stored TLP ahead of a longer cut-through frame (R2); the frames before
    # leave the staging buffer first, so that the 512-byte frame passes its
    # space check, and the stored frames leave before the two long frames,
    # which would otherwise find one refused for 64 cycles and be stored (C5)
    run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS - CHECK_GAP_BLOCKS
    run.frame(256, cut=False, flags=deliver)
    run.frame(512, cut=True, good=False, flags=bad_ct, gap=STORED_DRAIN_BLOCKS)
    run.frame(2048, cut=True, good=False, flags=bad_ct)
    run.frame(2048, cut=True, good=False, flags=bad_ct, gap=20)

    # back-to-back short cut-through frames with bad FCS (R8); each one holds
    # credits and 12 replay flits until its last TLP starts, so only the first
    # three of a burst are sure to find them free
    for repeat in range(3):
        for length in range(65, 80):
            flags = bad_ct if length < 68 else FLAG_DELIVER | FLAG_LATENCY
            run.frame(length, cut=True, good=repeat == 1 and length % 2 == 0, flags=flags)
        run.frame(64, cut=True, flags=deliver, gap=RESERVATION_GAP_BLOCKS)

    # payload filling the last word (C2)
    for length in [64, 128, 2048]:
        run.frame(length, cut=True, good=False, flags=bad_ct)
        run.frame(length, cut=True, flags=deliver)
    run.frame(64, cut=False, flags=deliver, gap=20)

    # long cut-through frame behind stored frames (C6)
    for _ in range(4):
        run.frame(256, cut=False, flags=deliver)
    run.frame(1518, cut=True, good=False, flags=bad_ct)
    run.frame(512, cut=False, flags=deliver)
    run.frame(1024, cut=True, good=False, flags=FLAG_LATENCY, gap=40)

    # stored TLP ready while a cut-through frame's last TLP is planned at 4 to
    # 7 words for the bytes seen so far (C6); each frame ends in its second
    # chunk with the status DW in an extra word
    pick = random.Random(3)
    run.frames[-1].gap_blocks = RESERVATION_GAP_BLOCKS
    for _ in range(450):
        for _ in range(pick.choice([2, 3, 4])):
            run.frame(64, cut=False, flags=deliver)
        run.frame(pick.choice([196, 200, 204, 208, 212, 216, 220, 224]), cut=False, flags=deliver,
                  gap=pick.choice([19, 20, 21, 22, 23, 24, 25]))
        run.frame(pick.choice([318, 320, 334, 336, 350, 352, 366, 368]), cut=True, good=False,
                  flags=bad_ct, gap=40)

    # credit starvation (R10): class may fall back to store-and-forward
    hold = run.frame(200, cut=True, flags=deliver)
    for _ in range(16):
        run.frame(300, cut=True, good=False, flags=FLAG_LATENCY)
        run.frame(300, cut=True, flags=FLAG_DELIVER | FLAG_LOSSY)
    release = run.frame(64, cut=True, flags=deliver, gap=1500)
    run.event(hold, EVENT_CREDIT_HOLD, 1, lead_blocks=0)
    run.event(release, EVENT_CREDIT_HOLD, 0, lead_blocks=60)

    # Nak while a cut-through frame is committed (R10)
    # no frame is taken as cut-through while a replay runs or waits, so the
    # second one follows the first one's replay
    nak_frame = run.frame(1518, cut=True, good=False, flags=bad_ct, gap=REPLAY_DRAIN_BLOCKS)
    run.event(nak_frame, EVENT_NAK | EVENT_DURING, 0)
    nak_frame = run.frame(2048, cut=True, good=False, flags=bad_ct, gap=60)
    run.event(nak_frame, EVENT_NAK | EVENT_DURING, 1)
    for _ in range(4):
        run.frame(65, cut=True, flags=deliver)
    add_nak_wait(run)
    return run


def run_replay():
    run = Run("replay", 31, am_interval=127)
    deliver = FLAG_DELIVER
    short = [64, 65, 66, 70, 96]

    def burst(count, flags):
        first = None
        for _ in range(count):
            index = run.frame(run.random.choice(short), flags=flags)
            first = index if first is None else first
        return first

    burst(60, deliver)
    mark = burst(40, deliver)
    run.event(mark, EVENT_CORRUPT_FLIT, 0)
    mark = burst(40, deliver)
    run.event(mark, EVENT_CORRUPT_FLIT, 1)
    mark = burst(30, deliver)
    run.event(mark, EVENT_BAD_ACKNAK, 0)

    # window full: Acks withheld past the replay timer, which then replays
    mark = burst(250, FLAG_DELIVER | FLAG_LOSSY)
    run.event(mark, EVENT_ACK_MODE, ACK_HOLD)
    run.frames[-1].gap_blocks = REPLAY_TIMER_BLOCKS
    mark = burst(60, FLAG_DELIVER | FLAG_LOSSY)
    run.event(mark, EVENT_ACK_MODE, ACK_NORMAL)

    # credit starvation
    mark = burst(80, FLAG_DELIVER | FLAG_LOSSY)
    run.event(mark, EVENT_CREDIT_HOLD, 1)
    mark = burst(60, FLAG_DELIVER | FLAG_LOSSY)
    run.event(mark, EVENT_CREDIT_HOLD, 0)

    # Nak with 60 flits outstanding during a cut-through frame (C1)
    mark = burst(100, FLAG_DELIVER | FLAG_LOSSY)
    run.event(mark, EVENT_ACK_MODE, ACK_KEEP, 60)
    long_frame = run.frame(2048, cut=True, flags=FLAG_DELIVER | FLAG_LOSSY, gap=5)
    run.event(long_frame, EVENT_NAK | EVENT_DURING, 1)
    mark = burst(20, FLAG_DELIVER | FLAG_LOSSY)
    run.event(mark, EVENT_ACK_MODE, ACK_NORMAL, lead_blocks=0)

    # frames arriving during that replay of 60 flits may be dropped at their start
    run.frames[-1].gap_blocks = REPLAY_DRAIN_BLOCKS

    # sequence wrap past 1023
    for _ in range(frames_for(150, 18000)):
        run.frame(run.random.choice([64, 128, 256]), flags=deliver)
    add_window_reserve(run)
    return run


def run_overflow():
    run = Run("overflow", 41, am_interval=127)
    deliver = FLAG_DELIVER
    lossy = FLAG_DELIVER | FLAG_LOSSY
    for _ in range(20):
        run.frame(run.random.choice([64, 256, 1024]), flags=deliver)

    # long stall through withheld credits
    mark = run.frame(512, flags=lossy)
    run.event(mark, EVENT_CREDIT_HOLD, 1)
    for _ in range(40):
        run.frame(run.random.choice([64, 300, 1518, 2048]), flags=lossy)
    mark = run.frame(64, flags=lossy)
    run.event(mark, EVENT_CREDIT_HOLD, 0)
    for _ in range(10):
        run.frame(run.random.choice([64, 300]), flags=lossy)
    for _ in range(10):
        run.frame(run.random.choice([64, 256, 1024]), flags=deliver)

    # oversize frames behind a waiting frame during a replay (R7)
    mark = run.frame(256, flags=lossy, gap=10)
    run.event(mark, EVENT_ACK_MODE, ACK_HOLD)
    for _ in range(30):
        run.frame(run.random.choice([1024, 2048]), flags=lossy)
    nak = run.frame(2048, cut=False, flags=lossy)
    run.event(nak, EVENT_NAK, 1, lead_blocks=0)
    run.event(nak, EVENT_ACK_MODE, ACK_NORMAL, lead_blocks=0)
    run.frame(2049, cut=False, flags=FLAG_LOSSY)
    run.frame(9000, cut=False, flags=FLAG_LOSSY)
    run.frame(2049, cut=True, flags=FLAG_LOSSY)
    run.frame(9000, cut=True, flags=FLAG_LOSSY, gap=4000)

    # oversize cut-through frames with the link idle
    run.frame(2049, cut=True, flags=FLAG_DELIVER | FLAG_MUST_CT, gap=40)
    run.frame(9000, cut=True, flags=FLAG_DELIVER | FLAG_MUST_CT, gap=40)
    run.frame(2049, cut=False, gap=40)
    run.frame(9000, cut=False, gap=40)
    run.frame(60, cut=False, gap=20)
    run.frame(60, cut=True, flags=FLAG_DELIVER | FLAG_MUST_CT, gap=20)

    # recovery
    for _ in range(30):
        run.frame(run.random.choice([64, 128, 1024, 2048]), flags=deliver)
    return run


# A cfg reset longer than a marker interval returns AM_INTERVAL to 16383, and
# the testbench then writes the interval in use again. The lanes must keep
# counting that interval, so back-to-back frames behind it, which meet a marker
# round every 64 rounds, are all delivered and DECODE_ERRORS does not rise.
CFG_RESET_LONG_NS = 3000
CFG_RESET_SETTLE_NS = 1500
CFG_RESET_BURST = 24
CFG_RESET_COUNTERS = ["FRAMES_RX", "FRAMES_OK", "DECODE_ERRORS"]


def add_long_cfg_reset(run):
    bad_ct = FLAG_DELIVER | FLAG_MUST_CT | FLAG_LATENCY
    run.frames[-1].gap_blocks = RESERVATION_GAP_BLOCKS
    for _ in range(2):
        run.frame(300, cut=True, good=False, flags=bad_ct, gap=RESERVATION_GAP_BLOCKS)
    settle_blocks = int((CFG_RESET_LONG_NS + CFG_RESET_SETTLE_NS) * 20 / BLOCK_NS)
    long_frame = run.frame(1518, cut=False, flags=FLAG_DELIVER, gap=settle_blocks)
    indexes = [epb_ref.COUNTER_NAMES.index(name) for name in CFG_RESET_COUNTERS]
    run.event(long_frame, EVENT_COUNTER_MARK, sum(1 << index for index in indexes),
              lead_blocks=60)
    run.event(long_frame, EVENT_CFG_RESET | EVENT_DURING, 0, CFG_RESET_LONG_NS)
    for _ in range(CFG_RESET_BURST):
        run.frame(1518, cut=False, flags=FLAG_DELIVER)
    run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS
    after = run.frame(64, cut=False, flags=FLAG_DELIVER)
    steps = {"FRAMES_RX": CFG_RESET_BURST + 1, "FRAMES_OK": CFG_RESET_BURST + 1,
             "DECODE_ERRORS": 0}
    for name, index in zip(CFG_RESET_COUNTERS, indexes):
        run.event(after, EVENT_COUNTER_STEP, index, steps[name], lead_blocks=200)


def run_resets():
    run = Run("resets", 51, am_interval=63)
    deliver = FLAG_DELIVER
    relock_blocks = run.relock_blocks

    def traffic(count, flags=deliver):
        first = None
        for _ in range(count):
            index = run.frame(run.random.choice([64, 200, 700, 1518]), flags=flags)
            first = index if first is None else first
        return first

    traffic(10)
    for lane in range(4):
        mark = traffic(6, FLAG_LOSSY | FLAG_PREFIX)
        run.event(mark + 2, EVENT_RX_RESET, lane, 100, lead_blocks=-30)
        traffic(1, FLAG_LOSSY | FLAG_PREFIX)
        run.frames[-1].gap_blocks = relock_blocks
        traffic(6)

    # core reset in mid-traffic, link kept until the block asks for retraining
    run.frames[-1].gap_blocks = 1600
    mark = traffic(8, FLAG_LOSSY | FLAG_PREFIX)
    run.event(mark + 4, EVENT_CORE_RESET, 0, 100, lead_blocks=-30)
    traffic(1, FLAG_LOSSY | FLAG_PREFIX)
    run.frames[-1].gap_blocks = relock_blocks
    traffic(8)

    # cfg reset in mid-frame with a read outstanding, shorter than a marker
    # interval, and one longer than it
    long_frame = run.frame(1518, cut=False, flags=deliver, gap=relock_blocks)
    run.event(long_frame, EVENT_CFG_RESET | EVENT_DURING, 0, 60)
    traffic(8)
    add_long_cfg_reset(run)

    # link drop in mid-TLP (C3)
    run.frames[-1].gap_blocks = 1600
    mark = run.frame(2048, cut=True, flags=FLAG_LOSSY | FLAG_PREFIX)
    run.event(mark, EVENT_LINK_DROP | EVENT_DURING, 0, 40)
    traffic(4, FLAG_LOSSY | FLAG_PREFIX)
    run.frames[-1].gap_blocks = 200
    traffic(10)
    add_link_status_check(run)
    return run


def run_registers():
    run = Run("registers", 61, am_interval=127)
    deliver = FLAG_DELIVER

    def traffic(count, flags=deliver, cut=None):
        first = None
        for _ in range(count):
            index = run.frame(run.random.choice([64, 300, 1024]), cut=cut, flags=flags)
            first = index if first is None else first
        return first

    mark = traffic(30)
    run.event(mark, EVENT_POLL_COUNTERS, 0, 500)
    run.event(mark + 20, EVENT_READ_WRITE_MEET, 0, 7)

    # ring disabled in mid-frame (R5)
    ring_disabled = run.frame(1518, pcp=5, flags=deliver, gap=300)
    run.event(ring_disabled, EVENT_REG_WRITE | EVENT_DURING, ring_register(5, 3), 0)
    run.frame(300, pcp=5, gap=1000)
    reenable = run.frame(300, pcp=5, flags=deliver, gap=1000)
    run.event(reenable, EVENT_REG_WRITE, ring_register(5, 3), 1, lead_blocks=500)
    traffic(5)

    # base rewritten in mid-frame (R5)
    rebased = run.frame(1518, pcp=6, flags=deliver, gap=300)
    new_base = 0x0000_0123_4560_0000
    run.event(rebased, EVENT_REG_WRITE | EVENT_DURING, ring_register(6, 0), new_base & 0xFFFFFFFF)
    run.event(rebased, EVENT_REG_WRITE | EVENT_DURING, ring_register(6, 1), new_base >> 32)
    for _ in range(4):
        run.frame(256, pcp=6, flags=deliver)
    traffic(5)

    # ring index past the table, ring of size 0, receive disabled
    moved = run.frame(64, pcp=3, gap=1000)
    run.event(moved, EVENT_REG_WRITE, 0x014, 0x1F020100, lead_blocks=500)
    run.frame(64, pcp=2, flags=deliver, gap=1000)
    sized = run.frame(64, pcp=2, gap=1000)
    run.event(sized, EVENT_REG_WRITE, 0x014, 0x03020100, lead_blocks=500)
    run.event(sized, EVENT_REG_WRITE, ring_register(2, 2), 0, lead_blocks=450)
    stopped = run.frame(64, pcp=1, gap=1000)
    run.event(stopped, EVENT_REG_WRITE, ring_register(2, 2), RING_PAGES, lead_blocks=500)
    run.event(stopped, EVENT_REG_WRITE, 0x008, run.ctrl & ~0x1, lead_blocks=450)
    restarted = run.frame(64, pcp=1, flags=deliver, gap=1000)
    run.event(restarted, EVENT_REG_WRITE, 0x008, run.ctrl, lead_blocks=500)
    masked = run.frame(300, pcp=7, good=False, gap=1000)
    run.event(masked, EVENT_REG_WRITE, 0x008, run.ctrl & ~0x8000, lead_blocks=500)
    restored = run.frame(300, pcp=7, good=False, flags=deliver | FLAG_MUST_CT, gap=1000)
    run.event(restored, EVENT_REG_WRITE, 0x008, run.ctrl, lead_blocks=500)
    traffic(10)
    run.exact_counters = True
    return run


def run_lanes():
    run = Run("lanes", 71, am_interval=63)
    run.random.shuffle(run.lane_map)
    deliver = FLAG_DELIVER
    relock_blocks = run.relock_blocks

    def traffic(count, flags=deliver):
        for _ in range(count):
            run.frame(run.random.choice([64, 150, 600, 1518]), flags=flags)

    traffic(10)

    # single sync-header errors inside frames
    for length in [600, 1518]:
        run.frame(length, cut=True, sync_error_block=20, flags=FLAG_DELIVER | FLAG_PREFIX
                  | FLAG_MUST_CT)
        run.frame(length, cut=False, sync_error_block=20, flags=FLAG_NEVER)
        traffic(3)

    # block lock loss on one lane: 40 bad headers in a row on logical lane 7
    mark = run.frame(1518, cut=True, flags=FLAG_LOSSY | FLAG_PREFIX)
    run.bad_lane = (7, mark)
    run.event(mark, EVENT_CHECK_LOCK, 1, lead_blocks=-2000)
    traffic(3, FLAG_LOSSY | FLAG_PREFIX)
    run.frames[-1].gap_blocks = relock_blocks
    checked = run.frame(64, flags=deliver)
    run.event(checked, EVENT_CHECK_LOCK, 0, lead_blocks=100)
    traffic(10)

    # marker lock loss: five markers missing on every PCS lane, whose blocks
    # stay valid. The streams lose marker lock at the fourth missing marker
    # and regain it at the second marker after the fifth, and AM_LOCK is read
    # halfway between the fifth and the next.
    mark = run.frame(300, flags=FLAG_LOSSY | FLAG_PREFIX)
    streams = list(range(20))
    run.missing_marker = ([run.lane_map[stream] for stream in streams], mark)
    traffic(4, FLAG_LOSSY | FLAG_PREFIX)
    run.frames[-1].gap_blocks = 20 * 6 * (run.am_interval + 1)
    lost = run.frame(64, flags=FLAG_LOSSY | FLAG_PREFIX)
    run.event(lost, EVENT_CHECK_LOCK, CHECK_UNALIGNED, sum(1 << stream for stream in streams),
              marker_round=(4, (run.am_interval + 1) // 2))
    run.frames[-1].gap_blocks = relock_blocks
    checked = run.frame(64, flags=deliver)
    run.event(checked, EVENT_CHECK_LOCK, 0, lead_blocks=100)
    traffic(10)
    add_lane_cuts(run)
    add_flush_cuts(run)

    # every stream loses block lock in runs of invalid sync headers, and
    # gains none in runs of at most 63 valid ones
    section_blocks = len(lock_section_blocks())
    run.frames[-1].gap_blocks = 100 + 20 * section_blocks + relock_blocks
    run.lock_section = (run.frames[-1].ident, 100)
    checked = run.frame(64, flags=deliver)
    poll_ns = int((section_blocks - LOCK_CHECK_FROM_BLOCK + 20) * BLOCK_NS)
    run.event(checked, EVENT_CHECK_LOCK, CHECK_UNLOCKED, poll_ns,
              section_block=LOCK_CHECK_FROM_BLOCK)
    run.event(checked, EVENT_CHECK_LOCK, CHECK_LOCKED, lead_blocks=100)
    traffic(5)
    add_marker_interval_switch(run)
    return run


# Cut-through frames cut at the staging input by a lane reset, this many core
# cycles after the start block reaches the pins, each behind stored frames and
# followed after the relock by two bad cut-through frames. A cut frame that has
# started a TLP queues a latency start that must not be measured, and with the
# two measured starts behind each one, the cut frames' starts take each of the
# monitor's four queue places in turn.
LANES_CUT_CYCLES = [80, 100, 120, 90]
LANES_CUT_MEASURED = 2


def add_lane_cuts(run):
    bad_ct = FLAG_DELIVER | FLAG_MUST_CT | FLAG_LATENCY
    for lane, cycles in enumerate(LANES_CUT_CYCLES):
        for _ in range(3):
            run.frame(run.random.choice([64, 300, 1024]), cut=False, flags=FLAG_DELIVER)
        run.frames[-1].gap_blocks = RESERVATION_GAP_BLOCKS
        cut = run.frame(2000, cut=True, flags=FLAG_LOSSY | FLAG_PREFIX | FLAG_MUST_CT)
        run.event(cut, EVENT_RX_RESET, lane, 30, lead_blocks=-int(cycles * BLOCKS_PER_CYCLE))
        run.frames[-1].gap_blocks = run.relock_blocks
        for _ in range(LANES_CUT_MEASURED):
            run.frame(300, cut=True, good=False, flags=bad_ct, gap=RESERVATION_GAP_BLOCKS)


# 2,000-byte cut-through frames cut by a lane reset this many cycles after the
# start block, with the frame start moved this many blocks against the rounds.
# The last flush comes before the frame's end word has left deskew while TLP 4
# is fetching its last payload words, so that TLP must end with the status.
FLUSH_CUTS = [(164, 2), (164, 4), (164, 6), (164, 7)]


def add_flush_cuts(run):
    for index, (cycles, shift) in enumerate(FLUSH_CUTS):
        for _ in range(2):
            run.frame(run.random.choice([64, 300, 1024]), cut=False, flags=FLAG_DELIVER)
        run.frames[-1].gap_blocks = RESERVATION_GAP_BLOCKS + shift
        cut = run.frame(2000, cut=True, flags=FLAG_LOSSY | FLAG_PREFIX | FLAG_MUST_CT)
        run.event(cut, EVENT_RX_RESET, index % 4, 30,
                  lead_blocks=-int(cycles * BLOCKS_PER_CYCLE))
        run.frames[-1].gap_blocks = run.relock_blocks


# A stored frame, then a short gap, then a cut-through frame with a bad FCS,
# whose last TLP meets the stored frame's TLPs at the east port
PROBE_STORED = [128, 146, 164, 182, 200]
PROBE_GAPS = range(0, 21)
PROBE_CUT = [180, 190, 200, 210, 220, 230, 240, 250]
PROBE_SEPARATION_BLOCKS = 40


def add_probe_pairs(run):
    run.random = random.Random(81)
    bad_ct = FLAG_DELIVER | FLAG_MUST_CT | FLAG_LATENCY
    for stored in PROBE_STORED:
        for gap in PROBE_GAPS:
            for cut in PROBE_CUT:
                run.frame(stored, cut=False, flags=FLAG_DELIVER, gap=gap)
                run.frame(cut, cut=True, good=False, flags=bad_ct, gap=PROBE_SEPARATION_BLOCKS)


# Gaps after a stored frame of 64 bytes that make it ready within the first
# chunk of the cut-through frame behind it; without a gap it is ready only
# near the chunk's end and may be refused for 64 cycles
NEIGHBOUR_GAPS = [24, 28, 32]

# Cut-through frames of two TLPs whose status word needs a word of its own,
# so that it leaves late, each with a runt that ends within two blocks
RUNT_PAIRS = [(285, 7), (320, 7), (285, 1), (320, 1), (319, 4), (333, 4), (381, 7)]


# Stored frames of 68 to 76 bytes, a leader, and a frame of three TLPs whose
# last one holds 77 or 78 bytes, so that its length while open gives a last
# TLP of 4 to 7 words
OPEN_STORED = [68, 72, 76]
OPEN_GAPS = [7, 9, 11, 13, 15, 17]
OPEN_LEADERS = [93, 97, 100, 144, 157, 159]
OPEN_CUT = [589, 590]
OPEN_SEPARATION_BLOCKS = 30


def run_neighbours():
    run = Run("neighbours", 101, am_interval=127)
    deliver = FLAG_DELIVER
    bad_ct = FLAG_DELIVER | FLAG_MUST_CT | FLAG_LATENCY

    # a short stored frame ready early in a 2,048-byte cut-through frame; the
    # deadline test admits its TLP within the first chunk, so no stored TLP
    # waits 64 cycles and the frame right behind is cut-through. The last
    # frame of each group moves the long frame to the next cut-through entry,
    # and each entry meets two of the gaps.
    for group in range(16):
        run.frame(64, cut=False, flags=deliver, gap=NEIGHBOUR_GAPS[group % len(NEIGHBOUR_GAPS)])
        run.frame(2048, cut=True, flags=deliver)
        run.frame(300, cut=True, good=False, flags=bad_ct, gap=RESERVATION_GAP_BLOCKS)
        run.frame(64, cut=True, flags=deliver, gap=RESERVATION_GAP_BLOCKS)

    # a runt right behind a cut-through frame, ended and given back before
    # that frame's status word has left, then a longer frame; 64 groups of
    # three frames put the runt in every frame table entry four times, each
    # time behind another leader and at another place in the marker rounds
    for group in range(64):
        leader, runt = RUNT_PAIRS[group % len(RUNT_PAIRS)]
        good = group % 2 == 0
        run.frame(leader, cut=True, good=good, flags=deliver if good else bad_ct)
        run.runt(runt)
        run.frame(300, cut=group % 3 == 0, flags=deliver, gap=RESERVATION_GAP_BLOCKS + group % 5)

    # A short stored frame, then two bad cut-through frames back to back, all
    # behind the runts above. The stored frame is ready while the second one
    # is open, so the deadline test must count that frame's last TLP at the
    # shortest length seen, and each frame must still find its staging space.
    for cut in OPEN_CUT * 2:
        for leader in OPEN_LEADERS:
            for stored in OPEN_STORED:
                for gap in OPEN_GAPS:
                    run.frame(stored, cut=False, flags=deliver, gap=gap)
                    run.frame(leader, cut=True, good=False, flags=bad_ct)
                    run.frame(cut, cut=True, good=False, flags=bad_ct, gap=OPEN_SEPARATION_BLOCKS)
    add_space_checks(run)
    return run


# A frame of the cut-through class right behind a stored frame of 2,048 bytes
# is admitted with its staging space short. At its space check the stored
# frame has not yet had its verdict, so the stored frame's 129 words and the
# frame's own 129 exceed 240, and a frame of 400 bytes must be stored and
# forwarded. Frames of 260 to 268 bytes fail the first cycles of the check
# and end in its last one, in which their own length counts in place of 129,
# so they pass late and stay cut-through.
SPACE_CHECK_STORED = [400, 400]
SPACE_CHECK_LATE = [260, 264, 268]


def add_space_checks(run):
    bad_ct = FLAG_DELIVER | FLAG_MUST_CT | FLAG_LATENCY
    run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS
    for length in SPACE_CHECK_STORED + SPACE_CHECK_LATE:
        run.frame(2048, cut=False, flags=FLAG_DELIVER)
        if length in SPACE_CHECK_LATE:
            run.frame(length, cut=True, good=False, flags=bad_ct, gap=STORED_DRAIN_BLOCKS)
        else:
            run.frame(length, cut=True, flags=FLAG_DELIVER | FLAG_MUST_STORE,
                      gap=STORED_DRAIN_BLOCKS)


# Back-to-back frames of both classes at line rate. A cut-through frame whose
# last chunks leave deskew with few gaps chains its TLPs in the TLP engine,
# and the longest chains bring its status word close to the nullify bound
CHAIN_FRAMES = 760
CHAIN_RESTS = [13, 14, 15, 16, 29, 30, 31, 32, 45, 46, 47, 48, 61, 62, 63, 64, 77, 78, 79, 80,
               125, 126, 127, 128, 189, 190, 191, 192, 253, 254, 255, 256]


def add_nullify_chain(run):
    run.random = random.Random(200)
    pick = run.random
    for _ in range(CHAIN_FRAMES):
        if pick.random() < 0.45:
            length = min(256 * pick.choice([1, 1, 1, 2, 2, 3, 7]) + pick.choice(CHAIN_RESTS), 2048)
            run.frame(length, cut=True, good=False, flags=FLAG_LATENCY,
                      gap=pick.choice([0, 0, 1, 2, 3]))
        else:
            run.frame(pick.randrange(64, 700), cut=pick.random() < 0.5,
                      flags=FLAG_DELIVER | FLAG_LOSSY, gap=pick.choice([0, 0, 1, 2, 3, 8]))


# Two bad cut-through frames back to back, 336 bytes behind 847 bytes. The
# idle time ahead of the pair sets where it falls against the marker rounds
# and the drifting lane clocks, and most idle times give a shorter latency
# than this one, so keep it.
PAIR_IDLE_BLOCKS = 58998


def add_nullify_pair(run):
    run.random = random.Random(201)
    bad_ct = FLAG_DELIVER | FLAG_MUST_CT | FLAG_LATENCY
    run.frame(64, cut=False, flags=FLAG_DELIVER, gap=PAIR_IDLE_BLOCKS)
    run.frame(847, cut=True, good=False, flags=bad_ct)
    run.frame(336, cut=True, good=False, flags=bad_ct)


# Random back-to-back frames of both classes at line rate with the link
# always ready. Admission must take every frame with no stall, so no frame
# is marked lossy and any overflow drop fails the run.
MIX_FRAMES = 2000
MIX_TLP_COUNTS = [1, 1, 1, 2, 2, 3, 7]


def add_line_rate_mix(run):
    run.random = random.Random(200)
    pick = run.random
    for _ in range(MIX_FRAMES):
        if pick.random() < 0.45:
            length = min(256 * pick.choice(MIX_TLP_COUNTS) + pick.choice(CHAIN_RESTS), 2048)
            run.frame(length, cut=True, good=False, flags=FLAG_LATENCY,
                      gap=pick.choice([0, 0, 1, 2, 3]))
        else:
            length = pick.randrange(64, 700)
            cut = pick.random() < 0.5
            run.frame(length, cut=cut, flags=FLAG_DELIVER, gap=pick.choice([0, 0, 1, 2, 3, 8]))


# The nullify probes in one run: the pair first, so that it keeps its place
# against the marker rounds, then the probe pairs, the chains and the mix,
# each part with the random sequence of its own seed
def run_nullify_probe():
    run = Run("nullify_probe", 81, am_interval=127)
    add_nullify_pair(run)
    add_probe_pairs(run)
    add_nullify_chain(run)
    add_line_rate_mix(run)
    add_staging_share(run, 4)
    return run


# Longer than any jumbo frame
LONG_FRAME_LENGTH = 16400


# Tagged frames of 15 to 31 bytes. The look-ahead takes a frame's PCP from
# its second data block, and a frame this short can end in the same block pair
# as that block or in the next, with the second data block in either block of
# the pair. Every length is sent with every PCP, its start block once in the
# first and once in the second block of a pair of the block stream, under
# ct_prio_mask 0xAA and then 0x55, so that the class and the ring of PCP 0
# differ from those of every other PCP. The rings of the PCPs are a
# permutation, and each frame is followed by a good 64-byte frame of the same
# PCP, whose slot address shows the ring that the short frame took. The steps
# of the outcome counters are checked over each mask.
TAGGED_RUNT_LENGTHS = list(range(15, 32))
TAGGED_RUNT_MASKS = [0xAA, 0x55]
TAGGED_RUNT_RINGS = [5, 2, 7, 0, 6, 1, 3, 4]
TAGGED_RUNT_GAP_BLOCKS = 24
TAGGED_RUNT_COUNTERS = ["FRAMES_RX", "FRAMES_OK", "FRAMES_CT", "NULLIFIED", "LENGTH_ERRORS",
                        "DROP_NOSPACE", "TLPS"]


def tagged_runt(run, length, pcp, flags=0):
    """A frame of 15 to 31 bytes: DA, SA with the frame number, a VLAN tag
    with the given PCP, and random bytes."""
    ident = len(run.frames)
    tag_control = (pcp << 13) | 0x001
    data = (epb_ref.DESTINATION + bytes([0x02, 0xEE]) + ident.to_bytes(4, "big")
            + bytes([0x81, 0x00]) + tag_control.to_bytes(2, "big"))
    data += bytes(run.random.getrandbits(8) for _ in range(max(0, length - len(data))))
    frame = epb_ref.Frame(ident=ident, length=length, pcp=pcp, tagged=True, flags=flags)
    frame.data = data[:length]
    run.frames.append(frame)
    return ident


class BlockCount:
    """Start block of the next frame by the encoder's idle rule; the spans of
    the encoded run confirm each place that it gives."""

    def __init__(self, lead):
        self.blocks = lead
        self.balance = 0

    def add(self, frame):
        tail = 0 if frame.end_type >= 0 else len(frame.data) % 8
        self.blocks += 2 + len(frame.data) // 8
        gap = 8 - tail
        idle_count = 0
        while (self.balance + gap + 8 * idle_count - epb_ref.MIN_AVERAGE_GAP
               < -epb_ref.GAP_DEFICIT_LIMIT):
            idle_count += 1
        self.balance = min(self.balance + gap + 8 * idle_count - epb_ref.MIN_AVERAGE_GAP, 0)
        self.blocks += idle_count + frame.gap_blocks


def add_tagged_runts(run):
    lead = run.lead_rounds * 20
    count = BlockCount(lead)
    for frame in run.frames[:-1]:
        count.add(frame)
    indexes = [epb_ref.COUNTER_NAMES.index(name) for name in TAGGED_RUNT_COUNTERS]
    places = []
    steps = None
    for mask in TAGGED_RUNT_MASKS:
        run.frames[-1].gap_blocks = 1000
        first = len(run.frames)
        rings = TAGGED_RUNT_RINGS
        run.event(first, EVENT_REG_WRITE, 0x008, 0x1 | 0x2 | (mask << 8), lead_blocks=500)
        run.event(first, EVENT_REG_WRITE, 0x014, pack_prio(rings[0:4]), lead_blocks=480)
        run.event(first, EVENT_REG_WRITE, 0x018, pack_prio(rings[4:8]), lead_blocks=460)
        if steps is not None:
            for name, index in zip(TAGGED_RUNT_COUNTERS, indexes):
                run.event(first, EVENT_COUNTER_STEP, index, steps[name], lead_blocks=200)
        run.event(first, EVENT_COUNTER_MARK, sum(1 << index for index in indexes), lead_blocks=60)
        cases = [(length, pcp, place) for length in TAGGED_RUNT_LENGTHS
                 for pcp in range(8) for place in range(2)]
        run.random.shuffle(cases)
        for length, pcp, place in cases:
            # one more idle block behind the frame ahead where the short
            # frame's start block would fall in the other block of its pair
            count.add(run.frames[-1])
            if count.blocks % 2 != place:
                run.frames[-1].gap_blocks += 1
                count.blocks += 1
            flags = FLAG_DELIVER | FLAG_MUST_CT if (mask >> pcp) & 1 else 0
            places.append((tagged_runt(run, length, pcp, flags), place))
            count.add(run.frames[-1])
            run.frame(64, pcp=pcp, flags=FLAG_DELIVER, gap=TAGGED_RUNT_GAP_BLOCKS)
        steps = {name: 0 for name in epb_ref.COUNTER_NAMES}
        for frame in run.frames[first:]:
            epb_ref.count_frame(steps, frame, bool((mask >> frame.pcp) & 1), True)
    run.frames[-1].gap_blocks = 1000
    after = run.frame(64, pcp=0, flags=FLAG_DELIVER)
    for name, index in zip(TAGGED_RUNT_COUNTERS, indexes):
        run.event(after, EVENT_COUNTER_STEP, index, steps[name], lead_blocks=200)
    _, spans = epb_ref.encode_frames(run.frames, lead_blocks=lead)
    for ident, place in places:
        if spans[ident].start_block % 2 != place:
            raise ValueError("{}: frame {} starts off its place".format(run.name, ident))


def run_sizes():
    run = Run("sizes", 91, am_interval=127)

    # every length from 64 to 330 bytes and last TLPs of 1 to 15 bytes, in random order
    lengths = list(range(64, 331))
    lengths += [256 * tlp + rest for tlp in [2, 3, 7] for rest in range(1, 16)]
    run.random.shuffle(lengths)
    for length in lengths:
        cut = run.random.random() < 0.5
        good = run.random.random() < 0.75
        if good:
            flags = FLAG_DELIVER
        elif cut:
            flags = FLAG_LATENCY
        else:
            flags = 0
        run.frame(length, cut=cut, good=good, flags=flags, gap=run.random.choice([0, 0, 1, 2, 3]))

    # last TLPs of 1 to 15 bytes with a bad FCS, each frame alone and surely cut-through
    run.frames[-1].gap_blocks = RESERVATION_GAP_BLOCKS
    for length in [257, 258, 259, 260, 271, 513, 524, 1793, 1807]:
        run.frame(length, cut=True, good=False, flags=FLAG_DELIVER | FLAG_MUST_CT | FLAG_LATENCY,
                  gap=RESERVATION_GAP_BLOCKS)

    # a sync-header error in each of the last six blocks of a frame
    for error_block in range(8, 14):
        run.frame(104, cut=True, sync_error_block=error_block,
                  flags=FLAG_DELIVER | FLAG_PREFIX | FLAG_MUST_CT, gap=RESERVATION_GAP_BLOCKS)
        run.frame(104, cut=False, sync_error_block=error_block, flags=FLAG_NEVER,
                  gap=RESERVATION_GAP_BLOCKS)

    # frames past 16 KB, then a bad cut-through frame whose latency is measured alone
    run.frame(LONG_FRAME_LENGTH, cut=False, gap=RESERVATION_GAP_BLOCKS)
    run.frame(LONG_FRAME_LENGTH, cut=True, flags=FLAG_DELIVER | FLAG_MUST_CT,
              gap=RESERVATION_GAP_BLOCKS)
    run.frame(300, cut=True, good=False, flags=FLAG_DELIVER | FLAG_MUST_CT | FLAG_LATENCY,
              gap=RESERVATION_GAP_BLOCKS)
    for _ in range(10):
        run.frame(run.random.choice([64, 300, 1518]), flags=FLAG_DELIVER)
    add_frames_without_data(run)
    add_cut_frames_without_data(run)
    add_tagged_runts(run)
    return run


# -----------------------------------------------------------------------------
# Segmenter repair runs
# -----------------------------------------------------------------------------

# One Ack that leaves arg flits unacknowledged, with Acks withheld before and after
EVENT_ACK_ONCE = 40

# lnk_up rises; a run that holds this event starts with lnk_up low
EVENT_LINK_UP = 41

# Lane words may be lost from here for data ns: a frame cut in that time may
# carry words that are not its own, and must then end nullified
EVENT_LANE_FAULT = 42

# A class-cut-through frame that must be stored and forwarded
FLAG_MUST_STORE = 1 << 26

CT_MASK_LOW = 0x0F


def short_frame(run, length, gap=0, flags=0):
    """An untagged frame of 8 to 63 bytes whose first 8 bytes carry DA and the
    source prefix, and bytes 8 to 11 the frame number if it reaches them."""
    ident = len(run.frames)
    data = epb_ref.DESTINATION + bytes([0x02, 0xEE]) + ident.to_bytes(4, "big")
    data += bytes(run.random.getrandbits(8) for _ in range(max(0, length - len(data))))
    frame = epb_ref.Frame(ident=ident, length=length, tagged=False, gap_blocks=gap, flags=flags)
    frame.data = data[:length]
    run.frames.append(frame)
    return ident


def run_short_behind_stored():
    """A runt of the cut-through class 16 bytes behind a long stored frame, then
    ten frames 200 bytes apart, behind stored frames of 2,048, 2,049 and 4,000
    bytes."""
    run = Run("short_behind_stored", 111, am_interval=127)
    run.ctrl = 0x1 | 0x2 | (CT_MASK_LOW << 8)
    for stored in [2048, 2049, 4000]:
        for short in [8, 16]:
            run.frame(stored, pcp=4, flags=FLAG_DELIVER if stored <= 2048 else 0, gap=2)
            short_frame(run, short, gap=25, flags=FLAG_DELIVER | FLAG_MUST_CT)
            for _ in range(10):
                run.frame(run.random.randrange(64, 1501), pcp=run.random.randrange(8),
                          flags=FLAG_DELIVER, gap=25)
            run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS
    run.exact_counters = True
    return run


# Lane 0 reset for 30 ns, this many core cycles after the start block of a
# 2,000-byte cut-through frame reaches the pins
LANE_CUT_CYCLES = [60, 80, 100, 130]
BLOCKS_PER_CYCLE = 1.5625


def run_lane_cut():
    """Cut-through frames cut at the staging input by a lane reset, each
    behind short frames and followed by the relock."""
    run = Run("lane_cut", 121, am_interval=300)
    run.ctrl = 0x1 | 0x2 | (0xFF << 8)
    cut_flags = FLAG_LOSSY | FLAG_PREFIX
    for cycles in LANE_CUT_CYCLES:
        for _ in range(4):
            run.frame(run.random.choice([64, 300, 1024]), flags=FLAG_DELIVER)
        run.frames[-1].gap_blocks = RESERVATION_GAP_BLOCKS
        cut = run.frame(2000, flags=cut_flags | FLAG_MUST_CT)
        run.event(cut, EVENT_RX_RESET, 0, 30, lead_blocks=-int(cycles * BLOCKS_PER_CYCLE))
        run.frames[-1].gap_blocks = run.relock_blocks
    for _ in range(4):
        run.frame(run.random.choice([64, 300, 1024]), flags=FLAG_DELIVER)
    return run


# The same reset at offsets of 76 to 160 cycles, with the frame start stepped
# through the block positions of a round, so that the cut moves back 8 bytes a
# step. The first cut of each run puts the flush-added end word on the last
# word of a TLP's payload. After a relock the deskew delay differs, so later
# cuts land at other points of the frame.
LANE_CUT_SWEEP = {
    600: [(86, 5), (76, 0), (77, 0), (87, 0), (86, 3), (86, 7)],
    2000: [(160, 3), (87, 0), (150, 0), (160, 1), (160, 5)],
}


def run_lane_cut_sweep(length):
    """Cut-through frames of one length, each behind two short frames, cut by
    a lane reset at each offset of the sweep and followed by the relock."""
    run = Run("lane_cut_sweep_{}".format(length), 131 + length % 7, am_interval=300)
    run.ctrl = 0x1 | 0x2 | (0xFF << 8)
    for cycles, shift in LANE_CUT_SWEEP[length]:
        for _ in range(2):
            run.frame(run.random.choice([64, 300, 1024]), flags=FLAG_DELIVER)
        run.frames[-1].gap_blocks = RESERVATION_GAP_BLOCKS + shift
        cut = run.frame(length, cut=True, flags=FLAG_LOSSY | FLAG_PREFIX | FLAG_MUST_CT)
        run.event(cut, EVENT_RX_RESET, 0, 30, lead_blocks=-int(cycles * BLOCKS_PER_CYCLE))
        run.frames[-1].gap_blocks = run.relock_blocks
    for _ in range(2):
        run.frame(run.random.choice([64, 300, 1024]), flags=FLAG_DELIVER)
    return run


def run_marker_cut():
    """Back-to-back cut-through frames of 1,000 to 2,048 bytes while five
    markers of logical lane 12 are missing, so that deskew loses alignment
    in mid-frame and relocks."""
    run = Run("marker_cut", 161, am_interval=63)
    for _ in range(10):
        run.frame(run.random.randrange(1000, 2049), cut=True, flags=FLAG_DELIVER)
    mark = len(run.frames)
    fault_ns = int((6 * 20 * (run.am_interval + 1) + 2000) * BLOCK_NS / 20)
    for _ in range(40):
        run.frame(run.random.randrange(1000, 2049), cut=True, flags=FLAG_LOSSY | FLAG_PREFIX)
    run.missing_marker = (12, mark)
    run.event(mark, EVENT_LANE_FAULT, 0, fault_ns)
    run.frames[-1].gap_blocks = run.relock_blocks
    for _ in range(10):
        run.frame(run.random.randrange(1000, 2049), cut=True, flags=FLAG_DELIVER)
    return run


def add_window_reserve(run):
    """Stored frames fill 63 flits of the window with Acks withheld, one Ack
    leaves 54 or 53 unacknowledged, and a 2,048-byte frame of the cut-through
    class follows, with no Ack after that until the replay timer has run."""
    pick = random.Random(151)
    run.frames[-1].gap_blocks = REPLAY_DRAIN_BLOCKS
    for unacknowledged in [54, 53]:
        for index in range(7):
            stored = run.frame(2000, pcp=pick.choice([0, 1, 2, 3]), flags=FLAG_DELIVER)
            if index == 0:
                run.event(stored, EVENT_ACK_MODE, ACK_HOLD)
        run.frames[-1].gap_blocks = 600
        late = run.frame(2048, pcp=pick.choice([4, 5, 6, 7]),
                         flags=FLAG_DELIVER | FLAG_MUST_STORE, gap=REPLAY_TIMER_BLOCKS)
        run.event(late, EVENT_ACK_ONCE, unacknowledged, lead_blocks=int(20 * BLOCKS_PER_CYCLE))
        resumed = run.frame(64, pcp=pick.choice([0, 1, 2, 3]), flags=FLAG_DELIVER,
                            gap=REPLAY_DRAIN_BLOCKS)
        run.event(resumed, EVENT_ACK_MODE, ACK_NORMAL, lead_blocks=0)


# 20 back-to-back frames, the second with a bad FCS. A long cut-through frame
# taken while stored frames hold most of the staging buffer must not starve
# the frames behind it of space. The idle time ahead of each repetition is
# stepped by 7 blocks, which moves the sequence against the marker rounds and
# the lane clocks.
STAGING_LENGTHS = [68, 86, 94, 453, 1831, 349, 491, 291, 535, 1987, 1829, 90, 2033, 66, 487,
                   360, 544, 2016, 441, 443]
STAGING_PCPS = [4, 2, 0, 1, 2, 5, 3, 3, 5, 5, 2, 7, 3, 3, 6, 0, 4, 6, 5, 1]
STAGING_REPEATS = 8
STAGING_STEP_BLOCKS = 7


def add_staging_share(run, pcp_flip):
    """pcp_flip 4 keeps the classes of the sequence under ct_prio_mask 0xF0."""
    for repeat in range(STAGING_REPEATS):
        run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS + STAGING_STEP_BLOCKS * repeat
        for index, (length, pcp) in enumerate(zip(STAGING_LENGTHS, STAGING_PCPS)):
            run.frame(length, pcp=pcp ^ pcp_flip, good=index != 1, flags=FLAG_DELIVER)


# Groups of a stored frame, two to four cut-through frames and three more
# frames back to back, with a Nak during the first cut-through frame. The Nak
# waits for that frame, and the frames that arrive meanwhile must be admitted,
# since the frames ahead of them wait only for the east port. The replay is a
# stall, so a frame behind the first cut-through frame may still end as an
# overflow drop, but none may be dropped for space at its start.
NAK_WAIT_GROUPS = 4


def add_nak_wait(run):
    pick = random.Random(171)
    run.frames[-1].gap_blocks = REPLAY_DRAIN_BLOCKS
    behind = FLAG_DELIVER | FLAG_LOSSY
    nospace = epb_ref.COUNTER_NAMES.index("DROP_NOSPACE")
    mark = None
    for _ in range(NAK_WAIT_GROUPS):
        stored = run.frame(pick.randrange(200, 1600), pcp=pick.randrange(4), flags=FLAG_DELIVER)
        mark = stored if mark is None else mark
        first = None
        for _ in range(pick.choice([2, 3, 4])):
            index = run.frame(pick.randrange(300, 2049), pcp=pick.randrange(4, 8),
                              flags=FLAG_DELIVER if first is None else behind)
            first = index if first is None else first
        run.event(first, EVENT_NAK | EVENT_DURING, 1)
        for _ in range(3):
            run.frame(pick.randrange(64, 1600), pcp=pick.randrange(8), flags=behind)
        run.frames[-1].gap_blocks = REPLAY_DRAIN_BLOCKS
    run.event(mark, EVENT_COUNTER_MARK, 1 << nospace, lead_blocks=60)
    after = run.frame(64, pcp=0, flags=FLAG_DELIVER)
    run.event(after, EVENT_COUNTER_STEP, nospace, 0, lead_blocks=200)


def run_link_late():
    """Stored frames that arrive with the link down keep their space, which
    counts as free, and leave once lnk_up rises."""
    run = Run("link_late", 141, am_interval=127)
    run.frame(1200, cut=False, flags=FLAG_DELIVER, gap=250)
    run.frame(1200, cut=False, flags=FLAG_DELIVER, gap=250)
    run.frame(800, cut=False, flags=FLAG_DELIVER, gap=300)
    rising = run.frame(64, cut=False, flags=FLAG_DELIVER, gap=RESERVATION_GAP_BLOCKS)
    run.event(rising, EVENT_LINK_UP, lead_blocks=200)
    for _ in range(10):
        run.frame(run.random.choice([64, 300, 1024, 2048]), flags=FLAG_DELIVER)
    run.exact_counters = True
    return run
# Random back-to-back frames of 64 to 2,048 bytes of both classes at line
# rate under ct_prio_mask 0x0F, with credits and Acks plentiful. Half of the
# cut-through frames fall in 257 to 420 bytes, where a frame taken while
# stored frames hold most of the staging buffer has its space checked again
# and its last TLP follows the first one closely. The link never stalls, so
# no frame is lossy.
MIXED_FRAMES = 3000
MIXED_BAND = (257, 420)


def run_mixed_line_rate():
    run = Run("mixed_line_rate", 181, am_interval=127)
    run.ctrl = 0x1 | 0x2 | (CT_MASK_LOW << 8)
    pick = run.random
    for _ in range(MIXED_FRAMES):
        cut = pick.random() < 0.5
        if cut and pick.random() < 0.5:
            length = pick.randint(*MIXED_BAND)
        else:
            length = pick.randint(64, 2048)
        good = pick.random() < 0.8
        if good:
            flags = FLAG_DELIVER
        elif cut:
            flags = FLAG_LATENCY
        else:
            flags = 0
        pcp = pick.randrange(4) if cut else pick.randrange(4, 8)
        run.frame(length, pcp=pcp, good=good, flags=flags)
    return run


# -----------------------------------------------------------------------------
# Repairs: PCS lane orders, marker interval change, link status, short frames
# -----------------------------------------------------------------------------

# Back-to-back stored frames of 64 to 2,048 bytes with no skew. The testbench
# moves the logical lanes to other PCS streams with +lane_map, so this one case
# serves the whole sweep of lane orders.
LANE_SWEEP_FRAMES = 1000


def run_lane_sweep():
    run = Run("lane_sweep", 111, am_interval=293)
    for _ in range(LANE_SWEEP_FRAMES):
        run.frame(run.random.randrange(64, 2049), cut=False, flags=FLAG_DELIVER)
    run.exact_counters = True
    return run


def insert_markers_switched(run, blocks, spans):
    """Marker rounds as insert_markers, with a new interval from a given block on.

    A marker round goes in ahead of the switch block, and the new interval
    counts from it.
    """
    frame, lead_blocks, new_interval = run.marker_switch
    switch_block = spans[frame].start_block - lead_blocks
    interval = run.am_interval
    aggregate = []
    position = []
    round_index = 0
    data_index = 0
    next_marker = FIRST_MARKER_ROUND
    while data_index < len(blocks):
        if interval != new_interval and data_index >= switch_block:
            next_marker = round_index
            interval = new_interval
        if round_index == next_marker:
            aggregate.extend(epb_ref.marker_block(lane) for lane in range(epb_ref.STREAMS))
            next_marker += interval + 1
        else:
            for _ in range(epb_ref.STREAMS):
                block = blocks[data_index] if data_index < len(blocks) else epb_ref.idle_block()
                position.append(len(aggregate))
                aggregate.append(block)
                data_index += 1
        round_index += 1
    return aggregate, position


# With the receive side disabled, the transmitter moves from the run's marker
# interval to 40 blocks and AM_INTERVAL is written to match. Marker lock must
# drop at once and come back at the new interval.
MARKER_SWITCH_INTERVAL = 40
MARKER_SWITCH_READ_CYCLES = 32


def add_marker_interval_switch(run):
    rounds = MARKER_SWITCH_INTERVAL + 1
    locked_lead = 20 * 3 * rounds
    switch_lead = locked_lead + 20 * 10 * rounds
    run.frames[-1].gap_blocks = switch_lead + 1000
    first = run.frame(64, flags=FLAG_DELIVER)
    run.marker_switch = (first, switch_lead, MARKER_SWITCH_INTERVAL)
    run.event(first, EVENT_REG_WRITE, 0x008, 0, lead_blocks=switch_lead + 500)
    run.event(first, EVENT_MARKER_INTERVAL, MARKER_SWITCH_READ_CYCLES, MARKER_SWITCH_INTERVAL,
              lead_blocks=switch_lead - 100)
    run.event(first, EVENT_CHECK_LOCK, CHECK_LOCKED, lead_blocks=locked_lead)
    run.event(first, EVENT_REG_WRITE, 0x008, run.ctrl, lead_blocks=200)
    for _ in range(8):
        run.frame(run.random.choice([64, 150, 600, 1518]), flags=FLAG_DELIVER)


# The link goes down in an idle gap for 100 cycles, and LINK_STATUS is read
# once lnk_up has been low for 20 of them
LINK_STATUS_LOW_CYCLES = 20
LINK_STATUS_DROP_CYCLES = 100


def add_link_status_check(run):
    run.frames[-1].gap_blocks = 4000
    first = run.frame(300, flags=FLAG_DELIVER)
    run.event(first, EVENT_LINK_STATUS, LINK_STATUS_LOW_CYCLES, LINK_STATUS_DROP_CYCLES,
              lead_blocks=2000)
    for _ in range(6):
        run.frame(run.random.choice([64, 200, 700, 1518]), flags=FLAG_DELIVER)


# Start blocks followed at once by a terminate with no data (0x87), by an idle
# block, or by a block with an invalid sync header. Each is a frame, stored as
# a runt of 1 to 7 bytes is, and must move the counters. Seven of them take
# seven slots of ring 0, which the frames behind them show, since a ring holds
# eight slots.
SHORT_FRAME_GAP_BLOCKS = 100
COUNTERS_CHECKED = ["FRAMES_RX", "LENGTH_ERRORS", "DECODE_ERRORS", "FRAMES_OK"]


NO_DATA_KINDS = [{}] * 4 + [{"end_type": epb_ref.TYPE_IDLE}] * 2 + [{"sync_error_block": 0}]


def frame_without_data(run, kind, gap, flags=0):
    frame = epb_ref.Frame(ident=len(run.frames), length=0, tagged=False, gap_blocks=gap,
                          flags=flags, **kind)
    run.frames.append(frame)
    return frame.ident


def add_frames_without_data(run):
    run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS
    mark = len(run.frames)
    for kind in NO_DATA_KINDS:
        frame_without_data(run, kind, SHORT_FRAME_GAP_BLOCKS)
    run.frames[-1].gap_blocks = 400
    step = {name: 0 for name in epb_ref.COUNTER_NAMES}
    for frame in run.frames[mark:]:
        epb_ref.count_frame(step, frame, False, True)
    indexes = [epb_ref.COUNTER_NAMES.index(name) for name in COUNTERS_CHECKED]
    run.event(mark, EVENT_COUNTER_MARK, sum(1 << index for index in indexes), lead_blocks=60)
    after = run.frame(64, pcp=0, flags=FLAG_DELIVER)
    for name, index in zip(COUNTERS_CHECKED, indexes):
        run.event(after, EVENT_COUNTER_STEP, index, step[name], lead_blocks=200)
    for _ in range(4):
        run.frame(run.random.choice([64, 300]), pcp=0, flags=FLAG_DELIVER)


# The same frames in the cut-through class, with ct_prio_mask bit 0 set for
# PCP 0: each is sent as one TLP of one zero byte with the nullified status.
# They come alone, then each 16 bytes behind a stored frame of 2,048 bytes.
COUNTERS_CHECKED_CT = COUNTERS_CHECKED + ["FRAMES_CT", "NULLIFIED", "TLPS"]
STORED_AHEAD_LENGTH = 2048


def add_cut_frames_without_data(run):
    run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS
    mark = len(run.frames)
    must = FLAG_DELIVER | FLAG_MUST_CT
    cut = []
    for kind in NO_DATA_KINDS:
        cut.append(frame_without_data(run, kind, RESERVATION_GAP_BLOCKS, must))
    for kind in NO_DATA_KINDS:
        run.frame(STORED_AHEAD_LENGTH, pcp=1, flags=FLAG_DELIVER, gap=2)
        cut.append(frame_without_data(run, kind, STORED_DRAIN_BLOCKS, must))
    step = {name: 0 for name in epb_ref.COUNTER_NAMES}
    for frame in run.frames[mark:]:
        epb_ref.count_frame(step, frame, frame.ident in cut, True)
    indexes = [epb_ref.COUNTER_NAMES.index(name) for name in COUNTERS_CHECKED_CT]
    run.event(mark, EVENT_REG_WRITE, 0x008, run.ctrl | (0x01 << 8), lead_blocks=600)
    run.event(mark, EVENT_COUNTER_MARK, sum(1 << index for index in indexes), lead_blocks=60)
    after = run.frame(64, pcp=1, flags=FLAG_DELIVER)
    for name, index in zip(COUNTERS_CHECKED_CT, indexes):
        run.event(after, EVENT_COUNTER_STEP, index, step[name], lead_blocks=200)
    for _ in range(4):
        run.frame(run.random.choice([64, 300]), pcp=0, flags=FLAG_DELIVER)


# -----------------------------------------------------------------------------
# Nullify bound with short frames, stored-frame count at link drops
# -----------------------------------------------------------------------------

EVENT_CREDIT_GRANT = 43
GRANT_HEADER = 255
GRANT_DATA = 4095

# Runs of about 6,000 bytes of back-to-back cut-through frames of one size,
# 64 and 65 bytes and sizes whose status DW needs a word of its own. An eighth
# of the frames carry a bad FCS. The runs repeat over several marker intervals
# of 2,000 rounds in the lane order below, and logical lane l lags lane 0 by
# 442 l / 19 bits.
SHORT_SIZES = [64, 65, 76, 77, 78, 79, 80, 93]
SHORT_RUN_BYTES = 6000
SHORT_REPEATS = 40
SHORT_SKEW_BITS = 442
SHORT_LANE_MAP = [10, 5, 4, 15, 16, 14, 13, 12, 11, 17, 2, 8, 1, 0, 6, 18, 9, 3, 19, 7]


def run_short_line_rate():
    run = Run("short_line_rate", 191, am_interval=2000)
    run.ctrl = 0x1 | 0x2 | (CT_MASK_LOW << 8)
    run.lane_map = list(SHORT_LANE_MAP)
    run.lane_ends = True
    run.skew_bits = [round(SHORT_SKEW_BITS * lane / 19) for lane in range(20)]
    pick = run.random
    for _ in range(SHORT_REPEATS):
        for group, length in enumerate(SHORT_SIZES):
            for _ in range(SHORT_RUN_BYTES // length):
                good = pick.random() >= 0.125
                run.frame(length, pcp=pick.randrange(4), good=good,
                          flags=FLAG_DELIVER if good else FLAG_LATENCY, group=group)
    run.event(0, EVENT_CREDIT_GRANT, GRANT_HEADER, GRANT_DATA)
    return run


# Good back-to-back cut-through frames of 64 bytes with PCP at random under
# ct_prio_mask 0xFF, more than NULLIFY_LAT_MAX[31:16] can count
SHORT_64_FRAMES = 65600


def run_short_line_rate_64():
    run = Run("short_line_rate_64", 192, am_interval=4000)
    run.ctrl = 0x1 | 0x2 | (0xFF << 8)
    run.lane_ends = True
    for _ in range(SHORT_64_FRAMES):
        run.frame(64, pcp=run.random.randrange(8), flags=FLAG_DELIVER)
    run.event(0, EVENT_CREDIT_GRANT, GRANT_HEADER, GRANT_DATA)
    return run


# lnk_up low for 3 cycles, k = 0 to 39 cycles after the start block of a
# cut-through frame of 300 to 600 bytes has left the lanes, then 400 quiet
# cycles after the link-up. The lanes run at their nominal rate, so that lane
# 0's word count times the drop to within one lane word of the start block.
# The testbench waits 6 cycles of its own after the event's word, which the
# lead of the event takes back. Each sweep of k is followed by the staging
# sequence three times with the link up, whose counters are checked from a
# mark, because a count of stored frames that a drop has put wrong shows only
# while as many stored frames wait as the count is off.
LINK_DROP_SWEEPS = 5
LINK_DROP_OFFSETS = 40
LINK_DROP_CYCLES = 3
LINK_QUIET_CYCLES = 400
LINK_DROP_WAIT_CYCLES = 6
LATER_REPEATS = 3
LATER_COUNTERS = {"DROP_OVERFLOW": 0, "DROP_NOSPACE": 0, "DROP_LINK": 0, "FRAMES_RX": 60,
                  "FRAMES_OK": 57, "FCS_ERRORS": 3}


def run_link_drop_sweep():
    run = Run("link_drop_sweep", 193, am_interval=1000)
    run.ctrl = 0x1 | 0x2 | (CT_MASK_LOW << 8)
    run.ppm = [0, 0, 0, 0]
    pick = run.random
    lead = int(LINK_DROP_WAIT_CYCLES * BLOCKS_PER_CYCLE)
    indexes = [epb_ref.COUNTER_NAMES.index(name) for name in LATER_COUNTERS]
    run.event(0, EVENT_CREDIT_GRANT, GRANT_HEADER, GRANT_DATA)
    for _ in range(LINK_DROP_SWEEPS):

        # drops
        for offset in range(LINK_DROP_OFFSETS):
            gap = int((offset + LINK_DROP_CYCLES + LINK_QUIET_CYCLES) * BLOCKS_PER_CYCLE) + 1
            dropped = run.frame(pick.randrange(300, 601), pcp=pick.randrange(4),
                                flags=FLAG_DELIVER | FLAG_LOSSY, gap=gap)
            run.event(dropped, EVENT_LINK_DROP, offset, LINK_DROP_CYCLES, lead_blocks=lead)

        # later traffic
        mark = len(run.frames)
        for repeat in range(LATER_REPEATS):
            run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS + STAGING_STEP_BLOCKS * repeat
            for index, (length, pcp) in enumerate(zip(STAGING_LENGTHS, STAGING_PCPS)):
                run.frame(length, pcp=pcp, good=index != 1,
                          flags=FLAG_DELIVER if index != 1 else FLAG_LATENCY)
        run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS
        run.event(mark, EVENT_COUNTER_MARK, sum(1 << index for index in indexes), lead_blocks=60)
        after = run.frame(64, pcp=4, flags=FLAG_DELIVER, gap=RESERVATION_GAP_BLOCKS)
        for name, index in zip(LATER_COUNTERS, indexes):
            run.event(after, EVENT_COUNTER_STEP, index, LATER_COUNTERS[name], lead_blocks=300)
    return run



# -----------------------------------------------------------------------------
# Staging at line rate behind long stored frames
# -----------------------------------------------------------------------------

# A long stored frame, then short cut-through frames with stored frames among
# them, back to back at line rate from an idle staging buffer. The link never
# stalls, so every frame must be delivered. PCP 0 to 3 are of the
# cut-through class under ct_prio_mask 0x0F.
CHAIN_LENGTHS = [2022, 71, 71, 68, 83, 94, 68, 581, 95, 69, 82, 831, 228, 361, 255, 86, 89, 72]
CHAIN_PCPS = [6, 1, 5, 3, 1, 1, 2, 2, 2, 0, 3, 6, 0, 5, 3, 3, 2, 3]
CHAIN_REPEATS = 8
CHAIN_RANDOM_SECTIONS = 6
CHAIN_GROUP_SECTIONS = 6
CHAIN_GROUPS = 8
CHAIN_SKEW_BITS = 929
CHAIN_COUNTERS = ["DROP_OVERFLOW", "DROP_NOSPACE", "FRAMES_OK"]


def add_chain_sequence(run, pcp_flip=0, flags=FLAG_DELIVER, group=0xFF):
    """pcp_flip 4 keeps the classes of the sequence under ct_prio_mask 0xF0."""
    for length, pcp in zip(CHAIN_LENGTHS, CHAIN_PCPS):
        run.frame(length, pcp=pcp ^ pcp_flip, flags=flags, group=group)


def add_chain_group(run, pick, pcp_flip=0, flags=FLAG_DELIVER, group=0xFF):
    """A stored frame of 1,500 to 2,048 bytes, then three to six runs of 150
    to 1,500 bytes of cut-through frames of 64 to 100 bytes, each run followed
    by a frame of 64 to 1,200 bytes of either class."""
    stored = [4, 5, 6, 7]
    cut = [0, 1, 2, 3]
    run.frame(pick.randint(1500, 2048), pcp=pick.choice(stored) ^ pcp_flip, flags=flags,
              group=group)
    for _ in range(pick.randint(3, 6)):
        run_bytes = pick.randint(150, 1500)
        while run_bytes > 0:
            length = pick.randint(64, 100)
            run.frame(length, pcp=pick.choice(cut) ^ pcp_flip, flags=flags, group=group)
            run_bytes -= length
        run.frame(pick.randint(64, 1200), pcp=pick.randrange(8) ^ pcp_flip, flags=flags,
                  group=group)


def random_line_frames(run, pick, count):
    for _ in range(count):
        run.frame(pick.randint(64, 2048), pcp=pick.randrange(8), flags=FLAG_DELIVER)


# The staging_chain sequence and groups in the workload, with PCP 4 to 7 as
# the cut-through class. Each repetition of the sequence starts from an idle
# staging buffer, and the random groups follow back to back.
WORKLOAD_CHAIN_REPEATS = 6
WORKLOAD_CHAIN_GROUPS = 12


def add_workload_chains(run, group):
    pick = random.Random(195)
    flags = FLAG_DELIVER | FLAG_LOSSY
    for repeat in range(WORKLOAD_CHAIN_REPEATS):
        run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS + STAGING_STEP_BLOCKS * repeat
        add_chain_sequence(run, pcp_flip=4, flags=flags, group=group)
    run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS
    for _ in range(WORKLOAD_CHAIN_GROUPS):
        add_chain_group(run, pick, pcp_flip=4, flags=flags, group=group + 1)


def run_staging_chain():
    run = Run("staging_chain", 194, am_interval=2000)
    run.ctrl = 0x1 | 0x2 | (CT_MASK_LOW << 8)
    run.lane_ends = True
    run.skew_bits = [run.random.randrange(0, CHAIN_SKEW_BITS + 1) for _ in range(20)]
    run.skew_bits[run.random.randrange(20)] = 0
    run.skew_bits[run.random.randrange(20)] = CHAIN_SKEW_BITS
    run.event(0, EVENT_CREDIT_GRANT, GRANT_HEADER, GRANT_DATA)
    pick = run.random
    indexes = [epb_ref.COUNTER_NAMES.index(name) for name in CHAIN_COUNTERS]
    sections = []

    # the sequence alone, each time from an idle staging buffer
    for repeat in range(CHAIN_REPEATS):
        sections.append(len(run.frames))
        add_chain_sequence(run)
        run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS + STAGING_STEP_BLOCKS * repeat

    # the sequence amid random frames
    for _ in range(CHAIN_RANDOM_SECTIONS):
        sections.append(len(run.frames))
        random_line_frames(run, pick, pick.randint(4, 20))
        add_chain_sequence(run)
        random_line_frames(run, pick, pick.randint(4, 20))
        run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS + pick.randrange(20)

    # random groups of a long stored frame and short cut-through frames
    for _ in range(CHAIN_GROUP_SECTIONS):
        sections.append(len(run.frames))
        for _ in range(CHAIN_GROUPS):
            add_chain_group(run, pick)
        run.frames[-1].gap_blocks = STORED_DRAIN_BLOCKS + pick.randrange(20)

    # counters over each section, read in the pause after it
    after = run.frame(64, pcp=4, flags=FLAG_DELIVER)
    sections.append(after)
    for first, following in zip(sections, sections[1:]):
        run.event(first, EVENT_COUNTER_MARK, sum(1 << index for index in indexes),
                  lead_blocks=60)
        steps = {"DROP_OVERFLOW": 0, "DROP_NOSPACE": 0, "FRAMES_OK": following - first}
        for name, index in zip(CHAIN_COUNTERS, indexes):
            run.event(following, EVENT_COUNTER_STEP, index, steps[name], lead_blocks=200)
    run.exact_counters = True
    return run


def all_runs():
    return [
        run_workload(),
        run_skew("skew_identity", 12, False, [100, 100, -100, -100]),
        run_skew("skew_reordered", 13, True, [-100, 100, -100, 100]),
        run_fcs(),
        run_replay(),
        run_overflow(),
        run_resets(),
        run_registers(),
        run_lanes(),
        run_nullify_probe(),
        run_sizes(),
        run_neighbours(),
        run_short_behind_stored(),
        run_lane_cut(),
        run_lane_cut_sweep(600),
        run_lane_cut_sweep(2000),
        run_marker_cut(),
        run_link_late(),
        run_lane_sweep(),
        run_mixed_line_rate(),
        run_short_line_rate(),
        run_short_line_rate_64(),
        run_link_drop_sweep(),
        run_staging_chain(),
    ]


def main():
    root = HERE
    for run in all_runs():
        words, frames = write_run(run, root)
        print("{:16s} {:6d} lane words {:5d} frames".format(run.name, words, frames))


if __name__ == "__main__":
    main()
