#!/usr/bin/env python3
"""Floorplan check on DEF excerpts: pin sides of the partition, and the top's scan chains whole and cut."""
import os
import re
import tempfile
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


def with_flop(name):
    """The whole chains' excerpt with one more flop outside every chain."""
    with open(os.path.join(CASES, "d2d_top_scan_good.def")) as handle:
        text = handle.read()
    count = int(re.search(r"COMPONENTS (\d+) ;", text).group(1))
    text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + 1} ;")
    text = text.replace("END COMPONENTS",
                        f"    - {name} DFFHQNx1_ASAP7_75t_R + PLACED ( 170000 90000 ) N ;\nEND COMPONENTS")
    handle = tempfile.NamedTemporaryFile("w", suffix=".def", delete=False)
    handle.write(text)
    handle.close()
    return handle.name


class SpareFlops(unittest.TestCase):
    def test_spare_flop_left_out(self):
        path = with_flop("spare_03_dff")
        try:
            result = check(path, "d2d_top", "scan")
        finally:
            os.unlink(path)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("1 spare flops left out of the chains", result.stdout)

    def test_plain_flop_fails(self):
        path = with_flop("u_hub.stray_q")
        try:
            result = check(path, "d2d_top", "scan")
        finally:
            os.unlink(path)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("1 flops are not scan flops, first u_hub.stray_q", result.stdout)


if __name__ == "__main__":
    unittest.main()
