"""Unit tests of the reference model."""

import unittest

import agg_model as m


def identity():
    return [[1 if o == i else 0 for i in range(m.FEATURES)] for o in range(m.FEATURES)]


def weight_load(weights):
    beats = [(m.load_header(m.LOAD_WEIGHTS, 0, m.WORDS), 0)]
    for word in range(m.WORDS):
        words = m.weight_word_slices(weights, m.weight_word_layer(word), word)
        beats += [(b, 0) for b in m.weight_word_beats(words)]
    return beats


def feature_load(rows, last=True):
    """rows: {row: features}, each written as its own packet."""
    beats = []
    for row, features in rows.items():
        beats.append((m.load_header(m.LOAD_FEATURES, row, 1), 0))
        beats += [(b, 0) for b in m.feature_row_beats(features)]
    if last:
        data, _ = beats[-1]
        beats[-1] = (data, 1)
    return beats


def tile_beats(n_tile, counts, items):
    """items: ("l1", row, neighbors, consumers) or ("l2", node, neighbors)."""
    beats = [(m.desc_header(n_tile), 1, 0)]
    for k in range(0, n_tile, 8):
        beats.append((m.desc_counts(counts[k:k + 8]), 0, 0))
    for item in items:
        if item[0] == "l1":
            _, row, neighbors, consumers = item
            beats.append((m.desc_l1(row, len(neighbors), len(consumers)), 0, 0))
        else:
            _, node, neighbors = item
            consumers = []
            beats.append((m.desc_l2(node, len(neighbors)), 0, 0))
        for k in range(0, len(neighbors), 8):
            beats.append((m.desc_neighbors(neighbors[k:k + 8]), 0, 0))
        for k in range(0, len(consumers), 8):
            beats.append((m.desc_consumers(consumers[k:k + 8]), 0, 0))
    data, user, _ = beats[-1]
    beats[-1] = (data, user, 1)
    return beats


def unit_engine(rows):
    """An engine with identity weights in both layers and unit requantization."""
    engine = m.AggModel()
    engine.write(m.AGG_Q1, 1)
    engine.write(m.AGG_Q2, 1)
    engine.write(m.DENSE_Q1, 1)
    engine.write(m.DENSE_Q2, 1)
    ident = identity()
    engine.load(weight_load([ident, ident]) + feature_load(rows))
    return engine


def constant(value):
    return [value] * m.FEATURES


class Arithmetic(unittest.TestCase):
    def test_rounding(self):
        self.assertEqual(m.requantize(5, 1, 1), 3)
        self.assertEqual(m.requantize(-5, 1, 1), -2)
        self.assertEqual(m.requantize(-6, 1, 1), -3)
        self.assertEqual(m.requantize(100, 3, 2), 75)
        self.assertEqual(m.requantize(7, 2, 0), 14)
        self.assertEqual(m.requantize(6, 1, 2), 2)
        self.assertEqual(m.requantize(5, 1, 2), 1)

    def test_saturation(self):
        self.assertEqual(m.requantize(300, 1, 0), 127)
        self.assertEqual(m.requantize(-300, 1, 0), -128)
        self.assertEqual(m.requantize(128, 1, 0), 127)
        self.assertEqual(m.requantize(-129, 1, 0), -128)
        self.assertEqual(m.requantize(-128, 1, 0), -128)

    def test_large_shift(self):
        self.assertEqual(m.requantize((1 << 19) - 1, 255, 31), 0)
        self.assertEqual(m.requantize(-(1 << 19), 255, 31), 0)
        self.assertEqual(m.requantize(1 << 29, 255, 24), 127)
        self.assertEqual(m.requantize(-(1 << 29), 255, 30), -127)
        self.assertEqual(m.requantize(-(1 << 29), 255, 29), -128)

    def test_twenty_bit_sums(self):
        low = [constant(-128)] * m.MAX_DEGREE
        high = [constant(127)] * m.MAX_DEGREE
        self.assertEqual(m.aggregate(low)[0], -524288)
        self.assertEqual(m.aggregate(high)[5], 520192)
        self.assertEqual(m.requantize(-524288, 1, 12), -128)
        self.assertEqual(m.requantize(520192, 1, 12), 127)
        self.assertEqual(m.requantize(520192, 1, 13), 64)
        with self.assertRaises(ValueError):
            m.aggregate(low + [constant(-1)])

    def test_degree_zero(self):
        self.assertEqual(m.aggregate([]), [0] * m.FEATURES)
        out = m.node_update([], identity(), 0x0701, 0x10301)
        self.assertEqual(out, [0] * m.FEATURES)

    def test_relu(self):
        weights = [[-1 if i == o else 0 for i in range(m.FEATURES)] for o in range(m.FEATURES)]
        vector = list(range(-64, 64))
        plain = m.dense_update(weights, vector, 1, 0, 0)
        clipped = m.dense_update(weights, vector, 1, 0, 1)
        self.assertEqual(plain[0], 64)
        self.assertEqual(plain[127], -63)
        self.assertEqual(clipped[0], 64)
        self.assertEqual(clipped[127], 0)
        self.assertEqual(clipped[64], 0)

    def test_dense_sum(self):
        weights = [[-128] * m.FEATURES for _ in range(m.FEATURES)]
        acc = m.dense_sums(weights, [-128] * m.FEATURES)
        self.assertEqual(acc[0], 2097152)
        self.assertEqual(m.requantize(acc[0], 255, 30), 0)
        self.assertEqual(m.requantize(acc[0], 1, 14), 127)
        self.assertEqual(m.requantize(acc[0], 1, 15), 64)

    def test_node_update(self):
        # Sums 10+20-3 = 27 per feature; (27*3+2)>>2 = 20; identity dense (20*5+4)>>3 = 13.
        rows = [constant(10), constant(20), constant(-3)]
        out = m.node_update(rows, identity(), 3 | (2 << 8), 5 | (3 << 8))
        self.assertEqual(out, constant(13))


