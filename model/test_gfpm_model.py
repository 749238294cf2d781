import random
import unittest

import gfpm_model as gfpm


# INDEPENDENT REFERENCES

def crc16_serial(data):
    crc = 0
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 15) ^ (byte >> bit)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def scramble_serial(data):
    line_bits = []
    out = bytearray()
    for byte in data:
        value = 0
        for bit in range(7, -1, -1):
            earlier = line_bits[-43] if len(line_bits) >= 43 else 0
            line_bits.append(((byte >> bit) & 1) ^ earlier)
            value = (value << 1) | line_bits[-1]
        out.append(value)
    return bytes(out)


def frame_of(length, seed):
    return bytes(random.Random(seed).randrange(256) for _ in range(length))


def stream_bytes(words):
    return b"".join(word.to_bytes(16, "big") for word in words)


# HEADERS AND HEC

class HeaderTest(unittest.TestCase):
    def test_crc_catalogue_value(self):
        self.assertEqual(crc16_serial(b"123456789"), 0x31C3)
        self.assertEqual(gfpm.crc16(b"123456789"), 0x31C3)

    def test_chec_of_64_byte_frame(self):
        # PLI 0x0048: (x^22 + x^19) mod G
        self.assertEqual(crc16_serial(b"\x00\x48"), 0xC9CC)
        self.assertEqual(gfpm.crc16(b"\x00\x48"), 0xC9CC)
        self.assertEqual(gfpm.core_header(72), bytes.fromhex("b6e3f82c"))

    def test_type_header_and_thec(self):
        # 0x0101: (x^24 + x^16) mod G
        self.assertEqual(crc16_serial(b"\x01\x01"), 0x2310)
        self.assertEqual(gfpm.payload_headers(0x5A)[:4], bytes.fromhex("01012310"))

    def test_extension_header(self):
        headers = gfpm.payload_headers(0x5A)
        self.assertEqual(headers[4:6], b"\x5a\x00")
        self.assertEqual(int.from_bytes(headers[6:8], "big"), crc16_serial(b"\x5a\x00"))

    def test_table_matches_serial(self):
        generator = random.Random(1)
        for _ in range(200):
            data = bytes(generator.randrange(256) for _ in range(generator.randrange(1, 9)))
            self.assertEqual(gfpm.crc16(data), crc16_serial(data))

    def test_idle_frame(self):
        self.assertEqual(gfpm.core_header(0), bytes.fromhex("b6ab31e0"))


# SCRAMBLER

class ScramblerTest(unittest.TestCase):
    def test_matches_serial(self):
        data = frame_of(300, 2)
        self.assertEqual(gfpm.Scrambler().scramble(data), scramble_serial(data))

    def test_round_trip(self):
        data = frame_of(1600, 3)
        self.assertEqual(gfpm.Scrambler().descramble(gfpm.Scrambler().scramble(data)), data)

    def test_descrambler_recovers_from_wrong_state(self):
        data = frame_of(100, 4)
        descrambler = gfpm.Scrambler()
        descrambler.history = gfpm.Scrambler.MASK
        recovered = descrambler.descramble(gfpm.Scrambler().scramble(data))
        self.assertNotEqual(recovered[:5], data[:5])
        self.assertEqual(recovered[6:], data[6:])


# INGRESS

