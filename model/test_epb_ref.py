# =============================================================================
# test_epb_ref.py : self-test of the reference model
# =============================================================================

import random
import unittest

import epb_ref


class CheckValues(unittest.TestCase):

    def test_crc32_check(self):
        self.assertEqual(epb_ref.crc32(b"123456789"), 0xCBF43926)

    def test_crc64_check(self):
        self.assertEqual(epb_ref.crc64_xz(b"123456789"), 0x995DC9BBDF1939FA)

    def test_fcs_residue(self):
        frame = epb_ref.Frame(ident=7, length=100, pcp=5)
        data = epb_ref.build_frame(frame)
        self.assertEqual(epb_ref.crc32_register(data), epb_ref.CRC32_RESIDUE_REGISTER)
        frame.fcs_good = False
        data = epb_ref.build_frame(frame)
        self.assertNotEqual(epb_ref.crc32_register(data), epb_ref.CRC32_RESIDUE_REGISTER)


class Scrambler(unittest.TestCase):

    def test_against_bit_serial(self):
        generator = random.Random(3)
        words = [generator.getrandbits(64) for _ in range(40)]
        history = [generator.getrandbits(1) for _ in range(64)]
        state = sum(bit << index for index, bit in enumerate(history))
        bits = list(history)
        serial = []
        for word in words:
            for index in range(64):
                value = ((word >> index) & 1) ^ bits[-39] ^ bits[-58]
                bits.append(value)
                serial.append(value)
        fast = []
        previous = state
        for word in words:
            previous = epb_ref.scramble_word(word, previous)
            fast.append(previous)
        expected = [sum(serial[64 * w + i] << i for i in range(64)) for w in range(len(words))]
        self.assertEqual(fast, expected)

        previous = state
        plain = []
        for word in fast:
            plain.append(epb_ref.descramble_word(word, previous))
            previous = word
        self.assertEqual(plain, words)


class RoundTrip(unittest.TestCase):

    def round_trip(self, lane_map, skew_bits, seed):
        generator = random.Random(seed)
        frames = []
        for ident in range(30):
            frame = epb_ref.Frame(ident=ident, length=generator.choice([64, 65, 79, 300, 1518, 2048]),
                                  pcp=generator.randrange(8), tagged=generator.random() < 0.8,
                                  fcs_good=generator.random() < 0.8)
            epb_ref.build_frame(frame, seed)
            frames.append(frame)
        blocks, _ = epb_ref.encode_frames(frames, lead_blocks=800)
        blocks += [epb_ref.idle_block() for _ in range(400)]
        scrambled = epb_ref.scramble_blocks(blocks, 0x1234567)
        aggregate, _ = epb_ref.insert_markers(scrambled, am_interval=31, first_marker_round=20)
        streams = epb_ref.lane_bit_strings(aggregate, skew_bits)
        words = epb_ref.interleave(streams, lane_map)
        received = epb_ref.receive(words)
        self.assertEqual(len(received), len(frames))
        for frame, (data, good_end) in zip(frames, received):
            self.assertTrue(good_end)
            self.assertEqual(data, frame.data)
            self.assertEqual(epb_ref.crc32_register(data) == epb_ref.CRC32_RESIDUE_REGISTER,
                             frame.fcs_good)
            self.assertEqual(epb_ref.frame_pcp(data), frame.pcp if frame.tagged else 0)

    def test_identity(self):
        self.round_trip(list(range(20)), [0] * 20, 1)

    def test_permuted_and_skewed(self):
        generator = random.Random(9)
        lane_map = list(range(20))
        generator.shuffle(lane_map)
        skew = [generator.randrange(929) for _ in range(20)]
        skew[lane_map[3]] = 928
        self.round_trip(lane_map, skew, 2)

    def test_frames_without_data(self):
        frames = [epb_ref.Frame(ident=0, length=0, tagged=False),
                  epb_ref.Frame(ident=1, length=0, tagged=False, end_type=epb_ref.TYPE_IDLE),
                  epb_ref.Frame(ident=2, length=64, pcp=4)]
        epb_ref.build_frame(frames[2], 3)
        blocks, spans = epb_ref.encode_frames(frames, lead_blocks=800)
        self.assertEqual(spans[0].end_block, spans[0].start_block + 1)
        blocks += [epb_ref.idle_block() for _ in range(2000)]
        scrambled = epb_ref.scramble_blocks(blocks, 0x1234567)
        aggregate, _ = epb_ref.insert_markers(scrambled, am_interval=31, first_marker_round=20)
        words = epb_ref.interleave(epb_ref.lane_bit_strings(aggregate, [0] * 20), list(range(20)))
        received = epb_ref.receive(words)
        self.assertEqual(received[:2], [(b"", True), (b"", False)])
        self.assertEqual(received[2], (frames[2].data, True))
        counters = {name: 0 for name in epb_ref.COUNTER_NAMES}
        for frame in frames:
            epb_ref.count_frame(counters, frame, False, True)
        self.assertEqual((counters["FRAMES_RX"], counters["LENGTH_ERRORS"],
                          counters["DECODE_ERRORS"], counters["FRAMES_OK"]), (3, 1, 1, 1))


