# Expected list files

from model.scene import MASK32, SceneError, read_words
from model.labeling import Record

UNKNOWN_COUNT = 0xFFFFFFFF
FLAG_FRAME_ERROR = 0x1


def expect_text(result, header):
    lines = [f"// {text}" for text in header]
    lines.append(f"// {len(result.lists)} lists at LANES {result.lanes}")
    lines.append(f"{len(result.lists):08x}")
    for number, frame_list in enumerate(result.lists, 1):
        flags = FLAG_FRAME_ERROR if frame_list.frame_error else 0
        lines.append(f"// list {number}: frame {frame_list.frame + 1}, {len(frame_list.records)} records, "
                     f"frame error {int(frame_list.frame_error)}")
        lines.append(f"{(flags << 16) | len(frame_list.records):08x}")
        for record in frame_list.records:
            value = record.pack()
            lines.append(f"// {record}")
            lines.append(f"{value >> 32:08x}")
            lines.append(f"{value & MASK32:08x}")
    errors = UNKNOWN_COUNT if result.error_count is None else result.error_count
    overruns = UNKNOWN_COUNT if result.overrun_count is None else result.overrun_count
    lines.append("// ERROR_COUNT and OVERRUN_COUNT at the end of the run")
    lines.append(f"{errors:08x}")
    lines.append(f"{overruns:08x}")
    return "\n".join(lines) + "\n"


# Read an expect file back as lists of (flags, records) and the two counts
def read_expect(path):
    words = read_words(path)
    position = 0

    def take():
        nonlocal position
        if position >= len(words):
            raise SceneError(f"{path}: ends early")
        position += 1
        return words[position - 1]

    lists = []
    for _ in range(take()):
        head = take()
        records = []
        for _ in range(head & 0xFFFF):
            high = take()
            records.append(Record.unpack((high << 32) | take()))
        lists.append((head >> 16, records))
    errors = take()
    overruns = take()
    if position != len(words):
        raise SceneError(f"{path}: {len(words) - position} words after the trailer")
    return lists, errors, overruns
