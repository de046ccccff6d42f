#!/usr/bin/env python3
# ==============================================================================
# check_lef_pins_test.py    The LEF pin comparison on small views
# ==============================================================================
"""Each kind of difference that the pin comparison must catch, on a small
view written here, and the two that it must let pass (antenna figures and
obstructions)."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "check_lef_pins.py")

VIEW = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 100.0 BY 50.0 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0.0 10.0 0.72 10.2 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.0 49.28 40.2 50.0 ;
    END
  END y
  OBS
    LAYER Metal1 ;
      RECT 1.0 1.0 99.0 49.0 ;
  END
END blk
END LIBRARY
"""


def run(reference, candidate):
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for name, text in (("reference.lef", reference), ("candidate.lef", candidate)):
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text)
            paths.append(path)
        result = subprocess.run([sys.executable, SCRIPT] + paths, capture_output=True, text=True)
        return result.returncode, result.stdout


class CheckLefPinsTest(unittest.TestCase):

    def test_equal_views_pass(self):
        code, out = run(VIEW, VIEW)
        self.assertEqual(code, 0, out)
        self.assertIn("LEF pins: pass", out)

    def test_antenna_and_obstructions_are_not_compared(self):
        changed = VIEW.replace("ANTENNAGATEAREA 0.5", "ANTENNAGATEAREA 0.9").replace("RECT 1.0 1.0 99.0 49.0",
                                                                                    "RECT 2.0 2.0 98.0 48.0")
        code, out = run(VIEW, changed)
        self.assertEqual(code, 0, out)

    def test_moved_pin_fails(self):
        code, out = run(VIEW, VIEW.replace("RECT  0.0 10.0 0.72 10.2", "RECT  0.0 10.42 0.72 10.62"))
        self.assertEqual(code, 1, out)
        self.assertIn("pin a: shapes", out)

    def test_other_layer_fails(self):
        code, out = run(VIEW, VIEW.replace("LAYER Metal2 ;\n        RECT  40.0", "LAYER Metal4 ;\n        RECT  40.0"))
        self.assertEqual(code, 1, out)
        self.assertIn("pin y: shapes", out)

    def test_missing_pin_fails(self):
        start = VIEW.index("  PIN y")
        end = VIEW.index("  END y") + len("  END y\n")
        code, out = run(VIEW, VIEW[:start] + VIEW[end:])
        self.assertEqual(code, 1, out)
        self.assertIn("pin y missing", out)

    def test_direction_fails(self):
        code, out = run(VIEW, VIEW.replace("DIRECTION OUTPUT", "DIRECTION INOUT"))
        self.assertEqual(code, 1, out)
        self.assertIn("pin y: direction", out)

    def test_outline_fails(self):
        code, out = run(VIEW, VIEW.replace("SIZE 100.0 BY 50.0", "SIZE 100.0 BY 50.4"))
        self.assertEqual(code, 1, out)
        self.assertIn("size", out)

    def test_unreadable_view_is_no_pass(self):
        code, out = run(VIEW, "VERSION 5.8 ;\n")
        self.assertEqual(code, 2, out)
        self.assertIn("cannot compare", out)


if __name__ == "__main__":
    unittest.main()
