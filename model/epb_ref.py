# =============================================================================
# epb_ref.py : reference model of the bridge datapath
# =============================================================================

import dataclasses
import random

# -----------------------------------------------------------------------------
# CRC-32 and CRC-64
# -----------------------------------------------------------------------------

CRC32_POLY_REFLECTED = 0xEDB88320
CRC32_RESIDUE_REGISTER = 0xDEBB20E3
CRC64_POLY_REFLECTED = 0xC96C5795D7870F42
MASK64 = (1 << 64) - 1


def _make_table(poly, width):
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ poly if value & 1 else value >> 1
        table.append(value & ((1 << width) - 1))
    return table


CRC32_TABLE = _make_table(CRC32_POLY_REFLECTED, 32)
CRC64_TABLE = _make_table(CRC64_POLY_REFLECTED, 64)


def crc32_register(data, register=0xFFFFFFFF):
    for byte in data:
        register = (register >> 8) ^ CRC32_TABLE[(register ^ byte) & 0xFF]
    return register


def crc32(data):
    return crc32_register(data) ^ 0xFFFFFFFF


def crc64_xz(data):
    register = MASK64
    for byte in data:
        register = (register >> 8) ^ CRC64_TABLE[(register ^ byte) & 0xFF]
    return register ^ MASK64


# -----------------------------------------------------------------------------
# Ethernet frames
# -----------------------------------------------------------------------------

DESTINATION = bytes.fromhex("020000000001")
ETHERTYPE = bytes.fromhex("88b5")
MIN_LENGTH = 64
MAX_WRITTEN = 2048


@dataclasses.dataclass
class Frame:
    """One frame on the line; length counts DA through FCS."""
    ident: int
    length: int
    pcp: int = 0
    tagged: bool = True
    fcs_good: bool = True
    gap_blocks: int = 0
    flags: int = 0
    group: int = 0xFF
    data: bytes = b""
    sync_error_block: int = -1
    end_type: int = -1


def build_frame(frame, seed=1):
    """Fill frame.data: DA, SA holding the frame number, tag, type, payload, FCS."""
    generator = random.Random(seed * 1000003 + frame.ident)
    source = bytes([0x02, 0xEE]) + frame.ident.to_bytes(4, "big")
    header = DESTINATION + source
    if frame.tagged:
        tag_control = (frame.pcp << 13) | 0x001
        header += bytes([0x81, 0x00]) + tag_control.to_bytes(2, "big")
    header += ETHERTYPE
    payload_length = frame.length - len(header) - 4
    if payload_length < 0:
        raise ValueError("frame too short for its header")
    body = header + bytes(generator.getrandbits(8) for _ in range(payload_length))
    fcs = crc32(body)
    if not frame.fcs_good:
        fcs ^= 0x00000080
    frame.data = body + fcs.to_bytes(4, "little")
    return frame.data


def frame_pcp(data):
    if data[12] == 0x81 and data[13] == 0x00:
        return data[14] >> 5
    return 0


# -----------------------------------------------------------------------------
# 64b/66b blocks
# -----------------------------------------------------------------------------
# A block is an int: bits [1:0] sync header, bits [65:2] payload, payload byte
# i in bits [2+8i+7 : 2+8i].

SYNC_DATA = 0b10
SYNC_CONTROL = 0b01
TYPE_IDLE = 0x1E
TYPE_START = 0x78
TYPE_TERMINATE = [0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]
PREAMBLE = bytes([0x55] * 6 + [0xD5])
MIN_AVERAGE_GAP = 12
GAP_DEFICIT_LIMIT = 3

# IEEE 802.3 Table 82-2, (M0, M1, M2) per logical PCS lane
MARKER_CODES = [
    (0xC1, 0x68, 0x21), (0x9D, 0x71, 0x8E), (0x59, 0x4B, 0xE8), (0x4D, 0x95, 0x7B),
    (0xF5, 0x07, 0x09), (0xDD, 0x14, 0xC2), (0x9A, 0x4A, 0x26), (0x7B, 0x45, 0x66),
    (0xA0, 0x24, 0x76), (0x68, 0xC9, 0xFB), (0xFD, 0x6C, 0x99), (0xB9, 0x91, 0x55),
    (0x5C, 0xB9, 0xB2), (0x1A, 0xF8, 0xBD), (0x83, 0xC7, 0xCA), (0x35, 0x36, 0xCD),
    (0xC4, 0x31, 0x4C), (0xAD, 0xD6, 0xB7), (0x5F, 0x66, 0x2A), (0xC0, 0xF0, 0xE5),
]
LANES = 4
STREAMS = 20
STREAMS_PER_LANE = 5


