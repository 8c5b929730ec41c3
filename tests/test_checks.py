#!/usr/bin/env python3
"""The project's own checks on their bad inputs, and on a good one where it is cheap."""
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRATCH = os.environ.get("CHECKS_SCRATCH", "/var/cache/d2d/checks/tests")


def case(name):
    return os.path.join(CASES, name)


def targets(*words):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_targets.py"), *words],
                          capture_output=True, text=True, cwd=ROOT)


def simulate(target, **settings):
    return subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/sim.mk", target] +
                          [f"{key}={value}" for key, value in settings.items()],
                          capture_output=True, text=True, cwd=ROOT)


class Targets(unittest.TestCase):
    def test_utilization_at_target_passes(self):
        result = targets("utilization", case("d2d_link_floorplan_56pct.def"))
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_utilization_sparse_fails(self):
        result = targets("utilization", case("d2d_link_floorplan_sparse.def"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("starting utilization 30.9% is not 56%", result.stdout)

    def test_wide_channel_fails(self):
        result = targets("channels", case("d2d_top_wide_channel.def"),
                         "--block-lef", case("d2d_link_outline.lef"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("between u_link2 and u_link3 is 12.000 um", result.stdout)
        self.assertNotIn("u_link1 and u_link2", result.stdout.split("FAIL")[1])

    def test_slvt_heavy_fails(self):
        result = targets("slvt", case("slvt_heavy.v"), "--top", "slvt_heavy")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("SLVT share 50.0% over 32%", result.stdout)

    def test_drop_sum_over_limit_fails(self):
        result = targets("ir", case("ir_d2d_link_report.json"), case("ir_d2d_top_report.json"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("adds up to 2.70%", result.stdout)

    def test_missing_report_fails(self):
        result = targets("ir", case("ir_d2d_link_report.json"), case("no_such_report.json"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("no sign-off report", result.stdout)

    def test_cell_count_without_top_fails(self):
        result = targets("cells", case("slvt_heavy.v"), case("slvt_heavy.v"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("no module d2d_top", result.stdout)


class ScanShift(unittest.TestCase):
    def run_case(self, name):
        return simulate("scan-shift-case", CASE_TOP="scan_pair", CASE_NETLIST=case(name),
                        CASE_CHAINS=2, CASE_OUT=os.path.join(SCRATCH, name.replace(".v", "")))

    def test_whole_chains_pass(self):
        result = self.run_case("scan_pair_good.v")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("scan shift: PASS", result.stdout)

    def test_chain_through_clock_inverter_passes(self):
        result = self.run_case("scan_pair_clock_inverter.v")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("chain 1: 2 flops, not inverting", result.stdout)
        self.assertIn("scan shift: PASS", result.stdout)

    def test_spare_flop_left_out_passes(self):
        result = self.run_case("scan_pair_spare.v")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("flops without scan: 0", result.stdout)
        self.assertIn("spare flops left out: 1, spare flip-flops for metal-only ECOs, D tied, outputs open, "
                      "kept out of the chains: spare_00_dff", result.stdout)
        self.assertIn("scan shift: PASS", result.stdout)

    def test_plain_flop_fails(self):
        result = self.run_case("scan_pair_plain_flop.v")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("spare flops left out: 1,", result.stdout)
        self.assertIn("spare_01_dff is named as a spare flop, but its D is not on a tie cell", result.stdout)
        self.assertIn("FAIL: 2 flops are not scan flops, first c0_reg", result.stdout)

    def test_cut_chain_fails(self):
        result = self.run_case("scan_pair_cut.v")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("chain from scan_in[0] stops at net n1 after 1 flops", result.stdout)
        self.assertIn("chain 0: broken in the netlist", result.stdout)

    def test_flop_that_does_not_shift_fails(self):
        result = self.run_case("scan_pair_no_shift.v")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("chain 1: 202 bits wrong", result.stdout)


class ResetRun(unittest.TestCase):
    def rtl_copy(self, folder):
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
        files = ["rtl/d2d_pkg.sv"]
        for group in ("common", "hub", "link"):
            files += sorted(f"rtl/{group}/{name}" for name in os.listdir(os.path.join(folder, "rtl", group))
                            if name.endswith(".sv"))
        return [os.path.join(folder, path) for path in files + ["rtl/d2d_top.sv"]]

    def test_reset_removed_fails(self):
        with open(case("reset_sim_no_skid_reset.txt")) as spec:
            path, line = spec.read().split("\n", 1)
        os.makedirs(SCRATCH, exist_ok=True)
        folder = tempfile.mkdtemp(prefix="reset_", dir=SCRATCH)
        files = self.rtl_copy(folder)
        target = os.path.join(folder, path)
        with open(target) as source:
            text = source.read()
        self.assertEqual(text.count(line), 1, f"the line to remove is not once in {path}")
        with open(target, "w") as source:
            source.write(text.replace(line, ""))
        result = simulate("reset-sim-case", CASE_RTL=" ".join(files), CASE_OUT=os.path.join(folder, "sim"))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("FAIL: fab_req_ready unknown in phase run", result.stdout)
        shutil.rmtree(folder)


if __name__ == "__main__":
    unittest.main()
