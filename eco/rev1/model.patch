--- a/model/check_model.py
+++ b/model/check_model.py
@@ -4,6 +4,7 @@
 import argparse
 import random
 import sys
+from fractions import Fraction
 from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
@@ -40,6 +41,12 @@
     return -magnitude if value < 0 else magnitude
 
 
+def even_reference(value, k):
+    # Python rounds a Fraction half to even, which gives an independent form
+    magnitude = round(Fraction(abs(value), 10 ** k))
+    return -magnitude if value < 0 else magnitude
+
+
 def edge_values():
     values = [0, 1, -1, 2, -2, MAX, MIN, MAX - 1, MIN + 1, 1 << 64, -(1 << 64), (1 << 63) - 1]
     for k in (1, 10, 19, 37, 38):
@@ -133,6 +140,48 @@
     check("RESCALE 2^127-1 K=38", model.op_rescale(MAX, 38), (2, False, False))
 
 
+def check_rounding_even():
+    # value, K, half up, half even
+    table_rows = [(15, 1, 2, 2), (25, 1, 3, 2), (-25, 1, -3, -2), (5, 1, 1, 0), (-5, 1, -1, 0),
+                  (35, 1, 4, 4), (26, 1, 3, 3), (-14, 1, -1, -1)]
+    for value, k, up, even in table_rows:
+        check(f"RESCALE up {value} K={k}", model.op_rescale(value, k), (up, False, False))
+        check(f"RESCALE even {value} K={k}", model.op_rescale(value, k, True), (even, False, False))
+        check(f"RESCALE hw even {value} K={k}", model.op_rescale_hw(value, k, True), (even, False, False))
+        check(f"MULR even {value} K={k}", model.op_mulr(value, 1, k, True), (even, False, False))
+        check(f"MULR hw even {value} K={k}", model.op_mulr_hw(value, 1, k, True), (even, False, False))
+
+    # ties of even and odd quotients at the ends of K
+    for k in (1, 2, 19, 37, 38):
+        d = 10 ** k
+        for quotient in (0, 1, 2, 3, MAX // d - 1, MAX // d):
+            value = quotient * d + d // 2
+            if not model.in_range(value):
+                continue
+            rounded = quotient + quotient % 2
+            for sign in (1, -1):
+                want = (sign * rounded, False, False)
+                check(f"RESCALE even tie q={quotient} K={k}", model.op_rescale(sign * value, k, True), want)
+                check(f"RESCALE hw even tie q={quotient} K={k}", model.op_rescale_hw(sign * value, k, True), want)
+                up = (sign * (quotient + 1), False, False)
+                check(f"RESCALE up tie q={quotient} K={k}", model.op_rescale(sign * value, k), up)
+
+    # -2^127 - 1/2 at K = 1 overflows half up and fits half even
+    x, y = -298247945637486085, 5704689200685129054721
+    check("spec MULR product", x * y, -(TOP * 10 + 5))
+    check("spec MULR half up", model.op_mulr(x, y, 1), (0, True, False))
+    check("spec MULR half even", model.op_mulr(x, y, 1, True), (MIN, False, False))
+    check("spec MULR hw half up", model.op_mulr_hw(x, y, 1), (0, True, False))
+    check("spec MULR hw half even", model.op_mulr_hw(x, y, 1, True), (MIN, False, False))
+
+    # 2^127 - 1/2 goes to 2^127 in both modes
+    third = ((1 << 128) - 1) // 3
+    for k in (10, 38):
+        tie_factor = 3 * 5 ** k * 2 ** (k - 1)
+        check(f"MULR even tie to 2^127 K={k}", model.op_mulr(third, tie_factor, k, True), (0, True, False))
+        check(f"MULR even tie to -2^127 K={k}", model.op_mulr(-third, tie_factor, k, True), (MIN, False, False))
+
+
 # Directed cases
 
 def check_directed():
@@ -196,7 +245,8 @@
     pairs += [(random_value(rng), random_value(rng)) for _ in range(4000)]
 
     mismatches = {name: None for name in ("ADD", "SUB", "CMP", "MUL", "DIV", "MOD", "ALIGN", "RESCALE", "MULR",
-                                          "RESCALE hw", "MULR hw")}
+                                          "RESCALE hw", "MULR hw", "RESCALE even", "MULR even",
+                                          "RESCALE hw even", "MULR hw even", "modes agree off a tie")}
 
     def note(name, case, got, expected):
         if got != expected and mismatches[name] is None:
