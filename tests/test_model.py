#!/usr/bin/env python3
import sys
import unittest
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import smg_model as model


def empty_slot():
    taps = [[(0, 0)] * model.TAPS for _ in range(model.ANTENNAS)]
    return model.Slot([(0, 0)] * model.FACTOR_ELEMENTS, [0] * model.ANTENNAS, taps)


def table(chips, windows):
    """Codes given are present; the rest of the bank is zero."""
    count = len(chips)
    chips = chips + [[0] * model.CHIPS_PER_CODE] * (model.CODES - count)
    windows = windows + [0] * (model.CODES - count)
    return model.CodeTable(chips, windows, count)


def empty_y(codes):
    return [[[(0, 0)] * model.RESPONSE_CHIPS for _ in range(model.ANTENNAS)] for _ in range(codes)]


class Convolver(unittest.TestCase):
    def test_chip_rotation(self):
        slot = empty_slot()
        slot.taps[0][5] = (1000, -2000)
        expected = {0: (1000, -2000), 1: (2000, 1000), 2: (-1000, 2000), 3: (-2000, -1000)}
        for chip, value in expected.items():
            result = model.compute(slot, table([[chip] * 16], [5]))
            self.assertEqual(result.b[0][0][0], value)

    def test_two_terms(self):
        # b[1] = c[1] h[w] + c[0] h[w+1] = -j (300, 40) + (-1) (7, -9)
        slot = empty_slot()
        slot.taps[2][100] = (300, 40)
        slot.taps[2][101] = (7, -9)
        result = model.compute(slot, table([[2, 3] + [0] * 14], [100]))
        self.assertEqual(result.b[0][2][1], (33, -291))
        self.assertEqual(result.bs[0][2][1], (2, -18))

    def test_window_wraps(self):
        slot = empty_slot()
        for tap in range(model.TAPS):
            slot.taps[0][tap] = (tap + 1, -(tap + 1))
        result = model.compute(slot, table([[0] * 16], [120]))
        self.assertEqual(result.b[0][0][0], (121, -121))
        self.assertEqual(result.b[0][0][15], (1032, -1032))  # taps 120-127 and 0-7
        self.assertEqual(result.b[0][0][30], (8, -8))

    def test_bs_saturates_high_only(self):
        slot = empty_slot()
        slot.taps[0] = [(-32768, -32768)] * model.TAPS
        result = model.compute(slot, table([[2] * 16], [0]))
        self.assertEqual(result.b[0][0][15], (524288, 524288))
        self.assertEqual(result.bs[0][0][15], (32767, 32767))
        self.assertEqual(result.bs[0][0][14], (30720, 30720))
        self.assertEqual(result.saturation.high["bs"], 2)

        result = model.compute(slot, table([[0] * 16], [0]))
        self.assertEqual(result.bs[0][0][15], (-32768, -32768))
        self.assertEqual(result.saturation.count("bs"), 0)


class Solver(unittest.TestCase):
    def test_two_antennas(self):
        slot = empty_slot()
        slot.taps[0][5] = (1000, -2000)
        slot.taps[1][5] = (-480, -640)
        slot.factor_l[0] = (3, -2)
        slot.factor_r[0] = 16383
        slot.factor_r[1] = 8192
        result = model.compute(slot, table([[1] * 16], [5]))

        self.assertEqual(result.bs[0][0][0], (125, 63))
        self.assertEqual(result.y[0][0][0], (16, 8))
        self.assertEqual(result.bs[0][1][0], (40, -30))
        # acc_1 = bs_1 * 256 - (3 - 2j)(16 + 8j) = (10240 - 64, -7680 + 8)
        self.assertEqual(result.acc[0][0][1], (10176, -7672))
        self.assertEqual(result.s[0][0][1], (40, -30))
        self.assertEqual(result.y[0][1][0], (3, -2))

    def test_s_and_y_saturate_high(self):
        slot = empty_slot()
        slot.taps[0] = [(-32768, -32768)] * model.TAPS
        slot.taps[1] = [(-32768, -32768)] * model.TAPS
        slot.factor_l[0] = (-8192, 8191)
        slot.factor_r[0] = 8192
        slot.factor_r[1] = 16383
        result = model.compute(slot, table([[2] * 16], [0]))

        # y_0 = rnd(8192 * 32767, 17) = 2048, one above the range.
        self.assertEqual(result.y[0][0][15], (2047, 2047))
        self.assertEqual(result.acc[0][15][1], (41924353, 8390399))
        self.assertEqual(result.s[0][15][1], (131071, 32775))
        self.assertEqual(result.y[0][1][15], (2047, 2047))

    def test_y_saturates_low(self):
        slot = empty_slot()
        slot.taps[0] = [(-32768, -32768)] * model.TAPS
        slot.factor_r[0] = 16383
        result = model.compute(slot, table([[0] * 16], [0]))
        self.assertEqual(result.s[0][15][0], (-32768, -32768))
        self.assertEqual(result.y[0][0][15], (-2048, -2048))
        self.assertEqual(result.y[0][0][7], (-2048, -2048))  # rounds to -2048 exactly
        self.assertEqual(result.saturation.low["y"], 30)  # chips 8 to 22, both parts


