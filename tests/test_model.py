import random
import unittest
from itertools import accumulate

from model.te_model import (
    Engine,
    UndefinedMemoryError,
    Word,
    activation_beats,
    arbitrate,
    beat_sums,
    coded_beat,
    decode_word,
    encode_word,
    offset_beat,
    random_chunk,
    random_stream,
    wait_cycles,
)

CLEAN = {"count_error": False, "position_error": False, "last_missing": False}
MASK_32 = (1 << 32) - 1


def empty_word():
    return Word(count=0, last=True)


def one_lane(weight, zero=0, row=0, last=False):
    return Word(weights=[weight], zeros=[zero], count=1, row=row, last=last)


def prepared_engine(chunks=None, entries=None, mac_lanes=16):
    """Engine with the given chunks and offset entries, every tile holding an empty word at 0."""
    engine = Engine(mac_lanes=mac_lanes)
    for chunk, values in (chunks or {0: [0] * 64}).items():
        for beat in activation_beats(chunk, values):
            engine.load(*beat)
    for entry, starts in (entries or {0: [0] * 8}).items():
        engine.load(*offset_beat(entry, starts))
    for tile in range(8):
        engine.load(*coded_beat(tile, 0, empty_word()))
    return engine


def store(engine, tile, start, words):
    for index, word in enumerate(words):
        engine.load(*coded_beat(tile, (start + index) % 256, word))


def lane(data, index):
    return (data >> (32 * index)) & MASK_32


class CodedWordTest(unittest.TestCase):
    def test_field_positions(self):
        word = Word(weights=[-1] + [0] * 14 + [0x55], zeros=[0] * 15 + [63], count=16, row=15, last=True)
        data = encode_word(word)
        self.assertEqual(data & 0xFF, 0xFF)
        self.assertEqual((data >> 120) & 0xFF, 0x55)
        self.assertEqual((data >> 218) & 0x3F, 63)
        self.assertEqual((data >> 224) & 0x1F, 16)
        self.assertEqual((data >> 229) & 0xF, 15)
        self.assertEqual((data >> 233) & 1, 1)
        self.assertEqual(data >> 234, 0)

    def test_decode_ignores_high_bits(self):
        word = Word(weights=[3, -4], zeros=[1, 2], count=2, row=9, last=False)
        decoded = decode_word(encode_word(word) | (0x3FFFFF << 234))
        self.assertEqual(decoded.weights[:2], [3, -4])
        self.assertEqual(decoded.zeros[:2], [1, 2])
        self.assertEqual((decoded.count, decoded.row, decoded.last), (2, 9, False))

    def test_out_of_range_fields_are_refused(self):
        for word in (Word(weights=[128], count=1), Word(zeros=[64], count=1),
                     Word(count=32), Word(row=16), Word(weights=[0] * 17)):
            with self.assertRaises(ValueError):
                encode_word(word)


class GatherTest(unittest.TestCase):
    def setUp(self):
        # byte k is k - 32, so every byte of the chunk has its own value
        self.engine = prepared_engine({0: [k - 32 for k in range(64)]})

    def test_single_lane_at_byte_63(self):
        store(self.engine, 0, 0, [Word(weights=[-77], zeros=[63], count=1, row=2, last=True)])
        result = self.engine.run_job(0, 1, 1, 0, 0)
        self.assertEqual(result.sums[0][2], -2387)
        self.assertEqual(result.products, 1)
        self.assertEqual(result.status, CLEAN)

    def test_two_lanes_at_bytes_0_and_63(self):
        store(self.engine, 5, 0, [Word(weights=[5, -128], zeros=[0, 62], count=2, row=7, last=True)])
        result = self.engine.run_job(0, 1, 1, 0, 0)
        self.assertEqual(result.sums[0][16 * 5 + 7], -4128)
        self.assertEqual(result.products, 2)
        self.assertEqual(result.status, CLEAN)

    def test_unused_lanes_are_ignored(self):
        word = Word(weights=[2] + [127] * 15, zeros=[10] + [63] * 15, count=1, row=0, last=True)
        store(self.engine, 1, 0, [word])
        result = self.engine.run_job(0, 1, 1, 0, 0)
        self.assertEqual(result.sums[0][16], -44)
        self.assertEqual(result.status, CLEAN)


