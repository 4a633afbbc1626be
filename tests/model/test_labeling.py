# Map, labeling and records

import unittest

import numpy as np

from model_support import report

from model.labeling import MASS_MAX, Record, label_map, sort_records
from model.map import build_map, map_from_text
from model.partition import Bins


def labels_of(text, first_row=0, count=1):
    return sort_records(label_map(map_from_text(text, count=count, first_row=first_row)))


class MapTests(unittest.TestCase):
    def test_ground_and_threshold(self):
        bins = [Bins() for _ in range(4)]
        bins[0].count[3, 0:4] = [10, 10, 3, 11]
        bins[2].count[3, 14] = 40
        table = [(0, 0)] * 128
        table[3] = (4, 5)
        cells = build_map(bins, table)
        excess = [int(value) for value in cells.excess[3, [0, 2, 3, 44]]]
        foreground = [bool(value) for value in cells.foreground[3, [0, 2, 3, 44]]]
        report(f"counts 10, 3, 11, 40 at ground 4 threshold 5: excess {excess}, foreground {foreground}")
        self.assertEqual(excess, [6, 0, 7, 36])
        self.assertEqual(foreground, [True, False, True, True])
        table[3] = (4, 6)
        self.assertFalse(build_map(bins, table).foreground[3, 0])

    def test_partition_columns(self):
        bins = [Bins() for _ in range(4)]
        for index in range(4):
            bins[index].count[9, 14] = index + 1
            bins[index].count[9, 15] = 99
        cells = build_map(bins, [(0, 0)] * 128)
        columns = [int(column) for column in np.nonzero(cells.count[9])[0]]
        report(f"bin 14 of partitions 0..3 lands on map columns {columns}")
        self.assertEqual(columns, [14, 29, 44, 59])


class LabelingTests(unittest.TestCase):
    def test_u_shape(self):
        records = labels_of("""
            .#...#
            .#...#
            .#####
        """, first_row=40)
        report(f"U: {[str(record) for record in records]}")
        self.assertEqual(records, [Record(1, 5, 40, 42, 320, 339, 9)])

    def test_inverted_u_shape(self):
        records = labels_of("""
            ..#####
            ..#...#
            ..#...#
        """, first_row=7)
        report(f"inverted U: {[str(record) for record in records]}")
        self.assertEqual(records, [Record(2, 6, 7, 9, 56, 75, 9)])

    def test_h_shape(self):
        records = labels_of("""
            #..#
            ####
            #..#
        """)
        report(f"H: {[str(record) for record in records]}")
        self.assertEqual(records, [Record(0, 3, 0, 2, 0, 19, 8)])

    def test_diagonal_touch_joins(self):
        records = labels_of("""
            ....#
            ...#.
            ..#..
            ##...
            ..#..
        """)
        report(f"diagonal chain: {len(records)} record, {records[0]}")
        self.assertEqual(len(records), 1)
        self.assertEqual(records[0].mass, 6)

    def test_corner_touch_and_gap(self):
        corner = labels_of("""
            ##....
            ##....
            ..##..
            ..##..
        """)
        gap = labels_of("""
            ##.##.
            ##.##.
            ......
            ....##
        """)
        report(f"blocks touching at a corner: {len(corner)} record; blocks one cell apart: {len(gap)} records")
        self.assertEqual(len(corner), 1)
        self.assertEqual(len(gap), 3)

    def test_row_127(self):
        text = "\n".join(["." * 60] * 3 + ["." * 20 + "#" * 5 + "." * 35] * 2)
        records = labels_of(text, first_row=123)
        report(f"blob on rows 126 and 127: {records[0]}, closes on row {records[0].closure_row}")
        self.assertEqual([(record.disp_min, record.disp_max) for record in records], [(126, 127)])

    def test_mass_saturates(self):
        records = labels_of("\n".join(["#" * 60] * 2), count=600)
        report(f"120 cells of 600: mass {records[0].mass}")
        self.assertEqual(records[0].mass, MASS_MAX)


class RecordTests(unittest.TestCase):
    def test_packing(self):
        record = Record(col_min=59, col_max=1, disp_min=127, disp_max=3, row_top=1079, row_bottom=5, mass=65535)
        value = record.pack()
        expected = (59 << 58) | (1 << 52) | (127 << 45) | (3 << 38) | (1079 << 27) | (5 << 16) | 65535
        report(f"{record} packs to {value:016x}")
        self.assertEqual(value, expected)
        self.assertEqual(Record.unpack(value), record)
        self.assertEqual(Record(1, 0, 0, 0, 0, 0, 0).pack(), 1 << 58)
        self.assertEqual(Record(0, 0, 0, 0, 0, 1, 0).pack(), 1 << 16)
        with self.assertRaises(ValueError):
            Record(60, 0, 128, 0, 0, 0, 0).pack()

    def test_sorted_by_value(self):
        records = [Record(3, 3, 1, 1, 0, 0, 1), Record(1, 1, 5, 5, 0, 0, 1), Record(1, 1, 2, 2, 0, 0, 1)]
        ordered = [record.pack() for record in sort_records(records)]
        report(f"sorted values {[f'{value:016x}' for value in ordered]}")
        self.assertEqual(ordered, sorted(ordered))
        self.assertEqual(sort_records(records)[0], Record(1, 1, 2, 2, 0, 0, 1))


if __name__ == "__main__":
    unittest.main()