@@ -216,6 +266,12 @@
         note("MULR", (x, y, k), model.op_mulr(x, y, k), expect(rounded_reference(x * y, k)))
         note("RESCALE hw", (x, k), model.op_rescale_hw(x, k), model.op_rescale(x, k))
         note("MULR hw", (x, y, k), model.op_mulr_hw(x, y, k), model.op_mulr(x, y, k))
+        note("RESCALE even", (x, k), model.op_rescale(x, k, True), expect(even_reference(x, k)))
+        note("MULR even", (x, y, k), model.op_mulr(x, y, k, True), expect(even_reference(x * y, k)))
+        note("RESCALE hw even", (x, k), model.op_rescale_hw(x, k, True), model.op_rescale(x, k, True))
+        note("MULR hw even", (x, y, k), model.op_mulr_hw(x, y, k, True), model.op_mulr(x, y, k, True))
+        if 2 * (abs(x * y) % 10 ** k) != 10 ** k:
+            note("modes agree off a tie", (x, y, k), model.op_mulr(x, y, k, True), model.op_mulr(x, y, k))
 
         if y != 0:
             quotient, ovf_div, _ = model.op_div(x, y)
@@ -245,6 +301,9 @@
                     outcomes.add(exact[1])
                     if exact != model.op_mulr_hw(x, y, k) or exact != expect(rounded_reference(x * y, k)):
                         first_error = first_error or (x, y, k)