class Encoding(unittest.TestCase):
    def test_weight_placement(self):
        # Word 0x41: half 1, layer 0, group 1; in slice 2 byte 29 = 8*3+5 holds W[45][7].
        weights = [[[0] * m.FEATURES for _ in range(m.FEATURES)] for _ in range(2)]
        weights[0][45][7] = 0x5A
        beats = m.weight_word_beats(m.weight_word_slices(weights, 0, 0x41))
        self.assertEqual(beats[0], 0)
        self.assertEqual(beats[1], 0)
        self.assertEqual(beats[3], 0)
        self.assertEqual(beats[2], 0x5A << 360)

    def test_weight_round_trip(self):
        weights = [[[((7 * o + 13 * i + 40 * layer) % 256) - 128 for i in range(m.FEATURES)]
                    for o in range(m.FEATURES)] for layer in range(2)]
        engine = m.AggModel()
        engine.load(weight_load(weights)[:-1] + [(weight_load(weights)[-1][0], 1)])
        self.assertEqual(engine.weights, weights)
        self.assertTrue(engine.load_done)

    def test_feature_row(self):
        features = list(range(-64, 64))
        beats = m.feature_row_beats(features)
        self.assertEqual(beats[0] & 0xFF, 0xC0)
        self.assertEqual((beats[1] >> 8 * 63) & 0xFF, 63)

    def test_descriptor_fields(self):
        self.assertEqual(m.desc_l1(0x1AB, 4096, 128), (3 << 124) | 0x1AB | (4096 << 9) | (128 << 22))
        self.assertEqual(m.desc_l2(127, 5), (4 << 124) | 127 | (5 << 9))
        self.assertEqual(m.desc_neighbors([1, 511]), (5 << 124) | 1 | (511 << 16))

    def test_result_beats(self):
        features = list(range(128))
        engine_beats = m.Result(0, 9, 0, [f - 64 for f in features]).beats()
        self.assertEqual(engine_beats[0][1], 9)
        self.assertEqual(engine_beats[1][2], 1)
        self.assertEqual(engine_beats[0][0] & 0xFF, 0xC0)


