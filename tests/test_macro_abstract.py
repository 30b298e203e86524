# ============================================================================
# test_macro_abstract.py : the run-time macro abstract copy, good and bad
# ============================================================================

import pathlib
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import macro_abstract  # noqa: E402

GOOD = """VERSION 5.7 ;
MACRO m
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.384 8.312 0.480 ;
      RECT 0.200 1.152 8.312 1.248 ;
    END
  END VDD
END m
"""


class MacroAbstract(unittest.TestCase):
    def test_rail_moved(self):
        text, moved, west_end = macro_abstract.rework(GOOD, 0.072, 0.001)
        self.assertEqual(moved, 1)
        self.assertAlmostEqual(west_end, 0.096)
        self.assertIn("RECT 0.096 0.384 8.312 0.480 ;", text)
        self.assertIn("RECT 0.200 1.152 8.312 1.248 ;", text)
        self.assertIn("RECT 0.000 0.048 0.024 0.072 ;", text)

    def test_pin_off_edge_fails(self):
        bad = GOOD.replace("RECT 0.000 0.048", "RECT 1.000 0.048")
        with self.assertRaises(macro_abstract.AbstractError):
            macro_abstract.rework(bad, 0.072, 0.001)

    def test_no_rail_near_fails(self):
        bad = GOOD.replace("RECT 0.048 0.384", "RECT 0.300 0.384")
        with self.assertRaises(macro_abstract.AbstractError):
            macro_abstract.rework(bad, 0.072, 0.001)

    def test_no_supply_fails(self):
        bad = GOOD.replace("USE POWER", "USE SIGNAL")
        with self.assertRaises(macro_abstract.AbstractError):
            macro_abstract.rework(bad, 0.072, 0.001)


if __name__ == "__main__":
    unittest.main()
