--- a/model/check_model.py
+++ b/model/check_model.py
@@ -553,6 +553,41 @@
     check("fabric reset clears ROUND_EVEN", array.round_even, False)
 
 
+def check_lane_flags(rng):
+    # ADD over the whole tile with only row 13 overflowing
+    array = filled_array(rng)
+    array.tiles[TILE_A] = [1] * model.TILE_ROWS
+    array.tiles[TILE_B] = [2] * model.TILE_ROWS
+    array.tiles[TILE_A][13] = MAX
+    check("ADD row 13 flags", array.execute(encode_cmd(OP_ADD, TILE_A, TILE_B, TILE_R, 0, 2048)), FLAG_OVF)
+    check("ADD row 13 lane flags", array.lane_flags, 1 << 5)
+
+    # DIV over 24 rows with zero divisors in rows 8 and 17, and one beyond COUNT
+    array = filled_array(rng)
+    array.tiles[TILE_B] = [3] * model.TILE_ROWS
+    for row in (8, 17, 26):
+        array.tiles[TILE_B][row] = 0
+    check("DIV rows 8 and 17 flags", array.execute(encode_cmd(OP_DIV, TILE_A, TILE_B, TILE_R, 0, 24)), FLAG_DBZ)
+    check("DIV rows 8 and 17 lane flags", array.lane_flags, 1 << 8 | 1 << 9)
+
+    # sticky over commands, with none from illegal commands, LOAD or STORE
+    array.tiles[TILE_A][6] = MIN
+    array.tiles[TILE_B][6] = -1
+    array.execute(encode_cmd(OP_DIV, TILE_A, TILE_B, TILE_R, 0, 7))
+    check("sticky lane flags", array.lane_flags, 1 << 6 | 1 << 8 | 1 << 9)
+    array.execute(encode_cmd(OP_DIV, TILE_A, TILE_B, TILE_T, 0, 24))
+    array.store(encode_cmd(OP_STORE, TILE_B, 0, 0, 0, 4))
+    check("no lane flags from illegal commands or STORE", array.lane_flags, 1 << 6 | 1 << 8 | 1 << 9)
+
+    # W1C, and the resets
+    array.clear_lane_flags(1 << 8 | 1 << 2)
+    check("LANE_FLAGS W1C", array.lane_flags, 1 << 6 | 1 << 9)
+    array.core_reset(dropped=1)
+    check("core reset keeps LANE_FLAGS", array.lane_flags, 1 << 6 | 1 << 9)
+    array.fabric_reset()
+    check("fabric reset clears LANE_FLAGS", array.lane_flags, 0)
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--seed", type=int, default=2024)
@@ -584,6 +619,7 @@
     check_packets(rng)
     check_array(rng)
     check_round_mode()
+    check_lane_flags(rng)
 
     print(f"{passed} passed, {failed} failed")
     return 1 if failed else 0
--- a/model/dla_model.py
+++ b/model/dla_model.py
@@ -50,6 +50,11 @@
 FLAG_LOAD_LONG = 1 << 4
 FLAG_CMD_LOST = 1 << 5
 
+# LANE_FLAGS register fields, one bit per lane
+LANE_OVF_SHIFT = 0
+LANE_DBZ_SHIFT = 8
+LANE_FLAGS_MASK = 0xFFFF
+
 # CTRL register bits
 CTRL_ROUND_EVEN = 1 << 2
 
@@ -444,6 +449,7 @@
         self.flags = 0
         self.done_count = 0
         self.round_even = False
+        self.lane_flags = 0
 
     def core_reset(self, dropped=0):
         self.scales = [0] * len(TILE_NAMES)
@@ -454,6 +460,7 @@
         self.flags = 0
         self.done_count = 0
         self.round_even = False
+        self.lane_flags = 0
 
     def write_ctrl(self, value):
         self.round_even = bool(value & CTRL_ROUND_EVEN)
@@ -466,8 +473,12 @@
     def clear_flags(self, bits):
         self.flags &= ~bits
 
-    def _complete(self, flags):
+    def clear_lane_flags(self, bits):
+        self.lane_flags &= ~bits
+
+    def _complete(self, flags, lane_flags=0):
         self.flags |= flags
+        self.lane_flags |= lane_flags
         self.done_count = (self.done_count + 1) & 0xFFFF
         return flags
 
@@ -490,6 +501,7 @@
         destination = self.tiles[cmd.dst]
         entries, last_enable = lane_plan(cmd.count)
         flags = 0
+        lane_flags = 0
         for entry in range(entries):
             for lane in range(LANES):
                 if entry == entries - 1 and not last_enable[lane]:
@@ -501,11 +513,13 @@
                 destination[row] = value
                 if ovf:
                     flags |= FLAG_OVF
+                    lane_flags |= 1 << (LANE_OVF_SHIFT + lane)
                 if dbz:
                     flags |= FLAG_DBZ
+                    lane_flags |= 1 << (LANE_DBZ_SHIFT + lane)
 
         self.scales[cmd.dst] = scale
-        return self._complete(flags)
+        return self._complete(flags, lane_flags)
 
     def load(self, word, beats, tlast=None):
         """Run a LOAD on a packet whose tlast is on beat index tlast (default the last beat).
