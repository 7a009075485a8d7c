"""Outline, macro and pin comparison of scripts/eco_unmoved.py on a hand-made DEF and edited copies of it."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_unmoved.py"
FAULTS = ROOT / "tests" / "cases" / "eco_faults.py"
FROZEN = ROOT / "tests" / "cases" / "eco_small.def"
TEXT = FROZEN.read_text()


class EcoUnmoved(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def run_check(self, text):
        eco = Path(self.folder.name) / "eco.def"
        eco.write_text(text)
        result = subprocess.run([sys.executable, str(SCRIPT), "--frozen", str(FROZEN), "--eco", str(eco),
                                 "--macros", "fakeram7_"], capture_output=True, text=True)
        return result.returncode, result.stdout

    def failures(self, output):
        return [line for line in output.splitlines() if line.startswith("FAIL: ")]

    def assert_fails_once(self, text, expected):
        status, output = self.run_check(text)
        self.assertEqual(status, 1, output)
        failures = self.failures(output)
        self.assertEqual(len(failures), 1, output)
        self.assertIn(expected, failures[0])

    def test_same_def_passes_and_says_what_it_compared(self):
        status, output = self.run_check(TEXT)
        self.assertEqual(status, 0, output)
        for line in ("die area: 6 points, same", "row: 2 frozen, 2 ECO, 0 differ", "blockages: 1 frozen, 1 ECO",
                     "macro: 1 frozen, 1 ECO, 0 differ", "pin kinds: 2 signal and 1 supply pins",
                     "pin: 3 frozen, 3 ECO, 0 differ, 0 missing, 0 new"):
            self.assertIn(line, output)

    def test_moved_standard_cells_and_new_routing_pass(self):
        text = TEXT.replace("+ PLACED ( 1080 1080 ) N", "+ PLACED ( 1134 1350 ) FS")
        text = text.replace("( 1296 1080 ) ( 10080 * )", "( 1296 1080 ) ( 9000 * )")
        text = text.replace("COMPONENTS 4 ;", "COMPONENTS 5 ;").replace(
            "END COMPONENTS", "    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;\nEND COMPONENTS")
        status, output = self.run_check(text)
        self.assertEqual(status, 0, output)

    def test_pin_place_layer_shape_and_direction(self):
        self.assert_fails_once(TEXT.replace("+ PLACED ( 0 7560 ) N", "+ PLACED ( 0 7830 ) N"), "pin data_in[0] differs")
        self.assert_fails_once(TEXT.replace("+ LAYER M4 ( -12 -144 )", "+ LAYER M6 ( -12 -144 )"), "pin data_in[0] differs")
        self.assert_fails_once(TEXT.replace("( -12 -144 ) ( 12 144 )\n        + PLACED ( 10080 0 )",
                                            "( -12 -144 ) ( 12 288 )\n        + PLACED ( 10080 0 )"), "pin data_out differs")
        self.assert_fails_once(TEXT.replace("DIRECTION OUTPUT", "DIRECTION INOUT"), "pin data_out differs")
        self.assert_fails_once(TEXT.replace("( -800 -10000 ) ( 800 10000 )", "( -800 -10000 ) ( 800 9000 )"),
                               "pin VDD differs")

    def test_pin_removed_or_added(self):
        removed = TEXT.replace("PINS 3 ;", "PINS 2 ;").replace(
            "    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL\n      + PORT\n"
            "        + LAYER M5 ( -12 -144 ) ( 12 144 )\n        + PLACED ( 10080 0 ) N ;\n", "")
        self.assert_fails_once(removed, "pin data_out is missing from the ECO")
        added = TEXT.replace("PINS 3 ;", "PINS 4 ;").replace(
            "END PINS", "    - extra + NET extra + DIRECTION INPUT + USE SIGNAL ;\nEND PINS")
        self.assert_fails_once(added, "pin extra is new in the ECO")

    def test_macro_place_orientation_and_status(self):
        self.assert_fails_once(TEXT.replace("FIXED ( 2160 5400 ) FN", "FIXED ( 2160 5670 ) FN"), "macro \\u_raw.u_ram differs")
        self.assert_fails_once(TEXT.replace("FIXED ( 2160 5400 ) FN", "FIXED ( 2160 5400 ) N"), "macro \\u_raw.u_ram differs")
        self.assert_fails_once(TEXT.replace("FIXED ( 2160 5400 ) FN", "PLACED ( 2160 5400 ) FN"), "macro \\u_raw.u_ram differs")

    def test_outline_rows_blockages(self):
        self.assert_fails_once(TEXT.replace("( 20000 30000 ) ( 0 30000 )", "( 20000 30270 ) ( 0 30270 )"),
                               "die area differs")
        self.assert_fails_once(TEXT.replace("ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 600",
                                            "ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 580"), "row ROW_1 differs")
        status, output = self.run_check(TEXT.replace("RECT ( 20000 20000 )", "RECT ( 21000 20000 )"))
        self.assertEqual(status, 1, output)
        self.assertEqual(self.failures(output), [
            "FAIL: blockage missing from the ECO: - LAYER M1 RECT ( 20000 20000 ) ( 40000 30000 )",
            "FAIL: blockage new in the ECO: - LAYER M1 RECT ( 21000 20000 ) ( 40000 30000 )"])

    def test_broken_or_foreign_def_fails(self):
        status, output = self.run_check(TEXT.replace("UNITS DISTANCE MICRONS 1000 ;", "UNITS DISTANCE MICRONS 2000 ;"))
        self.assertEqual(status, 1, output)
        self.assertIn("different units", output)
        status, output = self.run_check(TEXT.replace("DIEAREA ( 0 0 ) ( 40000 0 ) ( 40000 20000 ) ( 20000 20000 ) "
                                                     "( 20000 30000 ) ( 0 30000 ) ;\n", ""))
        self.assertEqual(status, 1, output)
        self.assertIn("no DIEAREA", output)
        status, output = self.run_check(TEXT.replace("PINS 3 ;", "PINS 4 ;"))
        self.assertEqual(status, 1, output)
        self.assertIn("PINS declares 4 entries and holds 3", output)
        status, output = self.run_check(TEXT[:TEXT.index("END PINS")])
        self.assertEqual(status, 1, output)

    def test_fault_generator_moves_one_pin_and_one_macro(self):
        eco = Path(self.folder.name) / "moved.def"
        made = subprocess.run([sys.executable, str(FAULTS), "move-def", "--def", str(FROZEN), "--macros", "fakeram7_",
                               "--out", str(eco)], capture_output=True, text=True)
        self.assertEqual(made.returncode, 0, made.stderr)
        self.assertIn("moved pin data_in[0]", made.stdout)
        self.assertIn("moved macro \\u_raw.u_ram", made.stdout)
        status, output = self.run_check(eco.read_text())
        self.assertEqual(status, 1, output)
        failures = self.failures(output)
        self.assertEqual(len(failures), 2, output)
        self.assertIn("macro \\u_raw.u_ram differs", failures[0])
        self.assertIn("pin data_in[0] differs", failures[1])


if __name__ == "__main__":
    unittest.main()