class Tiles(unittest.TestCase):
    def run_tile(self, engine, beats):
        if not engine.load_done:
            engine.load([(m.load_header(m.LOAD_FEATURES, 0, 0), 1)])
        engine.desc(beats)
        engine.settle()

    def test_two_layers(self):
        # Row 200 = 3+4 = 7 and row 201 = 4-5 = -1 in layer 1; node 0 reads 200, 201, 200 = 13.
        engine = unit_engine({10: constant(3), 11: constant(4), 12: constant(-5)})
        beats = tile_beats(2, [2, 1], [
            ("l1", 200, [10, 11], [0, 1]),
            ("l1", 201, [11, 12], [0]),
            ("l2", 0, [200, 201, 200]),
            ("l2", 1, [200]),
        ])
        engine.desc(beats, tag=5)
        self.assertTrue(engine.tile_running)
        engine.settle()
        self.assertEqual([r.node for r in engine.results], [0, 1])
        self.assertEqual(engine.results[0].features, constant(13))
        self.assertEqual(engine.results[1].features, constant(7))
        self.assertTrue(engine.results[1].last_of_tile)
        self.assertEqual(engine.read(m.STATUS), m.TILE_DONE)
        self.assertEqual(engine.read(m.TILES), 1)
        self.assertEqual(engine.read(m.RESULTS), 2)
        self.assertEqual(engine.results[0].tile, 5)

    def test_saturation_through_layers(self):
        engine = unit_engine({0: constant(100), 1: constant(-100)})
        beats = tile_beats(1, [1], [("l1", 300, [0, 0], [0]), ("l2", 0, [300, 300])])
        self.run_tile(engine, beats)
        self.assertEqual(engine.results[0].features, constant(127))

    def test_degree_zero_and_one(self):
        engine = unit_engine({7: constant(-9)})
        beats = tile_beats(3, [1, 1, 0], [
            ("l1", 40, [], [0]),
            ("l1", 41, [7], [1]),
            ("l2", 0, [40]),
            ("l2", 1, [41]),
            ("l2", 2, []),
        ])
        self.run_tile(engine, beats)
        self.assertEqual([r.features for r in engine.results], [constant(0), constant(-9), constant(0)])

    def test_ignored_entries(self):
        engine = unit_engine({7: constant(2)})
        beats = [
            (m.desc_header(1), 1, 0),
            (m.desc_counts([1], fillers=[0xFFFF] * 8), 0, 0),
            (m.desc_l1(50, 1, 1), 0, 0),
            (m.desc_neighbors([7], fillers=[0x1FF] * 8), 0, 0),
            (m.desc_consumers([0], fillers=[0x7F] * 8), 0, 0),
            (m.desc_l2(0, 1), 0, 0),
            (m.desc_neighbors([50], fillers=[0x155] * 8), 0, 1),
        ]
        self.run_tile(engine, beats)
        self.assertEqual(engine.results[0].features, constant(2))
        self.assertEqual(engine.read(m.STATUS) & m.TILE_ERROR, 0)

    def test_header_waits_for_load(self):
        engine = unit_engine({0: constant(1)})
        engine.desc(tile_beats(1, [1], [("l1", 9, [0], [0]), ("l2", 0, [9])]))
        engine.settle()
        engine.desc(tile_beats(1, [0], [("l2", 0, [])]))
        self.assertFalse(engine.tile_running)
        self.assertEqual(engine.desc_pending(), 3)
        engine.load([(m.load_header(m.LOAD_FEATURES, 0, 0), 1)])
        self.assertTrue(engine.tile_running)
        with self.assertRaises(RuntimeError):
            engine.load([(m.load_header(m.LOAD_FEATURES, 0, 0), 1)])


