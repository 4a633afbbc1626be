# Frame accept and readout start

import math
import random
import unittest

from model_support import report

from model import scene as scenes
from model.latency import latency_bound
from model.partition import IDLE, IDLE_TIMEOUT, ModelAmbiguity
from model.run import START_CLOCKS, WRITE_CLOCKS, RunModel, run_scene
from model.scene import Event, Frame, Rect, Scene

LANES = (2, 4)
STRIPE_2_COLUMNS = slice(30, 45)


def frame(flags=0, hblank=0, vblank=0, rects=(), events=(), stop=None):
    item = Frame(flags=flags, hblank=hblank, vblank=vblank)
    item.rects = [Rect(*rect) for rect in rects]
    item.events = [Event(*event) for event in events]
    if stop is not None:
        item.events.append(Event(0, scenes.EVENT_STOP, stop, 0))
    return item


def no_sof(stripe):
    return (stripe, scenes.EVENT_NO_SOF, 0, 0)


def early_sof(stripe, line):
    return (stripe, scenes.EVENT_EARLY_SOF, line, 0)


def short_line(stripe, line):
    return (stripe, scenes.EVENT_SHORT_LINE, line, scenes.STRIPE_COLUMNS - 1)


class FrameAcceptTests(unittest.TestCase):
    def run_case(self, name, frames, lanes):
        try:
            result = run_scene(Scene(frames=frames), lanes)
        except ModelAmbiguity as error:
            self.fail(f"{name} at LANES {lanes}: the model refuses the scene: {error}")
        sizes = [len(item.records) for item in result.lists]
        report(f"{name} at LANES {lanes}: lists from frames {[item.frame + 1 for item in result.lists]}, "
               f"records {sizes}, frame errors {[int(item.frame_error) for item in result.lists]}, "
               f"ERROR_COUNT {result.error_count}, OVERRUN_COUNT {result.overrun_count}")
        for item in result.lists:
            report(f"  frame {item.frame + 1}: last counted pixel {item.frame_end}, frame end {item.done_time}, "
                   f"readout {item.start_low - item.done_time} clocks later, estimated list "
                   f"{item.estimate} clocks after the frame end, bound {latency_bound(lanes)}")
        return result

    # The list must come within the bound of the frame's end, and the readout must not wait for the stream
    def check_latency(self, frame_list, lanes):
        self.assertEqual(frame_list.start_low - frame_list.done_time, WRITE_CLOCKS + START_CLOCKS)
        self.assertLessEqual(frame_list.estimate, latency_bound(lanes))

    def test_next_frame_at_once_after_a_full_frame(self):
        objects = [(0b1111, 20, 0, 40, 100, 120), (0b0100, 50, 200, 300, 500, 700)]
        first = frame(rects=objects)
        second = frame(scenes.FLAG_NO_LIST, vblank=5000, rects=[(0b1111, 70, 0, 479, 0, 19)], stop=19)
        for lanes in LANES:
            with self.subTest(lanes=lanes):
                alone = run_scene(Scene(frames=[frame(vblank=5000, rects=objects)]), lanes)
                result = self.run_case("case A", [first, second], lanes)
                self.assertEqual([item.frame for item in result.lists], [0])
                first_list = result.lists[0]
                self.assertEqual(first_list.records, alone.lists[0].records)
                self.assertFalse(first_list.frame_error)
                self.assertEqual((result.error_count, result.overrun_count), (0, 4))
                self.assertEqual(first_list.done_time, first_list.frame_end)
                self.check_latency(first_list, lanes)

    def test_sof_on_every_stripe_ends_a_frame(self):
        stripes = range(scenes.STRIPES)
        item = frame(vblank=5000, rects=[(0b1111, 30, 0, 63, 0, 43)],
                     events=[early_sof(stripe, 4) for stripe in stripes], stop=43)
        for lanes in LANES:
            with self.subTest(lanes=lanes):
                result = self.run_case("case B", [item], lanes)
                self.assertEqual([item.frame for item in result.lists], [0])
                frame_list = result.lists[0]
                self.assertEqual(len(frame_list.records), 4)
                self.assertEqual({(record.row_top, record.row_bottom) for record in frame_list.records}, {(0, 3)})
                self.assertTrue(frame_list.frame_error)
                self.assertEqual((result.error_count, result.overrun_count), (4, 0))
                self.assertEqual(frame_list.done_time, frame_list.frame_end + 1)
                self.check_latency(frame_list, lanes)

    def test_timeout_then_lines_without_sof(self):
        first = frame(vblank=IDLE_TIMEOUT, rects=[(0b1111, 30, 0, 63, 0, 7)], stop=1)
        rest = frame(scenes.FLAG_NO_LIST, vblank=5000, rects=[(0b1111, 30, 0, 63, 0, 7)],
                     events=[no_sof(stripe) for stripe in range(scenes.STRIPES)], stop=5)
        for lanes in LANES:
            with self.subTest(lanes=lanes):
                result = self.run_case("case C", [first, rest], lanes)
                self.assertEqual([item.frame for item in result.lists], [0])
                frame_list = result.lists[0]
                self.assertEqual({(record.row_top, record.row_bottom) for record in frame_list.records}, {(0, 1)})
                self.assertTrue(frame_list.frame_error)
                self.assertEqual((result.error_count, result.overrun_count), (4, 0))
                self.assertEqual(frame_list.done_time - frame_list.frame_end, IDLE_TIMEOUT)
                self.check_latency(frame_list, lanes)

    # One idle clock fewer than case C, so the third line continues the frame
    def test_lines_after_4095_idle_clocks_are_counted(self):
        first = frame(vblank=IDLE_TIMEOUT - 1, rects=[(0b1111, 30, 0, 63, 0, 7)], stop=1)
        rest = frame(scenes.FLAG_NO_LIST, vblank=5000, rects=[(0b1111, 30, 0, 63, 0, 7)],
                     events=[no_sof(stripe) for stripe in range(scenes.STRIPES)], stop=5)
        for lanes in LANES:
            with self.subTest(lanes=lanes):
                result = self.run_case("case C less one clock", [first, rest], lanes)
                self.assertEqual([item.frame for item in result.lists], [0])
                frame_list = result.lists[0]
                self.assertEqual({(record.row_top, record.row_bottom) for record in frame_list.records}, {(0, 7)})
                self.assertTrue(frame_list.frame_error)
                self.assertEqual((result.error_count, result.overrun_count), (4, 0))
                self.assertEqual(frame_list.done_time - frame_list.frame_end, IDLE_TIMEOUT)
                self.check_latency(frame_list, lanes)

    def test_missing_sof_then_next_frame_at_once(self):
        first = frame(rects=[(0b1111, 20, 0, 40, 100, 120)], events=[no_sof(2)])
        second = frame(scenes.FLAG_NO_LIST, vblank=5000, rects=[(0b1111, 60, 0, 479, 0, 50)])
        for lanes in LANES:
            with self.subTest(lanes=lanes):
                result = self.run_case("case D", [first, second], lanes)
                self.assertEqual([item.frame for item in result.lists], [0])
                frame_list = result.lists[0]
                self.assertEqual(int(frame_list.cell_map.count[:, STRIPE_2_COLUMNS].sum()), 0)
                self.assertEqual(len(frame_list.records), 3)
                self.assertTrue(frame_list.frame_error)
                self.assertEqual((result.error_count, result.overrun_count), (0, 4))
                self.check_latency(frame_list, lanes)

    # Three stripes end the short frame at the next sof, which stripe 2 drops with the flag closed
    def test_missing_sof_then_next_frame_after_a_gap(self):
        first = frame(vblank=30, rects=[(0b1111, 30, 0, 63, 0, 3)], events=[no_sof(2)], stop=3)
        second = frame(scenes.FLAG_NO_LIST, hblank=30, vblank=IDLE_TIMEOUT + 5000,
                       rects=[(0b1111, 60, 0, 479, 0, 3)], stop=3)
        for lanes in LANES:
            with self.subTest(lanes=lanes):
                result = self.run_case("case E", [first, second], lanes)
                self.assertEqual([item.frame for item in result.lists], [0])
                frame_list = result.lists[0]
                self.assertEqual(int(frame_list.cell_map.count[:, STRIPE_2_COLUMNS].sum()), 0)
                self.assertEqual(len(frame_list.records), 3)
                self.assertTrue(frame_list.frame_error)
                self.assertEqual((result.error_count, result.overrun_count), (3, 1))
                self.assertEqual(frame_list.done_time, frame_list.frame_end + 31)
                self.check_latency(frame_list, lanes)

    # Stripe 1 sends its sof on line 1, one-pixel lines apart, so 16 or 17 clocks after the others
    def test_sof_window(self):
        lines = 10
        events = [short_line(stripe, line) for stripe in range(scenes.STRIPES) for line in range(lines)]
        events += [no_sof(1), early_sof(1, 1)]
        for gap, taken in ((15, True), (16, False)):
            item = frame(hblank=gap, vblank=IDLE_TIMEOUT + 6000, rects=[(0b1111, 40, 0, 0, 0, lines - 1)],
                         events=events, stop=lines - 1)
            result = self.run_case(f"sof {gap + 1} clocks late", [item], 2)
            counted = int(result.lists[0].cell_map.count[40, 15])
            self.assertEqual(counted, lines - 1 if taken else 0)
            self.assertEqual(result.overrun_count, 0 if taken else 1)


