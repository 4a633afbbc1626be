# List latency bound and estimate

import unittest

from model_support import report

from model.latency import estimate_list_cycles, latency_bound, row_clocks


class LatencyTests(unittest.TestCase):
    def test_bound(self):
        bounds = {lanes: latency_bound(lanes) for lanes in (2, 3, 4, 8)}
        report(f"bound by LANES {bounds}")
        self.assertEqual(bounds, {2: 4864, 3: 3584, 4: 2944, 8: 1984})

    def test_row_clocks(self):
        clocks = {lanes: row_clocks(lanes) for lanes in (2, 3, 4, 8)}
        report(f"clocks per map row by LANES {clocks}")
        self.assertEqual(clocks, {2: 30, 3: 20, 4: 16, 8: 16})

    def test_estimates_within_bound(self):
        singletons = [row for row in range(1, 128, 2) for _ in range(30)]
        for lanes in (2, 3, 4):
            empty = estimate_list_cycles([], lanes)
            dense = estimate_list_cycles(singletons, lanes)
            last_row = estimate_list_cycles([127] * 30, lanes)
            report(f"LANES {lanes}: empty map {empty}, 1,920 singletons {dense}, 30 blobs on row 127 {last_row}, "
                   f"bound {latency_bound(lanes)}")
            self.assertLess(dense, latency_bound(lanes))
            self.assertEqual(last_row, empty + 29)
        self.assertEqual(estimate_list_cycles([], 4), 5 + 2 + 6 + 128 * 16 + 16 + 1)
        self.assertGreater(estimate_list_cycles([], 8), latency_bound(8))


if __name__ == "__main__":
    unittest.main()
