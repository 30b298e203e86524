# ============================================================================
# test_own_checks.py : own checks seen to fail on bad inputs
# ============================================================================

import pathlib
import shutil
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
WORK = ROOT / "build" / "own" / "tests"
JUDGE = ROOT / "scripts" / "own_checks.py"
LAYOUT = ROOT / "build" / "layout"


def judge(*files, checks=()):
    command = [sys.executable, str(JUDGE)] + [f"--check={check}" for check in checks] + [str(path) for path in files]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def verdicts(output):
    """Verdict of each figure in the judge's table."""
    table = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) >= 3 and words[-1] in ("PASS", "FAIL", "info"):
            table[words[0]] = words[-1]
    return table


def make(target, **settings):
    command = ["make", "--no-print-directory", target] + [f"{name}={value}" for name, value in settings.items()]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def fresh(name):
    folder = WORK / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    return folder


# ---------------------------------------------------------------- judge
class Judge(unittest.TestCase):
    def test_complete_figures_pass(self):
        code, output = judge(CASES / "own_checks" / "reset_x_good.txt", checks=["reset_x"])
        self.assertEqual(code, 0, output)

    def test_zero_checks_fail(self):
        code, output = judge(CASES / "own_checks" / "reset_x_zero.txt", checks=["reset_x"])
        self.assertEqual(code, 1, output)
        self.assertEqual(verdicts(output)["reset_x.each.checks"], "FAIL")

    def test_negative_unread_and_unknown_figures_fail(self):
        code, output = judge(CASES / "own_checks" / "flat_bad.txt")
        self.assertEqual(code, 1, output)
        table = verdicts(output)
        self.assertEqual(table["flat.func.SS.setup.core_clk"], "FAIL")
        self.assertEqual(table["flat.func.SS.setup.tx_clk"], "FAIL")
        self.assertEqual(table["flat.func.SS.hold.core_clk"], "PASS")
        self.assertEqual(table["timing.core_clk.setup"], "FAIL")
        self.assertIn("unparsed line", output)

    def test_lane_port_without_register_and_missing_arrival_fail(self):
        code, output = judge(CASES / "own_checks" / "flat_lanes_bad.txt", checks=["flat"])
        self.assertEqual(code, 1, output)
        table = verdicts(output)
        self.assertEqual(table["flat.func.SS.lane0_rx_data.ports_without_register"], "PASS")
        self.assertEqual(table["flat.func.SS.lane1_rx_data.ports_without_register"], "FAIL")
        self.assertEqual(table["flat.func.SS.lane0_rx_data.u_lane0.arrival"], "info")
        self.assertIn("no figure flat.func.SS.lane1_rx_data.u_lane*.arrival", output)
        self.assertIn("no figure flat.func.TT.lane0_rx_data.u_lane*.arrival", output)
        self.assertNotIn("no figure flat.func.SS.lane0_rx_data.u_lane*.arrival", output)
        self.assertNotIn("no figure flat.func.SS.lane1_tx_data.u_lane*.arrival", output)

    def test_missing_file_and_figures_fail(self):
        code, output = judge(CASES / "own_checks" / "reset_x_good.txt", WORK / "no_such_figures.txt",
                             checks=["reset_x", "scan"])
        self.assertEqual(code, 1, output)
        self.assertIn("missing", output)
        self.assertIn("no figure scan.pcs_lane.chain*.length", output)


