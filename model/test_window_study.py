#!/usr/bin/env python3
"""Short run of the window study: python3 model/test_window_study.py"""

import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import window_study  # noqa: E402


class WindowStudy(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.results = window_study.compare(epochs=80, mu=2)

    def test_constraint_keeps_overlap_save_linear(self):
        for name in window_study.DACS:
            constrained, free = self.results[(name, True)], self.results[(name, False)]
            self.assertLess(constrained["tail_direct"], 1e-4, name)
            self.assertLess(constrained["tail_image"], 1e-4, name)
            self.assertGreater(free["tail_image"], 0.05, name)
            self.assertGreater(free["rms_error"], 3 * constrained["rms_error"], name)

        constrained, free = self.results[("skew only", True)], self.results[("skew only", False)]
        self.assertLess(constrained["max_error"], 3.0)
        self.assertLess(constrained["rms_error"], 0.8)
        self.assertGreater(free["max_error"], 6.0)

    def test_delayed_target_settles_too_loud(self):
        # The loopback's first four samples belong to the previous frame while the target wraps the
        # reference's last four, so the centre tap settles near N/(N-4) and the residual grows.
        for (name, window), figures in self.results.items():
            self.assertGreater(figures["centre"], 1.12, (name, window))
            self.assertGreater(figures["rms_residual"], 1.2 * figures["rms_start"], (name, window))

    def test_time_constant_scales_with_mu(self):
        figures = window_study.settle([0, 2], epochs=80)
        self.assertLessEqual(figures[0]["tau"], 4)
        self.assertGreaterEqual(figures[2]["tau"], 6)
        self.assertLessEqual(figures[2]["tau"], 16)
        for mu in (0, 2):
            self.assertLess(figures[mu]["largest"], 1.3, mu)
            self.assertGreater(figures[mu]["settled"], 1.12, mu)
        self.assertGreater(figures[0]["jitter"], 2 * figures[2]["jitter"])


if __name__ == "__main__":
    unittest.main(verbosity=2)
