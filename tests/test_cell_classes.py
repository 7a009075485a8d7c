"""Classes, areas and hold ends of scripts/cell_classes.py on a small hand-made netlist."""

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cell_classes.py"
BAD = ROOT / "tests" / "cases" / "cell_classes_bad.v"

# Master: width, height and pins (inputs, outputs)
MASTERS = {
    "HB1xp67_ASAP7_75t_R": (0.216, 0.27, ["A"], ["Y"]),
    "BUFx2_ASAP7_75t_R": (0.324, 0.27, ["A"], ["Y"]),
    "INVx1_ASAP7_75t_R": (0.162, 0.27, ["A"], ["Y"]),
    "AND2x2_ASAP7_75t_R": (0.324, 0.27, ["A", "B"], ["Y"]),
    "SDFHx1_ASAP7_75t_R": (1.35, 0.27, ["CLK", "D", "SE", "SI"], ["QN"]),
    "DLLx1_ASAP7_75t_R": (0.81, 0.27, ["CLK", "D"], ["Q"]),
    "ICGx1_ASAP7_75t_R": (0.972, 0.27, ["CLK", "ENA", "SE"], ["GCLK"]),
}

# Hold cells: hold1 and hold2 in series into an SI pin, hold3 into a D pin, hold4 into
# an SI pin and a gate, hold5 into hold6 (to a D pin) and hold7 (to the SRAM)
NETLIST = r"""// Hand-made routed netlist for the cell class tests
module small (clock,
    hclock,
    scan_in,
    scan_out,
    data_in);
 input clock;
 input hclock;
 input scan_in;
 output scan_out;
 input [1:0] data_in;

 wire scan_in_buffered;
 wire si_a;
 wire si_first;
 wire [1:0] ram_out;

 BUFx2_ASAP7_75t_R port_buffer_0 (.A(scan_in),
    .Y(scan_in_buffered));
 HB1xp67_ASAP7_75t_R hold1 (.A(scan_in_buffered),
    .Y(si_a));
 HB1xp67_ASAP7_75t_R hold2 (.A(si_a),
    .Y(si_first));
 HB1xp67_ASAP7_75t_R hold3 (.A(data_in[0]),
    .Y(d_second));
 HB1xp67_ASAP7_75t_R hold4 (.A(q_first),
    .Y(q_first_held));
 HB1xp67_ASAP7_75t_R hold5 (.A(data_in[1]),
    .Y(d_third_held));
 HB1xp67_ASAP7_75t_R hold6 (.A(d_third_held),
    .Y(d_third));
 HB1xp67_ASAP7_75t_R hold7 (.A(d_third_held),
    .Y(to_ram));
 SDFHx1_ASAP7_75t_R \u_core.first_q$_DFF_P_  (.CLK(gated),
    .D(ram_out[0]),
    .SE(1'b0),
    .SI(si_first),
    .QN(q_first));
 SDFHx1_ASAP7_75t_R \u_core.second_q$_DFF_P_  (.CLK(clock_leaf),
    .D(d_second),
    .SE(1'b0),
    .SI(q_first_held),
    .QN(q_second));
 SDFHx1_ASAP7_75t_R \third_q$_DFF_P_  (.CLK(clock_leaf),
    .D(d_third),
    .SE(1'b0),
    .SI(lock_q),
    .QN(q_third));
 BUFx2_ASAP7_75t_R clkbuf_leaf_0_clock (.A(clock),
    .Y(clock_leaf));
 BUFx2_ASAP7_75t_R hclk_delay1 (.A(hclock),
    .Y(hclock_late));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(hclock_late),
    .D(q_second),
    .Q(lock_q));
 ICGx1_ASAP7_75t_R \u_core.u_gate.u_icg  (.CLK(clock_leaf),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated));
 AND2x2_ASAP7_75t_R _1_ (.A(q_first_held),
    .B(ram_out[1]),
    .Y(enable_early));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(enable_early),
    .Y(enable_late));
 INVx1_ASAP7_75t_R remap1 (.A(enable_late),
    .Y(enable_low));
 INVx1_ASAP7_75t_R \u_core._2_  (.A(enable_low),
    .Y(enable));
 BUFx2_ASAP7_75t_R load_slew1 (.A(q_third),
    .Y(q_third_buffered));
 fakeram7_64x256 \u_ram.u_ram  (.clk(clock),
    .addr_in({to_ram,
    1'b0}),
    .rd_out({ram_out[1],
    ram_out[0]}));
 assign scan_out = q_third_buffered;
endmodule
"""

EXPECTED_CELLS = {
    "hold": ["HB1xp67_ASAP7_75t_R"] * 7,
    "setup rebuffer": ["BUFx2_ASAP7_75t_R"],
    "setup logic": ["INVx1_ASAP7_75t_R"],
    "design repair": ["BUFx2_ASAP7_75t_R"],
    "port buffer": ["BUFx2_ASAP7_75t_R"],
    "clock tree": ["BUFx2_ASAP7_75t_R"],
    "hclk delay": ["BUFx2_ASAP7_75t_R"],
    "scan lockup": ["DLLx1_ASAP7_75t_R"],
    "flop": ["SDFHx1_ASAP7_75t_R"] * 3,
    "clock gate": ["ICGx1_ASAP7_75t_R"],
    "logic": ["AND2x2_ASAP7_75t_R", "INVx1_ASAP7_75t_R"],
}