# ---------------------------------------------------------------- scan shift
class ScanShift(unittest.TestCase):
    def shift(self, name, netlist, record):
        own = fresh(name)
        code, output = make(f"{own}/scan/scan_pair/figures.txt", OWN=own,
                            SCAN_NETLIST_scan_pair=CASES / "scan_shift" / netlist,
                            SCAN_RECORD_scan_pair=CASES / "scan_shift" / record,
                            SCAN_DESIGN_scan_pair=CASES / "scan_shift" / "pair.json")
        self.assertEqual(code, 0, output)
        return judge(own / "scan" / "scan_pair" / "figures.txt")

    def test_good_chains_pass(self):
        code, output = self.shift("scan_good", "pair.v", "pair_record.txt")
        self.assertEqual(code, 0, output)
        self.assertEqual(verdicts(output)["scan.scan_pair.chain1.inversion"], "PASS")

    def test_flop_that_never_shifts_fails(self):
        code, output = self.shift("scan_stuck", "pair_stuck.v", "pair_record.txt")
        self.assertEqual(code, 1, output)
        table = verdicts(output)
        self.assertEqual(table["scan.scan_pair.chain0.bad_bits"], "FAIL")
        self.assertEqual(table["scan.scan_pair.chain0.length"], "FAIL")
        self.assertEqual(table["scan.scan_pair.chain1.bad_bits"], "PASS")

    def test_wrong_recorded_length_fails(self):
        code, output = self.shift("scan_long", "pair.v", "pair_long_record.txt")
        self.assertEqual(code, 1, output)
        table = verdicts(output)
        self.assertEqual(table["scan.scan_pair.chain1.traced_length"], "FAIL")
        self.assertEqual(table["scan.scan_pair.chain1.length"], "FAIL")


# ---------------------------------------------------------------- reset simulation
class ResetX(unittest.TestCase):
    def test_register_without_reset_fails(self):
        own = fresh("reset_unreset")
        shutil.copytree(ROOT / "rtl", own / "rtl")
        patch = CASES / "reset_x" / "ready_without_reset.patch"
        subprocess.run(["patch", "-s", "-p1", "-d", str(own), "-i", str(patch)], check=True)
        sources = subprocess.run([sys.executable, "scripts/design_files.py", "design.json", "rtl"],
                                 capture_output=True, text=True, cwd=ROOT, check=True).stdout.split()
        models = subprocess.run([sys.executable, "scripts/design_files.py", "design.json", "models"],
                                capture_output=True, text=True, cwd=ROOT, check=True).stdout.split()
        code, output = make(f"{own}/reset_x/each.txt", OWN=own,
                            RESET_SOURCES=" ".join(str(own / path) for path in sources + models))
        self.assertEqual(code, 0, output)
        code, output = judge(own / "reset_x" / "each.txt")
        self.assertEqual(code, 1, output)
        table = verdicts(output)
        self.assertEqual(table["reset_x.each.unknown"], "FAIL")
        self.assertEqual(table["reset_x.each.exit_status"], "FAIL")


