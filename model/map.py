# Readout map, ground and threshold

import dataclasses

import numpy as np

from model.partition import MAP_ROWS

MAP_COLUMNS = 60
BINS_PER_STRIPE = 15


@dataclasses.dataclass
class CellMap:
    count: np.ndarray
    top: np.ndarray
    bottom: np.ndarray
    excess: np.ndarray
    foreground: np.ndarray


def default_table():
    return [(0, 0) for _ in range(MAP_ROWS)]


# Arrange the four partitions' bins as map rows d and columns 0..59
def build_map(partition_bins, table):
    shape = (MAP_ROWS, MAP_COLUMNS)
    count = np.zeros(shape, dtype=np.int64)
    top = np.zeros(shape, dtype=np.int64)
    bottom = np.zeros(shape, dtype=np.int64)
    for index, bins in enumerate(partition_bins):
        columns = slice(BINS_PER_STRIPE * index, BINS_PER_STRIPE * (index + 1))
        count[:, columns] = bins.count[:, :BINS_PER_STRIPE]
        top[:, columns] = bins.top[:, :BINS_PER_STRIPE]
        bottom[:, columns] = bins.bottom[:, :BINS_PER_STRIPE]

    # Subtract the ground and compare with the threshold
    ground = np.array([entry[0] for entry in table], dtype=np.int64)[:, None]
    threshold = np.array([entry[1] for entry in table], dtype=np.int64)[:, None]
    excess = np.maximum(count - ground, 0)
    foreground = excess > threshold
    return CellMap(count, top, bottom, excess, foreground)


# Map from a drawing: '#' cells get the given count, '.' cells are empty
def map_from_text(text, count=1, first_row=0):
    shape = (MAP_ROWS, MAP_COLUMNS)
    counts = np.zeros(shape, dtype=np.int64)
    for row, line in enumerate(text.strip("\n").splitlines(), first_row):
        for column, mark in enumerate(line.strip()):
            if mark == "#":
                counts[row, column] = count
    top = np.where(counts > 0, np.arange(MAP_ROWS)[:, None] * 8, 0)
    bottom = np.where(counts > 0, np.arange(MAP_ROWS)[:, None] * 8 + 3, 0)
    return CellMap(counts, top, bottom, counts.copy(), counts > 0)
