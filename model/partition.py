# Histogram partition

import math

import numpy as np

from model.scene import FRAME_LINES, STRIPE_COLUMNS

MAP_ROWS = 128
BIN_WIDTH = 32
BIN_COLUMNS = 16
COUNT_MAX = 1023
IDLE_TIMEOUT = 4096
CLEAR_SWEEP = 512

# Clocks around a timed decision that the model refuses to call
MARGIN = 32

SWEEP = "SWEEP"
IDLE = "IDLE"
IN_FRAME = "IN_FRAME"
DONE = "DONE"
UNKNOWN = "UNKNOWN"


class ModelAmbiguity(Exception):
    pass


class Bins:
    def __init__(self, count=None, top=None, bottom=None):
        shape = (MAP_ROWS, BIN_COLUMNS)
        self.count = np.zeros(shape, dtype=np.int64) if count is None else count
        self.top = np.zeros(shape, dtype=np.int64) if top is None else top
        self.bottom = np.zeros(shape, dtype=np.int64) if bottom is None else bottom

    @classmethod
    def from_pixels(cls, lines, columns, disparities):
        keep = disparities != 0
        lines = lines[keep].astype(np.int64)
        key = disparities[keep].astype(np.int64) * BIN_COLUMNS + columns[keep].astype(np.int64) // BIN_WIDTH
        size = MAP_ROWS * BIN_COLUMNS
        count = np.minimum(np.bincount(key, minlength=size), COUNT_MAX)
        top = np.full(size, FRAME_LINES, dtype=np.int64)
        bottom = np.full(size, -1, dtype=np.int64)
        np.minimum.at(top, key, lines)
        np.maximum.at(bottom, key, lines)
        empty = count == 0
        top[empty] = 0
        bottom[empty] = 0
        shape = (MAP_ROWS, BIN_COLUMNS)
        return cls(count.reshape(shape), top.reshape(shape), bottom.reshape(shape))

    def word(self, disparity, column_bin):
        count = int(self.count[disparity, column_bin])
        return (count << 22) | (int(self.top[disparity, column_bin]) << 11) | int(self.bottom[disparity, column_bin])

    # Answer to readout request {d, g}, banks 3 down to 0
    def readout(self, disparity, group):
        words = [self.word(disparity, 4 * group + bank) if 4 * group + bank < 15 else 0 for bank in range(4)]
        return sum(word << (32 * bank) for bank, word in enumerate(words))