# Clock by clock copy of the flag as the readout sequencer builds it
def clocked_flag(idle_from, enable, sofs, horizon):
    def enabled(clock):
        return [value for start, value in enable if start <= clock][-1]

    flag, window, count, quiet = False, False, 0, 16
    values = []
    for clock in range(horizon):
        values.append(flag)
        sof = clock in sofs
        window_end = window and count == 16
        if not flag or window_end:
            next_window, next_count = False, 0
        elif window:
            next_window, next_count = True, count + 1
        else:
            next_window, next_count = sof, int(sof)
        if flag:
            flag = not window_end if window else enabled(clock) or sof
        else:
            flag = enabled(clock) and clock >= idle_from and not sof and quiet == 16
        window, count = next_window, next_count
        quiet = 0 if sof else min(quiet + 1, 16)
    return values


class FlagRuleTests(unittest.TestCase):
    def test_flag_matches_clocked_rule(self):
        generator = random.Random(7)
        checked = 0
        for _ in range(1000):
            idle_from = generator.randint(0, 150)
            enable = [(-math.inf, True)]
            clock = 0
            for _ in range(generator.randint(0, 3)):
                clock += generator.randint(1, 120)
                enable.append((clock, generator.random() < 0.5))
            sofs = sorted({generator.randint(0, 380) for _ in range(generator.randint(0, 8))})
            truth = clocked_flag(idle_from, enable, set(sofs), 400)

            # Partitions stay idle here, so the flag may open again after every window
            model = RunModel(Scene(), 2)
            model.enable = enable
            for partition in model.partitions:
                partition.state = IDLE
                partition.idle_window = (idle_from, idle_from)
            for time in sofs:
                model.take_sofs([(time, 0)])
                self.assertEqual(model.verdict(time), truth[time],
                                 f"idle from {idle_from}, ENABLE {enable}, sof {sofs}, at {time}")
                checked += 1
        report(f"{checked} sof verdicts agree with the clocked flag")


if __name__ == "__main__":
    unittest.main()
