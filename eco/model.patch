diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -25,7 +25,7 @@
 evidence.py           lane filter with the fill window, band observations, decay
                       update, roll with entering rows and columns, ego predictor
 hepatica_model.py     register map with reset values and write rules, frame sequence,
-                      gain iteration and blend enable
+                      gain iteration and blend enable, interrupt level
 gen_cases.py          tables T_MAIN and its table-error variant, the test cases of
                       ``tests/cases``, the full-frame case and a summary of each,
                       and copies of a case with two expected values changed
@@ -48,8 +48,10 @@
 The model does not cover timing: stalls, return latency, the hold-off after a core
 reset, the AHB response timing, and accesses made while a frame runs. A core reset
 is modelled between frames only (``core_reset``), and the errors LATE and
-NONE_OUTSTANDING are never raised. An AHB access is taken as a 32-bit transfer at
-an aligned address.
+NONE_OUTSTANDING are never raised. ``ERROR_IRQ.PENDING`` and ``irq`` are
+computed from the register values at once, without the synchronizer delays of
+the crossing, so ``irq()`` gives the level that the port settles to. An AHB
+access is taken as a 32-bit transfer at an aligned address.
 
 The integer row move of the ego predictor is saturated to 8 bits before the roll,
 as at the evidence unit's port. A move of +128 rows therefore rolls the grid by
diff -ruN a/model/hepatica_model.py b/model/hepatica_model.py
--- a/model/hepatica_model.py
+++ b/model/hepatica_model.py
@@ -29,6 +29,7 @@
 FRAME_COUNT = 0x302C
 ERRORS = 0x3030
 ROLL = 0x3034
+ERROR_IRQ = 0x3038
 GAIN_SEED = 0x3040
 GAIN_CUR = 0x3080
 GAIN_COUNT = 12
@@ -126,6 +127,7 @@
         self.predictor = evidence.EgoPredictor()
         self.irq_status = 0
         self.irq_enable = 0
+        self.error_enable = 0
         self.core_reset()
 
     def core_reset(self):
@@ -140,8 +142,18 @@
         self.predictor.reset()
 
     def fabric_reset(self):
+        """Clears the fabric-side registers and keeps ERRORS."""
         self.irq_status = 0
         self.irq_enable = 0
+        self.error_enable = 0
+
+    # interrupt, without the crossing delays
+
+    def error_pending(self):
+        return int(self.errors != 0)
+
+    def irq(self):
+        return (self.irq_status & self.irq_enable) | (self.error_pending() & self.error_enable)
 
     # register access (the engine is idle between frames)
 
@@ -166,6 +178,9 @@
         if address == IRQ_ENABLE:
             self.irq_enable = data & 1
             return OKAY
+        if address == ERROR_IRQ:
+            self.error_enable = data & 1
+            return OKAY
         if address == ERRORS:
             self.errors &= ~data & 7
             return OKAY
@@ -195,6 +210,7 @@
             STATUS: STATE_IDLE | self.blend_en << 3,
             IRQ_STATUS: self.irq_status,
             IRQ_ENABLE: self.irq_enable,
+            ERROR_IRQ: self.error_enable | self.error_pending() << 1,
             FRAME_COUNT: self.frame_count,
             ERRORS: self.errors,
             ROLL: self.grid.base_row | self.grid.base_col << 8,
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -477,7 +477,7 @@
         expected = {hm.FRAME_BANDS: 64, hm.DECAY: 0xF0, hm.FILL: 0x04080200,
                     hm.PRED_GAIN: 0x02000800, hm.GAIN_CTRL: 0x108, hm.STATUS: 1,
                     hm.ERRORS: 0, hm.ROLL: 0, hm.FRAME_COUNT: 0, hm.GAIN_SEED: 1024,
-                    hm.GAIN_CUR + 44: 1024, hm.CONTROL: 0}
+                    hm.GAIN_CUR + 44: 1024, hm.CONTROL: 0, hm.ERROR_IRQ: 0}
         for address, value in expected.items():
             self.assertEqual(model.read(address), (hm.OKAY, value), hex(address))
 
@@ -492,7 +492,7 @@
         self.assertEqual(model.read(hm.GAIN_CTRL)[1], 0xF0F)
         self.assertEqual(model.write(hm.ROLL, 5), hm.OKAY)
         self.assertEqual(model.read(hm.ROLL)[1], 0)
