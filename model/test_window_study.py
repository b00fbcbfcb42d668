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
            self.assertLess(constrained["max_error"], 3.0, name)
            self.assertLess(constrained["rms_error"], 0.8, name)
            self.assertGreater(free["tail_image"], 0.03, name)
            self.assertGreater(free["rms_error"], 1.4 * constrained["rms_error"], name)

    def test_adaptation_reduces_residual(self):
        for (name, window), figures in self.results.items():
            self.assertLess(figures["rms_residual"], 0.6 * figures["rms_start"], (name, window))

    def test_centre_tap_settles_near_unity(self):
        for (name, window), figures in self.results.items():
            self.assertLess(abs(figures["centre"] - 1.0), 0.05, (name, window))

    def test_time_constant_scales_with_mu(self):
        figures = window_study.settle([0, 2], epochs=80)
        self.assertLessEqual(figures[0]["tau"], 4)
        self.assertGreaterEqual(figures[2]["tau"], 5)
        self.assertLessEqual(figures[2]["tau"], 14)
        for mu in (0, 2):
            self.assertLess(abs(figures[mu]["settled"] - 1.0), 0.01, mu)
            self.assertLess(figures[mu]["largest"], 1.05, mu)

if __name__ == "__main__":
    unittest.main(verbosity=2)
