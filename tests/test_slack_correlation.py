"""Summary of scripts/slack_correlation.py on six made-up endpoints, and the inputs it must refuse."""

import importlib.util
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "slack_correlation.py"
CASE = ROOT / "tests" / "cases" / "slack_correlation"
BAD = ROOT / "tests" / "cases" / "slack_correlation_bad.tsv"
VIEWS = ("placement", "groute", "extracted")

spec = importlib.util.spec_from_file_location("slack_correlation", SCRIPT)
slack_correlation = importlib.util.module_from_spec(spec)
spec.loader.exec_module(slack_correlation)


class SlackCorrelation(unittest.TestCase):

    def setUp(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.folder = Path(folder.name)
        for view in VIEWS:
            shutil.copy(CASE / f"{view}.tsv", self.folder / f"{view}.tsv")

    def paths(self):
        return [str(self.folder / f"{view}.tsv") for view in VIEWS]

    def edit(self, view, old, new):
        path = self.folder / f"{view}.tsv"
        text = path.read_text()
        self.assertIn(old, text)
        path.write_text(text.replace(old, new))

    def refusal(self):
        with self.assertRaises(slack_correlation.TableError) as caught:
            slack_correlation.gather(self.paths())
        return str(caught.exception)

    def rows(self):
        levels = slack_correlation.gather(self.paths())
        self.assertEqual(list(levels), ["case"])
        return {(selection, corner, check, stage): (count, figures)
                for selection, corner, check, stage, count, figures
                in slack_correlation.summary_rows(levels["case"], 50.0, 100.0)}

    def test_percentile_interpolates_between_ranks(self):
        values = [3.0, -4.0, 0.0, 10.0, -2.0]
        self.assertEqual(slack_correlation.percentile(values, 0.0), -4.0)
        self.assertEqual(slack_correlation.percentile(values, 50.0), 0.0)
        self.assertAlmostEqual(slack_correlation.percentile(values, 5.0), -3.6)
        self.assertAlmostEqual(slack_correlation.percentile(values, 95.0), 8.6)
        self.assertEqual(slack_correlation.percentile(values, 100.0), 10.0)
        self.assertEqual(slack_correlation.percentile([7.0], 1.0), 7.0)

    def test_changes_of_each_stage_and_of_both(self):
        rows = self.rows()
        # Placement changes at FF hold: -4, -2, 0, 2 and 10; the output port has no hold check.
        count, figures = rows[("all", "ff", "hold", "placement")]
        self.assertEqual(count, 5)
        minimum, p01, p1, p5, median, p95, maximum = figures
        self.assertEqual((minimum, median, maximum), (-4.0, 0.0, 10.0))
        self.assertAlmostEqual(p1, -3.92)
        self.assertAlmostEqual(p95, 8.4)
        # u_d.q_reg/D has 60 ps of extracted hold, so it leaves the near set.
        count, figures = rows[("hold < 50", "ff", "hold", "placement")]
        self.assertEqual(count, 4)
        self.assertEqual((figures[0], figures[4], figures[6]), (-4.0, -1.0, 2.0))
        # Global route changes 1, -6, -1, 0; the larger of the two stages' 1, -2, 0, 2.
        count, figures = rows[("hold < 50", "ff", "hold", "groute")]
        self.assertEqual((figures[0], figures[6]), (-6.0, 1.0))
        count, figures = rows[("hold < 50", "ff", "hold", "both")]
        self.assertEqual((figures[0], figures[4], figures[6]), (-2.0, 0.5, 2.0))

    def test_setup_rows_count_the_setup_only_endpoint(self):
        rows = self.rows()
        count, figures = rows[("all", "ss", "setup", "placement")]
        self.assertEqual(count, 6)
        self.assertEqual(figures[0], -8.0)
        # Only result[0] (50 ps) lies under 100 ps of extracted setup slack at SS.
        count, figures = rows[("setup < 100", "ss", "setup", "groute")]
        self.assertEqual((count, figures[0]), (1, 5.0))
        count, figures = rows[("setup < 100", "ff", "setup", "both")]
        self.assertEqual(count, 0)
        self.assertEqual(figures, [None] * 7)

    def test_unparsed_line_fails(self):
        self.edit("groute", "u_b.q_reg/D\t81.000", "u_b.q_reg/D\t81.0.0")
        self.assertIn("unparsed line (slack '81.0.0')", self.refusal())

    def test_short_line_fails(self):
        self.edit("extracted", "\t320.000\n", "\n")
        self.assertIn("unparsed line (4 fields, 5 expected)", self.refusal())

    def test_missing_endpoint_fails(self):
        self.edit("placement", "u_c.u_ram/addr_in[3]\t88.000\t398.000\t38.000\t328.000\n", "")
        self.assertIn("1 endpoints only in the extracted view, such as u_c.u_ram/addr_in[3]", self.refusal())

    def test_extra_endpoint_fails(self):
        self.edit("groute", "result[0]\t", "result[1]\tNA\t45.000\tNA\t345.000\nresult[0]\t")
        self.assertIn("1 endpoints only in the groute view, such as result[1]", self.refusal())

    def test_check_timed_in_one_view_only_fails(self):
        self.edit("placement", "result[0]\tNA", "result[0]\t12.000")
        self.assertIn("result[0] ss_hold is timed in only one of placement and extracted", self.refusal())

    def test_missing_view_fails(self):
        (self.folder / "groute.tsv").unlink()
        message = self.refusal()
        self.assertIn("not readable", message)
        self.assertIn("case: no groute view", message)

    def test_header_and_tags_are_required(self):
        self.edit("extracted", "# level case\n", "")
        self.edit("placement", "endpoint\tss_hold", "pin\tss_hold")
        message = self.refusal()
        self.assertIn("extracted.tsv: no '# level' line", message)
        self.assertIn("unparsed line (expected the header)", message)

    def test_bad_case_fails_on_both_faults(self):
        result = subprocess.run([sys.executable, str(SCRIPT), str(BAD), str(CASE / "groute.tsv"),
                                 str(CASE / "extracted.tsv")], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL: ", result.stdout)
        self.assertIn("unparsed line (4 fields, 5 expected)", result.stdout)
        self.assertIn("2 endpoints only in the extracted view", result.stdout)
        self.assertNotIn("Generated by", result.stdout)

    def test_tables_name_their_command(self):
        out = self.folder / "tables.rst"
        result = subprocess.run([sys.executable, str(SCRIPT), *self.paths(), "--out", str(out)],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout)
        text = out.read_text()
        self.assertTrue(text.startswith(".. Generated by python3 scripts/slack_correlation.py "))
        self.assertIn("case: 6 endpoints", text)
        self.assertIn("hold < 50    FF      hold   both", text)


if __name__ == "__main__":
    unittest.main()