class IngressTest(unittest.TestCase):
    def setUp(self):
        self.model = gfpm.Gfpm()

    def counts(self, client=0):
        base = 0x100 + 0x20 * client
        return [self.model.register(base + offset) for offset in (0x08, 0x0C, 0x10)]

    def test_length_limits(self):
        outcomes = [self.model.receive(0, gfpm.client_words(frame_of(length, length)))[-1]
                    for length in (63, 64, 1600, 1601)]
        self.assertEqual(outcomes, ["dropped_length", "accepted", "accepted", "dropped_length"])
        self.assertEqual(self.counts(), [2, 0, 2])
        self.assertEqual([d.length for d, _ in self.model.ingress[0].queue], [64, 1600])

    def test_bad_frames(self):
        self.model.receive(1, gfpm.client_words(frame_of(100, 5), bad=True))
        self.model.receive(1, gfpm.client_words(frame_of(40, 6), bad=True))
        self.assertEqual(self.counts(1), [0, 2, 0])

    def test_oversize_drops_once_and_discards_rest(self):
        outcomes = self.model.receive(0, gfpm.client_words(frame_of(1700, 7)))
        self.assertEqual(outcomes[199], "open")
        self.assertEqual(outcomes[200], "dropped_length")
        self.assertEqual(set(outcomes[201:]), {"discarded"})
        self.model.receive(0, gfpm.client_words(frame_of(64, 8)))
        self.assertEqual(self.counts(), [1, 0, 1])

    def test_start_word_inside_frame(self):
        cut = gfpm.client_words(frame_of(200, 9))[:3]
        whole = frame_of(80, 10)
        self.model.receive(0, cut + gfpm.client_words(whole))
        self.assertEqual(self.counts(), [1, 0, 1])
        self.assertEqual(gfpm.read_frame(*self.model.ingress[0].queue[0]), whole)

    def test_discard_until_start_after_core_reset(self):
        words = gfpm.client_words(frame_of(1000, 11))
        self.model.receive(0, words[:50])
        self.model.core_reset()
        self.model.configure(enable=0xFF)
        self.assertEqual(set(self.model.receive(0, words[50:])), {"discarded"})
        self.assertEqual(self.counts(), [0, 0, 0])
        self.model.receive(0, gfpm.client_words(frame_of(64, 12)))
        self.assertEqual(self.counts(), [1, 0, 0])

    def test_enable_while_mac_in_frame(self):
        self.model.configure(enable=0)
        words = gfpm.client_words(frame_of(300, 13))
        self.assertEqual(self.model.receive(0, words[:10]), [])
        self.model.configure(enable=1)
        self.assertEqual(set(self.model.receive(0, words[10:])), {"discarded"})
        self.assertEqual(self.counts(), [0, 0, 0])

    def test_disable_inside_frame(self):
        words = gfpm.client_words(frame_of(300, 26))
        self.model.receive(0, words[:10])
        self.model.configure(enable=0)
        outcomes = self.model.receive(0, words[10:] + gfpm.client_words(frame_of(64, 27)))
        self.assertEqual(len(outcomes), len(words) - 10)
        self.assertEqual(outcomes[-1], "accepted")
        self.assertEqual(self.counts(), [1, 0, 0])

    def test_end_word_size_zero_means_eight(self):
        words = gfpm.client_words(frame_of(64, 14))
        end = words[-1]
        words[-1] = gfpm.Word(end.data, sop=False, eop=True, size=0)
        self.assertEqual(self.model.receive(0, words)[-1], "accepted")
        self.assertEqual(self.model.ingress[0].queue[0][0].length, 64)

    def test_unused_end_bytes_ignored(self):
        frame = frame_of(65, 15)
        words = gfpm.client_words(frame)
        words[-1] = gfpm.Word(bytes([frame[64]]) + b"\xff" * 7, eop=True, size=1)
        self.model.receive(0, words)
        self.assertEqual(gfpm.read_frame(*self.model.ingress[0].queue[0]), frame)

    def test_short_tail_and_start_words(self):
        frames = [frame_of(length, length) for length in (65, 66, 67, 68, 64)]
        for frame in frames:
            self.model.receive(2, gfpm.client_words(frame))
        entries = list(self.model.ingress[2].queue)
        self.assertEqual([d.start for d, _ in entries], [0, 4, 8, 12, 17])
        self.assertEqual([len(words) for _, words in entries], [4, 4, 4, 5, 4])
        self.assertEqual(entries[0][0].tail, frames[0][64] << 16)
        self.assertEqual(entries[2][0].tail, int.from_bytes(frames[2][64:67], "big"))
        self.assertEqual(entries[3][0].tail, 0)
        for (descriptor, words), frame in zip(entries, frames):
            self.assertEqual(gfpm.read_frame(descriptor, words), frame)

    def test_write_pointer_wraps(self):
        for seed in range(20):
            self.model.receive(3, gfpm.client_words(frame_of(100, seed)))
        self.assertEqual(self.model.ingress[3].queue[-1][0].start, (19 * 7) % 128)

    def test_counter_wraps(self):
        self.model.ingress[0].accepted = 0xFFFFFFFF
        self.model.receive(0, gfpm.client_words(frame_of(64, 16)))
        self.assertEqual(self.counts()[0], 0)


