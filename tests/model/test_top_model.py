#!/usr/bin/env python3
"""Hand-worked cases of the top model: python3 tests/model/test_top_model.py"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import top_model as tm  # noqa: E402


def record_word(n, e, dq, dq1, yp1, y0, ym1, ym2):
    word = 0
    for value, bits in ((n, 6), (e, 12), (dq, 2), (dq1, 2), (yp1, 10), (y0, 10), (ym1, 10), (ym2, 10)):
        word = (word << bits) | (value & ((1 << bits) - 1))
    return word


class Decoder(unittest.TestCase):

    def setUp(self):
        self.top = tm.Top(taps=2)

    def test_id_read(self):
        self.assertEqual(self.top.packet(0x243C0000), [0x243C0000, 0x52580001])

    def test_write_keeps_field_bits(self):
        self.assertEqual(self.top.packet(0x10010002, 0xFFFFFFFF), [0x10010002])
        self.assertEqual(self.top.packet(0x20020002), [0x20020002, 0x000FFFFF])
        self.top.packet(0x10000005, 0xFFFFFFFF)
        self.assertEqual(self.top.packet(0x20000005)[1], 0x3FFFF)

    def test_reset_values(self):
        expected = {0x001: 0, 0x002: 0x88888, 0x003: 0x1F, 0x008: 3200, 0x010: 0, 0x013: 0}
        for address, value in expected.items():
            self.assertEqual(self.top.packet(0x20000000 | address)[1], value)

    def test_malformed(self):
        # op 0, and op 15 with a data-like address; the status lands in bits 25:24
        self.assertEqual(self.top.packet(0x08110001), [0x09110001])
        self.assertEqual(self.top.packet(0xF0001234), [0xF1001234])
        # reserved bits: the response shows status 1 in their place
        self.assertEqual(self.top.packet(0x22000000), [0x21000000])
        # holes in the map, coefficient 156, histogram address 0x200, save at 1
        self.assertEqual(self.top.packet(0x2000000B), [0x2100000B])
        self.assertEqual(self.top.packet(0x20000014), [0x21000014])
        self.assertEqual(self.top.packet(0x3000009C, 0x12), [0x3100009C])
        self.assertEqual(self.top.packet(0x70000200), [0x71000200])
        self.assertEqual(self.top.packet(0x50000001), [0x51000001])
        # nothing changed
        self.assertEqual(self.top.sent, [])

    def test_truncated(self):
        self.assertEqual(self.top.packet(0x10AA0006), [0x12AA0006])
        self.assertEqual(self.top.packet(0x10AA0006, 0x55, gap=64), [0x10AA0006])
        self.assertEqual(self.top.packet(0x20000006)[1], 0x55)
        self.assertEqual(self.top.packet(0x10AA0006, 0x77, gap=65), [0x12AA0006])
        self.assertEqual(self.top.packet(0x20000006)[1], 0x55)

    def test_coefficient_write_and_read(self):
        # lane 2, DFE tap set to -1
        self.assertEqual(self.top.packet(0x3807009A, 0xABCDEFFF), [0x3807009A])
        self.assertEqual(self.top.packet(0x4807009A), [0x4807009A, 0xFF000000])
        self.assertEqual(self.top.sent, [(2, 154, 0xFF)])
        self.assertEqual(self.top.packet(0x40000097), [0x40000097, 0x40000000])
        self.assertEqual(self.top.packet(0x4000009B), [0x4000009B, 0x20000000])

    def test_save_restore(self):
        self.top.packet(0x30000003, 5)
        self.top.packet(0x50000000)
        self.top.packet(0x30000003, 9)
        self.top.sent = []
        self.top.packet(0x60000000)
        self.assertEqual(self.top.accumulators[0][3], 0x05000000)
        self.assertEqual(self.top.accumulators[0][151], 0x40000000)
        self.assertEqual(len(self.top.sent), 156)
        # a lane that never saved restores the zeros of the initialization
        self.top.packet(0x64000000)
        self.assertEqual(self.top.accumulators[1][151], 0)
        self.assertEqual(self.top.accumulators[1][155], 0)


class Histogram(unittest.TestCase):

    def test_bins(self):
        for error, bin_index in ((-300, 0), (-128, 0), (-127, 1), (-1, 127), (0, 128), (127, 255), (300, 255)):
            self.assertEqual(tm.histogram_bin(error), bin_index)

    def test_every_third_record(self):
        top = tm.Top()
        for _ in range(7):
            top.hist_record(1, -1)
        self.assertEqual(top.packet(0x7400007F), [0x7400007F, 2])
        top.hist_record(1, -1)
        top.hist_record(1, -1)
        self.assertEqual(top.packet(0x7400017F), [0x7400017F, 3])
        self.assertEqual(top.packet(0x7400007F), [0x7400007F, 0])

    def test_saturation(self):
        top = tm.Top()
        top.counts[0][5] = 0xFFFFFFFE
        for _ in range(6):
            top.hist_record(0, -123)
        self.assertEqual(top.counts[0][5], 0xFFFFFFFF)


class Adaptation(unittest.TestCase):

    def test_steps(self):
        self.assertEqual(tm.accumulate(0x7F000000, 1, 0), (0x7FFFFFFF, False))
        self.assertEqual(tm.accumulate(0x7FFFFFFF, -1, 0), (0x7EFFFFFF, True))
        self.assertEqual(tm.accumulate(0x00FF0000, 1, 8), (0x01000000, True))
        self.assertEqual(tm.accumulate(0x00FE0000, 1, 8), (0x00FF0000, False))
        self.assertEqual(tm.accumulate(0x80000000, -1, 15), (0x80000000, False))
        self.assertEqual(tm.accumulate(0x01000000, -1, 15), (0x00FFFE00, True))
        self.assertEqual(tm.accumulate(0x80FFFFFF, -1, 0), (0x80000000, False))

    def test_updates_of_a_record(self):
        record = tm.parse_record(record_word(0, -5, 1, 0, -3, 10, 4, -2))
        self.assertEqual(record, {'n': 0, 'e': -5, 'dq': 1, 'dq1': 0, 'yp1': -3, 'y0': 10, 'ym1': 4, 'ym2': -2})
        # skew 0 is held; the main tap and the level never appear
        self.assertEqual(tm.record_updates(record, 0x1F, 2),
                         [(0, -1, 0), (50, 1, 1), (150, -1, 3), (154, 1, 4)])
        record['n'] = 7
        self.assertEqual(tm.record_updates(record, 0x1F, 4),
                         [(7, -1, 0), (57, 1, 1), (107, 1, 2), (150, -1, 3), (152, 1, 3), (153, -1, 3), (154, 1, 4)])
        self.assertEqual(tm.record_updates(record, 0x14, 2), [(107, 1, 2), (154, 1, 4)])

    def test_record_applied(self):
        top = tm.Top()
        record = tm.parse_record(record_word(9, 20, 3, 3, 100, 100, 100, 100))
        self.assertEqual(top.lms_record(0, record), [])
        top.packet(0x10000001, tm.CONTROL_ADAPT)
        top.packet(0x10000002, 0x00000)
        made = top.lms_record(0, record)
        self.assertEqual(made, [(9, 0x01000000, True), (59, 0xFF000000, True), (109, 0x01000000, True),
                                (150, 0xFF000000, True), (154, 0x01000000, True)])
        # a send that the lane's buffer refuses leaves its accumulator
        top.lms_record(0, record, accepted=lambda index: index != 59)
        self.assertEqual(top.accumulators[0][59], 0xFF000000)
        self.assertEqual(top.accumulators[0][9], 0x02000000)

    def test_reload_order(self):
        order = tm.reload_order(2)
        self.assertEqual(order.index(tm.INDEX_DONE), 104)
        self.assertEqual(order[:3], [0, 1, 2])
        self.assertEqual(order[100:105], [150, 151, 154, 155, 255])
        self.assertEqual(len(order), 155)


if __name__ == '__main__':
    unittest.main()