+                    even = model.op_mulr(x, y, k, True)
+                    if even != model.op_mulr_hw(x, y, k, True) or even != expect(even_reference(x * y, k)):
+                        first_error = first_error or (x, y, k, "even")
         for _ in range(40):
             x = rng.choice((1, -1)) * rng.randrange(TOP // 2, TOP)
             y = rng.choice((1, -1)) * rng.randrange(d // 4 + 1, 3 * d + 1)
@@ -290,8 +349,12 @@
     illegal = (False, None)
     for op in range(11, 16):
         check(f"illegal OP {op}", verdict(op, TILE_A, TILE_B, TILE_R, 0, 8), illegal)
-    check("illegal RSVD", verdict(OP_ADD, TILE_A, TILE_B, TILE_R, 0, 8, rsvd=1), illegal)
-    check("illegal RSVD on STORE", verdict(OP_STORE, TILE_A, 0, 0, 0, 8, rsvd=1), illegal)
+    for op in range(11, 16):
+        check(f"illegal OP {op} with RSVD", verdict(op, TILE_A, TILE_B, TILE_R, 0, 8, rsvd=1), illegal)
+    check("RSVD legal on ADD", verdict(OP_ADD, TILE_A, TILE_B, TILE_R, 0, 8, rsvd=1), (True, 2))
+    check("RSVD legal on STORE", verdict(OP_STORE, TILE_A, 0, 0, 0, 8, rsvd=1), (True, None))
+    check("RSVD legal on LOAD", verdict(OP_LOAD, 0, 0, TILE_A, 3, 8, rsvd=1), (True, 3))
+    check("RSVD legal on RESCALE", verdict(OP_RESCALE, TILE_A, TILE_B, TILE_R, 2, 8, rsvd=1), (True, 0))
     check("illegal COUNT 0 ADD", verdict(OP_ADD, TILE_A, TILE_B, TILE_R, 0, 0), illegal)
     check("illegal COUNT 0 LOAD", verdict(OP_LOAD, 0, 0, TILE_A, 0, 0), illegal)
     check("illegal COUNT 0 STORE", verdict(OP_STORE, TILE_A, 0, 0, 0, 0), illegal)
@@ -470,10 +533,30 @@
     check("fabric reset", (array.flags, array.done_count), (0, 0))
 
 
+def check_round_mode():
+    # the mode comes from CTRL at the CMD write, never from bit 4 of the data
+    array = model.Array()
+    array.load(encode_cmd(OP_LOAD, 0, 0, TILE_A, 1, 1, rsvd=1), model.load_beats(TILE_A, [25, -25, 15, 26]))
+    check("LOAD with bit 4", (array.flags, array.scales[TILE_A]), (0, 1))
+    array.execute(encode_cmd(OP_RESCALE, TILE_A, 0, TILE_R, 1, 4, rsvd=1))
+    check("bit 4 ignored with ROUND_EVEN 0", array.tiles[TILE_R][:4], [3, -3, 2, 3])
+    array.write_ctrl(model.CTRL_ROUND_EVEN | 3)
+    check("pushed word", array.pushed(0x0000FFEF), 0x0000FFFF)
+    array.execute(encode_cmd(OP_RESCALE, TILE_A, 0, TILE_B, 1, 4))
+    check("ROUND_EVEN 1", array.tiles[TILE_B][:4], [2, -2, 2, 3])
+    array.core_reset()
+    check("core reset keeps ROUND_EVEN", array.round_even, True)
+    array.write_ctrl(3)
+    check("pushed word with ROUND_EVEN 0", array.pushed(0x0000FFFF), 0x0000FFEF)
+    array.write_ctrl(model.CTRL_ROUND_EVEN)
+    array.fabric_reset()
+    check("fabric reset clears ROUND_EVEN", array.round_even, False)
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--seed", type=int, default=2024)
-    parser.add_argument("--fault", choices=["half-even"],
+    parser.add_argument("--fault", choices=["half-even", "even-half-up"],
                         help="swap in a wrong rounding to show that the check catches it")
     args = parser.parse_args()
 
@@ -485,17 +568,22 @@
             return quotient
         model.round_magnitude = round_half_even
         print("fault injected: RESCALE and MULR round half to even")
+    if args.fault == "even-half-up":
+        model.round_magnitude_even = model.round_magnitude
+        print("fault injected: round-half-even rounds half up")
 
     rng = random.Random(args.seed)
     check_table()
     check_one_correction(rng)
     check_rounding()
+    check_rounding_even()
     check_directed()
     check_random(rng)
     check_commands()
     check_layout(rng)
     check_packets(rng)
     check_array(rng)
+    check_round_mode()
 
     print(f"{passed} passed, {failed} failed")
     return 1 if failed else 0
--- a/model/dla_model.py
+++ b/model/dla_model.py
@@ -50,6 +50,12 @@
 FLAG_LOAD_LONG = 1 << 4
 FLAG_CMD_LOST = 1 << 5
 
+# CTRL register bits
+CTRL_ROUND_EVEN = 1 << 2
+
+# CMD bit that carries the rounding mode through the command FIFO
+CMD_ROUND_EVEN = 1 << 4
+
 TABLE_POWER = 0
 TABLE_RECIPROCAL = 64
 TABLE_SHIFT = 128
@@ -112,8 +118,16 @@
     return quotient
 
 
-def rescale_value(value, k):
-    magnitude = round_magnitude(abs(value), 10 ** k)
+def round_magnitude_even(n, d):
+    quotient, remainder = divmod(n, d)
+    if 2 * remainder > d or (2 * remainder == d and quotient % 2):
+        return quotient + 1
+    return quotient
+
+
+def rescale_value(value, k, even=False):
+    rounding = round_magnitude_even if even else round_magnitude
+    magnitude = rounding(abs(value), 10 ** k)
     return -magnitude if value < 0 else magnitude
 
 
@@ -154,17 +168,17 @@
     return _result(x * y)
 
 
-def op_rescale(x, k):
+def op_rescale(x, k, even=False):
     _check_value(x)
     _check_k(k)
-    return _result(rescale_value(x, k))
+    return _result(rescale_value(x, k, even))
 
 
-def op_mulr(x, y, k):
+def op_mulr(x, y, k, even=False):
     _check_value(x)
     _check_value(y)
     _check_k(k)
-    return _result(rescale_value(x * y, k))
+    return _result(rescale_value(x * y, k, even))
 
 
 def op_div(x, y):
@@ -187,13 +201,15 @@
     return (-remainder if x < 0 else remainder), False, False
 
 
-def apply_op(op, x, y=None, k=0):
+def apply_op(op, x, y=None, k=0, even=False):
+    """Result and flags of one row. even selects round-half-even for RESCALE and MULR, and
+    every other operation ignores it."""
     if op == OP_ALIGN:
         return op_align(x, k)
     if op == OP_RESCALE:
-        return op_rescale(x, k)
+        return op_rescale(x, k, even)
     if op == OP_MULR:
-        return op_mulr(x, y, k)
+        return op_mulr(x, y, k, even)
     two_source = {
         OP_ADD: op_add,
         OP_SUB: op_sub,
@@ -228,12 +244,15 @@
     return estimate, remainder, tie, above
 
 
-def rescale_through_table(value, k, table=None):
+def rescale_through_table(value, k, table=None, even=False):
     if table is None:
         table = _TABLE
     negative = value < 0
     quotient, remainder, tie, above = quotient_through_table(abs(value), k, table)
-    magnitude = quotient + (1 if above or tie else 0)
+    if even:
+        magnitude = quotient + (1 if above or (tie and quotient % 2) else 0)
+    else:
+        magnitude = quotient + (1 if above or tie else 0)
 
     # A remainder still at or above 10^K after the one correction can only
     # come from an operand beyond (2^127 + 1) * 10^K, so the true result is out
@@ -245,17 +264,17 @@
     return (-magnitude if negative else magnitude), False, False
 
 
-def op_rescale_hw(x, k):
+def op_rescale_hw(x, k, even=False):
     _check_value(x)
     _check_k(k)
-    return rescale_through_table(x, k)
+    return rescale_through_table(x, k, even=even)
 
 
-def op_mulr_hw(x, y, k):
+def op_mulr_hw(x, y, k, even=False):
     _check_value(x)
     _check_value(y)
     _check_k(k)
-    return rescale_through_table(x * y, k)
+    return rescale_through_table(x * y, k, even=even)
 
 
 # Commands
@@ -270,6 +289,10 @@
     count: int
     rsvd: int = 0
 
+    @property
+    def round_even(self):
+        return bool(self.rsvd)
+
     def __str__(self):
         name = OP_NAMES[self.op] if self.op < len(OP_NAMES) else f"OP{self.op}"
         return (f"{name} x={TILE_NAMES[self.src_x]} y={TILE_NAMES[self.src_y]} "
@@ -326,7 +349,8 @@
     op = cmd.op
     illegal = (False, None)
 
-    if op > OP_STORE or cmd.rsvd:
+    # RSVD is the rounding mode, so no value of it makes a command illegal
+    if op > OP_STORE:
         return illegal
 
     if op == OP_LOAD:
@@ -411,11 +435,15 @@
 # Array
 
 class Array:
+    """The top as software sees it. Commands are given as CMD write data, whose bit 4 the
+    register block replaces with CTRL.ROUND_EVEN."""
+
     def __init__(self):
         self.tiles = [[None] * TILE_ROWS for _ in TILE_NAMES]
         self.scales = [0] * len(TILE_NAMES)
         self.flags = 0
         self.done_count = 0
+        self.round_even = False
 
     def core_reset(self, dropped=0):
         self.scales = [0] * len(TILE_NAMES)
@@ -425,6 +453,15 @@
     def fabric_reset(self):
         self.flags = 0
         self.done_count = 0
+        self.round_even = False
+
+    def write_ctrl(self, value):
+        self.round_even = bool(value & CTRL_ROUND_EVEN)
+
+    def pushed(self, word):
+        """The FIFO word of a CMD write: bit 4 of the data replaced by CTRL.ROUND_EVEN."""
+        word &= ~CMD_ROUND_EVEN
+        return word | (CMD_ROUND_EVEN if self.round_even else 0)
 
     def clear_flags(self, bits):
         self.flags &= ~bits
@@ -442,7 +479,7 @@
 
     def execute(self, word):
         """Run one arithmetic or illegal command and return its flags."""
-        cmd = decode_cmd(word)
+        cmd = decode_cmd(self.pushed(word))
         is_legal, scale = legal(cmd, self.scales)
         if not is_legal:
             return self._complete(FLAG_ILLEGAL)
@@ -460,7 +497,7 @@
                 row = row_of(lane, entry)
                 x = self._operand(cmd.src_x, row)
                 y = self._operand(cmd.src_y, row) if uses_y else None
-                value, ovf, dbz = apply_op(cmd.op, x, y, cmd.k)
+                value, ovf, dbz = apply_op(cmd.op, x, y, cmd.k, cmd.round_even)
                 destination[row] = value
                 if ovf:
                     flags |= FLAG_OVF
