# ============================================================================
# test_hold_account.py : hold account datasheet on good and bad figures
# ============================================================================

import pathlib
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "hold_account"
SCRIPT = ROOT / "scripts" / "hold_account.py"
LEVELS = ("pcs_lane", "gaillardia_pcs")


def set_figure(text, name, value):
    """Text with the value of one figure replaced."""
    pattern = rf"^(FIGURE {re.escape(name)}) \S+"
    changed, count = re.subn(pattern, rf"\g<1> {value}", text, flags=re.M)
    assert count == 1, name
    return changed


class HoldAccount(unittest.TestCase):
    def setUp(self):
        self.folder = pathlib.Path(self.enterContext(tempfile.TemporaryDirectory()))
        self.texts = {level: (CASES / f"{level}_SS.txt").read_text() for level in LEVELS}
        for level in LEVELS:
            (self.folder / level).mkdir()
            (self.folder / level / "final.odb").write_bytes(level.encode())
        self.out = self.folder / "hold_account.rst"

    def account(self, run="W"):
        files = []
        for level in LEVELS:
            path = self.folder / f"{level}_SS.txt"
            path.write_text(self.texts[level])
            files.append(str(path))
        result = subprocess.run([sys.executable, str(SCRIPT), "--run", run, "--layout", str(self.folder),
                                 "--figures", *files, "--out", str(self.out)],
                                capture_output=True, text=True, cwd=ROOT)
        return result.returncode, result.stdout + result.stderr

    # ---------------------------------------------------------------- good figures
    def test_run_w_figures_give_the_datasheet(self):
        code, output = self.account()
        self.assertEqual(code, 0, output)
        text = self.out.read_text()
        self.assertIn("Do not edit by hand", text)
        self.assertIn("layout run W", text)
        self.assertRegex(text, r"- 4,417\n\s+- 262.85\n\s+- 5,302.76\n\s+- 4.96\n\s+- 8\n\s+- within")
        self.assertRegex(text, r"- 5,801\n\s+- 362.91\n\s+- 8,436.82\n\s+- 4.30\n\s+- 10\n\s+- within")
        self.assertIn("Macro pin, Cross-domain shift\n     - 307\n     - Macro pin", text)

    # ---------------------------------------------------------------- bad figures
    def test_share_over_budget_fails_but_is_written(self):
        text = set_figure(self.texts["pcs_lane"], "layout.pcs_lane.cell_area", "3000.00")
        self.texts["pcs_lane"] = set_figure(text, "layout.pcs_lane.hold.total.share", "8.76")
        code, output = self.account()
        self.assertEqual(code, 1, output)
        self.assertIn("pcs_lane 8.76% of cell area, limit 8%: OVER", output)
        self.assertIn("- over", self.out.read_text())

    def test_missing_figure_fails(self):
        self.texts["gaillardia_pcs"] = re.sub(r"^FIGURE layout.gaillardia_pcs.hold.macro_pin.area .*\n", "",
                                              self.texts["gaillardia_pcs"], flags=re.M)
        code, output = self.account()
        self.assertEqual(code, 1, output)
        self.assertIn("no figure layout.gaillardia_pcs.hold.macro_pin.area", output)
        self.assertFalse(self.out.exists())

    def test_failed_session_fails(self):
        self.texts["pcs_lane"] = set_figure(self.texts["pcs_lane"], "layout.pcs_lane.SS.exit_status", "1")
        code, output = self.account()
        self.assertEqual(code, 1, output)
        self.assertIn("ended with status 1", output)

    def test_unparsed_line_fails(self):
        self.texts["pcs_lane"] += "Error: layout_figures.tcl, 13 STA-1640\n"
        code, output = self.account()
        self.assertEqual(code, 1, output)
        self.assertIn("unparsed line", output)

    def test_database_without_hold_cells_fails(self):
        text = self.texts["pcs_lane"]
        text = re.sub(r"^(FIGURE layout\.pcs_lane\.hold\.\S+\.(buffers|shared_buffers)) \S+", r"\1 0", text, flags=re.M)
        text = re.sub(r"^(FIGURE layout\.pcs_lane\.hold\.\S+\.(area|share)) \S+", r"\1 0.00", text, flags=re.M)
        self.texts["pcs_lane"] = re.sub(r"^FIGURE layout\.pcs_lane\.hold\.serves\..*\n", "", text, flags=re.M)
        code, output = self.account()
        self.assertEqual(code, 1, output)
        self.assertIn("pcs_lane: no hold cell found", output)

    def test_own_checks_fail_a_level_without_hold_cells(self):
        text = set_figure(self.texts["pcs_lane"], "layout.pcs_lane.hold.total.buffers", "0")
        path = self.folder / "zero.txt"
        path.write_text(text)
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "own_checks.py"), str(path)],
                                capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"layout.pcs_lane.hold.total.buffers\s+0\s+>= 1\s+FAIL")

    def test_kinds_that_do_not_add_up_fail(self):
        self.texts["gaillardia_pcs"] = set_figure(
            self.texts["gaillardia_pcs"], "layout.gaillardia_pcs.hold.same_domain.port_delay.buffers", "180")
        code, output = self.account()
        self.assertEqual(code, 1, output)
        self.assertIn("the kinds of same_domain do not add up", output)

    def test_missing_database_fails(self):
        (self.folder / "gaillardia_pcs" / "final.odb").unlink()
        code, output = self.account()
        self.assertEqual(code, 1, output)
        self.assertIn("missing", output)

    def test_unnamed_run_fails(self):
        code, output = self.account(run=" ")
        self.assertEqual(code, 1, output)
        self.assertIn("no layout run named", output)


if __name__ == "__main__":
    unittest.main()
