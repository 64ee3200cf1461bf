"""Self-test of the reference model. Runs under pytest or python3 -m unittest."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import cmt_model as m  # noqa: E402


def flat_layout(size, first=0x100):
    classes = [size] * m.LINES
    count = (m.LINES * (size + 1) + 63) // 64
    return m.Layout([first + k for k in range(count)], classes)


def clean_after_write(layout, line, size):
    written = layout.copy()
    written.classes[line] = size
    return written.encode()


class SecDed(unittest.TestCase):
    def test_known_words(self):
        self.assertEqual(m.secded_encode(0), 0)
        # data bit 0 sits at position 3, so check bits 1 and 2 and the parity bit are set
        self.assertEqual(m.secded_encode(1), 0xF)
        self.assertEqual(m.DATA_POSITIONS[:4], (3, 5, 6, 7))
        self.assertEqual(m.DATA_POSITIONS[-1], 127)

    def test_every_single_error_is_corrected(self):
        rng = random.Random(1)
        for _ in range(8):
            data = rng.getrandbits(120)
            word = m.secded_encode(data)
            self.assertEqual(m.secded_decode(word), ("ok", data))
            for position in range(128):
                self.assertEqual(m.secded_decode(word ^ (1 << position)), ("corrected", data))

    def test_double_errors_are_detected(self):
        rng = random.Random(2)
        for _ in range(300):
            word = m.secded_encode(rng.getrandbits(120))
            first, second = rng.sample(range(128), 2)
            status, _ = m.secded_decode(word ^ (1 << first) ^ (1 << second))
            self.assertEqual(status, "uncorrectable")


class LayoutTests(unittest.TestCase):
    def test_uncompressed_page(self):
        layout = flat_layout(7)
        self.assertEqual(layout.count(), 8)
        command = m.media_command(layout, 5, False, 9, 7)
        self.assertEqual((command["ptr0"], command["offset0"], command["len0"], command["len1"]),
                         (0x101, 64, 64, 0))

    def test_straddle(self):
        layout = flat_layout(2)
        # line 21 starts at unit 63, so one unit stays in slot 0 and two go to slot 1
        command = m.media_command(layout, 1, False, 21, 2)
        self.assertEqual(m.address0(command), 0x100 * 512 + 63 * 8)
        self.assertEqual((command["len0"], command["chunk1"], command["len1"]), (8, 0x101, 16))

    def test_words_round_trip(self):
        rng = random.Random(3)
        for _ in range(20):
            classes = [rng.randrange(8) for _ in range(m.LINES)]
            layout = m.Layout([], classes)
            layout.pointers = [rng.getrandbits(28) if k < layout.count() else 0 for k in range(8)]
            words = [m.secded_decode(w)[1] for w in layout.encode()]
            back = m.Layout.from_data_words(words)
            self.assertEqual(back.classes, classes)
            self.assertEqual(back.pointers, layout.pointers)
            self.assertEqual(words[3] >> 76, 0)
            self.assertEqual(words[0] >> 112, 0)

    def test_hash(self):
        self.assertEqual(m.slice_of(0b101_011_001), 0b101 ^ 0b011 ^ 0b001)
        self.assertEqual(m.set_of(0x1F8), 63)
        self.assertEqual(m.tag_of(1 << 9), 1)


class EngineTests(unittest.TestCase):
    def engine(self, layout, free=4):
        return m.Engine({0x40: layout.encode()}, free)

    def test_grow_takes_a_chunk(self):
        # 64 lines of class 0 fill one chunk exactly, so any growth needs a second one
        engine = self.engine(flat_layout(0))
        records = engine.request(tag=1, page=0x40, line=10, write=True, size=3)
        repack, command = records
        self.assertEqual(repack["chunk"], m.Chunk(0))
        self.assertEqual(repack["count"], 1)
        self.assertEqual(command["size"], 3)
        later = engine.request(tag=2, page=0x40, line=63, write=False)[0]
        self.assertEqual(later["ptr0"], m.Chunk(0))

    def test_shrink_returns_the_last_chunk(self):
        layout = flat_layout(0)
        layout.classes[0] = 1
        layout.pointers[1] = 0x777
        engine = self.engine(layout)
        repack = engine.request(tag=1, page=0x40, line=0, write=True, size=0)[0]
        self.assertEqual((repack["chunk"], repack["count"], repack["old_size"]), (0x777, 0, 1))

    def test_no_space_leaves_the_page(self):
        engine = self.engine(flat_layout(0), free=0)
        records = engine.request(tag=1, page=0x40, line=10, write=True, size=3)
        self.assertEqual(len(records), 1)
        self.assertEqual(records[0]["poison"], 1)
        self.assertEqual(engine.counters["nospace"], 1)
        read = engine.request(tag=2, page=0x40, line=10)[0]
        self.assertEqual(read["size"], 0)

    def test_zero_fields_are_ignored_and_written_as_zero(self):
        layout = flat_layout(2)
        data = layout.data_words()
        data[0] |= 0xa5 << 112
        data[1] |= 0x3c << 112 | 0x1234567 << 56
        data[3] |= 0xfff << 76
        engine = m.Engine({0x40: [m.secded_encode(word) for word in data]}, 0)
        clean = m.Engine({0x40: layout.encode()}, 0)
        self.assertEqual(engine.request(tag=1, page=0x40, line=63), clean.request(tag=1, page=0x40, line=63))
        engine.request(tag=2, page=0x40, line=5, write=True, size=1)
        self.assertEqual(engine.stored[0x40], clean_after_write(layout, 5, 1))

    def test_range_and_ecc(self):
        layout = flat_layout(1)
        words = layout.encode()
        words[2] ^= 0b11 << 40
        engine = m.Engine({0x40: words}, 0)
        self.assertEqual(engine.request(tag=1, page=0x40, line=0)[0]["poison"], 1)
        self.assertEqual(engine.request(tag=2, page=1 << 40, line=0)[0]["poison"], 1)
        self.assertEqual(engine.counters["ecc"], 1)
        self.assertEqual(engine.counters["range"], 1)

    def test_single_error_is_counted_per_read(self):
        layout = flat_layout(1)
        words = layout.encode()
        words[0] ^= 1 << 9
        engine = m.Engine({0x40: words}, 0)
        for tag in range(3):
            command = engine.request(tag=tag, page=0x40, line=40)[0]
            self.assertEqual(command["ptr0"], 0x101)
        self.assertEqual(engine.counters["corrected"], 3)


class Victim(unittest.TestCase):
    def fill(self, order):
        bits = 0
        valid = [False] * 4
        for _ in range(4):
            way = m.choose_victim(bits, valid)
            valid[way] = True
            bits = m.plru_touch(bits, way)
        for way in order:
            bits = m.plru_touch(bits, way)
        return bits, valid

    def test_example_of_the_contract(self):
        bits, valid = self.fill([0, 1, 2, 3])
        self.assertEqual(m.choose_victim(bits, valid), 0)

    def test_newer_way_of_a_pair_is_kept(self):
        bits, valid = self.fill([1, 0, 3, 2])
        self.assertEqual(m.choose_victim(bits, valid), 1)
        bits, valid = self.fill([3, 2, 1, 0])
        self.assertEqual(m.choose_victim(bits, valid), 3)

    def test_invalid_way_first(self):
        self.assertEqual(m.choose_victim(0b111, [True, False, True, False]), 1)
        self.assertEqual(m.choose_victim(0b111, [True, False, True, False], held=(1,)), 3)

    def test_held_victim_is_left_open(self):
        bits, valid = self.fill([0, 1, 2, 3])
        self.assertIsNone(m.choose_victim(bits, valid, held=(0,)))


if __name__ == "__main__":
    unittest.main()
