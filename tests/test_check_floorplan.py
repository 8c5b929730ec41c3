#!/usr/bin/env python3
"""Floorplan check on DEF excerpts: pin sides of the partition, and the top's scan chains whole and cut."""
import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def check(case, level="d2d_link", only="pins"):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), level,
         "--def", os.path.join(CASES, case), "--only", only],
        capture_output=True, text=True, cwd=ROOT)


class PinSides(unittest.TestCase):
    def test_good_sides_pass(self):
        result = check("d2d_link_pins_good.def")
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_wrong_side_fails(self):
        result = check("d2d_link_pins_wrong_side.def")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("pin hub_req_valid is on the W edge, not E", result.stdout)


class TopScan(unittest.TestCase):
    def test_whole_chains_pass(self):
        result = check("d2d_top_scan_good.def", "d2d_top", "scan")
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_cut_chain_fails(self):
        result = check("d2d_top_scan_cut.def", "d2d_top", "scan")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("chain 5 from u_link3's scan_out[1] does not reach the port scan_out[5]", result.stdout)


if __name__ == "__main__":
    unittest.main()