def lef_text():
    lines = ["VERSION 5.8 ;"]
    for master, (width, height, inputs, outputs) in MASTERS.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width} BY {height} ;"]
        for pin, direction in [(pin, "INPUT") for pin in inputs] + [(pin, "OUTPUT") for pin in outputs]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
        lines.append(f"END {master}")
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


def area(master):
    return MASTERS[master][0] * MASTERS[master][1]


class CellClasses(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.lef = Path(self.folder.name) / "cells.lef"
        self.lef.write_text(lef_text())

    def run_classes(self, text=None, path=None):
        if path is None:
            path = Path(self.folder.name) / "small.v"
            path.write_text(text)
        figures = Path(self.folder.name) / "figures.json"
        result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--lef", str(self.lef),
                                 "--json", str(figures)], capture_output=True, text=True)
        data = json.loads(figures.read_text()) if result.returncode == 0 else None
        return result.returncode, result.stdout + result.stderr, data

    def test_each_class_is_counted_with_its_area(self):
        status, output, data = self.run_classes(NETLIST)
        self.assertEqual(status, 0, output)
        for cls, masters in EXPECTED_CELLS.items():
            self.assertEqual(data["classes"][cls]["cells"], len(masters), cls)
            self.assertAlmostEqual(data["classes"][cls]["area_um2"], sum(map(area, masters)), places=4, msg=cls)
        self.assertEqual(data["standard_cells"]["cells"], 20)
        self.assertAlmostEqual(data["standard_cells"]["area_um2"],
                               sum(area(master) for masters in EXPECTED_CELLS.values() for master in masters), places=4)
        self.assertEqual(data["macros"], {"fakeram7_64x256": 1})
        self.assertIn("standard cells        20", output)

    def test_hold_cells_are_classed_by_the_end_of_their_chain(self):
        status, output, data = self.run_classes(NETLIST)
        self.assertEqual(status, 0, output)
        self.assertEqual(data["hold_by_end"], {"scan-in": 2, "D": 2, "other": 3})
        self.assertEqual(data["hold_other_ends"],
                         {"D and fakeram7_64x256 pin": 1, "SI and logic input": 1, "fakeram7_64x256 pin": 1})
        self.assertEqual(data["hold_chains"], {"1": {"chains": 2, "cells": 2}, "2": {"chains": 2, "cells": 5}})

    def test_a_third_hold_cell_in_series_deepens_the_chain(self):
        text = NETLIST.replace(".Y(si_first));", ".Y(si_b));\n HB1xp67_ASAP7_75t_R hold8 (.A(si_b),\n    .Y(si_first));")
        status, output, data = self.run_classes(text)
        self.assertEqual(status, 0, output)
        self.assertEqual(data["hold_by_end"], {"scan-in": 3, "D": 2, "other": 3})
        self.assertEqual(data["hold_chains"], {"1": {"chains": 2, "cells": 2}, "2": {"chains": 1, "cells": 3},
                                               "3": {"chains": 1, "cells": 3}})

    def test_hold_cell_that_drives_an_output_port_is_other(self):
        text = NETLIST.replace("assign scan_out = q_third_buffered;", "assign scan_out = si_a;")
        status, output, data = self.run_classes(text)
        self.assertEqual(status, 0, output)
        self.assertEqual(data["hold_by_end"], {"scan-in": 1, "D": 2, "other": 4})
        self.assertEqual(data["hold_other_ends"]["SI and output port"], 1)

    def test_bad_input_fails_on_its_unplaced_instance(self):
        status, output, _ = self.run_classes(path=BAD)
        self.assertNotEqual(status, 0, output)
        self.assertIn("instance spare_buffer (BUFx2_ASAP7_75t_R) has no class", output)

    def test_unparsed_statement_fails(self):
        text = NETLIST.replace(" assign scan_out", " always @(posedge clock) held <= scan_in;\n assign scan_out")
        status, output, _ = self.run_classes(text)
        self.assertNotEqual(status, 0, output)
        self.assertIn("small.v:", output)

    def test_positional_connection_fails(self):
        text = NETLIST.replace("BUFx2_ASAP7_75t_R load_slew1 (.A(q_third),\n    .Y(q_third_buffered));",
                               "BUFx2_ASAP7_75t_R load_slew1 (q_third, q_third_buffered);")
        status, output, _ = self.run_classes(text)
        self.assertNotEqual(status, 0, output)
        self.assertIn("connections must be by pin name", output)

    def test_master_missing_from_the_lefs_fails(self):
        text = NETLIST.replace("AND2x2_ASAP7_75t_R _1_", "AND2x4_ASAP7_75t_R _1_")
        status, output, _ = self.run_classes(text)
        self.assertNotEqual(status, 0, output)
        self.assertIn("AND2x4_ASAP7_75t_R", output)

    def test_second_module_fails(self):
        status, output, _ = self.run_classes(NETLIST + "module other ();\nendmodule\n")
        self.assertNotEqual(status, 0, output)
        self.assertIn("2 modules", output)

    def test_inserted_name_inside_a_hierarchy_fails(self):
        text = NETLIST.replace("rebuffer1", "\\u_core.rebuffer1 ")
        status, output, _ = self.run_classes(text)
        self.assertNotEqual(status, 0, output)
        self.assertIn("instance u_core.rebuffer1 (BUFx2_ASAP7_75t_R) has no class", output)

if __name__ == "__main__":
    unittest.main()
