#!/usr/bin/env python3
"""Short run of the window study: python3 model/test_window_study.py"""

import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import window_study  # noqa: E402


class WindowStudy(unittest.TestCase):

    def test_constraint_keeps_overlap_save_linear(self):
        results = window_study.study(epochs=150, skew=0.1, delay=0.25)
        constrained, free = results[True], results[False]

        self.assertLess(constrained["tail_direct"], 1e-4)
        self.assertLess(constrained["max_error"], 3.0)
        self.assertLess(constrained["rms_error"], 0.8)

        self.assertGreater(free["tail_direct"], 0.002)
        self.assertGreater(free["max_error"], 6.0)
        self.assertGreater(free["rms_error"], 2 * constrained["rms_error"])


if __name__ == "__main__":
    unittest.main(verbosity=2)