class EastSide(unittest.TestCase):

    def test_tlp_cutting(self):
        frame = epb_ref.Frame(ident=1, length=2048, pcp=4)
        data = epb_ref.build_frame(frame)
        tlp_list = epb_ref.tlps(data, 0x12_3456_7000, 0xABCD)
        self.assertEqual(len(tlp_list), 8)
        self.assertEqual(tlp_list[7][0][3], 0x3456_7700)
        self.assertEqual(tlp_list[0][0][0], 0x6000_0040)
        words = epb_ref.tlp_words(tlp_list, epb_ref.STATUS_NULLIFIED)
        self.assertEqual(len(words), 8 * 17 + 1)
        self.assertEqual(words[-1], 0xFFFFFFFF)

    def test_status_word_after_full_payload(self):
        frame = epb_ref.Frame(ident=3, length=64, pcp=6)
        data = epb_ref.build_frame(frame)
        tlp_list = epb_ref.tlps(data, 0x2000, 1)
        words = epb_ref.tlp_words(tlp_list, epb_ref.STATUS_GOOD)
        self.assertEqual(len(words), 6)
        self.assertEqual(words[-1], 0)
        self.assertEqual(len(epb_ref.tlp_words(tlp_list, None)), 5)

    def test_short_last_dword(self):
        frame = epb_ref.Frame(ident=2, length=65, pcp=4)
        data = epb_ref.build_frame(frame)
        header, payload = epb_ref.tlps(data, 0x1000, 1)[0]
        self.assertEqual(header[0] & 0x3FF, 17)
        self.assertEqual((header[1] >> 4) & 0xF, 0x1)
        words = epb_ref.tlp_words([(header, payload)], epb_ref.STATUS_NULLIFIED)
        self.assertEqual(len(words), 6)
        self.assertEqual(words[-1] >> 32, 0xFFFFFFFF)

    def test_cut_through_frame_of_no_bytes(self):
        kinds = [{}, {"end_type": epb_ref.TYPE_IDLE}, {"sync_error_block": 0}]
        frames = [epb_ref.Frame(ident=k, length=0, pcp=0, **kind) for k, kind in enumerate(kinds)]
        counters = {name: 0 for name in epb_ref.COUNTER_NAMES}
        for frame in frames:
            tlp_list = epb_ref.tlps(epb_ref.received_bytes(frame), 0x4800, 0x0A5C)
            self.assertEqual(tlp_list, [([0x6000_0001, 0x0A5C_0001, 0, 0x4800], [0])])
            words = epb_ref.tlp_words(tlp_list, epb_ref.STATUS_NULLIFIED)
            self.assertEqual(words[1], 0xFFFFFFFF << 32)
            epb_ref.count_frame(counters, frame, True, True)
        self.assertEqual([counters[name] for name in epb_ref.COUNTER_NAMES[:12]],
                         [3, 0, 3, 3, 0, 1, 2, 0, 0, 0, 0, 3])
        stored = {name: 0 for name in epb_ref.COUNTER_NAMES}
        for frame in frames:
            epb_ref.count_frame(stored, frame, False, True)
        self.assertEqual((stored["FRAMES_CT"], stored["NULLIFIED"], stored["TLPS"]), (0, 0, 0))

    def test_flit_crc_detects_flip(self):
        words = [random.Random(5).getrandbits(128) for _ in range(15)]
        good = epb_ref.flit_crc(words, 1023)
        words[3] ^= 1 << 77
        self.assertNotEqual(epb_ref.flit_crc(words, 1023), good)


class Rings(unittest.TestCase):

    def test_slot_wrap(self):
        table = epb_ref.RingTable(2)
        table.base[1] = 0xA0_0000_0000
        table.size[1] = 1
        table.enable[1] = True
        self.assertEqual(table.admit(1), 0xA0_0000_0000)
        self.assertEqual(table.admit(1), 0xA0_0000_0800)
        self.assertEqual(table.admit(1), 0xA0_0000_0000)
        self.assertIsNone(table.admit(0))

    def test_offset_past_reduced_size(self):
        table = epb_ref.RingTable(1)
        table.size[0] = 4
        table.enable[0] = True
        for _ in range(5):
            table.admit(0)
        table.size[0] = 2
        self.assertEqual(table.admit(0), 0)
        self.assertEqual(table.offset[0], 0x800)


if __name__ == "__main__":
    unittest.main()