class Errors(unittest.TestCase):
    def setUp(self):
        self.engine = unit_engine({0: constant(1), 1: constant(2)})

    def finish(self, beats):
        self.engine.desc(beats)
        self.engine.settle()
        return self.engine.read(m.ERROR), self.engine.read(m.STATUS)

    def test_degree(self):
        beats = tile_beats(2, [1, 0], [("l1", 5, [0], [0]), ("l2", 0, [5]), ("l1", 6, [1] * 4097, [])])
        error, status = self.finish(beats)
        self.assertEqual(error, m.ERR_DEGREE | (2 << 16))
        self.assertEqual(status, m.TILE_DONE | m.TILE_ERROR)
        self.assertEqual(len(self.engine.results), 1)
        self.assertFalse(self.engine.results[0].optional)

    def test_degree_limit_is_legal(self):
        beats = tile_beats(1, [1], [("l1", 5, [1] * 4096, [0]), ("l2", 0, [5])])
        error, _ = self.finish(beats)
        self.assertEqual(error, 0)

    def test_not_done(self):
        beats = tile_beats(2, [1, 0], [
            ("l1", 5, [0], [0]),
            ("l2", 0, [5]),
            ("l2", 1, [77]),
            ("l2", 0, [5]),
        ])
        error, _ = self.finish(beats)
        self.assertEqual(error, m.ERR_NOT_DONE | (2 << 16))
        first, faulty, later = self.engine.results
        self.assertFalse(first.optional)
        self.assertFalse(faulty.optional)
        self.assertIsNone(faulty.features)
        self.assertTrue(later.optional)
        self.assertEqual(later.features, constant(1))
        with self.assertRaises(m.Unspecified):
            self.engine.read(m.RESULTS)

    def test_stuck(self):
        beats = tile_beats(2, [1, 2], [
            ("l1", 5, [0], [0, 1]),
            ("l2", 0, [5]),
            ("l2", 1, [5]),
            ("l1", 6, [1], []),
        ])
        error, _ = self.finish(beats)
        self.assertEqual(error, m.ERR_STUCK | (2 << 16))
        self.assertEqual([r.node for r in self.engine.results], [0])
        self.assertEqual(self.engine.read(m.RESULTS), 1)

    def test_underflow(self):
        beats = tile_beats(2, [1, 0], [
            ("l1", 5, [0], [0]),
            ("l1", 6, [1], [1]),
            ("l2", 0, [5]),
        ])
        error, _ = self.finish(beats)
        self.assertEqual(error, m.ERR_UNDERFLOW | (1 << 16))
        self.assertTrue(self.engine.results[0].optional)
        self.assertEqual(self.engine.results[0].features, constant(1))

    def test_format_cases(self):
        cases = [
            (tile_beats(0, [], [("l2", 0, [])]), 0),
            ([(m.desc_header(129), 1, 0)] + [(m.desc_counts([0] * 8), 0, 0)] * 17
             + [(m.desc_l2(0, 0), 0, 1)], 0),
            (tile_beats(2, [0, 0], [("l2", 0, []), ("l2", 2, [])]), 1),
            (tile_beats(2, [1, 0], [("l1", 5, [0], [0]), ("l1", 6, [0], [2])]), 1),
            (tile_beats(2, [1, 1], [("l1", 5, [0], [0]), ("l1", 5, [0], [1])]), 1),
            (tile_beats(1, [0], [("l1", 5, [0], list(range(129)))]), 0),
        ]
        for beats, index in cases:
            with self.subTest(index=index, beats=len(beats)):
                engine = unit_engine({0: constant(1)})
                engine.desc(beats)
                engine.settle()
                self.assertEqual(engine.read(m.ERROR), m.ERR_FORMAT | (index << 16))

    def test_unexpected_type_and_tlast(self):
        beats = tile_beats(1, [1], [("l1", 5, [0] * 9, [0]), ("l2", 0, [5])])
        # Break the second neighbor beat into a consumer beat.
        wrong = list(beats)
        wrong[4] = (m.desc_consumers([0]), 0, 0)
        error, _ = self.finish(wrong)
        self.assertEqual(error, m.ERR_FORMAT | (0 << 16))
        engine = unit_engine({0: constant(1)})
        early = list(beats)
        early[3] = (early[3][0], 0, 1)
        engine.desc(early[:4])
        engine.settle()
        self.assertEqual(engine.read(m.ERROR), m.ERR_FORMAT)

    def test_header_in_tile(self):
        first = tile_beats(1, [1], [("l1", 5, [0], [0]), ("l2", 0, [5]), ("l2", 0, [5])])
        second = tile_beats(1, [0], [("l2", 0, [])])
        self.engine.desc(first[:-2] + second, tag=0)
        self.engine.settle()
        self.assertEqual(self.engine.read(m.ERROR), m.ERR_HEADER | (2 << 16))
        self.assertEqual(len(self.engine.results), 1)
        self.assertEqual(self.engine.desc_pending(), 3)
        self.engine.write(m.STATUS, m.TILE_ERROR | m.TILE_DONE)
        self.assertEqual(self.engine.read(m.ERROR), 0)
        self.engine.load([(m.load_header(m.LOAD_FEATURES, 0, 0), 1)])
        self.engine.settle()
        self.assertEqual(self.engine.read(m.TILES), 2)
        self.assertEqual(self.engine.read(m.ERROR), 0)

    def test_first_error_kept(self):
        self.finish(tile_beats(0, [], [("l2", 0, [])]))
        self.engine.load([(m.load_header(m.LOAD_FEATURES, 0, 0), 1)])
        error, _ = self.finish(tile_beats(1, [0], [("l2", 3, [])]))
        self.assertEqual(error, m.ERR_FORMAT)
        self.assertEqual(self.engine.read(m.TILES), 2)

    def test_check_order(self):
        # Degree comes before the other format checks of the same beat.
        beats = tile_beats(1, [0], [("l1", 5, [0] * 4097, list(range(129)))])
        error, _ = self.finish(beats)
        self.assertEqual(error, m.ERR_DEGREE)

    def test_early_release(self):
        # Node 1 is counted one short, so its item reads row 6 before the write
        beats = tile_beats(2, [1, 0], [
            ("l1", 5, [0], [0]),
            ("l2", 0, [5]),
            ("l1", 6, [1], [1]),
            ("l2", 1, [6, 5]),
        ])
        error, _ = self.finish(beats)
        self.assertEqual(error, m.ERR_NOT_DONE | (3 << 16))
        first, faulty = self.engine.results
        self.assertEqual(first.features, constant(1))
        self.assertFalse(faulty.optional)
        self.assertIsNone(faulty.features)

    def test_release_on_time(self):
        beats = tile_beats(2, [1, 1], [("l1", 5, [0], [0]), ("l2", 0, [5]), ("l1", 6, [1], [1]), ("l2", 1, [6])])
        error, _ = self.finish(beats)
        self.assertEqual(error, 0)
        self.assertEqual(self.engine.results[1].features, constant(2))

    def test_header_right_after_fault(self):
        first = tile_beats(1, [1], [("l1", 5, [0], [0]), ("l2", 0, [5])])
        wrong = first[:-1] + [(m.desc_consumers([0]), 0, 0)]
        later = [(m.desc_header(1), 1, 0), (m.desc_counts([0]), 0, 0), (m.desc_l2(0, 0), 0, 1)]
        self.engine.desc([beat + (k,) for k, beat in enumerate(wrong + later)])
        self.engine.settle()
        self.assertEqual(self.engine.read(m.ERROR), m.ERR_FORMAT | (1 << 16))
        self.assertEqual(self.engine.intruders, [len(wrong)])
        gap = unit_engine({0: constant(1)})
        gap.desc([beat + (k,) for k, beat in enumerate(wrong + first[3:] + later)])
        gap.settle()
        self.assertEqual(gap.read(m.ERROR), m.ERR_FORMAT | (1 << 16))
        self.assertEqual(gap.intruders, [])
        self.assertEqual(gap.desc_pending(), 3)

    def test_ambiguous_read(self):
        beats = tile_beats(2, [1, 1], [("l1", 5, [0], [0]), ("l1", 6, [0], [1]), ("l2", 0, [5, 6])])
        with self.assertRaises(m.Unspecified):
            self.engine.desc(beats)


