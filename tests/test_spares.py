#!/usr/bin/env python3
"""Spare-cell check on a small synthetic partition with two groups, whole and spoiled."""
import os
import struct
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# widths in database units, from the kit's LEF
WIDTHS = {"NAND2x1": 324, "NOR2x1": 324, "INVx1": 162, "AOI22x1": 540, "XOR2x1": 648,
          "BUFx4f": 432, "DFFHQNx1": 1080, "TIEHIx1": 162, "TIELOx1": 162}
GROUP = [("nand2_a", "NAND2x1", ["A", "B"]), ("nand2_b", "NAND2x1", ["A", "B"]),
         ("nor2_a", "NOR2x1", ["A", "B"]), ("nor2_b", "NOR2x1", ["A", "B"]),
         ("inv_a", "INVx1", ["A"]), ("inv_b", "INVx1", ["A"]),
         ("aoi22", "AOI22x1", ["A1", "A2", "B1", "B2"]), ("xor2", "XOR2x1", ["A", "B"]),
         ("buf", "BUFx4f", ["A"]), ("dff", "DFFHQNx1", ["D"]),
         ("tiehi", "TIEHIx1", []), ("tielo", "TIELOx1", [])]
ROW_HEIGHT = 270
SITE = 54
DIE = (90000, 60000)
# two groups 40 um apart on row 75, with cells within 18 um of either
GROUP_ORIGINS = {"00": (17700, 20250), "01": (57700, 20250)}
SHORT_ROW, ABUTTING_ROW = 185, 200


def master(cell):
    return f"{cell}_ASAP7_75t_R"


class Layout:
    def __init__(self):
        self.components = {}
        self.nets = {}
        self.rows = []
        self.design = "d2d_link"
        self.die = DIE

    def place(self, name, cell, x, y, status="PLACED"):
        orient = "N" if (y // ROW_HEIGHT) % 2 == 0 else "FS"
        self.components[name] = (cell if cell.startswith(("fake", "d2d_")) else master(cell), status, x, y, orient)

    def add_group(self, index, x, y):
        self.nets[f"spare_{index}_hi"] = ([(f"spare_{index}_tiehi", "H")], "SIGNAL")
        self.nets[f"spare_{index}_lo"] = ([(f"spare_{index}_tielo", "L")], "SIGNAL")
        for role, cell, inputs in GROUP:
            name = f"spare_{index}_{role}"
            self.place(name, cell, x, y)
            x += WIDTHS[cell]
            for position, pin in enumerate(inputs):
                tie = "lo" if pin == "D" or position % 2 else "hi"
                self.nets[f"spare_{index}_{tie}"][0].append((name, pin))
        self.nets.setdefault("clknet_0_clk", ([("PIN", "clk")], "CLOCK"))[0].append((f"spare_{index}_dff", "CLK"))

    def remove(self, name):
        del self.components[name]
        for pins, _ in self.nets.values():
            pins[:] = [entry for entry in pins if entry[0] != name]

    def move_pin(self, component, pin, net):
        for pins, _ in self.nets.values():
            if (component, pin) in pins:
                pins.remove((component, pin))
        self.nets.setdefault(net, ([], "SIGNAL"))[0].append((component, pin))

    def text(self, component_count=None):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {self.die[0]} {self.die[1]} ) ;"]
        for number, (x, y, count) in enumerate(self.rows):
            orient = "N" if (y // ROW_HEIGHT) % 2 == 0 else "FS"
            lines.append(f"ROW ROW_{number} asap7sc7p5t {x} {y} {orient} DO {count} BY 1 STEP {SITE} 0 ;")
        lines.append(f"COMPONENTS {component_count or len(self.components)} ;")
        for name, (cell, status, x, y, orient) in self.components.items():
            lines.append(f"    - {name} {cell} + {status} ( {x} {y} ) {orient} ;")
        lines += ["END COMPONENTS", f"NETS {len(self.nets)} ;"]
        for name, (pins, use) in self.nets.items():
            connections = " ".join(f"( {component} {pin} )" for component, pin in pins)
            lines.append(f"    - {name} {connections} + USE {use}\n      + ROUTED M2 ( 100 100 ) ( 200 * ) ;")
        lines += ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)