class Gram(unittest.TestCase):
    def test_truncation_before_sum(self):
        # p = (-17, 5) on all 248 terms, p' = (-2, 0), acc = (-496, 0)
        y = empty_y(2)
        for a in range(model.ANTENNAS):
            for n in range(model.RESPONSE_CHIPS):
                y[1][a][n] = (1, 0)
                y[0][a][n] = (-17, 5)
        entry = model.gram_entry(y, 1, 0, 0)
        self.assertEqual(entry, (-2, 0))

    def test_conjugate_and_rounding(self):
        y = empty_y(2)
        y[0][4][7] = (100, -50)
        y[1][4][7] = (-30, 70)
        # conj(-30 + 70j)(100 - 50j) = -6500 - 5500j, p' = (-407, -344)
        self.assertEqual(model.gram_entry(y, 1, 0, 0), (-2, -1))

    def test_lag(self):
        y = empty_y(2)
        y[1][3][20] = (200, 0)
        y[0][3][4] = (0, 300)
        self.assertEqual(model.gram_entry(y, 1, 0, model.LAG), (0, 15))
        self.assertEqual(model.gram_entry(y, 1, 0, 0), (0, 0))
        self.assertEqual(model.gram_entry(y, 0, 1, model.LAG), (0, 0))

    def test_entries_stay_in_range(self):
        y = empty_y(1)
        for a in range(model.ANTENNAS):
            y[0][a] = [(-2048, -2048)] * model.RESPONSE_CHIPS
        self.assertEqual(model.gram_entry(y, 0, 0, 0), (507904, 0))


class Formats(unittest.TestCase):
    def test_gram_beats(self):
        result = model.Result(2, [], [], [], [], [], [[(1, 2)], [(-2, -1), (3, 4)]],
                              [[(5, 6), (7, 8)], [(9, 10), (11, 12)]], model.Saturation())
        beats = model.gram_beats(result)
        self.assertEqual(len(beats), 3)
        self.assertEqual(beats[0], (0x0 << 124) | (0x0 << 120) | (0x0000800007 << 80) | (0x0000600005 << 40) | 0x0000200001)
        self.assertEqual(beats[1] >> 120, 0x10)
        self.assertEqual(beats[1] & ((1 << 40) - 1), 0xFFFFFFFFFE)
        self.assertEqual(beats[2] >> 120, 0x11)
        self.assertEqual(beats[2] & ((1 << 120) - 1), 0x0000C0000B)

    def test_odd_count_upper_half_zero(self):
        slot = empty_slot()
        slot.factor_r = [16383] * model.ANTENNAS
        for a in range(model.ANTENNAS):
            slot.taps[a] = [(1000 * (a + 1), -700 * (a + 1))] * model.TAPS
        result = model.compute(slot, table([[0] * 16, [1] * 16, [3] * 16], [0, 9, 40]))
        beats = model.response_beats(result)
        self.assertEqual(len(beats), 3 * 31 * 2)
        for group in range(2 * model.RESPONSE_CHIPS):
            words = sum(beats[3 * group + q] << (128 * q) for q in range(3))
            pair, n = divmod(group, model.RESPONSE_CHIPS)
            for a in range(model.ANTENNAS):
                word = (words >> (48 * a)) & ((1 << 48) - 1)
                self.assertEqual(model.signed(word, 12), result.y[2 * pair][a][n][0])
                self.assertEqual(model.signed(word >> 12, 12), result.y[2 * pair][a][n][1])
                if pair == 1:
                    self.assertEqual(word >> 24, 0)
                else:
                    self.assertEqual(model.signed(word >> 24, 12), result.y[1][a][n][0])
        self.assertNotEqual(result.y[2][0][15], (0, 0))

    def test_input_beats(self):
        slot = empty_slot()
        slot.factor_l[0] = (-1, 5)
        slot.factor_l[27] = (8191, -8192)
        slot.factor_r[4] = 16383
        slot.taps[5][3] = (-2, 0x1234)
        beats = model.slot_beats(slot)
        self.assertEqual(len(beats), model.SLOT_BEATS)
        self.assertEqual(beats[0], 0x00053FFF)
        self.assertEqual(beats[6], 0x20001FFF << 96)
        self.assertEqual(beats[8], 0x3FFF)
        self.assertEqual(beats[9 + 2 * 3 + 1], 0x1234FFFE << 32)
        self.assertEqual(model.decode_slot(beats), slot)

    def test_table_words(self):
        chips = [[m % 4 for m in range(16)]]
        words = model.table_words(table(chips, [113]))
        self.assertEqual(words[0], 0xE4E4E4E4)
        self.assertEqual(words[16], 113)
        self.assertEqual(words[32], 1)


class Budget(unittest.TestCase):
    def test_plan_figures(self):
        expected = {2: (16608, 8704), 3: (11184, 6528), 4: (8304, 4352), 5: (6816, 4352)}
        for lanes, (gram, front_end) in expected.items():
            self.assertEqual(model.budget(lanes)[:2], (gram, front_end))
            self.assertLessEqual(max(gram, front_end), 36000 // lanes)


if __name__ == "__main__":
    unittest.main()