def make_block(sync, payload_bytes):
    return sync | (int.from_bytes(bytes(payload_bytes), "little") << 2)


def block_sync(block):
    return block & 0b11


def block_payload(block):
    return block >> 2


def idle_block():
    return make_block(SYNC_CONTROL, [TYPE_IDLE] + [0] * 7)


def marker_block(lane):
    m0, m1, m2 = MARKER_CODES[lane]
    # BIP3 and BIP7 are not checked by the receiver; a fixed pair is sent
    payload = [m0, m1, m2, 0x00, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, 0xFF]
    return make_block(SYNC_CONTROL, payload)


@dataclasses.dataclass
class EncodedFrame:
    start_block: int
    last_fcs_block: int
    end_block: int


def encode_frames(frames, lead_blocks):
    """Blocks of the unscrambled data stream and each frame's block span.

    Starts are at block boundaries only.  After each frame the idle count
    keeps the average gap at 12 bytes or more, with a deficit of at most 3
    bytes (deficit idle count), and frame.gap_blocks adds idle blocks.
    """
    blocks = [idle_block() for _ in range(lead_blocks)]
    spans = []
    balance = 0
    for frame in frames:
        start = len(blocks)
        blocks.append(make_block(SYNC_CONTROL, [TYPE_START] + list(PREAMBLE)))
        data = frame.data
        full = len(data) // 8
        for index in range(full):
            blocks.append(make_block(SYNC_DATA, data[8 * index: 8 * index + 8]))
        tail = data[8 * full:]
        if frame.end_type >= 0:
            # ended by another control block, so its last bytes are lost
            tail = b""
            blocks.append(make_block(SYNC_CONTROL, [frame.end_type] + [0] * 7))
        else:
            blocks.append(make_block(SYNC_CONTROL, [TYPE_TERMINATE[len(tail)]] + list(tail)
                                     + [0] * (7 - len(tail))))
        end = len(blocks) - 1
        last_fcs = end if tail else end - 1
        spans.append(EncodedFrame(start, last_fcs, end))
        if frame.sync_error_block >= 0:
            index = start + 1 + frame.sync_error_block
            blocks[index] = (blocks[index] & ~0b11) | 0b11

        # gap from the terminate character to the next start
        gap = 8 - len(tail)
        idle_count = 0
        while balance + gap + 8 * idle_count - MIN_AVERAGE_GAP < -GAP_DEFICIT_LIMIT:
            idle_count += 1
        balance += gap + 8 * idle_count - MIN_AVERAGE_GAP
        balance = min(balance, 0)
        blocks.extend(idle_block() for _ in range(idle_count + frame.gap_blocks))
    return blocks, spans


# -----------------------------------------------------------------------------
# Scrambler x^58 + x^39 + 1 (IEEE 802.3 clause 49.2.6)
# -----------------------------------------------------------------------------

MASK_LOW39 = (1 << 39) - 1
MASK_MID = ((1 << 58) - 1) ^ MASK_LOW39
MASK_HIGH = MASK64 ^ ((1 << 58) - 1)


def scramble_word(data, previous):
    """One 64-bit payload, bit 0 first; previous holds the last 64 scrambled bits."""
    low = (data ^ (previous >> 25) ^ (previous >> 6)) & MASK_LOW39
    middle = (data ^ (low << 39) ^ (previous >> 6)) & MASK_MID
    high = (data ^ (low << 39) ^ (low << 58)) & MASK_HIGH
    return low | middle | high


def descramble_word(scrambled, previous):
    tap39 = ((scrambled << 39) | (previous >> 25)) & MASK64
    tap58 = ((scrambled << 58) | (previous >> 6)) & MASK64
    return scrambled ^ tap39 ^ tap58


def scramble_blocks(blocks, state):
    out = []
    for block in blocks:
        scrambled = scramble_word(block_payload(block), state)
        state = scrambled
        out.append(block_sync(block) | (scrambled << 2))
    return out


# -----------------------------------------------------------------------------
# Lane distribution, mapping, skew and bit interleave
# -----------------------------------------------------------------------------

def insert_markers(blocks, am_interval, first_marker_round):
    """Deal scrambled blocks to 20 logical lanes with marker rounds.

    Returns the aggregate list (markers included) and, for each data block,
    its aggregate index.
    """
    aggregate = []
    position = []
    round_index = 0
    data_index = 0
    while data_index < len(blocks):
        offset = round_index - first_marker_round
        if offset >= 0 and offset % (am_interval + 1) == 0:
            aggregate.extend(marker_block(lane) for lane in range(STREAMS))
        else:
            for _ in range(STREAMS):
                if data_index < len(blocks):
                    block = blocks[data_index]
                else:
                    block = idle_block()
                position.append(len(aggregate))
                aggregate.append(block)
                data_index += 1
        round_index += 1
    return aggregate, position