# SCHEDULER

class SchedulerTest(unittest.TestCase):
    def test_two_quanta(self):
        # Client 0 keeps 600 and 500 bytes of deficit, client 1 keeps 600 and 200.
        order = gfpm.drr_order([[700] * 6, [1000] * 4], [2000, 1600])
        self.assertEqual(order, [0, 0, 1, 0, 0, 0, 1, 1, 0, 1])

    def test_empty_clients_skipped(self):
        lengths = [[], [], [1600, 1600], [], [], [64], [], []]
        self.assertEqual(gfpm.drr_order(lengths, [1600] * 8), [2, 5, 2])

    def test_quantum_floor(self):
        model = gfpm.Gfpm(quantum=[0, 64, 1600, 3000, 0x10000, 1599, 1601, 65535])
        self.assertEqual([model.register(0x100 + 0x20 * c) for c in range(8)],
                         [1600, 1600, 1600, 3000, 1600, 1600, 1601, 65535])

    def test_queued_frames_stay_eligible_when_disabled(self):
        model = gfpm.Gfpm()
        model.receive(4, gfpm.client_words(frame_of(64, 17)))
        model.configure(enable=0)
        self.assertEqual(model.drr_order(), [4])


# EAST STREAM

class StreamTest(unittest.TestCase):
    def test_idle_word_after_reset(self):
        model = gfpm.Gfpm()
        self.assertEqual(model.transmit([1, 0, 1], 0), [0xB6AB31E0B6AB31E0B6AB31E0B6AB31E0] * 2)
        self.assertEqual(gfpm.IDLE_WORD, 0xB6AB31E0B6AB31E0B6AB31E0B6AB31E0)
        self.assertEqual(model.register(0x018), 8)

    def test_first_frame_after_reset(self):
        model = gfpm.Gfpm(channel_id=0x5A)
        frame = frame_of(64, 18)
        model.receive(0, gfpm.client_words(frame))
        word = model.transmit([1] * 7, 4)[1].to_bytes(16, "big")

        # The first 43 payload-area bits meet a zero history and pass unchanged.
        self.assertEqual(word[:9], bytes.fromhex("b6e3f82c010123105a"))
        self.assertEqual(word[9], 0x00)
        extension_hec = crc16_serial(b"\x5a\x00")
        self.assertEqual(word[10], (extension_hec >> 8) ^ 0x20)

        area = gfpm.payload_headers(0x5A) + frame
        self.assertEqual(word[4:], scramble_serial(area)[:12])

    def test_scrambler_skips_core_headers_and_idles(self):
        model = gfpm.Gfpm()
        frames = [frame_of(70, 19), frame_of(90, 20)]
        for frame in frames:
            model.receive(1, gfpm.client_words(frame))
        stream = stream_bytes(model.transmit([1] * 20, 1, order=[1, gfpm.IDLE, gfpm.IDLE, 1]))
        area = scramble_serial(gfpm.payload_headers(1) + frames[0] + gfpm.payload_headers(1) + frames[1])
        second = 4 + 82 + 8
        self.assertEqual(stream[8:86], area[:78])
        self.assertEqual(stream[86:94], gfpm.core_header(0) * 2)
        self.assertEqual(stream[second:second + 4], gfpm.core_header(98))
        self.assertEqual(stream[second + 4:second + 102], area[78:])

    def test_short_tail_frame_in_stream(self):
        model = gfpm.Gfpm()
        frames = [frame_of(65, 21), frame_of(65, 22)]
        for frame in frames:
            model.receive(0, gfpm.client_words(frame))
        result = gfpm.delineate(model.transmit([1] * 12, 1))
        self.assertEqual(result.frames, [(0, frame) for frame in frames])
        self.assertEqual(result.errors, [])

    def test_backlog_round_trip(self):
        generator = random.Random(23)
        model = gfpm.Gfpm(quantum=[1600, 2000, 1600, 4000, 1600, 1600, 3200, 1600],
                          channel_id=[0x10 + c for c in range(8)])
        sent = {c: [] for c in range(8)}
        for client in range(8):
            for index in range(generator.randrange(0, 5)):
                frame = frame_of(generator.randrange(64, 1601), 100 * client + index)
                model.receive(client, gfpm.client_words(frame))
                sent[client].append(frame)
        order = model.drr_order()
        total = sum(len(frame) + 12 for frames in sent.values() for frame in frames)
        enable = []
        while 16 * sum(enable) < total + 64:
            enable.append(generator.random() < 0.725)

        words = model.transmit(enable, 3)
        self.assertEqual(len(words), sum(enable))
        result = gfpm.delineate(words)
        self.assertEqual(result.errors, [])
        expected = [(0x10 + c, sent[c].pop(0)) for c in order]
        self.assertEqual(result.frames, expected)

        # The window may end inside the last idle frame, which is counted as started.
        spare = 16 * sum(enable) - 12 - total
        self.assertEqual(result.idle_frames, 3 + spare // 4)
        self.assertEqual(model.register(0x018), 3 + -(-spare // 4))
        for client in range(8):
            frames = [frame for cid, frame in expected if cid == 0x10 + client]
            self.assertEqual(model.register(0x114 + 0x20 * client), len(frames))
            self.assertEqual(model.register(0x118 + 0x20 * client), sum(map(len, frames)))

    def test_frame_cut_by_window_counts_as_sent(self):
        model = gfpm.Gfpm()
        for seed in range(2):
            model.receive(6, gfpm.client_words(frame_of(1600, seed)))
        result = gfpm.delineate(model.transmit([1] * 10, 0))
        self.assertTrue(result.partial)
        self.assertEqual(result.frames, [])
        self.assertEqual(model.register(0x114 + 0x20 * 6), 1)
        self.assertEqual(model.register(0x118 + 0x20 * 6), 1600)
        self.assertEqual(len(model.ingress[6].queue), 1)

    def test_explicit_order(self):
        model = gfpm.Gfpm()
        first, second = frame_of(64, 24), frame_of(80, 25)
        model.receive(0, gfpm.client_words(first))
        model.receive(1, gfpm.client_words(second))
        result = gfpm.delineate(model.transmit([1] * 12, 0, order=[1, gfpm.IDLE, 0]))
        self.assertEqual(result.frames, [(1, second), (0, first)])
        self.assertEqual(result.idle_frames, 1 + (16 * 12 - 76 - 92 - 4) // 4)


# DETECTION OF BAD STREAMS

class BadStreamTest(unittest.TestCase):
    def stream(self):
        model = gfpm.Gfpm()
        for seed in range(3):
            model.receive(0, gfpm.client_words(frame_of(100, seed)))
        return bytearray(stream_bytes(model.transmit([1] * 24, 2)))

    def delineate(self, stream):
        words = [int.from_bytes(stream[at:at + 16], "big") for at in range(0, len(stream), 16)]
        return gfpm.delineate(words)

    def test_clean_stream_passes(self):
        result = self.delineate(self.stream())
        self.assertEqual(result.errors, [])
        self.assertEqual(len(result.frames), 3)

    def test_corrupt_core_header(self):
        stream = self.stream()
        stream[8 + 112 + 1] ^= 0x04
        result = self.delineate(stream)
        self.assertEqual(result.errors, [(120, "cHEC")])
        self.assertEqual(len(result.frames), 1)

    def test_corrupt_type_header(self):
        stream = self.stream()
        stream[8 + 4] ^= 0x80
        self.assertIn((8, "tHEC"), self.delineate(stream).errors)

    def test_corrupt_extension_header(self):
        stream = self.stream()
        stream[8 + 8] ^= 0x01
        self.assertIn((8, "eHEC"), self.delineate(stream).errors)


if __name__ == "__main__":
    unittest.main()
