# One scene through both levels

import dataclasses
import math

from model import scene as scenes
from model.labeling import label_map, sort_records
from model.latency import estimate_list_cycles, latency_bound
from model.map import build_map, default_table
from model.partition import (CLEAR_SWEEP, DONE, IDLE, IN_FRAME, MARGIN, SWEEP, UNKNOWN, Bins, ModelAmbiguity,
                             Partition)

FIRST_FRAME_START = 100_000
WRITE_CLOCKS = 5
START_CLOCKS = 2
START_SLACK = 16
LAST_REQUEST = 127 * 16 + 3
LIST_MINIMUM = 128 * 16

# The bench holds rst_n low for at most RESET_HOLD clocks and sets CONTROL.ENABLE
# again within ENABLE_DELAY clocks of the release or of a frame that it dropped.
RESET_HOLD = 100
ENABLE_DELAY = 400
SYNC_CLOCKS = 2


@dataclasses.dataclass
class FrameList:
    frame: int
    records: list
    frame_error: bool
    frame_end: int
    start_low: int
    start_high: int
    list_low: int
    list_high: int
    estimate: int
    cell_map: object
    lost: bool = False


@dataclasses.dataclass
class RunResult:
    lanes: int
    lists: list
    error_count: int
    overrun_count: int
    frame_notes: list


def ready_allowance(ready, records):
    if ready is None or ready.mode == scenes.READY_ALWAYS:
        return 0
    if ready.mode == scenes.READY_RANDOM:
        if ready.b >= 256:
            raise ModelAmbiguity("obs_ready never high")
        return 2 * math.ceil(records * 256 / (256 - ready.b)) + 2000
    if ready.mode == scenes.READY_AFTER_FIRST:
        return ready.c + 100
    return 2 * 128 * ready.c + 2 * records + 2000