def partition():
    """Two groups, about 1,170 inverters around them, a macro, physical-only cells
    far out, and one inverter in a row segment too short for a group."""
    layout = Layout()
    full = DIE[0] // SITE - 1
    for row in range(DIE[1] // ROW_HEIGHT):
        y = row * ROW_HEIGHT
        if row == SHORT_ROW:
            layout.rows += [(0, y, 1400), (81000, y, 50)]
        elif row == ABUTTING_ROW:
            layout.rows += [(0, y, 1500), (81000, y, 50)]
        else:
            layout.rows.append((0, y, full))
    centres = [(x + 2322, y + 135) for x, y in GROUP_ORIGINS.values()]
    for column in range(DIE[0] // 1026):
        for row in range(0, DIE[1] // ROW_HEIGHT, 4):
            x, y = column * 1026, row * ROW_HEIGHT
            if min(abs(x + 81 - cx) + abs(y + 135 - cy) for cx, cy in centres) <= 18000:
                layout.place(f"u_cell_{column}_{row}", "INVx1", x, y)
    for index, (x, y) in GROUP_ORIGINS.items():
        layout.add_group(index, x, y)
    layout.place("u_ram", "fakeram7_64x21", 2000, 45000, "FIXED")
    layout.place("TAP_0", "TAPCELL", 89000, 221 * ROW_HEIGHT)
    layout.place("FILLER_0", "FILLERxp5", 88000, 0)
    layout.place("FILLER_1", "DECAPx1", 87000, ROW_HEIGHT)
    layout.place("u_edge", "INVx1", 81540, SHORT_ROW * ROW_HEIGHT)
    return layout


class SpareCheck(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def run_check(self, layout, *words, component_count=None):
        path = os.path.join(self.folder.name, "layout.def")
        with open(path, "w") as out:
            out.write(layout.text(component_count))
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_spares.py"), path, *words],
                                capture_output=True, text=True, cwd=ROOT)
        self.assertIn(result.returncode, (0, 1), result.stdout + result.stderr)
        return result

    def assertPasses(self, result):
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("spares: PASS"), result.stdout)

    def assertFails(self, result, *reasons, passing=()):
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("spares: FAIL"), result.stdout)
        for reason in reasons:
            self.assertIn(reason, result.stdout)
        for rule in passing:
            self.assertIn(f"{rule}: PASS", result.stdout)

    def test_whole_groups_pass(self):
        result = self.run_check(partition(), "--keepout-tcl", "flow/d2d_link/foot_band.tcl", "foot_band")
        self.assertPasses(result)
        self.assertIn("mix: PASS, 2 groups", result.stdout)
        self.assertIn("20 spare logic cells (and 4 tie cells) of 1", result.stdout)
        self.assertIn("flop clocks on 1 nets, first clknet_0_clk", result.stdout)
        self.assertNotIn("not clock nets", result.stdout)
        self.assertIn("1 exempt in rows under 4.644 um (farthest u_edge at", result.stdout)
        self.assertIn("foot_band of flow/d2d_link/foot_band.tcl (34.200 43.600 48.900 47.500 um)", result.stdout)

    def test_report_and_picture(self):
        report = os.path.join(self.folder.name, "runs", "d2d_link_spares.rst")
        picture = os.path.join(self.folder.name, "runs", "d2d_link_spares.png")
        result = self.run_check(partition(), "--report", report, "--picture", picture, "--commit", "0123abcd")
        self.assertPasses(result)
        with open(report) as source:
            text = source.read()
        self.assertTrue(text.startswith("Spare cells of d2d_link\n"))
        self.assertIn("generated by ``scripts/check_spares.py`` from ``", text)
        self.assertIn("The layout is that of commit 0123abcd.", text)
        self.assertIn("``u_edge``", text)
        self.assertIn(".. image:: d2d_link_spares.png", text)
        with open(picture, "rb") as source:
            head = source.read(24)
        self.assertEqual(head[:8], b"\x89PNG\r\n\x1a\n")
        self.assertEqual(struct.unpack(">II", head[16:24]), (1220, 820))

    def test_group_removed_fails(self):
        layout = partition()
        for role, _, _ in GROUP:
            layout.remove(f"spare_01_{role}")
        result = self.run_check(layout)
        self.assertFails(result, "count: FAIL, 10 spare logic cells", "spare share 0.8", "from group 00, in a row of",
                         passing=("mix", "ties"))

    def test_group_too_far_fails(self):
        layout = partition()
        for role, _, _ in GROUP:
            cell, status, x, y, orient = layout.components[f"spare_01_{role}"]
            layout.components[f"spare_01_{role}"] = (cell, status, x, y + 100 * ROW_HEIGHT, orient)
        result = self.run_check(layout)
        self.assertFails(result, "reach: FAIL", "out of reach", passing=("mix", "ties", "count"))
        self.assertRegex(result.stdout, r"FAIL: u_cell_\d+_\d+ is 4\d\.\d+ um from group 01, in a row of 89\.910 um")

    def test_group_without_xor_fails(self):
        layout = partition()
        layout.remove("spare_00_xor2")
        result = self.run_check(layout)
        self.assertFails(result, "mix: FAIL", "group 00 has 0 XOR2, needs 1", passing=("ties", "count", "reach"))

    def test_weak_buffer_fails(self):
        layout = partition()
        cell, status, x, y, orient = layout.components["spare_01_buf"]
        layout.components["spare_01_buf"] = (master("BUFx2"), status, x, y, orient)
        result = self.run_check(layout)
        self.assertFails(result, "group 01 has 0 BUF x4+, needs 1", "spare_01_buf (BUFx2_ASAP7_75t_R) is of no spare kind")

    def test_spare_in_keepout_fails(self):
        result = self.run_check(partition(), "--keepout", "15,15,25,25")
        self.assertFails(result, "keep-outs: FAIL, 12 spare cells in box 15,15,25,25",
                         "FAIL: spare_00_dff is in box 15,15,25,25", passing=("mix", "ties", "count", "reach"))
        self.assertNotIn("spare_01_", result.stdout)

    def test_input_on_other_group_tie_fails(self):
        layout = partition()
        layout.move_pin("spare_01_nand2_a", "B", "spare_00_lo")
        result = self.run_check(layout)
        self.assertFails(result, "ties: FAIL", "spare_01_nand2_a B is on spare_00_lo, not on a tie net of group 01",
                         "tie net spare_00_lo of group 00 also reaches spare_01_nand2_a B",
                         passing=("mix", "count", "reach"))

    def test_input_on_logic_net_fails(self):
        layout = partition()
        layout.nets["n_logic"] = ([("u_cell_20_76", "Y")], "SIGNAL")
        layout.move_pin("spare_00_aoi22", "B2", "n_logic")
        result = self.run_check(layout)
        self.assertFails(result, "spare_00_aoi22 B2 is on n_logic, not on a tie net of group 00")

    def test_unconnected_input_fails(self):
        layout = partition()
        layout.move_pin("spare_00_inv_b", "A", "n_open")
        del layout.nets["n_open"]
        result = self.run_check(layout)
        self.assertFails(result, "spare_00_inv_b A is not connected")

    def test_loaded_output_fails(self):
        layout = partition()
        layout.nets["n_spare"] = ([("spare_00_buf", "Y"), ("u_cell_20_76", "A")], "SIGNAL")
        result = self.run_check(layout)
        self.assertFails(result, "spare_00_buf Y drives u_cell_20_76 A on n_spare")

    def test_clock_on_tie_fails(self):
        layout = partition()
        layout.move_pin("spare_01_dff", "CLK", "spare_01_hi")
        result = self.run_check(layout)
        self.assertFails(result, "spare_01_dff CLK is on tie net spare_01_hi")

    def test_abutting_rows_hold_a_group(self):
        layout = partition()
        layout.place("u_far", "INVx1", 81540, ABUTTING_ROW * ROW_HEIGHT)
        result = self.run_check(layout)
        self.assertFails(result, "FAIL: u_far is ", "from group 01, in a row of 83.700 um")

    def test_no_groups_fail(self):
        layout = partition()
        for name in [name for name in layout.components if name.startswith("spare_")]:
            layout.remove(name)
        result = self.run_check(layout)
        self.assertFails(result, "FAIL: no spare groups", "FAIL: no group to measure from")

    def test_channels_between_partitions(self):
        layout = Layout()
        layout.design, layout.die = "d2d_top", (369276, 103410)
        for name, x, orient in (("u_link0", 0, "N"), ("u_link1", 78336, "N"),
                                ("u_link2", 208632, "FN"), ("u_link3", 294936, "FN")):
            layout.place(name, "d2d_link", x, 2304, "FIXED")
        layout.add_group("00", 74520, 50220)
        result = self.run_check(layout, "--lef", os.path.join(CASES, "d2d_link_outline.lef"),
                                "--channel", "u_link0,u_link1", "--channel", "u_link2,u_link3")
        self.assertFails(result, "channel u_link0 to u_link1 (74.304 2.304 78.336 95.184 um)",
                         "channel u_link2 to u_link3 (282.936 2.304 294.936 95.184 um)",
                         "FAIL: spare_00_nand2_a is in channel u_link0 to u_link1")

    def test_missing_channel_instance_fails(self):
        result = self.run_check(partition(), "--channel", "u_link0,u_link1")
        self.assertFails(result, "no placed instance u_link0")

    def test_missing_keepout_variable_fails(self):
        result = self.run_check(partition(), "--keepout-tcl", "flow/d2d_link/foot_band.tcl", "no_band")
        self.assertFails(result, "sets no box no_band")

    def test_short_components_section_fails(self):
        layout = partition()
        result = self.run_check(layout, component_count=len(layout.components) + 1)
        self.assertFails(result, "components")

    def test_missing_layout_fails(self):
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_spares.py"),
                                 os.path.join(CASES, "no_such.def")], capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL: no DEF", result.stdout)

    def test_bad_keepout_argument_fails(self):
        result = self.run_check(partition(), "--keepout", "15,15,25")
        self.assertFails(result, "keep-out 15,15,25 is not x1,y1,x2,y2")


if __name__ == "__main__":
    unittest.main()
