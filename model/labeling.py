# Blob labeling and records

import dataclasses

MASS_MAX = 65535


@dataclasses.dataclass(frozen=True)
class Record:
    col_min: int
    col_max: int
    disp_min: int
    disp_max: int
    row_top: int
    row_bottom: int
    mass: int

    def pack(self):
        fields = ((self.col_min, 6), (self.col_max, 6), (self.disp_min, 7), (self.disp_max, 7),
                  (self.row_top, 11), (self.row_bottom, 11), (self.mass, 16))
        value = 0
        for field, width in fields:
            if not 0 <= field < 1 << width:
                raise ValueError(f"record field {field} does not fit {width} bits")
            value = (value << width) | field
        return value

    @classmethod
    def unpack(cls, value):
        fields = []
        for width in (16, 11, 11, 7, 7, 6, 6):
            fields.append(value & ((1 << width) - 1))
            value >>= width
        return cls(*reversed(fields))

    # A blob closes at the end of the first row without its cells
    @property
    def closure_row(self):
        return self.disp_max

    def __str__(self):
        return (f"col {self.col_min}..{self.col_max} disp {self.disp_min}..{self.disp_max} "
                f"rows {self.row_top}..{self.row_bottom} mass {self.mass}")


def _find(parent, label):
    while parent[label] != label:
        parent[label] = parent[parent[label]]
        label = parent[label]
    return label


# Label 8-connected foreground cells in raster order
def label_map(cell_map):
    foreground = cell_map.foreground
    rows, columns = foreground.shape
    labels = [[0] * columns for _ in range(rows)]
    parent = [0]
    for row in range(rows):
        for column in range(columns):
            if not foreground[row, column]:
                continue
            neighbours = []
            if column > 0 and labels[row][column - 1]:
                neighbours.append(labels[row][column - 1])
            if row > 0:
                for offset in (-1, 0, 1):
                    if 0 <= column + offset < columns and labels[row - 1][column + offset]:
                        neighbours.append(labels[row - 1][column + offset])
            if not neighbours:
                parent.append(len(parent))
                labels[row][column] = len(parent) - 1
                continue
            roots = {_find(parent, label) for label in neighbours}
            root = min(roots)
            for other in roots:
                parent[other] = root
            labels[row][column] = root

    # Gather extents and mass per blob
    blobs = {}
    for row in range(rows):
        for column in range(columns):
            if not labels[row][column]:
                continue
            root = _find(parent, labels[row][column])
            top = int(cell_map.top[row, column])
            bottom = int(cell_map.bottom[row, column])
            excess = int(cell_map.excess[row, column])
            blob = blobs.get(root)
            if blob is None:
                blobs[root] = [column, column, row, row, top, bottom, excess]
                continue
            blob[0] = min(blob[0], column)
            blob[1] = max(blob[1], column)
            blob[2] = min(blob[2], row)
            blob[3] = max(blob[3], row)
            blob[4] = min(blob[4], top)
            blob[5] = max(blob[5], bottom)
            blob[6] += excess
    return [Record(*blob[:6], min(blob[6], MASS_MAX)) for blob in blobs.values()]


def sort_records(records):
    return sorted(records, key=lambda record: record.pack())
