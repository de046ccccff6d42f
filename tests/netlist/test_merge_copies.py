# ==============================================================================
# test_merge_copies.py    Unit tests of the register-copy merge
# ==============================================================================

import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from merge_copies import LEAF_LIMIT, ConeError, merge, parse_function  # noqa: E402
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
  cell (or2_1) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "(A+B)";
    }
  }
  cell (and2_broken) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "(A*B";
    }
  }
  cell (a21oi_1) {
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B1) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!((A1*A2)+B1)";
    }
  }
  cell (a22oi_1) {
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B1) {
      direction : input;
    }
    pin (B2) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!((A1*A2)+(B1*B2))";
    }
  }
  cell (ebufn_1) {
    pin (A) {
      direction : input;
    }
    pin (TE_B) {
      direction : input;
    }
    pin (Z) {
      direction : output;
      function : "A";
      three_state : "TE_B";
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


# Remapped cone
AOI = " a22oi_1 gate_aoi (.A1(a), .A2(b), .B1(c), .B2(e), .Y(g));\n"


def remapped(and_cell="and2_1", third="c"):
    return (f" {and_cell} remap_and (.A(e), .B({third}), .X(h));\n"
            f" a21oi_1 remap_aoi (.A1(b), .A2(a), .B1(h), .Y(g_remap));\n")


def and_tree(prefix, nets):
    """Two-input AND gates over the nets, paired in order, and the root net."""
    lines = []
    level = 0
    while len(nets) > 1:
        joined = []
        for index in range(0, len(nets) - 1, 2):
            output = f"{prefix}_{level}_{index}"
            lines.append(f" and2_1 {output}_gate (.A({nets[index]}), .B({nets[index + 1]}), .X({output}));\n")
            joined.append(output)
        if len(nets) % 2:
            joined.append(nets[-1])
        nets = joined
        level += 1
    return "".join(lines), nets[0]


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

    def test_copy_behind_remapped_gate(self):
        first = ORIGINAL.replace(".D(d)", ".D(g)")
        merged, copies, _, _, errors = self.run_merge(first, AOI, remapped(), copy(data="g_remap"))
        self.assertEqual((errors, copies), ([], 1))
        self.assertIn("buf_1 r$_DFF_P__copy1_Q_merged (.A(q), .X(q_copy));", merged)

    def test_copy_behind_remapped_gate_with_other_input(self):
        first = ORIGINAL.replace(".D(d)", ".D(g)")
        _, _, _, _, errors = self.run_merge(first, AOI, remapped(third="b"), copy(data="g_remap"))
        self.assertEqual(len(errors), 1)
        self.assertIn("D from g_remap against g", errors[0])

    def test_copy_behind_remapped_gate_of_other_function(self):
        first = ORIGINAL.replace(".D(d)", ".D(g)")
        _, _, _, _, errors = self.run_merge(first, AOI, remapped(and_cell="or2_1"), copy(data="g_remap"))
        self.assertEqual(len(errors), 1)
        self.assertIn("D from g_remap against g", errors[0])

    def test_copy_behind_unreadable_function(self):
        broken = " and2_broken gate_broken (.A(b), .B(a), .X(d_broken));\n"
        _, _, _, _, errors = self.run_merge(ORIGINAL, broken, copy(data="d_broken"))
        self.assertEqual(len(errors), 1)
        self.assertIn("D from d_broken against d", errors[0])

    def test_copy_behind_three_state_driver(self):
        driver = " ebufn_1 drive_d (.A(d), .TE_B(b), .Z(d_bus));\n"
        _, _, _, _, errors = self.run_merge(ORIGINAL, driver, copy(data="d_bus"))
        self.assertEqual(len(errors), 1)
        self.assertIn("D from d_bus against d", errors[0])

    def test_remapped_gates_with_open_inputs(self):
        gates = " and2_1 open_b (.A(a), .X(d_open_b));\n and2_1 open_a (.B(a), .X(d_open_a));\n"
        first = ORIGINAL.replace(".D(d)", ".D(d_open_b)")
        _, _, _, _, errors = self.run_merge(first, gates, copy(data="d_open_a"))
        self.assertEqual(len(errors), 1)
        self.assertIn("D from d_open_a against d_open_b", errors[0])

    def test_remapped_cone_at_leaf_limit(self):
        nets = [f"leaf{index}" for index in range(LEAF_LIMIT)]
        tree, root = and_tree("left", nets)
        rotated, rotated_root = and_tree("right", nets[1:] + nets[:1])
        first = ORIGINAL.replace(".D(d)", f".D({root})")
        _, copies, _, _, errors = self.run_merge(first, tree, rotated, copy(data=rotated_root))
        self.assertEqual((errors, copies), ([], 1))

    def test_remapped_cone_over_leaf_limit(self):
        nets = [f"leaf{index}" for index in range(LEAF_LIMIT + 1)]
        tree, root = and_tree("left", nets)
        rotated, rotated_root = and_tree("right", nets[1:] + nets[:1])
        first = ORIGINAL.replace(".D(d)", f".D({root})")
        _, _, _, _, errors = self.run_merge(first, tree, rotated, copy(data=rotated_root))
        self.assertEqual(len(errors), 1)
        self.assertIn(f"D from {rotated_root} against {root}", errors[0])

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

    def test_unreset_copy_behind_remapped_gate_fed_by_copy(self):
        first = ORIGINAL.replace(".RESET_B(rst_n)", ".RESET_B(one)")
        second = (" a21oi_1 gate_s (.A1(q), .A2(b), .B1(a), .Y(s_d));\n"
                  " a21oi_1 gate_s_remap (.A1(b), .A2(q_copy), .B1(a), .Y(s_d_remap));\n"
                  " sdff_1 \\s$_DFF_P_  (.Q(s), .CLK(clk), .RESET_B(one), .SCD(a), .D(s_d), .SCE(scan_en));\n"
                  " sdff_1 \\s$_DFF_P__copy1  (.Q(s_copy), .CLK(clk), .RESET_B(one), .SCD(a), "
                  ".D(s_d_remap), .SCE(scan_en));\n")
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



class FunctionTest(unittest.TestCase):

    def test_precedence(self):
        tree = parse_function("!A*B^C+D'", {"A", "B", "C", "D"})
        expected = ("or", ("xor", ("and", ("not", ("net", "A")), ("net", "B")), ("net", "C")),
                    ("not", ("net", "D")))
        self.assertEqual(tree, expected)

    def test_parentheses_and_constants(self):
        tree = parse_function("!(A & (B | 1)) ^ 0", {"A", "B"})
        expected = ("xor", ("not", ("and", ("net", "A"), ("or", ("net", "B"), ("constant", 1)))), ("constant", 0))
        self.assertEqual(tree, expected)

    def test_unreadable(self):
        for text in ("(A*B", "A*B)", "A*", "A*C", "A B", "A % B", ""):
            with self.subTest(text=text):
                with self.assertRaises(ConeError):
                    parse_function(text, {"A", "B"})


if __name__ == "__main__":
    unittest.main()