class AccumulatorTest(unittest.TestCase):
    def wrap_engine(self):
        engine = prepared_engine({chunk: [-128] * 64 for chunk in range(33)}, {entry: [0] * 8 for entry in range(33)})
        full = [0] * 16
        store(engine, 0, 0, [Word(weights=[-128] * 16, zeros=full, count=16, row=3, last=index == 255)
                             for index in range(256)])
        store(engine, 1, 0, [Word(weights=[127] * 16, zeros=full, count=16, row=0, last=index == 255)
                             for index in range(256)])
        return engine

    def test_int32_wrap(self):
        # 33 chunks of 256 words of 16 products: 8448 * 262144 = 2,214,592,512 and 8448 * -260096
        result = self.wrap_engine().run_job(0, 33, 1, 0, 0)
        self.assertEqual(result.sums[0][3], -2080374784)
        self.assertEqual(result.sums[0][16], 2097676288)
        self.assertEqual(lane(result.beats[3][0], 0), 0x84000000)
        self.assertEqual(lane(result.beats[0][0], 1), 0x7D080000)
        self.assertEqual(result.words[:2], [33 * 256, 33 * 256])
        self.assertEqual(result.products, 2 * 33 * 256 * 16)

    def test_accumulators_clear_per_vector(self):
        engine = prepared_engine({0: [1] * 64})
        store(engine, 4, 0, [one_lane(100, row=9, last=True)])
        result = engine.run_job(0, 1, 3, 0, 0)
        self.assertEqual([sums[16 * 4 + 9] for sums in result.sums], [100, 100, 100])