class Loads(unittest.TestCase):
    def test_load_errors(self):
        engine = m.AggModel()
        engine.load([(m.load_header(7, 0, 0), 1)])
        self.assertEqual(engine.read(m.STATUS), m.LOAD_ERROR)
        engine.load([(m.load_header(m.LOAD_FEATURES, 500, 13), 0), (0, 0), (0, 1)])
        self.assertEqual(engine.read(m.STATUS), m.LOAD_ERROR)
        engine.write(m.STATUS, m.LOAD_ERROR)
        engine.load([(m.load_header(m.LOAD_WEIGHTS, 100, 29), 1)])
        self.assertEqual(engine.read(m.STATUS), m.LOAD_ERROR)
        engine.write(m.STATUS, m.LOAD_ERROR)
        engine.load([(m.load_header(m.LOAD_FEATURES, 500, 12), 1)])
        self.assertEqual(engine.read(m.STATUS), m.LOAD_ERROR)

    def test_premature_tlast(self):
        engine = m.AggModel()
        rows = m.feature_row_beats(constant(4)) + m.feature_row_beats(constant(5))
        engine.load([(m.load_header(m.LOAD_FEATURES, 20, 3), 0)] + [(b, 0) for b in rows[:3]] + [(rows[3], 1)])
        self.assertEqual(engine.features[20], constant(4))
        self.assertIsNone(engine.features[21])
        self.assertEqual(engine.read(m.STATUS), m.LOAD_ERROR)
        engine.load([(m.load_header(m.LOAD_FEATURES, 21, 0), 1)])
        self.assertEqual(engine.read(m.STATUS), m.LOAD_ERROR | m.LOAD_DONE)

    def test_error_drops_to_tlast(self):
        engine = m.AggModel()
        engine.load([(m.load_header(3, 0, 0), 0), (m.load_header(m.LOAD_FEATURES, 0, 0), 1)])
        self.assertFalse(engine.load_done)
        engine.load([(m.load_header(m.LOAD_FEATURES, 0, 0), 1)])
        self.assertTrue(engine.load_done)


