"""Instance counts of scripts/eco_count.py on a hand-made netlist and edited copies of it."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_count.py"
FAULTS = ROOT / "tests" / "cases" / "eco_faults.py"
FROZEN = ROOT / "tests" / "cases" / "eco_small.v"
TEXT = FROZEN.read_text()


class EcoCount(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def run_count(self, text, *options):
        eco = Path(self.folder.name) / "eco.v"
        eco.write_text(text)
        result = subprocess.run([sys.executable, str(SCRIPT), "--frozen", str(FROZEN), "--eco", str(eco),
                                 "--top", "eco_small", *options], capture_output=True, text=True)
        return result.returncode, result.stdout

    def figure(self, output, label):
        for line in output.splitlines():
            if line.startswith(label + " ") and line[len(label):].split()[0].isdigit():
                return int(line[len(label):].split()[0])
        self.fail(f"no line '{label}' in:\n{output}")

    def test_same_netlist_passes_with_nothing_changed(self):
        status, output = self.run_count(TEXT)
        self.assertEqual(status, 0, output)
        self.assertIn("frozen instances 11 (standard cells 10, macros 1", output)
        for label in ("added", "removed", "resized", "added plus resized"):
            self.assertEqual(self.figure(output, label), 0)

    def test_each_kind_of_change_is_counted(self):
        text = TEXT.replace("INVx1_ASAP7_75t_R u_logic_inv", "INVx1_ASAP7_75t_L u_logic_inv")
        text = text.replace("BUFx2_ASAP7_75t_R output_buffer", "BUFx4_ASAP7_75t_R output_buffer")
        text = text.replace("AO21x1_ASAP7_75t_SL u_logic_ao", "AO21x2_ASAP7_75t_L u_logic_ao")
        text = text.replace("XOR2xp5_ASAP7_75t_L u_logic_xor", "XNOR2xp5_ASAP7_75t_L u_logic_xor")
        text = text.replace(" TIELOx1_ASAP7_75t_R tie_low ();\n", "")
        text = text.replace(" assign", " BUFx2_ASAP7_75t_R eco_buffer (.A(a));\n assign")
        status, output = self.run_count(text, "--max-changed-pct", "100")
        self.assertEqual(status, 0, output)
        self.assertEqual(self.figure(output, "added"), 1)
        self.assertEqual(self.figure(output, "removed"), 1)
        self.assertEqual(self.figure(output, "  Vt swaps"), 1)
        self.assertEqual(self.figure(output, "  drive changes"), 2)
        self.assertEqual(self.figure(output, "  other masters"), 1)
        self.assertEqual(self.figure(output, "resized"), 4)
        self.assertEqual(self.figure(output, "added plus resized"), 5)
        self.assertIn("u_logic_xor (XOR2xp5_ASAP7_75t_L to XNOR2xp5_ASAP7_75t_L)", output)

    def test_limit_is_a_strict_upper_bound(self):
        # One change in eleven instances is 9.09%.
        text = TEXT.replace("INVx1_ASAP7_75t_R u_logic_inv", "INVx1_ASAP7_75t_L u_logic_inv")
        status, output = self.run_count(text, "--max-changed-pct", "9.1")
        self.assertEqual(status, 0, output)
        status, output = self.run_count(text, "--max-changed-pct", "9.09")
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL: added plus resized 1 is 9.09% of 11, not under 9.09%", output)

    def test_renamed_register_fails(self):
        text = TEXT.replace("\\state_reg[1]$_DFF_P_ ", "\\state_reg[1]$_DFF_P_eco ")
        status, output = self.run_count(text, "--max-changed-pct", "100")
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL: frozen registers gone or renamed (1): state_reg[1]$_DFF_P_", output)
        self.assertIn("FAIL: registers new or renamed (1): state_reg[1]$_DFF_P_eco", output)

    def test_register_swapped_to_lvt_keeps_its_name(self):
        text = TEXT.replace("SDFHx1_ASAP7_75t_R \\state_reg[0]", "SDFHx1_ASAP7_75t_L \\state_reg[0]")
        status, output = self.run_count(text, "--max-changed-pct", "100")
        self.assertEqual(status, 0, output)
        self.assertEqual(self.figure(output, "  Vt swaps"), 1)

    def test_changed_or_missing_macro_fails(self):
        status, output = self.run_count(TEXT.replace("fakeram7_64x256 \\u_raw", "fakeram7_64x28 \\u_raw"))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL: macros changed: u_raw.u_ram fakeram7_64x256 to fakeram7_64x28", output)
        self.assertEqual(self.figure(output, "resized"), 0)
        status, output = self.run_count(TEXT.replace("fakeram7_64x256 \\u_raw.u_ram ", "fakeram7_64x256 \\u_raw.u_sram "))
        self.assertEqual(status, 1, output)
        self.assertIn("u_raw.u_ram fakeram7_64x256 to absent", output)

    def test_banned_master_fails(self):
        banned = Path(self.folder.name) / "banned_cells.txt"
        banned.write_text("AO21x1_ASAP7_75t_SL\nSDFHx1_ASAP7_75t_SL\n")
        status, output = self.run_count(TEXT, "--banned", str(banned))
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL: ECO places banned cells: AO21x1_ASAP7_75t_SL 1", output)
        text = TEXT.replace("AO21x1_ASAP7_75t_SL u_logic_ao", "AO21x1_ASAP7_75t_L u_logic_ao")
        status, output = self.run_count(text, "--banned", str(banned), "--max-changed-pct", "100")
        self.assertEqual(status, 0, output)
        status, output = self.run_count(TEXT, "--banned", str(Path(self.folder.name) / "absent.txt"))
        self.assertEqual(status, 1, output)

    def test_unparsed_statement_or_missing_module_fails(self):
        status, output = self.run_count(TEXT.replace(" assign", " 3way broken (.A(a));\n assign"))
        self.assertEqual(status, 1, output)
        self.assertIn("unparsed statement", output)
        status, output = self.run_count(TEXT.replace("module eco_small", "module other"))
        self.assertEqual(status, 1, output)
        self.assertIn("no module eco_small", output)

    def test_hierarchy_is_flattened_by_instance_path(self):
        text = TEXT.replace("endmodule", "endmodule\n") + (
            "module wrapper (a);\n input a;\n eco_small u_small (.clock(a));\nendmodule\n")
        eco = Path(self.folder.name) / "eco.v"
        eco.write_text(text)
        result = subprocess.run([sys.executable, str(SCRIPT), "--frozen", str(eco), "--eco", str(eco),
                                 "--top", "wrapper"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("frozen instances 11", result.stdout)
        self.assertIn("registers 2 frozen", result.stdout)

    def test_fault_generator_goes_over_the_limit(self):
        eco = Path(self.folder.name) / "over.v"
        made = subprocess.run([sys.executable, str(FAULTS), "over-limit", "--share", "30", "--netlist", str(FROZEN),
                               "--out", str(eco)], capture_output=True, text=True)
        self.assertEqual(made.returncode, 0, made.stderr)
        status, output = self.run_count(eco.read_text())
        self.assertEqual(status, 1, output)
        self.assertEqual(self.figure(output, "added plus resized"), 3)
        self.assertRegex(output, r"FAIL: added plus resized 3 is 27.27% of 11, not under 8%")


if __name__ == "__main__":
    unittest.main()
