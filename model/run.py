# One scene through both levels

import bisect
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

# The accept flag stays 1 for SOF_WINDOW clocks after the first sof that it takes, and opens only after
# SOF_WINDOW + 1 clocks without a sof. A frame with RANDOM_SKEW may put each stripe's line up to SKEW_MAX clocks
# late, and the lateness adds up over the lines of the frame.
SOF_WINDOW = 16
SKEW_MAX = 15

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
    done_time: int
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
        self.clear_flag(-math.inf)

    # Forget the accept flag's history, as a reset does
    def clear_flag(self, time):
        self.closed_from = time
        self.window = None
        self.flag_unknown = False
        self.sof_early = []
        self.sof_late = []
        self.verdicts = {}

    def enable_at(self, time):
        value = True
        for start, setting in self.enable:
            if start <= time:
                value = setting
        return value

    def next_enable_change(self, time):
        return min((start for start, _ in self.enable if start > time), default=math.inf)

    # Last sof at or before a clock, from the earliest or the latest times the bench can give
    def last_sof(self, time, late):
        times = self.sof_late if late else self.sof_early
        index = bisect.bisect_right(times, time)
        return times[index - 1] if index else None

    # Whether the flag is 1 at a clock, opening from a given clock on and with no sof taken since
    def opens_by(self, first, time, optimistic):
        def usable(clock):
            value = self.enable_at(clock)
            return value is True or (optimistic and value is None)

        clock = first
        while clock < time:
            if not usable(clock):
                clock = self.next_enable_change(clock)
                continue
            recent = self.last_sof(clock, late=not optimistic)
            if recent is not None and recent >= clock - SOF_WINDOW:
                clock = recent + SOF_WINDOW + 1
                continue

            # Open from the next clock, until ENABLE falls
            opened = clock + 1
            if opened > time:
                return False
            drop = opened
            while drop < time and usable(drop):
                drop = self.next_enable_change(drop)
            if drop >= time:
                return True
            clock = drop + 1
        return False

    # Value of hist_accept that a sof sees at a clock, or None where the model cannot tell
    def flag(self, time, late=0):
        if self.flag_unknown:
            return None
        low = high = self.closed_from
        if self.window is not None:
            first, first_late = self.window
            if time + late - first <= SOF_WINDOW:
                return True
            if time - first - first_late <= SOF_WINDOW:
                return None
            low = max(low, first + SOF_WINDOW + 1)
            high = max(high, first + first_late + SOF_WINDOW + 1)

        # The flag opens only with every partition idle
        for partition in self.partitions:
            if partition.state == UNKNOWN:
                return None
            spell = partition.idle_from()
            if spell is None:
                return False
            low = max(low, spell[0])
            high = max(high, spell[1])
        if not self.opens_by(low, time + late, optimistic=True):
            return False
        return True if self.opens_by(high, time, optimistic=False) else None

    # Decide every sof of a line in time order, before the partitions take them
    def take_sofs(self, sofs):
        self.verdicts = {}
        for time in sorted({time for time, _ in sofs}):
            late = max(lateness for when, lateness in sofs if when == time)
            verdict = self.flag(time, late)
            if verdict is None:
                self.flag_unknown = True
            elif verdict and (self.window is None or time - self.window[0] > SOF_WINDOW):
                self.window = (time, late)
            self.verdicts[time] = verdict
            bisect.insort(self.sof_early, time)
            bisect.insort(self.sof_late, time + late)

    def verdict(self, time):
        return self.verdicts[time]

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
        if self.window is not None:
            ready = max(ready, self.window[0] + SOF_WINDOW + 1)
        start_low = ready + START_CLOCKS
        start_high = start_low + START_SLACK
        if self.lists and not self.lists[-1].lost:
            start_low = max(start_low, self.lists[-1].list_low)
            start_high = max(start_high, self.lists[-1].list_high)
        if start_low > time:
            return
        self.start_readout(start_low, start_high)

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
        held = [partition for partition in self.partitions if partition.state == DONE]
        frame_end = max(partition.last_valid for partition in held)
        done_time = max(partition.done_time for partition in held)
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
        estimate = estimate_list_cycles([record.closure_row for record in records], self.lanes)
        estimate += start_low - (done_time + WRITE_CLOCKS + START_CLOCKS)
        self.lists.append(FrameList(frame=frame_number, records=records, frame_error=frame_error,
                                    frame_end=frame_end, done_time=done_time,
                                    start_low=start_low, start_high=start_high,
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
        self.clear_flag(time)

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
        start = FIRST_FRAME_START
        previous_end = None
        after_cut = False
        for number, frame in enumerate(self.scene.frames):
            self.schedule(start - 1)
            self.write_tables(frame.tables, previous_end if previous_end is not None else start)

            # The bench may send or stop the rest of a cut frame, so the next one must be taken either way
            if after_cut and self.flag(start) is not True:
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
        if frame.no_list and frame.reset is None and self.flag(start) is not False:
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
        lateness = SKEW_MAX if frame.random_skew else 0
        for partition in self.partitions:
            partition.skewed = frame.random_skew
        for line in range(last_line + 1):
            bursts = [scenes.line_burst(events, stripe, line, images[stripe][line])
                      for stripe in range(scenes.STRIPES)]
            if cut is not None and line == cut[0]:
                reset_time = line_start + cut[1]
                bursts = [scenes.Burst(slots=burst.slots, plain=False,
                                       pixels=[pixel for pixel in _burst_pixels(burst, images[stripe][line])
                                               if line_start + pixel[0] < reset_time])
                          for stripe, burst in enumerate(bursts)]
            self.schedule(line_start)

            # Settle the flag for the line's sof before any partition sees one
            sofs = [(line_start + pixel[0], lateness * (line + 1))
                    for burst in bursts if not burst.plain for pixel in burst.pixels if pixel[2]]
            self.take_sofs(sofs)

            if cut is not None and line == cut[0]:
                for stripe, burst in enumerate(bursts):
                    self.partitions[stripe].line_burst(line_start, burst, images[stripe], line, self.verdict, number)
                    if burst.pixels:
                        last_pixel = max(last_pixel or 0, line_start + burst.pixels[-1][0])
                self.schedule(reset_time)
                self.reset(reset_time)
                self.notes.append(f"frame {number + 1}: reset at line {cut[0]} column {cut[1]}")
                return reset_time
            for stripe, burst in enumerate(bursts):
                self.partitions[stripe].line_burst(line_start, burst, images[stripe], line, self.verdict, number)
                sent = _last_offset(burst)
                if sent is not None:
                    last_pixel = max(last_pixel or 0, line_start + sent)
            line_start += max(burst.slots for burst in bursts) + frame.hblank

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
