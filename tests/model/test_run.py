# Frames, lists and counters over a run

import unittest

from model_support import report

from model import scene as scenes
from model.latency import latency_bound
from model.partition import ModelAmbiguity
from model.run import FIRST_FRAME_START, START_CLOCKS, WRITE_CLOCKS, run_scene
from model.scene import Event, Frame, Rect, Reset, Scene, TableEntry

LANES = 4
BOUND = latency_bound(LANES)


def frame(flags=0, vblank=BOUND + 200, rects=((0b1111, 20, 0, 40, 100, 120),), events=(), reset=None, tables=()):
    item = Frame(flags=flags, hblank=2, vblank=vblank)
    item.rects = [Rect(*rect) for rect in rects]
    item.events = [Event(*event) for event in events]
    item.reset = reset
    item.tables = [TableEntry(*entry) for entry in tables]
    return item


class RunTests(unittest.TestCase):
    def test_lists_and_records(self):
        result = run_scene(Scene(frames=[frame(), frame(rects=())]), LANES)
        sizes = [len(frame_list.records) for frame_list in result.lists]
        report(f"lists {sizes}, first record {result.lists[0].records[0]}, counts "
               f"{result.error_count}/{result.overrun_count}")
        self.assertEqual(sizes, [4, 0])
        self.assertEqual(str(result.lists[0].records[0]), "col 0..1 disp 20..20 rows 100..120 mass 861")
        self.assertEqual((result.error_count, result.overrun_count), (0, 0))

    def test_short_vblank_drops_next_frame(self):
        scene = Scene(frames=[frame(vblank=500), frame(scenes.FLAG_NO_LIST), frame()])
        result = run_scene(scene, LANES)
        report(f"lists from frames {[item.frame + 1 for item in result.lists]}, overruns {result.overrun_count}")
        self.assertEqual([item.frame for item in result.lists], [0, 2])
        self.assertEqual(result.overrun_count, 4)
        with self.assertRaises(scenes.SceneError):
            run_scene(Scene(frames=[frame(vblank=500), frame(), frame()]), LANES)

    def test_unclear_vblank_is_refused(self):
        with self.assertRaises(ModelAmbiguity):
            run_scene(Scene(frames=[frame(vblank=2500), frame()]), LANES)
        report("a vblank of 2500 clocks at LANES 4 is refused")

    def test_missing_sof_flags_frame(self):
        scene = Scene(frames=[frame(events=[(1, scenes.EVENT_NO_SOF, 0, 0)]), frame()])
        result = run_scene(scene, LANES)
        flags = [item.frame_error for item in result.lists]
        sizes = [len(item.records) for item in result.lists]
        report(f"frame errors {flags}, records {sizes}, ERROR_COUNT {result.error_count}")
        self.assertEqual(flags, [True, False])
        self.assertEqual(sizes, [3, 4])
        self.assertEqual(result.error_count, 0)

    def test_timeout_needs_longer_vblank(self):
        dropped = (2, scenes.EVENT_DROP_PIXEL, 1079, 479)
        scene = Scene(frames=[frame(events=[dropped], vblank=4096 + BOUND + 100), frame()])
        result = run_scene(scene, LANES)
        report(f"time-out frame: error {result.lists[0].frame_error}, ERROR_COUNT {result.error_count}, "
               f"readout {result.lists[0].start_low - result.lists[0].frame_end} clocks after the last pixel")
        self.assertEqual(result.error_count, 1)
        self.assertEqual(len(result.lists), 2)
        with self.assertRaises((ModelAmbiguity, scenes.SceneError)):
            run_scene(Scene(frames=[frame(events=[dropped], vblank=BOUND + 100), frame()]), LANES)

    def test_stop_ends_frame_by_timeout(self):
        stopped = frame(vblank=BOUND + 5000, rects=((0b1111, 20, 0, 40, 10, 30),), events=[(0, scenes.EVENT_STOP, 40, 0)])
        result = run_scene(Scene(frames=[stopped, frame()]), LANES)
        first = result.lists[0]
        report(f"stopped frame: last pixel {first.frame_end}, readout {first.start_low - first.frame_end} clocks later, "
               f"ERROR_COUNT {result.error_count}")
        self.assertEqual([item.frame_error for item in result.lists], [True, False])
        self.assertEqual(result.error_count, 4)
        self.assertGreater(first.start_low - first.frame_end, 4096)

    def test_readout_starts_during_the_stream(self):
        early = frame(rects=((0b0100, 20, 0, 40, 10, 30),),
                      events=[(0, scenes.EVENT_NO_SOF, 0, 0), (1, scenes.EVENT_NO_SOF, 0, 0),
                              (3, scenes.EVENT_NO_SOF, 0, 0), (2, scenes.EVENT_EARLY_SOF, 50, 0),
                              (0, scenes.EVENT_STOP, 120, 0)])
        early.hblank = 0
        result = run_scene(Scene(frames=[early]), LANES)
        first = result.lists[0]
        stream_end = FIRST_FRAME_START + 121 * scenes.STRIPE_COLUMNS - 1
        report(f"readout {first.start_low - first.done_time} clocks after the ending sof, "
               f"{stream_end - first.start_low} clocks before the stream stops")
        self.assertEqual(first.done_time, FIRST_FRAME_START + 50 * scenes.STRIPE_COLUMNS)
        self.assertEqual(first.start_low - first.done_time, WRITE_CLOCKS + START_CLOCKS)
        self.assertLess(first.start_low, stream_end)
        self.assertEqual(result.error_count, 1)

    def test_reset_mid_line(self):
        scene = Scene(frames=[frame(events=[(0, scenes.EVENT_NO_EOL, 5, 0)]),
                              frame(scenes.FLAG_NO_LIST, vblank=3000, events=[(0, scenes.EVENT_NO_EOL, 5, 0)],
                                    reset=Reset(scenes.RESET_MID_LINE, 60, 200)),
                              frame()])
        result = run_scene(scene, LANES)
        report(f"lists from frames {[item.frame + 1 for item in result.lists]}, ERROR_COUNT {result.error_count}")
        self.assertEqual([item.frame for item in result.lists], [0, 2])
        self.assertEqual(result.error_count, 0)
        with self.assertRaises(ModelAmbiguity):
            run_scene(Scene(frames=[frame(scenes.FLAG_NO_LIST, vblank=100,
                                          reset=Reset(scenes.RESET_MID_LINE, 60, 200)), frame()]), LANES)

    def test_reset_mid_readout(self):
        scene = Scene(frames=[frame(scenes.FLAG_NO_LIST, vblank=5000, reset=Reset(scenes.RESET_MID_READOUT, 0, 600)),
                              frame()])
        result = run_scene(scene, LANES)
        report(f"lists from frames {[item.frame + 1 for item in result.lists]}")
        self.assertEqual([item.frame for item in result.lists], [1])

    def test_enable_low_frame(self):
        result = run_scene(Scene(frames=[frame(scenes.FLAG_NO_LIST, vblank=BOUND + 1000), frame()]), LANES)
        report(f"ENABLE low: lists {len(result.lists)}, overruns {result.overrun_count}")
        self.assertEqual((len(result.lists), result.overrun_count), (1, 4))

    def test_table_write_during_readout(self):
        changing = Scene(frames=[frame(vblank=600), frame(scenes.FLAG_NO_LIST, vblank=BOUND + 200,
                                                        tables=[(20, 5000, 0)]), frame()])
        with self.assertRaises(ModelAmbiguity):
            run_scene(changing, LANES)
        harmless = Scene(frames=[frame(vblank=600), frame(scenes.FLAG_NO_LIST, vblank=BOUND + 200,
                                                        tables=[(21, 5000, 0)]), frame()])
        result = run_scene(harmless, LANES)
        report(f"table row 20 refused during its readout, row 21 accepted; lists {len(result.lists)}")
        self.assertEqual(len(result.lists), 2)


if __name__ == "__main__":
    unittest.main()