class Registers(unittest.TestCase):
    def test_reset_values(self):
        engine = m.AggModel()
        for addr in range(0, 0x100, 4):
            expected = (32 | (4 << 8) | (4 << 16)) if addr == m.PARAM else 0
            self.assertEqual(engine.read(addr), expected, hex(addr))

    def test_masks_and_strobes(self):
        engine = m.AggModel()
        engine.write(m.CTRL, 0xFFFFFFFF)
        self.assertEqual(engine.read(m.CTRL), 0x1F)
        engine.write(m.DENSE_Q1, 0xFFFFFFFF, 0b0101)
        self.assertEqual(engine.read(m.DENSE_Q1), 0x100FF)
        engine.write(m.BIST_INJECT, 0xFFFFFFFF, 0b1000)
        self.assertEqual(engine.read(m.BIST_INJECT), 0x80000000)
        engine.write(m.PARAM, 0)
        engine.write(m.TILES, 5)
        self.assertEqual(engine.read(m.PARAM), 0x040420)
        self.assertEqual(engine.read(m.TILES), 0)
        engine.write(0x80, 1)
        self.assertEqual(engine.read(0x80), 0)
        engine.write(m.AGG_Q1 | 3, 0x105)
        self.assertEqual(engine.read(m.AGG_Q1 | 1), 0x105)

    def test_irq(self):
        engine = m.AggModel()
        engine.load([(m.load_header(9, 0, 0), 1)])
        self.assertEqual(engine.irq, 0)
        engine.write(m.CTRL, m.CTRL_IRQ_LOAD_ERROR)
        self.assertEqual(engine.irq, 1)
        engine.write(m.STATUS, m.LOAD_ERROR, 0b0001)
        self.assertEqual(engine.irq, 1)
        engine.write(m.STATUS, m.LOAD_ERROR, 0b0010)
        self.assertEqual(engine.irq, 0)

    def test_bist(self):
        engine = m.AggModel()
        engine.load([(m.load_header(m.LOAD_FEATURES, 0, 0), 1)])
        engine.write(m.BIST_INJECT, (1 << 31) | 37)
        engine.write(m.CMD, 1)
        self.assertTrue(engine.bist_running)
        self.assertFalse(engine.load_done)
        self.assertFalse(engine.load_open())
        engine.settle()
        self.assertEqual(engine.read(m.STATUS), m.BIST_DONE)
        self.assertEqual(engine.read(m.BIST_FAIL_HI), 1 << 5)
        self.assertEqual(engine.read(m.BIST_FAIL_LO), 0)
        self.assertEqual(engine.read(m.CMD), 0)

    def test_bist_ignored_when_busy(self):
        engine = m.AggModel()
        engine.load([(m.load_header(m.LOAD_FEATURES, 0, 2), 0), (0, 0)])
        engine.write(m.CMD, 1)
        self.assertFalse(engine.bist_running)
        engine.load([(0, 0), (0, 0), (0, 1)])
        self.assertTrue(engine.load_done)

    def test_core_reset(self):
        engine = unit_engine({0: constant(1)})
        engine.write(m.CTRL, 6)
        beats = tile_beats(1, [1], [("l1", 5, [0], [0]), ("l2", 0, [5])])
        engine.desc(beats, tag=1)
        engine.core_reset()
        self.assertTrue(engine.results[0].optional)
        self.assertEqual(engine.read(m.CTRL), 0)
        self.assertEqual(engine.read(m.AGG_Q1), 0)
        self.assertEqual(engine.read(m.STATUS), 0)
        self.assertEqual(engine.features[0], constant(1))
        # Leftover beats of the old tile are dropped up to the next header.
        engine.desc(beats[3:], tag=1)
        engine.desc(beats, tag=2)
        self.assertEqual(engine.desc_pending(), len(beats))
        for addr in (m.AGG_Q1, m.AGG_Q2, m.DENSE_Q1, m.DENSE_Q2):
            engine.write(addr, 1)
        engine.load([(m.load_header(m.LOAD_FEATURES, 0, 0), 1)])
        engine.settle()
        self.assertEqual(engine.results[-1].features, constant(1))
        self.assertEqual(engine.read(m.RESULTS), 1)


if __name__ == "__main__":
    unittest.main()
