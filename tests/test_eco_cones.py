# ============================================================================
# test_eco_cones.py : changed register cones, found and proved
# ============================================================================

import os
import re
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

    # ---------------------------------------------------------------- taps
    # Two nets of the start share the random value of a new net, and only
    # the second computes it: the patch must tap the second.
    def test_tap_takes_the_net_that_proves(self):
        sys.path.insert(0, str(ROOT / "eco"))
        import cones
        width, names = 4, None
        cones.set_width(width)
        ports = [f"p{index}" for index in range(40)]
        for x in ports:
            for y in ports:
                for z in ports:
                    values = [cones.pattern(name) for name in (x, y, z)]
                    if len({x, y, z}) == 3 and values[1] != values[2] \
                            and (values[0] & values[1]) == (values[0] & values[2]) \
                            and (values[0] & values[1]) not in (0, cones.MASK):
                        names = (x, y, z)
                        break
                if names:
                    break
            if names:
                break
        self.assertIsNotNone(names)
        old = """module small(clk, x, y, z, out);
  input clk;
  input x;
  input y;
  input z;
  output out;
  wire na;
  wire nb;
  wire nc;
  wire qa;
  wire qb;
  wire qc;
  AND2x2_ASAP7_75t_R g1 (.A(x), .B(y), .Y(na));
  AND2x2_ASAP7_75t_R g2 (.A(x), .B(z), .Y(nb));
  OR2x2_ASAP7_75t_R g3 (.A(y), .B(z), .Y(nc));
  DFFHQNx1_ASAP7_75t_R \\a_q$_DFF_P_ (.CLK(clk), .D(na), .QN(qa));
  DFFHQNx1_ASAP7_75t_R \\c_q$_DFF_P_ (.CLK(clk), .D(nb), .QN(qc));
  DFFHQNx1_ASAP7_75t_R \\b_q$_DFF_P_ (.CLK(clk), .D(nc), .QN(qb));
  AND2x2_ASAP7_75t_R g4 (.A(qa), .B(qb), .Y(out));
endmodule
"""
        new = old.replace("OR2x2_ASAP7_75t_R g3 (.A(y), .B(z), .Y(nc));",
                          "AND2x2_ASAP7_75t_R h1 (.A(z), .B(x), .Y(m1));\n"
                          "  INVx1_ASAP7_75t_R h2 (.A(m1), .Y(nc));").replace("wire nc;", "wire nc;\n  wire m1;")
        registers = "# source\tfate\tinstance\tpin\tpolarity\tdetail\n" + "".join(
            f"{name}\tkept\t{name}$_DFF_P_\tQN\tinverted\t-\n" for name in ("a_q", "b_q", "c_q"))
        with tempfile.TemporaryDirectory() as folder:
            folder = pathlib.Path(folder)
            rename = lambda text: re.sub(r"\b([xyz])\b", lambda m: names["xyz".index(m.group(1))], text)
            (folder / "old.v").write_text(rename(old))
            (folder / "new.v").write_text(rename(new))
            (folder / "registers.tsv").write_text(registers)
            subprocess.run([sys.executable, str(ROOT / "eco" / "cones.py"),
                            "--old", str(folder / "old.v"), "--old-registers", str(folder / "registers.tsv"),
                            "--new", str(folder / "new.v"), "--new-registers", str(folder / "registers.tsv"),
                            "--liberty", *map(str, LIBERTY), "--vectors", str(width),
                            "--layout-netlist", str(folder / "old.v"),
                            "--report", str(folder / "cones.txt"), "--patch", str(folder / "patch.txt")],
                           check=True, capture_output=True, text=True)
            patch = (folder / "patch.txt").read_text()
        self.assertIn("\tnet\tnb", patch)
        self.assertNotIn("\tnet\tna", patch)
        self.assertIn("target\tregister\tb_q$_DFF_P_", patch)

    # ---------------------------------------------------------------- substitution
    # The new RTL reads a register only through a gate (rdy); once the
    # register's output takes rdy's value, b_q's cone is the start's, and
    # the patch moves the register's loads to rdy instead of copying b_q's
    # cone. The scan inputs on the register's output, straight or behind a
    # buffer of the scan path, stay.
    def test_substitute_moves_the_loads(self):
        old = """module small(clk, x, y, z, out);
  input clk;
  input x;
  input y;
  input z;
  output out;
  wire qr;
  wire nb;
  wire qb;
  DFFHQNx1_ASAP7_75t_R \\r_q$_DFF_P_ (.CLK(clk), .D(x), .QN(qr));
  AND2x2_ASAP7_75t_R g1 (.A(qr), .B(y), .Y(nb));
  DFFHQNx1_ASAP7_75t_R \\b_q$_DFF_P_ (.CLK(clk), .D(nb), .QN(qb));
  INVx1_ASAP7_75t_R g2 (.A(qb), .Y(out));
endmodule
"""
        new = old.replace("  wire qr;\n", "  wire qr;\n  wire zn;\n  wire rdy;\n  wire rdyn;\n").replace(
            "  AND2x2_ASAP7_75t_R g1 (.A(qr),",
            "  INVx1_ASAP7_75t_R h1 (.A(z), .Y(zn));\n"
            "  NAND2xp5_ASAP7_75t_R h2 (.A(qr), .B(zn), .Y(rdy));\n"
            "  INVx1_ASAP7_75t_R h3 (.A(rdy), .Y(rdyn));\n"
            "  AND2x2_ASAP7_75t_R g1 (.A(rdyn),")
        layout = old.replace("  INVx1_ASAP7_75t_R g2", "  SDFHx1_ASAP7_75t_R chain (.CLK(clk), .D(y), .SI(qr), .SE(x), .QN());\n"
                             "  BUFx2_ASAP7_75t_R scan_buffer (.A(qr), .Y(sn));\n"
                             "  SDFHx1_ASAP7_75t_R chain2 (.CLK(clk), .D(y), .SI(sn), .SE(x), .QN());\n"
                             "  INVx1_ASAP7_75t_R g2")
        registers = "# source\tfate\tinstance\tpin\tpolarity\tdetail\n" + "".join(
            f"{name}\tkept\t{name}$_DFF_P_\tQN\tinverted\t-\n" for name in ("r_q", "b_q"))

        def run(substitute):
            with tempfile.TemporaryDirectory() as folder:
                folder = pathlib.Path(folder)
                (folder / "old.v").write_text(old)
                (folder / "new.v").write_text(new)
                (folder / "layout.v").write_text(layout)
                (folder / "registers.tsv").write_text(registers)
                subprocess.run([sys.executable, str(ROOT / "eco" / "cones.py"),
                                "--old", str(folder / "old.v"), "--old-registers", str(folder / "registers.tsv"),
                                "--new", str(folder / "new.v"), "--new-registers", str(folder / "registers.tsv"),
                                "--liberty", *map(str, LIBERTY), "--layout-netlist", str(folder / "layout.v"),
                                "--report", str(folder / "cones.txt"), "--patch", str(folder / "patch.txt"),
                                *(["--substitute", substitute] if substitute else [])],
                               check=True, capture_output=True, text=True)
                return (folder / "cones.txt").read_text(), (folder / "patch.txt").read_text().splitlines()

        report, patch = run("")
        self.assertIn("changed\tb_q", report)
        report, patch = run("r_q=rdy")
        self.assertNotIn("changed\tb_q", report)
        self.assertIn("restructured\tb_q", report)
        targets = [line.split("\t") for line in patch if line.startswith("target")]
        self.assertEqual([(t[1], t[2], t[3]) for t in targets], [("pin", "g1", "A")])
        self.assertFalse(any(line.startswith("target\tregister\tb_q") for line in patch))
        self.assertIn("loads substituted     1", report)


if __name__ == "__main__":
    unittest.main()
