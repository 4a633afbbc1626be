# Partition bins and framing

import unittest

from model_support import bin_of, frame_with, report, run_stripe

from model import scene as scenes
from model.partition import DONE, IDLE, IN_FRAME, MARGIN, Bins, ModelAmbiguity, Partition
from model.scene import Event, Point, Rect


class BinTests(unittest.TestCase):
    def test_count_saturates_at_1023(self):
        frame = frame_with(rects=[Rect(1, 9, 64, 95, 100, 130),
                                  Rect(1, 11, 64, 95, 200, 230),
                                  Rect(1, 11, 64, 94, 231, 231),
                                  Rect(1, 13, 64, 95, 300, 330),
                                  Rect(1, 13, 64, 93, 331, 331)])
        partition, _ = run_stripe(frame)
        bins = partition.bins()
        counts = [bin_of(bins, 64, disparity)[0] for disparity in (9, 11, 13)]
        report(f"992, 1023 and 1022 pixels count {counts}")
        self.assertEqual(counts, [992, 1023, 1022])

        frame = frame_with(rects=[Rect(1, 9, 64, 95, 100, 140)])
        partition, _ = run_stripe(frame)
        count, top, bottom = bin_of(partition.bins(), 64, 9)
        report(f"1312 pixels count {count}, rows {top}..{bottom}")
        self.assertEqual((count, top, bottom), (1023, 100, 140))

    def test_rows_and_empty_bins(self):
        frame = frame_with(points=[Point(0, 40, 17, 5), Point(0, 33, 900, 5), Point(0, 35, 400, 0)])
        partition, _ = run_stripe(frame)
        bins = partition.bins()
        report(f"bin (1, 5) {bin_of(bins, 32, 5)}, bin (1, 0) {bin_of(bins, 32, 0)}")
        self.assertEqual(bin_of(bins, 32, 5), (2, 17, 900))
        self.assertEqual(bin_of(bins, 32, 0), (0, 0, 0))
        self.assertEqual(bins.word(5, 1), (2 << 22) | (17 << 11) | 900)

    def test_readout_word_order(self):
        bins = Bins()
        bins.count[7, 4:8] = [1, 2, 3, 4]
        bins.count[7, 12:16] = [5, 6, 7, 9]
        data = bins.readout(7, 1)
        fields = [(data >> (32 * bank + 22)) & 0x3FF for bank in range(4)]
        report(f"group 1 counts by bank {fields}, group 3 bank 3 {(bins.readout(7, 3) >> 118) & 0x3FF}")
        self.assertEqual(fields, [1, 2, 3, 4])
        self.assertEqual(bins.readout(7, 3) >> 96, 0)

    def test_line_path_matches_pixel_path(self):
        frame = frame_with(rects=[Rect(1, 9, 64, 95, 100, 140)])
        frame.noise = scenes.Noise(seed=0x2468ACE1, density=96, base=1, range=127)
        fast, _ = run_stripe(frame)
        slow = Partition(0)
        image = scenes.stripe_image(frame, 0)
        events = scenes.event_index(frame)
        start = 1000
        for line in range(scenes.FRAME_LINES):
            burst = scenes.line_burst(events, 0, line, image[line])
            if burst.plain:
                pixels = [(x, int(image[line, x]), False, x == 479) for x in range(480)]
                burst = scenes.Burst(slots=480, pixels=pixels, plain=False)
            slow.line_burst(start, burst, image, line, lambda time: True, 0)
            start += 480
        same = all((getattr(fast.bins(), field) == getattr(slow.bins(), field)).all()
                   for field in ("count", "top", "bottom"))
        report(f"noisy frame: {int(fast.bins().count.sum())} counts, line and pixel paths agree: {same}")
        self.assertTrue(same)
        self.assertEqual((fast.state, slow.state, fast.last_valid), (DONE, DONE, slow.last_valid))


