# Scene files and pixel streams

import os
import tempfile
import unittest

import numpy as np

from model_support import report

from model import scene as scenes
from model.scene import Frame, Noise, Point, Rect, Scene, TableEntry


class NoiseTests(unittest.TestCase):
    def test_xorshift_sequence(self):
        state = scenes.stripe_seed(0x00C0FFEE, 2)
        self.assertEqual(state, (0x00C0FFEE ^ (0x9E3779B9 * 3)) & 0xFFFFFFFF)
        reference = []
        value = state
        for _ in range(3000):
            value = scenes.xorshift32(value)
            reference.append(value)
        fast = scenes.noise_sequence(state, 3000, block=64)
        report(f"stripe 2 seed {state:08x}: first outputs {[f'{value:08x}' for value in reference[:3]]}")
        self.assertEqual([int(value) for value in fast], reference)
        self.assertEqual(scenes.xorshift32(1), 0x00042021)

    def test_density_and_range(self):
        frame = Frame(flags=0, hblank=0, vblank=0)
        frame.noise = Noise(seed=0x1234, density=0, base=3, range=10)
        self.assertEqual(int(scenes.stripe_image(frame, 1).max()), 0)
        frame.noise = Noise(seed=0x1234, density=256, base=3, range=10)
        image = scenes.stripe_image(frame, 1)
        report(f"density 256: disparities {int(image.min())}..{int(image.max())}")
        self.assertEqual((int(image.min()), int(image.max())), (3, 12))

    def test_point_over_rect_over_noise(self):
        frame = Frame(flags=0, hblank=0, vblank=0)
        frame.noise = Noise(seed=0x77, density=256, base=1, range=1)
        frame.points = [Point(0, 5, 5, 9)]
        frame.rects = [Rect(0b0001, 7, 0, 10, 0, 10), Rect(0b0011, 8, 4, 6, 4, 6)]
        image = scenes.stripe_image(frame, 0)
        values = [int(image[5, 5]), int(image[4, 4]), int(image[0, 0]), int(image[20, 20])]
        report(f"point, rect over rect, rect, noise: {values}")
        self.assertEqual(values, [9, 8, 7, 1])
        self.assertEqual(int(scenes.stripe_image(frame, 1)[0, 0]), 1)


class FileTests(unittest.TestCase):
    def test_round_trip(self):
        scene = Scene(tables=[TableEntry(3, 100, 20)])
        frame = Frame(flags=scenes.FLAG_CHECK_LATENCY, hblank=7, vblank=3144)
        frame.noise = Noise(seed=0xABCD, density=200, base=4, range=96)
        frame.rects = [Rect(0b1010, 99, 12, 470, 1000, 1079)]
        frame.points = [Point(3, 479, 1079, 127)]
        frame.events = [scenes.Event(2, scenes.EVENT_LONG_LINE, 17, 30)]
        frame.reset = scenes.Reset(scenes.RESET_MID_LINE, 60, 200)
        frame.ready = scenes.Ready(scenes.READY_ROW_END, 0, 8)
        scene.frames.append(frame)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "case.scene")
            with open(path, "w") as handle:
                handle.write(scenes.scene_text(scene, ["test scene"]))
            words = scenes.read_words(path)
            back = scenes.read_scene(path)
        report(f"{len(words)} words, RECT word a {words[4 * 3 + 1]:08x}, NOISE word c {words[4 * 2 + 3]:08x}")
        self.assertEqual(back, scene)
        self.assertEqual(words[4 * 3 + 1], (0b1010 << 28) | (99 << 16))
        self.assertEqual(words[4 * 2 + 3], (96 << 8) | 4)
        with self.assertRaises(scenes.SceneError):
            scenes.parse_words([scenes.OP_RECT, 0, 0, 0, 0, 0, 0, 0])

    def test_line_bursts(self):
        frame = Frame(flags=0, hblank=0, vblank=0)
        frame.events = [scenes.Event(1, scenes.EVENT_LONG_LINE, 4, 3), scenes.Event(1, scenes.EVENT_DROP_PIXEL, 4, 482),
                        scenes.Event(1, scenes.EVENT_NO_SOF, 0, 0), scenes.Event(1, scenes.EVENT_EARLY_SOF, 9, 0)]
        events = scenes.event_index(frame)
        row = np.arange(480, dtype=np.uint8) % 100
        long_line = scenes.line_burst(events, 1, 4, row)
        first = scenes.line_burst(events, 1, 0, row)
        early = scenes.line_burst(events, 1, 9, row)
        other = scenes.line_burst(events, 0, 0, row)
        report(f"long line: {long_line.slots} slots, {len(long_line.pixels)} pixels, last {long_line.pixels[-1]}")
        self.assertEqual((long_line.slots, len(long_line.pixels)), (483, 482))
        self.assertEqual(long_line.pixels[-1], (481, 1, False, False))
        self.assertTrue(first.plain)
        self.assertEqual(early.pixels[0][2], True)
        self.assertEqual((other.pixels[0][2], other.pixels[-1][3]), (True, True))


if __name__ == "__main__":
    unittest.main()