def block_bits(block):
    return format(block, "066b")[::-1]


def lane_bit_strings(aggregate, skew_bits):
    """Bit string per logical lane, each shifted by its skew (later by skew bits)."""
    per_lane = [[] for _ in range(STREAMS)]
    for index, block in enumerate(aggregate):
        per_lane[index % STREAMS].append(block_bits(block))
    most = max(skew_bits)
    streams = []
    for lane in range(STREAMS):
        bits = "".join(per_lane[lane])
        streams.append(bits[most - skew_bits[lane]:])
    length = min(len(bits) for bits in streams)
    length -= length % 64
    return [bits[:length] for bits in streams]


def interleave(streams_by_logical, lane_map):
    """Physical lane words; lane_map[p] is the logical lane on PCS stream p."""
    words = []
    for lane in range(LANES):
        parts = [streams_by_logical[lane_map[STREAMS_PER_LANE * lane + s]]
                 for s in range(STREAMS_PER_LANE)]
        serial = "".join(map("".join, zip(*parts)))
        words.append([int(serial[64 * w: 64 * w + 64][::-1], 2)
                      for w in range(len(serial) // 64)])
    return words


def block_position(aggregate_index, skew_bits, lane_map):
    """(physical lane, word index holding the block's last bit)."""
    logical = aggregate_index % STREAMS
    local = aggregate_index // STREAMS
    stream = lane_map.index(logical)
    bit = 66 * local + 65 - (max(skew_bits) - skew_bits[logical])
    serial = STREAMS_PER_LANE * bit + stream % STREAMS_PER_LANE
    return stream // STREAMS_PER_LANE, max(serial, 0) // 64


# -----------------------------------------------------------------------------
# Receive side (self-test)
# -----------------------------------------------------------------------------

def deinterleave(words):
    streams = []
    for lane in range(LANES):
        serial = "".join(format(word, "064b")[::-1] for word in words[lane])
        streams.extend(serial[s::STREAMS_PER_LANE] for s in range(STREAMS_PER_LANE))
    return streams


def block_lock(bits):
    """Bit offset whose sync headers are valid for 64 blocks in a row."""
    for offset in range(66):
        good = 0
        for index in range(64):
            pair = bits[offset + 66 * index: offset + 66 * index + 2]
            if pair in ("01", "10"):
                good += 1
        if good == 64:
            return offset
    raise ValueError("no block lock")


def find_marker(block):
    if block_sync(block) != SYNC_CONTROL:
        return None
    payload = block_payload(block).to_bytes(8, "little")
    for lane, code in enumerate(MARKER_CODES):
        if tuple(payload[0:3]) == code and tuple(b ^ 0xFF for b in payload[4:7]) == code:
            return lane
    return None


def receive(words):
    """Frames (bytes, good end) decoded from physical lane words."""
    lanes = {}
    for bits in deinterleave(words):
        offset = block_lock(bits)
        count = (len(bits) - offset) // 66
        blocks = [int(bits[offset + 66 * i: offset + 66 * i + 66][::-1], 2) for i in range(count)]
        first = next(i for i, block in enumerate(blocks) if find_marker(block) is not None)
        lanes[find_marker(blocks[first])] = blocks[first:]
    length = min(len(blocks) for blocks in lanes.values())
    merged = []
    for local in range(length):
        round_blocks = [lanes[lane][local] for lane in range(STREAMS)]
        if all(find_marker(block) == lane for lane, block in enumerate(round_blocks)):
            continue
        merged.extend(round_blocks)
    state = 0
    frames = []
    current = None
    for block in merged:
        payload = descramble_word(block_payload(block), state)
        state = block_payload(block)
        data = payload.to_bytes(8, "little")
        sync = block_sync(block)
        if sync == SYNC_DATA:
            if current is not None:
                current += data
            continue
        kind = data[0]
        if kind == TYPE_START:
            if current is not None:
                frames.append((bytes(current), False))
            current = bytearray()
        elif kind in TYPE_TERMINATE:
            if current is not None:
                current += data[1:1 + TYPE_TERMINATE.index(kind)]
                frames.append((bytes(current), True))
            current = None
        elif current is not None:
            frames.append((bytes(current), False))
            current = None
    return frames


# -----------------------------------------------------------------------------
# East side: TLPs, flits
# -----------------------------------------------------------------------------

STATUS_GOOD = 0x00000000
STATUS_NULLIFIED = 0xFFFFFFFF


def frame_verdict_good(frame):
    return frame.fcs_good and MIN_LENGTH <= frame.length <= MAX_WRITTEN \
        and frame.sync_error_block < 0 and frame.end_type < 0


def received_bytes(frame):
    """Frame bytes that reach the staging buffer: those ahead of a sync-header
    error or of a control block other than a terminate, else all of them."""
    data = frame.data
    if frame.sync_error_block >= 0:
        data = data[:8 * frame.sync_error_block]
    if frame.end_type >= 0:
        data = data[:8 * (len(data) // 8)]
    return data


def tlps(data, slot_address, requester_id):
    """Memory writes of a frame: a list of (header DWs, payload DWs).

    A frame of 0 bytes gives one write of 1 byte, which only a cut-through
    frame sends. The byte is zero filler, since a TLP carries only bytes of
    its own frame or zero filler.
    """
    written = data[:MAX_WRITTEN] or bytes(1)
    out = []
    for first in range(0, len(written), 256):
        chunk = written[first: first + 256]
        dwords = (len(chunk) + 3) // 4
        rest = len(chunk) - 4 * (dwords - 1)
        if dwords == 1:
            first_enable, last_enable = (1 << rest) - 1, 0
        else:
            first_enable, last_enable = 0xF, (1 << rest) - 1
        address = slot_address + first
        header = [
            0x60000000 | (dwords & 0x3FF),
            (requester_id << 16) | (last_enable << 4) | first_enable,
            (address >> 32) & 0xFFFFFFFF,
            address & 0xFFFFFFFC,
        ]
        padded = chunk + bytes(4 * dwords - len(chunk))
        payload = [int.from_bytes(padded[4 * k: 4 * k + 4], "little") for k in range(dwords)]
        out.append((header, payload))
    return out


def tlp_words(tlp_list, status):
    """128-bit words of a frame's TLPs; status None for a stored frame."""
    words = []
    for index, (header, payload) in enumerate(tlp_list):
        dwords = list(header)
        dwords += payload
        if index == len(tlp_list) - 1 and status is not None:
            dwords.append(status)
        dwords += [0] * (-len(dwords) % 4)
        for w in range(0, len(dwords), 4):
            words.append(sum(dwords[w + k] << (32 * k) for k in range(4)))
    return words


def flit_crc(words, sequence):
    """CRC-64/XZ over 15 words and trailer bytes 0..7."""
    data = b"".join(word.to_bytes(16, "little") for word in words)
    data += (sequence & 0x3FF).to_bytes(8, "little")
    return crc64_xz(data)


# -----------------------------------------------------------------------------
# Rings and counters
# -----------------------------------------------------------------------------

SLOT_BYTES = 2048
PAGE_BYTES = 4096


class RingTable:
    """Ring base, size and enable, with the per-ring slot offset."""

    def __init__(self, rings):
        self.base = [0] * rings
        self.size = [0] * rings
        self.enable = [False] * rings
        self.offset = [0] * rings

    def admit(self, ring):
        if ring >= len(self.base) or not self.enable[ring] or self.size[ring] == 0:
            return None
        # an offset left past a reduced size starts the ring again
        if self.offset[ring] >= self.size[ring] * PAGE_BYTES:
            self.offset[ring] = 0
        address = self.base[ring] + self.offset[ring]
        self.offset[ring] = (self.offset[ring] + SLOT_BYTES) % (self.size[ring] * PAGE_BYTES)
        return address

    def disable(self, ring):
        self.enable[ring] = False
        self.offset[ring] = 0


COUNTER_NAMES = [
    "FRAMES_RX", "FRAMES_OK", "FRAMES_CT", "NULLIFIED", "FCS_ERRORS", "LENGTH_ERRORS",
    "DECODE_ERRORS", "DROP_RING", "DROP_NOSPACE", "DROP_OVERFLOW", "DROP_LINK", "TLPS",
    "FLITS", "FLITS_REPLAY", "NAKS", "ACKNAK_ERRORS",
]


def count_frame(counters, frame, cut, admitted):
    """Counter updates of one frame with no stall, replay or link event."""
    counters["FRAMES_RX"] += 1
    if not admitted:
        counters["DROP_RING"] += 1
        return
    if cut:
        counters["FRAMES_CT"] += 1
    if frame.sync_error_block >= 0 or frame.end_type >= 0:
        counters["DECODE_ERRORS"] += 1
    elif not MIN_LENGTH <= frame.length <= MAX_WRITTEN:
        counters["LENGTH_ERRORS"] += 1
    elif not frame.fcs_good:
        counters["FCS_ERRORS"] += 1
    else:
        counters["FRAMES_OK"] += 1
    good = frame_verdict_good(frame)
    if cut and not good:
        counters["NULLIFIED"] += 1
    if cut or good:
        counters["TLPS"] += len(tlps(received_bytes(frame), 0, 0))
