--- a/model/bfr_model.py
+++ b/model/bfr_model.py
@@ -16,6 +16,7 @@
 MAP_WORDS = 192
 CODES     = 26
 ID_CODE   = 0xBF01
+REVISION  = 1
 
 # (b_psi, b_phi) of each codebook
 CODEBOOK_BITS = ((2, 4), (4, 6), (5, 7), (7, 9))
@@ -240,6 +241,7 @@
         self.err_status = 0
         self.done_status = 0
         self.irq_enable = 0
+        self.drop_busy = 0
         self.map_valid = [0] * USERS
         self.map_start = [0] * USERS
         self.map_end = [0] * USERS
@@ -253,7 +255,9 @@
         user, offset = (addr >> 4) & 0xF, addr & 0xF
         if addr & 3:
             return 1
-        if addr == 0x008:
+        if addr == 0x004:
+            self.drop_busy = data & 1
+        elif addr == 0x008:
             self.err_status &= ~data & 0xFF
         elif addr == 0x00C:
             self.done_status &= ~data & 0xFF
@@ -282,7 +286,9 @@
         if addr & 3:
             return 0, 1
         if addr == 0x000:
-            return (ID_CODE << 16) | self.lanes, 0
+            return (ID_CODE << 16) | (REVISION << 4) | self.lanes, 0
+        if addr == 0x004:
+            return self.drop_busy, 0
         if addr == 0x008:
             return self.err_status, 0
         if addr == 0x00C:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -173,7 +173,10 @@
         self.assertEqual(self.block.map_word(0, 6), (0, 1, 0))
 
     def test_registers(self):
-        self.assertEqual(self.block.apb_read(0x004), (0, 1))
+        self.assertEqual(self.block.apb_read(0x000)[0] & 0xF0, model.REVISION << 4)
+        self.assertEqual(self.block.apb_read(0x004), (0, 0))
+        self.assertEqual(self.block.apb_write(0x004, 0xFFFFFFFF), 0)
+        self.assertEqual(self.block.apb_read(0x004), (1, 0))
         self.assertEqual(self.block.apb_read(0x101), (0, 1))
         self.assertEqual(self.block.apb_write(0x101, 0xF), 1)
         self.assertEqual(self.block.apb_write(0x014, 0xFF), 0)
@@ -181,6 +184,8 @@
         self.block.apb_write(0x104, 0xFFFF)
         self.assertEqual(self.block.apb_read(0x204), (0, 0))
         self.assertEqual(self.block.apb_read(0x018), (0, 0))
+        self.block.reset()
+        self.assertEqual(self.block.apb_read(0x004), (0, 0))
 
 
 if __name__ == "__main__":
