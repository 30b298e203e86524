# ============================================================================
# test_check_floorplan.py : floorplan check against good and doctored cases
# ============================================================================

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"


def run_check(def_text=None, config_text=None, limits_text=None, lef=None):
    """Runs the check on the case, with any of its files replaced."""
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        files = {}
        for name, text, original in (("lane.def", def_text, "lane.def"),
                                     ("lane_config.mk", config_text, "lane_config.mk"),
                                     ("lane.limits.toml", limits_text, "lane.limits.toml")):
            path = folder / name
            path.write_text(text if text is not None else (CASE / original).read_text())
            files[name] = path
        result = subprocess.run(
            [sys.executable, str(SCRIPT), "--level", "lane", "--config", str(files["lane_config.mk"]),
             "--def", str(files["lane.def"]), "--limits", str(files["lane.limits.toml"]),
             "--lef", str(lef or CASE / "cells.lef")],
            capture_output=True, text=True)
        return result.returncode, result.stdout


def failed_checks(output):
    return {line.split()[0] for line in output.splitlines() if " FAIL " in f" {line} "}


class CheckFloorplan(unittest.TestCase):
    def setUp(self):
        self.def_text = (CASE / "lane.def").read_text()
        self.config_text = (CASE / "lane_config.mk").read_text()

    def doctored(self, old, new):
        self.assertIn(old, self.def_text)
        return self.def_text.replace(old, new)

    def test_case_passes(self):
        code, output = run_check()
        self.assertEqual(code, 0, output)
        self.assertIn("PASS", output)

    def test_pin_on_wrong_edge(self):
        code, output = run_check(def_text=self.doctored("PLACED ( 19958 5000 )", "PLACED ( 42 9000 )"))
        self.assertEqual(code, 1, output)
        self.assertIn("pin", failed_checks(output))

    def gated_case(self, enable_master):
        """Segment 0 ends on an end gate whose scan_en input comes through one cell."""
        text = self.doctored("COMPONENTS 5 ;", "COMPONENTS 7 ;\n"
                             "    - scan_end_0 AND2_CASE + PLACED ( 8640 7020 ) N ;\n"
                             "    - scan_en_cell " + enable_master + " + PLACED ( 8640 6480 ) N ;")
        text = text.replace("PINS 8 ;", "PINS 9 ;\n"
                            "    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL\n"
                            "      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 6200 ) N ;")
        text = text.replace("    - scan_out[0] ( PIN scan_out[0] ) ( u_tx.sync.stage2_q QN ) ;",
                            "    - tx_sync_qn ( u_tx.sync.stage2_q QN ) ( scan_end_0 A ) ;\n"
                            "    - scan_out[0] ( PIN scan_out[0] ) ( scan_end_0 Y ) ;\n"
                            "    - scan_en ( PIN scan_en ) ( scan_en_cell A ) ;\n"
                            "    - scan_en_tree ( scan_en_cell Y ) ( scan_end_0 B ) ;")
        config = self.config_text.replace("{clk_a clk_b scan_in scan_out}", "{clk_a clk_b scan_in scan_out scan_en}")
        config += "export SCAN_ENABLE     = scan_en\nexport SCAN_END_GATE   = AND2_CASE\n"
        return run_check(def_text=text, config_text=config)

    def test_end_gate_on_buffered_enable(self):
        code, output = self.gated_case("BUFx2_CASE")
        self.assertEqual(code, 0, output)

    def test_end_gate_behind_inverted_enable(self):
        code, output = self.gated_case("INV_CASE")
        self.assertEqual(code, 1, output)
        self.assertIn("chains", failed_checks(output))

    def test_broken_chain(self):
        code, output = run_check(def_text=self.doctored("( u_tx.sync.stage2_q SI ) ", ""))
        self.assertEqual(code, 1, output)
        self.assertIn("chains", failed_checks(output))

    def test_chain_ends_on_synchronizer(self):
        code, output = run_check(def_text=self.def_text.replace("u_rx.data_q", "u_rx.sync2.stage1_q"))
        self.assertEqual(code, 1, output)
        self.assertIn("ends on synchronizer stage", output)

    def test_domain_order(self):
        text = self.doctored("( PIN clk_a ) ( u_tx.data_q CLK )", "( PIN clk_a )")
        text = text.replace("( PIN clk_b )", "( PIN clk_b ) ( u_tx.data_q CLK )")
        code, output = run_check(def_text=text)
        self.assertEqual(code, 1, output)
        self.assertIn("returns to an earlier domain", output)

    def test_pin_above_top_layer(self):
        code, output = run_check(def_text=self.doctored(
            "- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL\n      + LAYER M6",
            "- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL\n      + LAYER M7"))
        self.assertEqual(code, 1, output)
        self.assertIn("routing", failed_checks(output))

    def test_grid_above_partition_layer(self):
        code, output = run_check(def_text=self.doctored("NEW M5 120", "NEW M7 120"))
        self.assertEqual(code, 1, output)
        self.assertIn("grid wiring on M7", output)

    def test_grid_pins_above_supply_layer(self):
        limits = (CASE / "lane.limits.toml").read_text().replace('top_supply_layer = "M6"', 'top_supply_layer = "M5"')
        code, output = run_check(limits_text=limits)
        self.assertEqual(code, 1, output)
        self.assertIn("grid pins on M6, not M5", output)

    def test_limits_without_supply_layer_cannot_check(self):
        limits = (CASE / "lane.limits.toml").read_text().replace('top_supply_layer = "M6"\n', "")
        code, output = run_check(limits_text=limits)
        self.assertEqual(code, 2, output)
        self.assertIn("top_supply_layer", output)

    def test_utilization_off_target(self):
        code, output = run_check(config_text=self.config_text.replace("UTILIZATION = 58", "UTILIZATION = 70"))
        self.assertEqual(code, 1, output)
        self.assertIn("utilization", failed_checks(output))

    def test_rows_overfilled(self):
        rows = [line for line in self.def_text.splitlines(keepends=True) if line.startswith("ROW ")]
        text = self.def_text.replace("".join(rows), "".join(rows[:14]))
        code, output = run_check(def_text=text)
        self.assertEqual(code, 1, output)
        self.assertIn("placed", failed_checks(output))
        self.assertIn("utilization", failed_checks(output))

    def test_unplaced_cell(self):
        code, output = run_check(def_text=self.doctored("scan_end_1 BUFx2_CASE + PLACED ( 8640 7560 ) N",
                                                        "scan_end_1 BUFx2_CASE"))
        self.assertEqual(code, 1, output)
        self.assertIn("placed", failed_checks(output))

    def test_missing_library_cannot_check(self):
        with tempfile.NamedTemporaryFile("w", suffix=".lef") as empty:
            empty.write("VERSION 5.8 ;\n")
            empty.flush()
            code, output = run_check(lef=empty.name)
        self.assertEqual(code, 2, output)
        self.assertIn("cannot check", output)


if __name__ == "__main__":
    unittest.main()
