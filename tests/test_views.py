#!/usr/bin/env python3
"""The check of the hand-off views on a small block, good and bad."""
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "views")


def case(name):
    return os.path.join(CASES, name)


def check(lef="block.lef", lib="block_SS.lib", timing="block_SS_timing.txt"):
    with tempfile.TemporaryDirectory() as out:
        return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_views.py"), "block",
                               "--corners", "SS", "--out", out, "--def", case("block.def"), "--sdc", case("block.sdc"),
                               "--lef", case(lef), "--lib", f"SS={case(lib)}", "--timing", f"SS={case(timing)}"],
                              capture_output=True, text=True, cwd=ROOT)


class Views(unittest.TestCase):
    def test_matching_views_pass(self):
        result = check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("block: views PASS", result.stdout)

    def test_wrong_size_fails(self):
        result = check(lef="block_wrong_size.lef")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("LEF SIZE 10.000 BY 8.270 is not the die 10.000 x 8.000", result.stdout)

    def test_missing_pin_fails(self):
        result = check(lef="block_missing_pin.lef")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("pin data[1] of the DEF is missing from the LEF", result.stdout)

    def test_shifted_arc_fails(self):
        result = check(lib="block_SS_shifted_arc.lib")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("ready late_rise: view 340.0 ps, fresh run 321.0 ps", result.stdout)

    def test_unreadable_liberty_fails(self):
        result = check(lib="block_SS_unclosed.lib")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("groups left open", result.stdout)

    def test_missing_liberty_fails(self):
        result = check(lib="no_such.lib")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("can't read Liberty", result.stdout)

    def test_unfinished_timing_run_fails(self):
        result = check(timing="block_SS_timing_cut.txt")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("the timing run did not finish", result.stdout)


if __name__ == "__main__":
    unittest.main()