class Partition:
    def __init__(self, index):
        self.index = index
        self.state = IDLE
        self.ready_window = None
        self.release_window = None
        self.idle_window = (-math.inf, -math.inf)
        self.skewed = False
        self.column = 0
        self.line = 0
        self.last_valid = None
        self.last_skewed = False
        self.done_time = None
        self.frame_number = None
        self.read = False
        self.errors = 0
        self.error_times = []
        self.overruns = 0
        self.overruns_known = True
        self.segments = []

    def reset(self, ready_window):
        self.__init__(self.index)
        self.state = SWEEP
        self.ready_window = ready_window

    # State at a clock, settling sweep and readout ends
    def settle(self, time):
        if self.state == SWEEP:
            low, high = self.ready_window
            if time > high:
                self.state = IDLE
                self.ready_window = None
                self.idle_window = (low, high + 1)
            elif time >= low:
                return None
        elif self.state == DONE and self.release_window is not None:
            low, high = self.release_window
            if time > high:
                self.state = IDLE
                self.release_window = None
                self.idle_window = (low, high + 1)
                self.read = False
            elif time >= low:
                return None
        return self.state

    # Earliest and latest first clock of the current or coming idle spell, None while a frame holds it
    def idle_from(self):
        if self.state == IDLE:
            return self.idle_window
        if self.state == SWEEP:
            low, high = self.ready_window
            return (low, high + 1)
        if self.state == DONE and self.release_window is not None:
            low, high = self.release_window
            return (low, high + 1)
        return None

    def error(self, time):
        self.errors += 1
        self.error_times.append(time)

    def end_frame(self, time):
        self.state = DONE
        self.done_time = time
        self.release_window = None
        self.read = False

    def become_unknown(self):
        self.state = UNKNOWN
        self.overruns_known = False
        self.segments = []

    # End the frame when the stream has been idle for the time-out before a clock
    # The time-out fires in the 4,096th clock without a pixel at the pins, so a pixel in the next clock is dropped.
    # Random skew can move either end of the idle spell, and the call is refused near the limit only then.
    def check_timeout(self, time):
        if self.state != IN_FRAME or self.last_valid is None:
            return
        idle = time - self.last_valid - 1
        if (self.skewed or self.last_skewed) and abs(idle - IDLE_TIMEOUT) <= MARGIN:
            raise ModelAmbiguity(f"partition {self.index}: {idle} idle clocks under random skew is too close "
                                 f"to the time-out")
        if idle >= IDLE_TIMEOUT:
            done = self.last_valid + IDLE_TIMEOUT
            self.error(done)
            self.end_frame(done)

    # Count one line burst that starts at a clock
    def line_burst(self, start, burst, image, source_line, accept, frame_number):
        if self.state == IN_FRAME:
            self.check_timeout(start)
        if burst.plain:
            if self.state == IN_FRAME and self.column == 0:
                self._count_line(image, source_line)
                self.last_valid = start + STRIPE_COLUMNS - 1
                self.last_skewed = self.skewed
                self.line += 1
                if self.line == FRAME_LINES:
                    self.end_frame(self.last_valid)
                return
            if self.state != IN_FRAME:
                return
            row = image[source_line]
            pixels = [(x, int(row[x]), False, x == STRIPE_COLUMNS - 1) for x in range(STRIPE_COLUMNS)]
        else:
            pixels = burst.pixels
        for offset, disparity, sof, eol in pixels:
            self.pixel(start + offset, disparity, sof, eol, accept, frame_number)

    def _count_line(self, image, source_line):
        if self.segments and self.segments[-1][0] == "block":
            _, block_image, first, last, part_first = self.segments[-1]
            if block_image is image and last + 1 == source_line and part_first + last + 1 - first == self.line:
                self.segments[-1] = ("block", image, first, source_line, part_first)
                return
        self.segments.append(("block", image, source_line, source_line, self.line))

    def _count_pixel(self, disparity):
        if self.segments and self.segments[-1][0] == "pixels":
            pixels = self.segments[-1][1]
        else:
            pixels = []
            self.segments.append(("pixels", pixels))
        pixels.append((self.line, self.column, disparity))

    def pixel(self, time, disparity, sof, eol, accept, frame_number):
        if self.state == IN_FRAME:
            self.check_timeout(time)
        state = self.settle(time)
        if state is None:
            if sof:
                self.become_unknown()
            return
        if state == UNKNOWN:
            return
        if state == SWEEP:
            if sof:
                self.overruns_known = False
            return
        if state == DONE:
            if sof:
                self.overruns += 1
            return
        if state == IDLE:
            if not sof:
                return
            decision = accept(time)
            if decision is None:
                self.become_unknown()
                return
            if not decision:
                self.overruns += 1
                return
            self.state = IN_FRAME
            self.column = 0
            self.line = 0
            self.frame_number = frame_number
            self.segments = []
        elif sof:
            self.error(time)
            self.end_frame(time)
            return

        # Count the pixel and move along the line
        self._count_pixel(disparity)
        self.last_valid = time
        self.last_skewed = self.skewed
        if self.column == STRIPE_COLUMNS - 1:
            if not eol:
                self.error(time)
            self._end_line(time)
        elif eol:
            self.error(time)
            self._end_line(time)
        else:
            self.column += 1

    def _end_line(self, time):
        self.column = 0
        self.line += 1
        if self.line == FRAME_LINES:
            self.end_frame(time)

    # Bins of the pixels counted since the last readout
    def bins(self):
        lines, columns, disparities = [], [], []
        for segment in self.segments:
            if segment[0] == "block":
                _, image, first, last, part_first = segment
                block = image[first:last + 1]
                height = last - first + 1
                lines.append(np.repeat(np.arange(part_first, part_first + height), STRIPE_COLUMNS))
                columns.append(np.tile(np.arange(STRIPE_COLUMNS), height))
                disparities.append(block.reshape(-1))
            else:
                array = np.array(segment[1], dtype=np.int64).reshape(-1, 3)
                lines.append(array[:, 0])
                columns.append(array[:, 1])
                disparities.append(array[:, 2])
        if not lines:
            return Bins()
        return Bins.from_pixels(np.concatenate(lines), np.concatenate(columns), np.concatenate(disparities))

    def clear(self):
        self.segments = []