# ---------------------------------------------------------------- lane port buffers
class PortBuffers(unittest.TestCase):
    def figures(self, name, top_text=None, lane_text=None):
        own = fresh(name)
        case = CASES / "port_buffers"
        top = own / "top.def"
        lane = own / "lane.def"
        top.write_text(top_text if top_text is not None else (case / "top.def").read_text())
        lane.write_text(lane_text if lane_text is not None else (case / "lane.def").read_text())
        report = own / "figures.txt"
        result = subprocess.run([sys.executable, "scripts/port_buffers.py", "--top-def", str(top),
                                 "--partition-def", str(lane), "--lanes", "1", "--report", str(report)],
                                capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        return dict(line.split()[1:3] for line in report.read_text().splitlines())

    def test_direct_ports_and_buffers_pass(self):
        self.assertEqual(self.figures("ports_good"), {
            "ports.gaillardia_pcs.lane_ports": "2", "ports.gaillardia_pcs.not_direct": "0",
            "ports.pcs_lane.lane_ports": "2", "ports.pcs_lane.unbuffered": "0"})

    def test_extra_load_at_top_fails(self):
        text = (CASES / "port_buffers" / "top.def").read_text().replace(
            "( u_lane0 lane_tx_data[0] )", "( u_lane0 lane_tx_data[0] ) ( u_reg D )")
        figures = self.figures("ports_extra", top_text=text)
        self.assertEqual(figures["ports.gaillardia_pcs.not_direct"], "1")
        own = WORK / "ports_extra"
        (own / "judged.txt").write_text("".join(f"FIGURE {name} {value}\n" for name, value in figures.items()))
        code, output = judge(own / "judged.txt")
        self.assertEqual(code, 1, output)
        self.assertEqual(verdicts(output)["ports.gaillardia_pcs.not_direct"], "FAIL")

    def test_logic_behind_partition_pin_fails(self):
        text = (CASES / "port_buffers" / "lane.def").read_text().replace(
            "( port_lane_rx_data_0 A )", "( u_nand A )")
        figures = self.figures("ports_logic", lane_text=text)
        self.assertEqual(figures["ports.pcs_lane.unbuffered"], "1")

    def test_unreadable_def_fails(self):
        own = fresh("ports_empty")
        (own / "top.def").write_text("VERSION 5.8 ;\n")
        result = subprocess.run([sys.executable, "scripts/port_buffers.py", "--top-def", str(own / "top.def"),
                                 "--partition-def", str(CASES / "port_buffers" / "lane.def"),
                                 "--report", str(own / "figures.txt")], capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 1)


# ---------------------------------------------------------------- layout figures
class LayoutFigures(unittest.TestCase):
    def test_wide_channel_fails(self):
        own = fresh("layout_channel")
        case = CASES / "layout_figures"
        result = subprocess.run(
            [sys.executable, "scripts/layout_figures.py", "--level", "gaillardia_pcs",
             "--config", "flow/gaillardia_pcs/config.mk", "--def", str(case / "wide_channel.def"),
             "--start-def", str(case / "wide_channel.def"), "--limits", "signoff/gaillardia_pcs.limits.toml",
             "--lef", str(case / "blocks.lef"), "--report", str(own / "floorplan.txt")],
            capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        code, output = judge(own / "floorplan.txt")
        self.assertEqual(code, 1, output)
        table = verdicts(output)
        self.assertEqual(table["layout.gaillardia_pcs.channel.lane0_lane1"], "FAIL")
        self.assertEqual(table["layout.gaillardia_pcs.channel.lane1_lane2"], "PASS")
        self.assertEqual(table["layout.gaillardia_pcs.utilization_start"], "PASS")

    def test_database_without_clock_tree_fails(self):
        # The partition's placed database, taken before its clock tree, in
        # place of its routed one.
        placed = LAYOUT / "pcs_lane" / "8_detail_place.odb"
        spef = LAYOUT / "pcs_lane" / "final.spef"
        self.assertTrue(placed.is_file() and spef.is_file(), "the partition's layout is not built")
        layout = fresh("layout_pretree")
        (layout / "pcs_lane").mkdir()
        (layout / "pcs_lane" / "final.odb").symlink_to(placed)
        (layout / "pcs_lane" / "final.spef").symlink_to(spef)
        own = fresh("layout_pretree_figures")
        code, output = make(f"{own}/layout/pcs_lane_TT.txt", OWN=own, OWN_LAYOUT=layout)
        self.assertEqual(code, 0, output)
        code, output = judge(own / "layout" / "pcs_lane_TT.txt")
        self.assertEqual(code, 1, output)
        self.assertEqual(verdicts(output)["layout.pcs_lane.TT.exit_status"], "FAIL")
        self.assertIn("has no built tree", (own / "layout" / "pcs_lane_TT.txt.log").read_text())


# ---------------------------------------------------------------- flat timing
class FlatTiming(unittest.TestCase):
    def test_tight_constraints_fail(self):
        for level in ("pcs_lane", "gaillardia_pcs"):
            for name in ("final.v", "final.spef"):
                self.assertTrue((LAYOUT / level / name).is_file(), f"{level} has no {name}")
        own = fresh("flat_tight")
        code, output = make(f"{own}/flat/func_SS.txt", OWN=own,
                            FLAT_SDC=CASES / "flat_timing" / "tight_core_clk.sdc")
        self.assertEqual(code, 0, output)
        code, output = judge(own / "flat" / "func_SS.txt")
        self.assertEqual(code, 1, output)
        table = verdicts(output)
        self.assertEqual(table["flat.func.SS.setup.core_clk"], "FAIL")
        self.assertEqual(table["flat.func.SS.exit_status"], "PASS")


if __name__ == "__main__":
    unittest.main()
