# ==============================================================================
# test_merge_copies.py    Unit tests of the register-copy merge
# ==============================================================================

import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from merge_copies import merge  # noqa: E402
from scan_chains import read_liberty  # noqa: E402

LIBERTY = """
library (cells) {
  cell (buf_1) {
    pin (A) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
  cell (inv_1) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (and2_1) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "(A&B)";
    }
  }
  cell (tiehi) {
    pin (L_HI) {
      direction : output;
      function : "1";
    }
  }
  cell (sdff_1) {
    pin (Q) {
      direction : output;
      function : "IQ";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (SCD) {
      direction : input;
    }
    pin (SCE) {
      direction : input;
    }
  }
  cell (sdff_2) {
    pin (Q) {
      direction : output;
      function : "IQ";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (SCD) {
      direction : input;
    }
    pin (SCE) {
      direction : input;
    }
  }
  cell (dff_1) {
    pin (Q) {
      direction : output;
      function : "IQ";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (SCD) {
      direction : input;
    }
    pin (SCE) {
      direction : input;
    }
  }
}
"""

HEADER = """module top (clk, rst_n, scan_en, a, b, y, z);
  input clk;
  input rst_n;
  input scan_en;
  input a;
  input b;
  output y;
  output z;
 tiehi tie (.L_HI(one));
 buf_1 clock_left (.A(clk), .X(clk_left));
 buf_1 clock_right (.A(clk), .X(clk_right));
 buf_1 reset_left (.A(rst_n), .X(rst_left));
 buf_1 enable_left (.A(scan_en), .X(se_left));
 and2_1 gate (.A(a), .B(b), .X(d));
 inv_1 invert_one (.A(d), .Y(d_n));
 inv_1 invert_two (.A(d_n), .Y(d_p));
"""

ORIGINAL = " sdff_1 \\r$_DFF_P_  (.Q(q), .CLK(clk_left), .RESET_B(rst_n), .SCD(a), .D(d), .SCE(scan_en));\n"
FOOTER = """ buf_1 out_y (.A(q), .X(y));
 buf_1 out_z (.A(q_copy), .X(z));
endmodule
"""


def copy(master="sdff_1", clock="clk_right", reset="rst_left", scan="a", data="d_p", enable="se_left"):
    return (f" {master} \\r$_DFF_P__copy1  (.Q(q_copy), .CLK({clock}), .RESET_B({reset}), "
            f".SCD({scan}), .D({data}), .SCE({enable}));\n")


class MergeTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        with tempfile.NamedTemporaryFile("w", suffix=".lib", delete=False) as library:
            library.write(LIBERTY)
        cls.cells = read_liberty(library.name)
        os.unlink(library.name)

    def run_merge(self, *instances):
        text = HEADER + "".join(instances) + FOOTER
        return merge(text, self.cells, "buf_1", "A", "X")

    def test_copy_through_buffers_and_inverter_pair(self):
        merged, copies, originals, unreset, errors = self.run_merge(ORIGINAL, copy())
        self.assertEqual(errors, [])
        self.assertEqual((copies, originals, unreset), (1, 1, 0))
        self.assertNotIn("copy1  (", merged)
        self.assertIn("buf_1 r$_DFF_P__copy1_Q_merged (.A(q), .X(q_copy));", merged)
        self.assertIn(ORIGINAL, merged)

    def test_copy_behind_twin_gate(self):
        twin = " buf_1 a_buffer (.A(a), .X(a_buf));\n and2_1 gate_twin (.A(a_buf), .B(b), .X(d_twin));\n"
        _, copies, _, _, errors = self.run_merge(ORIGINAL, twin, copy(data="d_twin"))
        self.assertEqual((errors, copies), ([], 1))

    def test_copy_behind_twin_gate_with_other_input(self):
        twin = " and2_1 gate_twin (.A(a), .B(clk), .X(d_twin));\n"
        _, _, _, _, errors = self.run_merge(ORIGINAL, twin, copy(data="d_twin"))
        self.assertEqual(len(errors), 1)
        self.assertIn("D from d_twin against d", errors[0])

    def test_copy_behind_twin_register(self):
        other = " inv_1 invert_a (.A(a), .Y(a_n));\n inv_1 invert_b (.A(a_n), .Y(a_p));\n" \
                " sdff_1 other_reg (.Q(d_reg), .CLK(clk), .RESET_B(rst_n), .SCD(a), .D(d), .SCE(scan_en));\n" \
                " sdff_1 other_reg_twin (.Q(d_reg2), .CLK(clk), .RESET_B(rst_n), .SCD(a), .D(d), .SCE(scan_en));\n"
        # Registers with equal inputs are not followed: only gates are.
        first = ORIGINAL.replace(".D(d)", ".D(d_reg)")
        _, _, _, _, errors = self.run_merge(first, other, copy(data="d_reg2"))
        self.assertEqual(len(errors), 1)
        self.assertIn("D from d_reg2 against d_reg", errors[0])

    def test_copy_behind_gate_twin_too_deep(self):
        chain = " and2_1 deep_1 (.A(a), .B(b), .X(e1));\n and2_1 deep_2 (.A(e1), .B(b), .X(e2));\n" \
                " and2_1 deep_3 (.A(e2), .B(b), .X(e3));\n and2_1 deep_4 (.A(e3), .B(b), .X(e4));\n" \
                " and2_1 deep_5 (.A(e4), .B(b), .X(e5));\n" \
                " and2_1 twin_1 (.A(a), .B(b), .X(f1));\n and2_1 twin_2 (.A(f1), .B(b), .X(f2));\n" \
                " and2_1 twin_3 (.A(f2), .B(b), .X(f3));\n and2_1 twin_4 (.A(f3), .B(b), .X(f4));\n" \
                " and2_1 twin_5 (.A(f4), .B(b), .X(f5));\n"
        first = ORIGINAL.replace(".D(d)", ".D(e5)")
        _, _, _, _, errors = self.run_merge(first, chain, copy(data="f5"))
        self.assertEqual(len(errors), 1)
        self.assertIn("D from f5 against e5", errors[0])

    def test_other_drive_strength(self):
        _, copies, _, _, errors = self.run_merge(ORIGINAL, copy(master="sdff_2"))
        self.assertEqual((errors, copies), ([], 1))

    def test_other_cell(self):
        _, _, _, _, errors = self.run_merge(ORIGINAL, copy(master="dff_1"))
        self.assertEqual(len(errors), 1)
        self.assertIn("is a dff_1", errors[0])

    def test_other_data(self):
        _, _, _, _, errors = self.run_merge(ORIGINAL, copy(data="b"))
        self.assertEqual(len(errors), 1)
        self.assertIn("D from b against d", errors[0])

    def test_inverted_data(self):
        _, _, _, _, errors = self.run_merge(ORIGINAL, copy(data="d_n"))
        self.assertEqual(len(errors), 1)
        self.assertIn("D from d inverted against d", errors[0])

    def test_other_clock(self):
        _, _, _, _, errors = self.run_merge(ORIGINAL, copy(clock="a"))
        self.assertEqual(len(errors), 1)
        self.assertIn("CLK from a against clk", errors[0])

    def test_other_scan_data_with_held_enable(self):
        _, copies, _, _, errors = self.run_merge(ORIGINAL, copy(scan="b"))
        self.assertEqual((errors, copies), ([], 1))

    def test_other_scan_data_with_free_enable(self):
        first = ORIGINAL.replace(".SCE(scan_en)", ".SCE(b)")
        _, _, _, _, errors = self.run_merge(first, copy(scan="d", enable="b"))
        self.assertEqual(len(errors), 1)
        self.assertIn("SCD from d against a", errors[0])

    def test_missing_original(self):
        _, _, _, _, errors = self.run_merge(copy())
        self.assertEqual(len(errors), 1)
        self.assertIn("no register", errors[0])

    def test_unreset_copy_fed_by_copy(self):
        first = ORIGINAL.replace(".RESET_B(rst_n)", ".RESET_B(one)")
        second = (" sdff_1 \\s$_DFF_P_  (.Q(s), .CLK(clk), .RESET_B(one), .SCD(a), .D(q), .SCE(scan_en));\n"
                  " sdff_1 \\s$_DFF_P__copy1  (.Q(s_copy), .CLK(clk), .RESET_B(one), .SCD(a), "
                  ".D(q_copy), .SCE(scan_en));\n")
        _, _, _, _, errors = self.run_merge(first, copy(reset="one"), second)
        self.assertEqual(len(errors), 1)
        self.assertIn("s$_DFF_P__copy1 has no reset", errors[0])

    def test_reset_copy_fed_by_copy(self):
        second = (" sdff_1 \\s$_DFF_P_  (.Q(s), .CLK(clk), .RESET_B(rst_n), .SCD(a), .D(q), .SCE(scan_en));\n"
                  " sdff_1 \\s$_DFF_P__copy1  (.Q(s_copy), .CLK(clk), .RESET_B(rst_n), .SCD(a), "
                  ".D(q_copy), .SCE(scan_en));\n")
        _, copies, _, _, errors = self.run_merge(ORIGINAL, copy(), second)
        self.assertEqual((errors, copies), ([], 2))

    def test_unreset_copy_with_scan_data_from_copy(self):
        first = ORIGINAL.replace(".RESET_B(rst_n)", ".RESET_B(one)")
        second = (" sdff_1 \\s$_DFF_P_  (.Q(s), .CLK(clk), .RESET_B(one), .SCD(q), .D(a), .SCE(scan_en));\n"
                  " sdff_1 \\s$_DFF_P__copy1  (.Q(s_copy), .CLK(clk), .RESET_B(one), .SCD(q_copy), "
                  ".D(a), .SCE(se_left));\n")
        _, copies, _, unreset, errors = self.run_merge(first, copy(reset="one"), second)
        self.assertEqual((errors, copies, unreset), ([], 2, 2))

    def test_unreset_copy_with_scan_data_from_copy_and_free_enable(self):
        first = ORIGINAL.replace(".RESET_B(rst_n)", ".RESET_B(one)")
        second = (" sdff_1 \\s$_DFF_P_  (.Q(s), .CLK(clk), .RESET_B(one), .SCD(q), .D(a), .SCE(b));\n"
                  " sdff_1 \\s$_DFF_P__copy1  (.Q(s_copy), .CLK(clk), .RESET_B(one), .SCD(q_copy), "
                  ".D(a), .SCE(b));\n")
        _, _, _, _, errors = self.run_merge(first, copy(reset="one"), second)
        self.assertEqual(len(errors), 1)
        self.assertIn("has no reset", errors[0])


if __name__ == "__main__":
    unittest.main()
