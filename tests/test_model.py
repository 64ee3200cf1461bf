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


def page_in_slice(slice_index, number):
    """A page of the given slice, different for every number."""
    page = number << 9
    return page | (slice_index ^ m.slice_of(page))


class StartTests(unittest.TestCase):
    def test_no_request_before_start(self):
        engine = m.Engine({0x40: flat_layout(1).encode()}, 0, started=False)
        with self.assertRaises(m.NotStarted):
            engine.request(tag=1, page=0x40, line=0)
        engine.start()
        self.assertEqual(engine.request(tag=1, page=0x40, line=0)[0]["poison"], 0)

    def test_core_reset_clears_started_tables_and_counters(self):
        engine = m.Engine({0x40: flat_layout(0).encode()}, 0)
        engine.request(tag=1, page=0x40, line=3, write=True, size=5)
        self.assertTrue(engine.status_lost())
        engine.core_reset()
        self.assertFalse(engine.started)
        self.assertFalse(engine.status_lost())
        self.assertEqual(engine.counters, dict.fromkeys(m.Engine.COUNTERS, 0))
        with self.assertRaises(m.NotStarted):
            engine.request(tag=2, page=0x40, line=3)
        engine.start()
        self.assertEqual(engine.request(tag=2, page=0x40, line=3)[0]["poison"], 0)


class LostPageTests(unittest.TestCase):
    def test_read_after_failed_grow_is_lost(self):
        engine = m.Engine({0x40: flat_layout(0).encode()}, 0)
        before = engine.request(tag=1, page=0x40, line=7)[0]
        self.assertEqual(before["poison"], 0)
        self.assertEqual(engine.request(tag=2, page=0x40, line=10, write=True, size=3)[0]["poison"], 1)
        after = engine.request(tag=3, page=0x40, line=7)[0]
        self.assertEqual(after["poison"], 1)
        self.assertEqual((engine.counters["nospace"], engine.counters["lost"]), (1, 1))
        self.assertEqual(engine.report()["lost"], {m.slice_of(0x40): [0x40]})

    def test_writes_are_never_poisoned_by_the_table(self):
        engine = m.Engine({0x40: flat_layout(0).encode()}, 0)
        engine.request(tag=1, page=0x40, line=10, write=True, size=3)
        command = engine.request(tag=2, page=0x40, line=10, write=True, size=0)[0]
        self.assertEqual(command["poison"], 0)
        self.assertEqual(engine.counters["lost"], 0)

    def test_failed_write_back_still_repacks(self):
        layout = flat_layout(0)
        layout.classes[0] = 1
        layout.pointers[1] = 0x777
        engine = m.Engine({0x40: layout.encode()}, 0)
        repack, command = engine.request(tag=1, page=0x40, line=0, write=True, size=0, writeback_error=True)
        self.assertEqual((repack["kind"], repack["chunk"], command["poison"]), ("repack", 0x777, 1))
        self.assertEqual(engine.free, [], "a chunk freed by a failed write-back is not given back")
        self.assertEqual(engine.request(tag=2, page=0x40, line=1)[0]["poison"], 1)
        self.assertEqual((engine.counters["axi"], engine.counters["lost"]), (1, 1))

    def test_write_back_error_needs_a_resize(self):
        engine = m.Engine({0x40: flat_layout(2).encode()}, 0)
        with self.assertRaises(ValueError):
            engine.request(tag=1, page=0x40, line=0, write=True, size=2, writeback_error=True)

    def test_fetch_error_loses_a_write_but_not_a_read(self):
        engine = m.Engine({0x40: flat_layout(2).encode(), 0x80: flat_layout(2).encode()}, 0)
        engine.request(tag=1, page=0x80, line=0, fetch_error=True)
        self.assertEqual(engine.request(tag=2, page=0x80, line=0)[0]["poison"], 0)
        engine.request(tag=3, page=0x40, line=0, write=True, size=2, fetch_error=True)
        self.assertEqual(engine.request(tag=4, page=0x40, line=0)[0]["poison"], 1)
        self.assertEqual((engine.counters["axi"], engine.counters["lost"]), (2, 1))

    def test_other_reason_counts_first(self):
        layout = flat_layout(1)
        words = layout.encode()
        words[2] ^= 0b11 << 40
        engine = m.Engine({0x40: words}, 0)
        engine.request(tag=1, page=0x40, line=0, write=True, size=1)
        self.assertTrue(engine.is_lost(0x40))
        self.assertEqual(engine.request(tag=2, page=0x40, line=0)[0]["poison"], 1)
        self.assertEqual((engine.counters["ecc"], engine.counters["lost"]), (2, 0))

    def test_range_error_loses_nothing(self):
        engine = m.Engine({0x40: flat_layout(1).encode()}, 0)
        engine.request(tag=1, page=(1 << 40) | 0x40, line=0, write=True, size=3)
        self.assertFalse(engine.status_lost())
        self.assertEqual(engine.request(tag=2, page=0x40, line=0)[0]["poison"], 0)

    def test_overflow_poisons_the_whole_slice(self):
        pages = [page_in_slice(3, number) for number in range(1, 8)]
        other = page_in_slice(4, 1)
        engine = m.Engine({page: flat_layout(0).encode() for page in pages + [other]}, 0)
        for tag, page in enumerate(pages[:4]):
            engine.request(tag=tag, page=page, line=0, write=True, size=7)
        engine.request(tag=10, page=pages[0], line=1, write=True, size=7)
        self.assertFalse(engine.overflow[3], "a page already in the table takes no entry")
        self.assertEqual(engine.request(tag=11, page=pages[5], line=0)[0]["poison"], 0)
        engine.request(tag=12, page=pages[4], line=0, write=True, size=7)
        self.assertTrue(engine.overflow[3])
        self.assertEqual(engine.lost[3], pages[:4])
        self.assertEqual(engine.request(tag=13, page=pages[6], line=0)[0]["poison"], 1)
        self.assertEqual(engine.request(tag=14, page=other, line=0)[0]["poison"], 0)
        engine.clear_lost()
        self.assertFalse(engine.status_lost())
        self.assertEqual(engine.request(tag=15, page=pages[6], line=0)[0]["poison"], 0)
        self.assertEqual(engine.counters["lost"], 1)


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