-        for address in (0x3038, 0x303C, 0x3070, 0x307C, 0x30B0, 0xFFFC):
+        for address in (0x303C, 0x3070, 0x307C, 0x30B0, 0xFFFC):
             self.assertEqual(model.write(address, 1), hm.ERROR, hex(address))
             self.assertEqual(model.read(address)[0], hm.ERROR, hex(address))
         model.write(0x2FF8, 0x89ABCDEF)
@@ -578,6 +578,70 @@
         self.assertFalse(any(data for row, _, data in result.evidence if row > 0))
 
 
+class InterruptTest(unittest.TestCase):
+    def test_error_irq_register(self):
+        model = hm.HepaticaModel()
+        self.assertEqual(model.write(hm.ERROR_IRQ, 0xFFFFFFFF), hm.OKAY)
+        self.assertEqual(model.read(hm.ERROR_IRQ), (hm.OKAY, 1))
+        model.write(hm.ERROR_IRQ, 2)
+        self.assertEqual(model.read(hm.ERROR_IRQ), (hm.OKAY, 0))
+        for flag in (hm.ERROR_TABLE, hm.ERROR_LATE, hm.ERROR_NONE_OUTSTANDING):
+            model.errors = flag
+            self.assertEqual(model.read(hm.ERROR_IRQ)[1], 2, flag)
+            model.write(hm.ERROR_IRQ, 0xFFFFFFFE)
+            self.assertEqual(model.read(hm.ERROR_IRQ)[1], 2, flag)
+            model.write(hm.ERRORS, flag)
+            self.assertEqual(model.read(hm.ERROR_IRQ)[1], 0, flag)
+
+    def test_irq_terms(self):
+        model = hm.HepaticaModel()
+        self.assertEqual(model.irq(), 0)
+        model.errors = hm.ERROR_LATE
+        self.assertEqual(model.irq(), 0)
+        model.write(hm.ERROR_IRQ, 1)
+        self.assertEqual(model.irq(), 1)
+        model.write(hm.ERRORS, hm.ERROR_TABLE)
+        self.assertEqual(model.irq(), 1)
+        model.write(hm.ERRORS, hm.ERROR_LATE)
+        self.assertEqual(model.irq(), 0)
+
+        # frame done and an error together: both terms must clear
+        model.write(hm.IRQ_ENABLE, 1)
+        model.irq_status = 1
+        model.errors = hm.ERROR_NONE_OUTSTANDING
+        model.write(hm.IRQ_STATUS, 1)
+        self.assertEqual(model.irq(), 1)
+        model.irq_status = 1
+        model.write(hm.ERRORS, 7)
+        self.assertEqual(model.irq(), 1)
+        model.write(hm.IRQ_STATUS, 1)
+        self.assertEqual(model.irq(), 0)
+
+    def test_resets(self):
+        model = hm.HepaticaModel()
+        model.write(hm.ERROR_IRQ, 1)
+        model.errors = hm.ERROR_TABLE
+        model.fabric_reset()
+        self.assertEqual(model.read(hm.ERROR_IRQ)[1], 2)
+        self.assertEqual(model.read(hm.ERRORS)[1], hm.ERROR_TABLE)
+        self.assertEqual(model.irq(), 0)
+        model.write(hm.ERROR_IRQ, 1)
+        model.core_reset()
+        self.assertEqual(model.read(hm.ERROR_IRQ)[1], 1)
+        self.assertEqual(model.irq(), 0)
+
+    def test_table_error_frame(self):
+        model = hm.HepaticaModel(gen_cases.table_error_variant())
+        model.write(hm.FRAME_BANDS, 1)
+        model.write(hm.ERROR_IRQ, 1)
+        model.run_frame()
+        self.assertEqual(model.read(hm.ERROR_IRQ)[1], 3)
+        model.write(hm.IRQ_STATUS, 1)
+        self.assertEqual(model.irq(), 1)
+        model.write(hm.ERRORS, hm.ERROR_TABLE)
+        self.assertEqual(model.irq(), 0)
+
+
 # -----------------------------------------------------------------------------
 # Test-case generator
 # -----------------------------------------------------------------------------