class ResultStreamTest(unittest.TestCase):
    def setUp(self):
        self.engine = prepared_engine({0: [1] + [0] * 63})
        for tile in range(8):
            store(self.engine, tile, 0,
                  [one_lane(-(16 * tile + row + 1), row=row, last=row == 15) for row in range(16)])

    def test_beat_order(self):
        result = self.engine.run_job(0, 1, 1, 0, 0)
        self.assertEqual(len(result.beats), 32)
        self.assertEqual(result.sums[0], [-(index + 1) for index in range(128)])
        self.assertEqual([last for _, last in result.beats], [False] * 31 + [True])
        self.assertEqual([lane(result.beats[0][0], j) for j in range(4)],
                         [(-1) & MASK_32, (-17) & MASK_32, (-33) & MASK_32, (-49) & MASK_32])
        self.assertEqual(lane(result.beats[17][0], 0), (-66) & MASK_32)
        self.assertEqual(lane(result.beats[31][0], 3), (-128) & MASK_32)
        for beat, (data, _) in enumerate(result.beats):
            for j in range(4):
                tile = 4 * (beat // 16) + j
                self.assertEqual(lane(data, j), (-(16 * tile + beat % 16 + 1)) & MASK_32)
        self.assertEqual(beat_sums(result.beats), result.sums[0])

    def test_vectors_leave_in_order(self):
        for beat in activation_beats(1, [2] + [0] * 63):
            self.engine.load(*beat)
        result = self.engine.run_job(0, 1, 2, 1, 0)
        self.assertEqual(len(result.beats), 64)
        self.assertEqual([index for index, (_, last) in enumerate(result.beats) if last], [31, 63])
        self.assertEqual(beat_sums(result.beats[32:]), [-2 * (index + 1) for index in range(128)])


class JobWalkTest(unittest.TestCase):
    def test_chunk_and_entry_wrap(self):
        # chunk c holds c - 128 in byte 0, and step j reaches a word of row j through entry 254 + j
        chunks = {chunk: [chunk - 128] + [0] * 63 for chunk in range(256)}
        entries = {(254 + step) % 256: [10 + step] + [0] * 7 for step in range(4)}
        engine = prepared_engine(chunks, entries)
        for step in range(4):
            store(engine, 0, 10 + step, [one_lane(1, row=step, last=True)])

        result = engine.run_job(250, 4, 3, 3, 254)
        self.assertEqual(result.sums[2][3], -125)
        for vector in range(3):
            expected = [(250 + 3 * vector + step) % 256 - 128 for step in range(4)]
            self.assertEqual(result.sums[vector][:4], expected)
        self.assertEqual(result.words, [12] * 8)

    def test_walk_wraps_at_256_and_stops_at_last(self):
        engine = prepared_engine({0: [1] * 64}, {0: [0, 0, 254, 0, 0, 0, 0, 0]})
        store(engine, 2, 254, [one_lane(1), one_lane(2), one_lane(4, last=True), one_lane(64, last=True)])
        result = engine.run_job(0, 1, 2, 0, 0)
        self.assertEqual(result.sums[0][32], 7)
        self.assertEqual(result.sums[1][32], 7)
        self.assertEqual(result.words, [2, 2, 6, 2, 2, 2, 2, 2])
        self.assertEqual(result.products, 6)


class FormatErrorTest(unittest.TestCase):
    def setUp(self):
        self.engine = prepared_engine({0: [k + 1 for k in range(64)]})

    def test_clean_stream_sets_nothing(self):
        store(self.engine, 0, 0, [one_lane(3), one_lane(4, zero=63, last=True)])
        result = self.engine.run_job(0, 1, 1, 0, 0)
        self.assertEqual(result.status, CLEAN)
        self.assertEqual(result.sums[0][0], 3 + 4 * 64)

    def test_count_over_16(self):
        store(self.engine, 0, 0, [
            one_lane(3),
            Word(weights=[1] * 16, zeros=[0] * 16, count=17),
            Word(weights=[1] * 16, zeros=[0] * 16, count=31),
            one_lane(5, zero=9, last=True),
        ])
        result = self.engine.run_job(0, 1, 1, 0, 0)
        self.assertEqual(result.status, dict(CLEAN, count_error=True))
        self.assertEqual(result.sums[0][0], 3 + 50)
        self.assertEqual(result.words[0], 4)
        self.assertEqual(result.products, 2)
        self.assertEqual(result.beats[31][1], True)

    def test_count_over_16_on_last_word_ends_chunk(self):
        store(self.engine, 0, 0, [one_lane(3), Word(weights=[1] * 16, count=20, last=True), one_lane(9, last=True)])
        result = self.engine.run_job(0, 1, 1, 0, 0)
        self.assertEqual(result.status, dict(CLEAN, count_error=True))
        self.assertEqual(result.sums[0][0], 3)
        self.assertEqual(result.words[0], 2)

    def test_position_over_63(self):
        store(self.engine, 3, 0, [
            Word(weights=[1, 2, 100], zeros=[30, 30, 5], count=3, row=1),
            Word(weights=[7, 100, 100, 100], zeros=[10, 60, 0, 0], count=4, row=2, last=True),
            one_lane(50, last=True),
        ])
        result = self.engine.run_job(0, 1, 1, 0, 0)
        self.assertEqual(result.status, dict(CLEAN, position_error=True))
        self.assertEqual(result.sums[0][16 * 3 + 1], 31 + 2 * 62)
        self.assertEqual(result.sums[0][16 * 3 + 2], 7 * 11)
        self.assertEqual(result.words[3], 2)
        self.assertEqual(result.products, 3)

    def test_256_words_without_last(self):
        engine = prepared_engine({0: [1] * 64, 1: [1] * 64}, {0: [100] + [0] * 7, 1: [7] + [0] * 7})
        store(engine, 0, 0, [one_lane(1, row=index % 16) for index in range(256)])
        result = engine.run_job(0, 2, 1, 0, 0)
        self.assertEqual(result.status, dict(CLEAN, last_missing=True))
        self.assertEqual(result.sums[0][:16], [32] * 16)
        self.assertEqual(result.words[0], 512)
        self.assertEqual(len(result.beats), 32)
        self.assertEqual(result.beats[31][1], True)

    def test_256_words_with_last_on_the_256th(self):
        engine = prepared_engine({0: [1] * 64}, {0: [100] + [0] * 7})
        store(engine, 0, 100, [one_lane(1, last=index == 255) for index in range(256)])
        result = engine.run_job(0, 1, 1, 0, 0)
        self.assertEqual(result.status, CLEAN)
        self.assertEqual(result.sums[0][0], 256)

    def test_status_belongs_to_one_job(self):
        engine = prepared_engine({0: [1] * 64}, {0: [0] * 8, 1: [1] + [0] * 7})
        store(engine, 0, 0, [Word(count=17, last=True), empty_word()])
        self.assertTrue(engine.run_job(0, 1, 1, 0, 0).status["count_error"])
        self.assertEqual(engine.run_job(0, 1, 1, 0, 1).status, CLEAN)


class LoadTest(unittest.TestCase):
    def test_half_chunk_mapping(self):
        engine = Engine()
        values = [k - 64 for k in range(64)]
        engine.load(0, 5 << 1, activation_beats(5, values)[0][2])
        engine.load(0, (0b11 << 9) | (5 << 1) | 1, activation_beats(5, values)[1][2])
        self.assertEqual(engine.read_chunk(5), values)
        self.assertEqual(engine.banks[4][5] & 0xFF, 32 - 64 + 256)
        self.assertEqual(engine.banks[3][5] >> 56, 31 - 64 + 256)

    def test_offset_and_coded_addressing(self):
        engine = Engine()
        engine.load(2, (0b101 << 8) | 9, (0xFF << 64) | 0x0807060504030201)
        self.assertEqual(engine.read_offset(9), [1, 2, 3, 4, 5, 6, 7, 8])
        engine.load(1, (6 << 8) | 200, encode_word(one_lane(-9, row=4)))
        self.assertEqual(engine.read_coded(6, 200).weights[0], -9)
        self.assertIsNone(engine.buffers[0][200])
        self.assertEqual(engine.load_count, 2)

    def test_reserved_kind(self):
        engine = prepared_engine({0: [1] * 64})
        store(engine, 0, 0, [one_lane(2, last=True)])
        before = (engine.load_count, [list(bank) for bank in engine.banks],
                  [list(buffer) for buffer in engine.buffers], list(engine.offsets))
        engine.load(3, 0x7FF, (1 << 256) - 1)
        self.assertTrue(engine.bad_kind)
        after = (engine.load_count, [list(bank) for bank in engine.banks],
                 [list(buffer) for buffer in engine.buffers], list(engine.offsets))
        self.assertEqual(before, after)

        result = engine.run_job(0, 1, 1, 0, 0)
        self.assertEqual(result.status, CLEAN)
        self.assertEqual(result.sums[0][0], 2)
        self.assertTrue(engine.bad_kind)
        engine.core_reset()
        self.assertFalse(engine.bad_kind)


class CoreResetTest(unittest.TestCase):
    def test_memory_undefined_after_reset(self):
        values = [3] * 64
        engine = prepared_engine({0: values})
        store(engine, 0, 0, [one_lane(2, last=True)])
        self.assertEqual(engine.run_job(0, 1, 1, 0, 0).sums[0][0], 6)

        engine.core_reset()
        self.assertEqual(engine.load_count, 0)
        with self.assertRaises(UndefinedMemoryError):
            engine.run_job(0, 1, 1, 0, 0)

        # half a chunk is not enough, since a chunk read uses all eight banks
        engine.load(*activation_beats(0, values)[0])
        engine.load(*offset_beat(0, [0] * 8))
        for tile in range(8):
            engine.load(*coded_beat(tile, 0, empty_word()))
        with self.assertRaises(UndefinedMemoryError):
            engine.run_job(0, 1, 1, 0, 0)

        engine.load(*activation_beats(0, values)[1])
        store(engine, 0, 0, [one_lane(2, last=True)])
        self.assertEqual(engine.run_job(0, 1, 1, 0, 0).sums[0][0], 6)

    def test_undefined_coded_word_in_walk(self):
        engine = prepared_engine()
        store(engine, 7, 0, [one_lane(1)])
        with self.assertRaises(UndefinedMemoryError):
            engine.run_job(0, 1, 1, 0, 0)


class ArbitrationTest(unittest.TestCase):
    loader = (True, False)
    read = (False, True)
    idle = (False, False)

    def test_constant_conflict_alternates(self):
        grants = arbitrate([True] * 4, [True] * 4)
        self.assertEqual(grants, [self.loader, self.read] * 4)

    def test_cycle_without_conflict_keeps_order(self):
        grants = arbitrate([1, 0, 1], [1, 0, 1])
        self.assertEqual(grants, [self.loader, self.read, self.read, self.loader])
        grants = arbitrate([1, 0, 0, 1, 1], [1, 0, 0, 0, 1])
        self.assertEqual(grants, [self.loader, self.read, self.idle, self.loader, self.read, self.loader])

    def test_loader_wins_first_conflict(self):
        self.assertEqual(arbitrate([0, 1], [1, 1]), [self.read, self.loader, self.read])
        self.assertEqual(arbitrate([1], []), [self.loader])
        self.assertEqual(arbitrate([], [1, 0]), [self.read, self.idle])

    def test_random_requests(self):
        rng = random.Random(7)
        for _ in range(200):
            cycles = rng.randint(1, 40)
            loader_requests = [rng.random() < 0.4 for _ in range(cycles)]
            read_requests = [rng.random() < 0.6 for _ in range(cycles)]
            grants = arbitrate(loader_requests, read_requests)
            self.assertEqual(sum(granted for granted, _ in grants), sum(loader_requests))
            self.assertEqual(sum(granted for _, granted in grants), sum(read_requests))

            loader_pending = read_pending = 0
            winners = []
            for cycle, (loader_granted, read_granted) in enumerate(grants):
                loader_pending += cycle < cycles and loader_requests[cycle]
                read_pending += cycle < cycles and read_requests[cycle]
                self.assertEqual(loader_granted or read_granted, bool(loader_pending or read_pending))
                if loader_pending and read_pending:
                    self.assertNotEqual(loader_granted, read_granted)
                    winners.append("loader" if loader_granted else "read")
                loader_pending -= loader_granted
                read_pending -= read_granted
            self.assertEqual(winners, ["loader", "read"] * (len(winners) // 2) + ["loader"] * (len(winners) % 2))


class RandomStreamTest(unittest.TestCase):
    def test_streams_are_valid_and_lanes_do_not_matter(self):
        rng = random.Random(11)
        chunks = {chunk: random_chunk(rng) for chunk in range(3)}
        # the second entry starts half a buffer away, so the two streams of a tile never overlap
        first = [rng.randrange(256) for _ in range(8)]
        entries = {0: first, 1: [(start + 128) % 256 for start in first]}
        streams = {}
        for entry, starts in entries.items():
            for tile, start in enumerate(starts):
                streams[(tile, entry)] = random_stream(rng, rng.randint(1, 12))

        results = []
        for mac_lanes in (8, 16):
            engine = prepared_engine(chunks, entries, mac_lanes=mac_lanes)
            for (tile, entry), words in streams.items():
                store(engine, tile, entries[entry][tile], words)
            results.append(engine.run_job(0, 2, 2, 1, 0))
        self.assertEqual(results[0], results[1])
        self.assertEqual(results[0].status, CLEAN)

        expected = [[0] * 128 for _ in range(2)]
        for vector in range(2):
            for (tile, entry), words in streams.items():
                activations = chunks[vector + entry]
                for word in words:
                    self.assertEqual(word.last, word is words[-1])
                    positions = [position - 1 for position in accumulate(zero + 1 for zero in word.zeros[:word.count])]
                    self.assertTrue(all(position <= 63 for position in positions))
                    expected[vector][16 * tile + word.row] += sum(
                        weight * activations[position] for weight, position in zip(word.weights, positions))
        self.assertEqual(results[0].sums, expected)

    def test_mac_lanes_must_be_8_or_16(self):
        with self.assertRaises(ValueError):
            Engine(mac_lanes=12)


class WaitCyclesTest(unittest.TestCase):
    def test_no_wait_condition(self):
        for mac_lanes, least in ((16, 10), (8, 5)):
            self.assertEqual(wait_cycles([[least] * 8] * 12, mac_lanes), 0)
            self.assertGreater(wait_cycles([[least - 1] * 8] * 12, mac_lanes), 0)

    def test_one_word_short_waits_every_second_chunk(self):
        for chunks in range(3, 12):
            self.assertEqual(wait_cycles([[9] * 8] * chunks), (chunks - 1) // 2)

    def test_one_short_tile(self):
        counts = [16] * 8
        counts[5] = 3

        # after the two chunks read at START, each chunk is paced by the long tiles
        first_wait = 11 + 16 - 1 - 2 * 3
        for chunks in range(3, 10):
            self.assertEqual(wait_cycles([counts] * chunks), first_wait + (chunks - 3) * (16 - 3))

    def test_long_tile_holds_the_others(self):
        counts = [32] + [16] * 7
        self.assertEqual(wait_cycles([counts] * 2), 0)
        self.assertEqual(wait_cycles([counts] * 3), 11 + 31 - 32)
        self.assertEqual(wait_cycles([counts] * 4), 10 + 16)

    def test_every_tile_needs_a_word(self):
        with self.assertRaises(ValueError):
            wait_cycles([[1] * 7 + [0]])
        with self.assertRaises(ValueError):
            wait_cycles([[1] * 8], mac_lanes=12)


if __name__ == "__main__":
    unittest.main()
