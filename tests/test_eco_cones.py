# ============================================================================
# test_eco_cones.py : changed register cones, found and proved
# ============================================================================

import os
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_cones"
LIBRARY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [LIBRARY / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
           LIBRARY / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
           LIBRARY / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"]


def compare(vectors, bring=""):
    with tempfile.TemporaryDirectory() as folder:
        report = pathlib.Path(folder) / "cones.txt"
        patch = pathlib.Path(folder) / "patch.txt"
        subprocess.run([sys.executable, str(ROOT / "eco" / "cones.py"),
                        "--old", str(CASES / "old.v"), "--old-registers", str(CASES / "old_registers.tsv"),
                        "--new", str(CASES / "new.v"), "--new-registers", str(CASES / "new_registers.tsv"),
                        "--liberty", *map(str, LIBERTY), "--vectors", str(vectors), "--bring", bring,
                        "--report", str(report), "--patch", str(patch)],
                       check=True, capture_output=True, text=True)
        lists = {}
        for line in report.read_text().splitlines():
            if "\t" in line:
                title, entry = line.split("\t", 1)
                lists.setdefault(title, []).append(entry.split("\t")[0])
        return lists, patch.read_text().splitlines()


class Cones(unittest.TestCase):

    # ---------------------------------------------------------------- found by random values
    def test_changed_new_and_removed(self):
        lists, patch = compare(4096)
        self.assertEqual(lists["changed"], ["b_q"])
        self.assertEqual(lists["new"], ["d_q"])
        self.assertEqual(lists["removed"], ["e_q"])
        self.assertEqual(lists["restructured"], ["a_q"])
        self.assertEqual(lists["sink_changed"], ["port out"])
        self.assertIn("target\tregister\tb_q$_DFF_P_\tD\teco1_net_m3", patch)
        self.assertIn("remove\te_q$_DFF_P_", patch)

    # ---------------------------------------------------------------- found by the prover
    # One vector leaves most differences unseen, so the prover must find them.
    def test_prover_finds_what_values_miss(self):
        lists, _ = compare(1)
        self.assertEqual(lists["changed"], ["b_q"])
        self.assertEqual(lists["restructured"], ["a_q"])
        self.assertEqual(lists["sink_changed"], ["port out"])

    # ---------------------------------------------------------------- named registers
    def test_named_register_only(self):
        lists, patch = compare(4096, bring="a_q")
        self.assertEqual(lists["brought"], ["a_q"])
        self.assertFalse(any(line.startswith("target\tregister\tb_q") for line in patch))


if __name__ == "__main__":
    unittest.main()