class RunModel:
    def __init__(self, scene, lanes, progress=None):
        self.scene = scene
        self.lanes = lanes
        self.bound = latency_bound(lanes)
        self.progress = progress or (lambda text: None)
        self.partitions = [Partition(index) for index in range(scenes.STRIPES)]
        self.table = default_table()
        self.enable = [(-math.inf, True)]
        self.lists = []
        self.previous_start = (-math.inf, -math.inf)
        self.notes = []
        self.streams = []

    # Wanted value of hist_accept as seen by a pixel at a clock
    def accept(self, time):
        enable = self.enable_at(time)
        if enable is False:
            return False
        verdict = True if enable else None
        for partition in self.partitions:
            state = self.peek(partition, time)
            if state is None or state == UNKNOWN:
                verdict = None
            elif state in (SWEEP, DONE):
                return False
        return verdict

    def enable_at(self, time):
        value = True
        for start, setting in self.enable:
            if start <= time:
                value = setting
        return value

    @staticmethod
    def peek(partition, time):
        if partition.state == SWEEP:
            low, high = partition.ready_window
            return IDLE if time > high else (SWEEP if time < low else None)
        if partition.state == DONE and partition.release_window is not None:
            low, high = partition.release_window
            return IDLE if time > high else (DONE if time < low else None)
        return partition.state

    # Start a readout once every partition has left its frame
    def schedule(self, time):
        for partition in self.partitions:
            if partition.state == IN_FRAME:
                partition.check_timeout(time)
            partition.settle(time)
        pending = [partition for partition in self.partitions if partition.state == DONE and not partition.read]
        if not pending:
            return
        if any(partition.state == IN_FRAME for partition in self.partitions):
            return
        if any(partition.state == UNKNOWN for partition in self.partitions):
            raise ModelAmbiguity("a readout would read a partition whose frame the model cannot tell")
        if any(partition.state == SWEEP for partition in self.partitions):
            raise ModelAmbiguity("a readout would start during a clear sweep")
        ready = max(partition.done_time for partition in pending) + WRITE_CLOCKS
        ready = self.quiet_from(ready) + START_CLOCKS
        start_low = ready
        start_high = ready + START_SLACK
        if self.lists and not self.lists[-1].lost:
            start_low = max(start_low, self.lists[-1].list_low)
            start_high = max(start_high, self.lists[-1].list_high)
        if start_low > time:
            return
        self.start_readout(start_low, start_high)

    # First clock from a time on without a valid pixel on any stripe, where the accept flag can fall
    def quiet_from(self, time):
        for first, last in self.streams:
            if first <= time <= last:
                return last + 1
        return time

    def add_stream(self, first, last):
        if self.streams and self.streams[-1][1] + 1 >= first:
            self.streams[-1] = (self.streams[-1][0], max(self.streams[-1][1], last))
        else:
            self.streams.append((first, last))

    def start_readout(self, start_low, start_high):
        frames = {partition.frame_number for partition in self.partitions if partition.state == DONE}
        if len(frames) != 1:
            raise ModelAmbiguity(f"one readout holds frames {sorted(frames)}")
        frame_number = frames.pop()
        frame = self.scene.frames[frame_number]

        # Flag framing errors since the previous readout start
        frame_error = any(partition.state != DONE for partition in self.partitions)
        for partition in self.partitions:
            for when in partition.error_times:
                if self.previous_start[0] < when <= self.previous_start[1] or start_low < when <= start_high:
                    raise ModelAmbiguity(f"a framing error at {when} falls inside a readout start window")
                if self.previous_start[1] < when <= start_low:
                    frame_error = True
        self.previous_start = (start_low, start_high)

        # Read the bins and build the list
        bins = []
        for partition in self.partitions:
            if partition.state == DONE:
                bins.append(partition.bins())
            else:
                bins.append(Bins())
            partition.clear()
        cell_map = build_map(bins, self.table)
        records = sort_records(label_map(cell_map))
        allowance = ready_allowance(frame.ready, len(records))
        for partition in self.partitions:
            if partition.state == DONE:
                partition.read = True
                partition.release_window = (start_low + LAST_REQUEST + 4 * partition.index + 1,
                                            start_high + self.bound + allowance)
        frame_end = self.frame_ends[frame_number]
        estimate = estimate_list_cycles([record.closure_row for record in records], self.lanes)
        estimate += start_low - (frame_end + WRITE_CLOCKS + START_CLOCKS)
        self.lists.append(FrameList(frame=frame_number, records=records, frame_error=frame_error,
                                    frame_end=frame_end, start_low=start_low, start_high=start_high,
                                    list_low=start_low + LIST_MINIMUM,
                                    list_high=start_high + self.bound + allowance,
                                    estimate=estimate, cell_map=cell_map))
        self.progress(f"frame {frame_number + 1}: readout at {start_low - frame_end} clocks after its last pixel, "
                      f"{len(records)} records, frame error {int(frame_error)}")

    # Assert rst_n: every region restarts and lists in flight are lost
    def reset(self, time):
        for frame_list in self.lists:
            if frame_list.lost or frame_list.list_high < time:
                continue
            if frame_list.list_low <= time:
                raise ModelAmbiguity(f"reset at {time} may or may not cut the list of frame {frame_list.frame + 1}")
            frame_list.lost = True
        window = (time + 1 + SYNC_CLOCKS + CLEAR_SWEEP, time + RESET_HOLD + SYNC_CLOCKS + CLEAR_SWEEP + MARGIN)
        for partition in self.partitions:
            partition.reset(window)
        self.enable.append((time, None))
        self.enable.append((time + RESET_HOLD + ENABLE_DELAY, True))
        self.previous_start = (time, time)

    # Write a frame's table rows, which must not change a list still being read
    def write_tables(self, entries, first_clock):
        for entry in entries:
            old = self.table[entry.row]
            new = (entry.ground, entry.threshold)
            for frame_list in self.lists:
                if frame_list.lost or frame_list.list_high < first_clock:
                    continue
                cells = frame_list.cell_map
                row = cells.count[entry.row]
                before = (row - old[0]).clip(min=0)
                after = (row - new[0]).clip(min=0)
                if (before != after).any() or ((before > old[1]) != (after > new[1])).any():
                    raise ModelAmbiguity(f"TABLE row {entry.row} may change the list of frame {frame_list.frame + 1}")
            self.table[entry.row] = new

    def run(self):
        for entry in self.scene.tables:
            self.table[entry.row] = (entry.ground, entry.threshold)
        self.frame_ends = {}
        start = FIRST_FRAME_START
        previous_end = None
        after_cut = False
        for number, frame in enumerate(self.scene.frames):
            self.schedule(start - 1)
            self.write_tables(frame.tables, previous_end if previous_end is not None else start)

            # The bench may send or stop the rest of a cut frame, so the next one must be taken either way
            if after_cut and self.accept(start - 1) is not True:
                raise ModelAmbiguity(f"frame {number + 1} follows a mid-line reset too closely")
            end = self.run_frame(number, frame, start)
            after_cut = frame.reset is not None and frame.reset.where == scenes.RESET_MID_LINE
            previous_end = end
            start = end + 1 + frame.vblank
        self.schedule(math.inf)
        return self.result()

    def run_frame(self, number, frame, start):
        events = scenes.event_index(frame)
        images = [scenes.stripe_image(frame, stripe) for stripe in range(scenes.STRIPES)]

        # Hold ENABLE low through a listless frame that nothing else drops
        if frame.no_list and frame.reset is None and self.accept(start - 1) is not False:
            self.enable.append((start - 1, False))
            self.notes.append(f"frame {number + 1}: CONTROL.ENABLE is 0 from before its first pixel")
            enable_low = True
        else:
            enable_low = False

        # Lay out the lines, all stripes starting together
        line_start = start
        last_pixel = None
        cut = None
        if frame.reset is not None and frame.reset.where == scenes.RESET_MID_LINE:
            cut = (frame.reset.line, frame.reset.value)
        last_line = events.get("stop", scenes.FRAME_LINES - 1)
        for line in range(last_line + 1):
            bursts = [scenes.line_burst(events, stripe, line, images[stripe][line])
                      for stripe in range(scenes.STRIPES)]
            self.add_stream(line_start, line_start + max(burst.slots for burst in bursts) - 1)
            self.schedule(line_start)
            query = line_start - 1 if (line == 0 or frame.hblank > 0) else start - 1

            def accept(_time, query=query):
                return self.accept(query)

            if cut is not None and line == cut[0]:
                reset_time = line_start + cut[1]
                for stripe, burst in enumerate(bursts):
                    pixels = _burst_pixels(burst, images[stripe][line])
                    pixels = [pixel for pixel in pixels if line_start + pixel[0] < reset_time]
                    partial = scenes.Burst(slots=burst.slots, pixels=pixels, plain=False)
                    self.partitions[stripe].line_burst(line_start, partial, images[stripe], line, accept, number)
                    if pixels:
                        last_pixel = max(last_pixel or 0, line_start + pixels[-1][0])
                self.frame_ends[number] = last_pixel
                self.schedule(reset_time)
                self.reset(reset_time)
                self.notes.append(f"frame {number + 1}: reset at line {cut[0]} column {cut[1]}")
                return reset_time
            for stripe, burst in enumerate(bursts):
                self.partitions[stripe].line_burst(line_start, burst, images[stripe], line, accept, number)
                sent = _last_offset(burst)
                if sent is not None:
                    last_pixel = max(last_pixel or 0, line_start + sent)
            line_start += max(burst.slots for burst in bursts) + frame.hblank
        self.frame_ends[number] = last_pixel

        if enable_low:
            self.enable.append((last_pixel + 1, None))
            self.enable.append((last_pixel + 1 + ENABLE_DELAY, True))

        # Reset during this frame's readout
        if frame.reset is not None and frame.reset.where == scenes.RESET_MID_READOUT:
            self.schedule(last_pixel + 1 + frame.vblank - 1)
            if not self.lists or self.lists[-1].frame != number:
                raise ModelAmbiguity(f"frame {number + 1} has no readout for its RESET")
            frame_list = self.lists[-1]
            if frame_list.start_high - frame_list.start_low > START_SLACK:
                raise ModelAmbiguity(f"frame {number + 1}: readout start too uncertain for a reset")
            if not 0 < frame.reset.value < LIST_MINIMUM - MARGIN:
                raise ModelAmbiguity(f"frame {number + 1}: reset {frame.reset.value} clocks is not inside the readout")
            reset_time = frame_list.start_high + frame.reset.value
            self.reset(reset_time)
            self.notes.append(f"frame {number + 1}: reset {frame.reset.value} clocks into its readout")
        return last_pixel

    def result(self):
        if any(partition.state == UNKNOWN for partition in self.partitions):
            raise ModelAmbiguity("a sof came too close to a readout or reset end for the model to tell its fate")
        kept = {frame_list.frame for frame_list in self.lists if not frame_list.lost}
        for number, frame in enumerate(self.scene.frames):
            if (number in kept) == frame.no_list:
                state = "yields a list" if number in kept else "yields no list"
                raise scenes.SceneError(f"frame {number + 1} {state} but its NO_LIST flag is {int(frame.no_list)}")
        for frame_list in self.lists:
            frame = self.scene.frames[frame_list.frame]
            if frame.check_latency and not frame_list.lost and frame_list.estimate > self.bound:
                raise scenes.SceneError(f"frame {frame_list.frame + 1}: estimate {frame_list.estimate} is above "
                                        f"the bound {self.bound}")
        errors = sum(partition.errors for partition in self.partitions)
        overruns = sum(partition.overruns for partition in self.partitions)
        if not all(partition.overruns_known for partition in self.partitions):
            overruns = None
        if any(partition.state == UNKNOWN for partition in self.partitions):
            errors = None
        return RunResult(lanes=self.lanes, lists=[item for item in self.lists if not item.lost],
                         error_count=errors, overrun_count=overruns, frame_notes=self.notes)


def _burst_pixels(burst, image_row):
    if burst.plain:
        return [(x, int(image_row[x]), False, x == scenes.STRIPE_COLUMNS - 1) for x in range(scenes.STRIPE_COLUMNS)]
    return list(burst.pixels)


def _last_offset(burst):
    if burst.plain:
        return scenes.STRIPE_COLUMNS - 1
    return burst.pixels[-1][0] if burst.pixels else None


def run_scene(scene, lanes, progress=None):
    return RunModel(scene, lanes, progress).run()
