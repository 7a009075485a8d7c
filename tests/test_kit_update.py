"""Checks of the late kit update script on small made-up inputs."""

import gzip
import os
import sys
import tempfile
import unittest
from unittest import mock

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))

import kit_update as kit  # noqa: E402

CELLS = os.path.join(HERE, "cases", "kit_cells.lib")
RULES = os.path.join(HERE, "cases", "kit_rules.rules")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read(path):
    with open(path) as stream:
        return stream.read()


class LibertyCells(unittest.TestCase):

    def setUp(self):
        self.text = read(CELLS)
        self.cells = {cell["name"]: cell for cell in kit.parse_liberty(self.text, CELLS)}

    def test_groups_outside_comments_and_strings(self):
        self.assertEqual(len(self.cells), 7)
        self.assertEqual(self.cells["DFFHQNx1_ASAP7_75t_SL"]["groups"], {"ff"})
        self.assertEqual(self.cells["DHLx1_ASAP7_75t_SL"]["groups"], {"latch"})
        self.assertEqual(self.cells["ICGx1_ASAP7_75t_SL"]["groups"], {"clock_gating_integrated_cell", "statetable"})
        self.assertEqual(self.cells["NAND2x1_ASAP7_75t_SL"]["groups"], set())

    def test_classes(self):
        banned = {name: kit.banned_class(name, cell["groups"]) for name, cell in self.cells.items()}
        self.assertEqual(banned, {
            "DFFHQNx1_ASAP7_75t_SL": "flop",
            "DHLx1_ASAP7_75t_SL": "latch",
            "ICGx1_ASAP7_75t_SL": "clock gate",
            "NAND2xp33_ASAP7_75t_SL": "xp33",
            "NAND2x1_ASAP7_75t_SL": None,
            "DFFHQNx1_ASAP7_75t_R": None,
            "INVxp33_ASAP7_75t_R": None,
        })

    def test_cut_keeps_the_other_cells_whole(self):
        banned = [cell for name, cell in self.cells.items() if kit.banned_class(name, cell["groups"])]
        kept = kit.cut_cells(self.text, banned)
        left = {cell["name"]: cell for cell in kit.parse_liberty(kept, "cut")}
        self.assertEqual(set(left), {"NAND2x1_ASAP7_75t_SL", "DFFHQNx1_ASAP7_75t_R", "INVxp33_ASAP7_75t_R"})
        for name, cell in left.items():
            original = self.cells[name]
            self.assertEqual(kept[cell["start"]:cell["end"]], self.text[original["start"]:original["end"]])
        self.assertNotIn("\n\n\n", kept)

    def test_unbalanced_library_fails(self):
        with self.assertRaises(kit.KitError):
            kit.parse_liberty(self.text.rstrip().rstrip("}"), "short")

    def test_liberty_update_writes_gzip_the_same_each_time(self):
        with tempfile.TemporaryDirectory() as folder:
            source = os.path.join(folder, "cells_SLVT_SS_nldm.lib.gz")
            with gzip.open(source, "wt", encoding="latin-1") as stream:
                stream.write(self.text)
            outputs = []
            for index in range(2):
                target = os.path.join(folder, f"out{index}.lib.gz")
                result = kit.update_liberty(source, target)
                with open(target, "rb") as stream:
                    outputs.append(stream.read())
            self.assertEqual(result["corner"], "SS")
            self.assertEqual(result["removed"], 4)
            self.assertEqual(outputs[0], outputs[1])
            with gzip.open(target, "rt", encoding="latin-1") as stream:
                self.assertNotIn("DFFHQNx1_ASAP7_75t_SL", stream.read())