class FramingTests(unittest.TestCase):
    def test_frame_ends_after_line_1079(self):
        frame = frame_with(rects=[Rect(1, 20, 0, 479, 1079, 1079)])
        partition, _ = run_stripe(frame)
        report(f"state {partition.state}, errors {partition.errors}")
        self.assertEqual((partition.state, partition.errors), (DONE, 0))
        self.assertEqual(bin_of(partition.bins(), 479, 20), (32, 1079, 1079))

        # Same end when the last line goes pixel by pixel
        frame.events = [Event(0, scenes.EVENT_NO_EOL, 1079, 0)]
        partition, _ = run_stripe(frame)
        report(f"last line without eol: state {partition.state} at line {partition.line}, errors {partition.errors}")
        self.assertEqual((partition.state, partition.line, partition.errors), (DONE, 1080, 1))

    def test_missing_eol(self):
        frame = frame_with(rects=[Rect(1, 20, 0, 479, 300, 301)], events=[Event(0, scenes.EVENT_NO_EOL, 300, 0)])
        partition, _ = run_stripe(frame)
        report(f"errors {partition.errors}, bin {bin_of(partition.bins(), 0, 20)}")
        self.assertEqual(partition.errors, 1)
        self.assertEqual(bin_of(partition.bins(), 0, 20), (64, 300, 301))
        self.assertEqual(partition.state, DONE)

    def test_long_line(self):
        frame = frame_with(rects=[Rect(1, 30, 0, 9, 200, 200), Rect(1, 40, 100, 110, 500, 500),
                                  Rect(1, 50, 200, 210, 1079, 1079)],
                           events=[Event(0, scenes.EVENT_LONG_LINE, 200, 20)])
        partition, _ = run_stripe(frame)
        bins = partition.bins()
        report(f"errors {partition.errors}, extra pixels {bin_of(bins, 0, 30)}, later line {bin_of(bins, 100, 40)}, "
               f"last stream line {bin_of(bins, 200, 50)}")
        self.assertEqual(partition.errors, 2)
        self.assertEqual(bin_of(bins, 0, 30), (20, 200, 201))
        self.assertEqual(bin_of(bins, 100, 40), (11, 501, 501))
        self.assertEqual(bin_of(bins, 200, 50), (0, 0, 0))

    def test_short_line(self):
        frame = frame_with(rects=[Rect(1, 30, 440, 449, 99, 101)],
                           events=[Event(0, scenes.EVENT_SHORT_LINE, 100, 50)])
        partition, _ = run_stripe(frame)
        report(f"errors {partition.errors}, bin {bin_of(partition.bins(), 440, 30)}")
        self.assertEqual(partition.errors, 1)
        self.assertEqual(bin_of(partition.bins(), 440, 30), (16, 99, 101))
        self.assertEqual(partition.state, DONE)

    def test_dropped_pixel_shifts_columns(self):
        frame = frame_with(rects=[Rect(1, 30, 64, 64, 10, 10)], events=[Event(0, scenes.EVENT_DROP_PIXEL, 10, 5)])
        partition, _ = run_stripe(frame)
        bins = partition.bins()
        report(f"errors {partition.errors}, pixel at x 64 lands in bin 1: {bin_of(bins, 32, 30)}")
        self.assertEqual(partition.errors, 1)
        self.assertEqual(bin_of(bins, 32, 30), (1, 10, 10))
        self.assertEqual(bin_of(bins, 64, 30), (0, 0, 0))

    def test_early_sof(self):
        frame = frame_with(rects=[Rect(1, 30, 0, 31, 890, 910)], events=[Event(0, scenes.EVENT_EARLY_SOF, 900, 0)])
        partition, _ = run_stripe(frame)
        report(f"state {partition.state}, errors {partition.errors}, overruns {partition.overruns}, "
               f"bin {bin_of(partition.bins(), 0, 30)}")
        self.assertEqual((partition.state, partition.errors, partition.overruns), (DONE, 1, 0))
        self.assertEqual(bin_of(partition.bins(), 0, 30), (320, 890, 899))

    def test_timeout_ends_frame(self):
        frame = frame_with(rects=[Rect(1, 30, 448, 479, 1079, 1079)],
                           events=[Event(0, scenes.EVENT_DROP_PIXEL, 1079, 479)])
        outcomes = {}
        for idle in (4095, 4096):
            partition, _ = run_stripe(frame)
            self.assertEqual((partition.state, partition.errors), (IN_FRAME, 0))
            last = partition.last_valid

            # Send the missing last pixel after the idle clocks
            partition.pixel(last + 1 + idle, 30, False, True, lambda time: True, 0)
            outcomes[idle] = (partition.state, partition.errors, partition.done_time - last,
                              bin_of(partition.bins(), 448, 30))
            report(f"pixel after {idle} idle clocks: state {partition.state}, errors {partition.errors}, "
                   f"frame end {partition.done_time - last} clocks after the last pixel, "
                   f"bin {bin_of(partition.bins(), 448, 30)}")
        self.assertEqual(outcomes[4095], (DONE, 0, 4096, (32, 1079, 1079)))
        self.assertEqual(outcomes[4096], (DONE, 1, 4096, (31, 1079, 1079)))

        # Refuse a call near the time-out under random skew
        partition, _ = run_stripe(frame)
        partition.skewed = True
        last = partition.last_valid
        partition.check_timeout(last + 1 + 4096 - MARGIN - 1)
        self.assertEqual(partition.state, IN_FRAME)
        with self.assertRaises(ModelAmbiguity):
            partition.check_timeout(last + 1 + 4096)
        partition.check_timeout(last + 1 + 4096 + MARGIN + 1)
        report(f"under skew: refused within {MARGIN} clocks, state {partition.state} beyond")
        self.assertEqual((partition.state, partition.errors, partition.done_time - last), (DONE, 1, 4096))

    def test_missing_sof(self):
        frame = frame_with(rects=[Rect(1, 30, 0, 479, 0, 1079)], events=[Event(0, scenes.EVENT_NO_SOF, 0, 0),
                                                                         Event(0, scenes.EVENT_NO_EOL, 0, 0)])
        partition, _ = run_stripe(frame)
        report(f"state {partition.state}, errors {partition.errors}, overruns {partition.overruns}")
        self.assertEqual((partition.state, partition.errors, partition.overruns), (IDLE, 0, 0))
        self.assertEqual(int(partition.bins().count.sum()), 0)

    def test_sof_dropped_while_done_or_refused(self):
        frame = frame_with(rects=[Rect(1, 30, 0, 31, 0, 0)])
        partition, start = run_stripe(frame)
        run_stripe(frame, partition=partition)
        refused, _ = run_stripe(frame, accept=False)
        report(f"second sof while DONE: overruns {partition.overruns}; refused sof: overruns {refused.overruns}, "
               f"state {refused.state}")
        self.assertEqual(partition.overruns, 1)
        self.assertEqual((refused.overruns, refused.state), (1, IDLE))
        self.assertEqual(int(refused.bins().count.sum()), 0)


if __name__ == "__main__":
    unittest.main()