class DontUsePatterns(unittest.TestCase):

    def test_patterns_match_the_banned_cells_exactly(self):
        banned = {"DFFHQNx1_ASAP7_75t_SL": "flop", "DFFHQNx2_ASAP7_75t_SL": "flop",
                  "ICGx2p67DC_ASAP7_75t_SL": "clock gate", "NAND2xp33_ASAP7_75t_SL": "xp33"}
        names = set(banned) | {"DFFHQNx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_SL", "DFFHQNV2Xx1_ASAP7_75t_L"}
        self.assertEqual(kit.dont_use_patterns(banned, names),
                         ["*xp33_ASAP7_75t_SL", "DFFHQNx*_ASAP7_75t_SL", "ICGx*_ASAP7_75t_SL"])

    def test_a_pattern_that_takes_too_much_gives_the_names(self):
        banned = {"DFFHQNx1_ASAP7_75t_SL": "flop"}
        names = set(banned) | {"DFFHQNx2_ASAP7_75t_SL"}
        self.assertEqual(kit.dont_use_patterns(banned, names), ["DFFHQNx1_ASAP7_75t_SL"])


class ExtractionRules(unittest.TestCase):

    def update(self, source):
        with tempfile.TemporaryDirectory() as folder:
            target = os.path.join(folder, "out.rules")
            counts = kit.update_rules(source, target, LAYERS)
            return counts, read(target).split("\n")

    def test_capacitance_columns_only(self):
        with mock.patch.dict(kit.CAP_FACTORS, {"M1": 1.10, "M5": 1.06}, clear=True):
            counts, lines = self.update(RULES)
        original = read(RULES).split("\n")
        changed = {original[index]: line for index, line in enumerate(lines) if line != original[index]}
        self.assertEqual(changed, {
            "0.018 1e-04 2e-05 0.0156435": "0.018 0.00011 2.2e-05 0.0156435",
            "0.108 0 4e-05 0.0156435": "0.108 0 4.4e-05 0.0156435",
            "0.024 5e-05 3e-05 0.00444732": "0.024 5.3e-05 3.18e-05 0.00444732",
            "0 0 2e-05 0.00444732": "0 0 2.12e-05 0.00444732",
        })
        self.assertEqual(dict(counts), {"M1": [1, 2], "M5": [2, 2]})

    def test_every_layer_needs_a_table(self):
        with self.assertRaisesRegex(kit.KitError, "no capacitance table for M2 M3 M4 M6 M7"):
            self.update(RULES)

    def test_short_table_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            source = os.path.join(folder, "short.rules")
            with open(source, "w") as stream:
                stream.write(read(RULES).replace("DIST count 2 width 0.018\n0.018", "DIST count 3 width 0.018\n0.018"))
            with mock.patch.dict(kit.CAP_FACTORS, {"M1": 1.10}, clear=True):
                with self.assertRaises(kit.KitError):
                    kit.update_rules(source, os.path.join(folder, "out.rules"), LAYERS)


class FlowRc(unittest.TestCase):

    def test_layers_and_generic_wire(self):
        lines = [f"set_layer_rc -layer M{level} -resistance 1.0E-02 -capacitance 1.00000E-01" for level in range(1, 8)]
        lines += ["set_wire_rc -signal -resistance 3.0E-02 -capacitance 2.00000E-01",
                  "set_layer_rc -via V1 -resistance 1.72E-02"]
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "setRC.tcl")
            with open(path, "w") as stream:
                stream.write("\n".join(lines) + "\n")
            kit.update_set_rc(path)
            result = read(path).split("\n")
        self.assertIn("set_layer_rc -layer M4 -resistance 1.0E-02 -capacitance 1.10000E-01", result)
        self.assertIn("set_layer_rc -layer M5 -resistance 1.0E-02 -capacitance 1.06000E-01", result)
        self.assertIn("set_wire_rc -signal -resistance 3.0E-02 -capacitance 2.20000E-01", result)
        self.assertIn("set_layer_rc -via V1 -resistance 1.72E-02", result)

    def test_missing_layer_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "setRC.tcl")
            with open(path, "w") as stream:
                stream.write("set_layer_rc -layer M1 -resistance 1.0E-02 -capacitance 1.0E-01\n")
            with self.assertRaises(kit.KitError):
                kit.update_set_rc(path)


if __name__ == "__main__":
    unittest.main()
