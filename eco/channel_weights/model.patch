diff --git a/model/denc_model.py b/model/denc_model.py
index 7c4ab61..03c177e 100644
--- a/model/denc_model.py
+++ b/model/denc_model.py
@@ -20,7 +20,7 @@ COMMIT_ADDR = 0x004
 STATUS_ADDR = 0x008
 CHAN_BASE = 0x010
 COEF_BASE = 0x020
-WEIGHT_ADDR = 0x080
+WEIGHT_BASE = 0x080
 
 
 def chan_addr(channel):
@@ -31,16 +31,21 @@ def coef_addr(mode, tap):
     return COEF_BASE + 32 * mode + 4 * tap
 
 
+def weight_addr(channel):
+    return WEIGHT_BASE + 4 * channel
+
+
 class Config(NamedTuple):
     modes: tuple
     delays: tuple
     coefs: tuple
-    rise: int
-    fall: int
+    rise: tuple                               # glitch weights, one per channel
+    fall: tuple
 
 
 DEFAULT_COEFS = tuple((256,) + (0,) * HALO for _ in range(3))
-DEFAULT_CONFIG = Config((NRZ,) * CHANNELS, (0,) * CHANNELS, DEFAULT_COEFS, 0, 0)
+DEFAULT_CONFIG = Config((NRZ,) * CHANNELS, (0,) * CHANNELS, DEFAULT_COEFS, (0,) * CHANNELS,
+                        (0,) * CHANNELS)
 
 
 # THREE-VALUED LOGIC
@@ -164,8 +169,8 @@ def decode(address):
         if tap <= HALO:
             return ("COEF", (address - COEF_BASE) // 32, tap)
         return None
-    if address == WEIGHT_ADDR:
-        return ("WEIGHT",)
+    if WEIGHT_BASE <= address < WEIGHT_BASE + 4 * CHANNELS:
+        return ("WEIGHT", (address - WEIGHT_BASE) // 4)
     return None
 
 
@@ -202,8 +207,8 @@ class RegisterFile:
         self.modes = [None] * CHANNELS
         self.delays = [None] * CHANNELS
         self.coefs = [[None] * (HALO + 1) for _ in range(3)]
-        self.rise = None
-        self.fall = None
+        self.rise = [None] * CHANNELS
+        self.fall = [None] * CHANNELS
         self.ack_first = None
         self.ack_sync = None
         self.loaded_first = None
@@ -216,8 +221,8 @@ class RegisterFile:
         self.modes = [DEFAULT_CONFIG.modes[c] for c in range(CHANNELS)]
         self.delays = [DEFAULT_CONFIG.delays[c] for c in range(CHANNELS)]
         self.coefs = [list(s) for s in DEFAULT_CONFIG.coefs]
-        self.rise = 0
-        self.fall = 0
+        self.rise = list(DEFAULT_CONFIG.rise)
+        self.fall = list(DEFAULT_CONFIG.fall)
 
     def set_unknown(self):
         self.mute = None
@@ -226,15 +231,15 @@ class RegisterFile:
         self.modes = [None] * CHANNELS
         self.delays = [None] * CHANNELS
         self.coefs = [[None] * (HALO + 1) for _ in range(3)]
-        self.rise = None
-        self.fall = None
+        self.rise = [None] * CHANNELS
+        self.fall = [None] * CHANNELS
 
     def staged(self):
-        fields = self.modes + self.delays + [v for s in self.coefs for v in s] + [self.rise, self.fall]
+        fields = self.modes + self.delays + [v for s in self.coefs for v in s] + self.rise + self.fall
         if any(v is None for v in fields):
             return None
         return Config(tuple(self.modes), tuple(self.delays),
-                      tuple(tuple(s) for s in self.coefs), self.rise, self.fall)
+                      tuple(tuple(s) for s in self.coefs), tuple(self.rise), tuple(self.fall))
 
     def pending(self):
         return OR(self.commit_req, self.ack_sync)
@@ -277,9 +282,10 @@ class RegisterFile:
         if name == "COEF":
             value = self.coefs[register[1]][register[2]]
             return None if value is None else value & 0xFFFFFFFF
-        if self.rise is None:
+        rise, fall = self.rise[register[1]], self.fall[register[1]]
+        if rise is None:
             return None
-        return self.rise | self.fall << 8
+        return rise | fall << 8
 
     def outputs(self, psel, penable, pwrite, paddr, pwdata):
         """(pready, pslverr, prdata) as seen before the next APB edge."""
@@ -301,8 +307,8 @@ class RegisterFile:
             value = wdata & 0x3FF
             self.coefs[index[0]][index[1]] = value - 0x400 if value & 0x200 else value
         elif name == "WEIGHT":
-            self.rise = wdata & 0xFF
-            self.fall = (wdata >> 8) & 0xFF
+            self.rise[index[0]] = wdata & 0xFF
+            self.fall[index[0]] = (wdata >> 8) & 0xFF
 
     def clock(self, level, cleared, inputs, commit_ack, cfg_valid):
         psel, penable, pwrite, paddr, pwdata = inputs
@@ -433,8 +439,8 @@ class DencModel:
                 change = None
             else:
                 change = int(staged.modes[c] != shadow.modes[c] or staged.delays[c] != shadow.delays[c]
-                             or staged.coefs != shadow.coefs or staged.rise != shadow.rise
-                             or staged.fall != shadow.fall)
+                             or staged.coefs != shadow.coefs or staged.rise[c] != shadow.rise[c]
+                             or staged.fall[c] != shadow.fall[c])
             self._channel_clock(k, c, channel, reset, tile_reset, load, change, cfg_valid, shadow,
                                 valid >> c & 1, data)
 
@@ -542,7 +548,7 @@ class DencModel:
             previous = unary_code(self._levels(c, word - 1)[PHASES - 1])
         codes = []
         for y in values:
-            codes.append(code_word(y, previous, config.rise, config.fall))
+            codes.append(code_word(y, previous, config.rise[c], config.fall[c]))
             previous = unary_code(y)
         return codes
 
diff --git a/model/test_model.py b/model/test_model.py
index 974262f..e4dd5e1 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,10 +5,10 @@ import unittest
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import cases
-from cases import Bench, chan_value, constant, noise, weight_value
-from denc_model import (CHANNEL_BITS, CODE_BITS, DOUBLED, HALO, LANES, MIDSCALE, MIX, MUTE_ADDR, NRZ,
-                        WEIGHT_ADDR, chan_addr, code_fields, code_word, equalize, negate,
-                        phase_values, replay, unary_code)
+from cases import Bench, chan_value, constant, noise, same_weights, weight_value, weight_writes
+from denc_model import (CHANNEL_BITS, CHANNELS, CODE_BITS, DOUBLED, HALO, LANES, MIDSCALE, MIX,
+                        MUTE_ADDR, NRZ, RegisterFile, chan_addr, code_fields, code_word, decode,
+                        equalize, negate, phase_values, replay, unary_code, weight_addr)
 
 MID_UNARY = MIDSCALE >> 8
 ALL_MIDSCALE = sum(MIDSCALE << (CODE_BITS * p) for p in range(32))
@@ -62,7 +62,8 @@ def running_bench(delay=0, weights=(0, 0), source=None):
     bench = Bench("check", 7)
     bench.sources = [source or noise(bench.random) for _ in range(4)]
     recorder = Recorder(bench)
-    bench.start([(chan_addr(0), chan_value(NRZ, delay)), (WEIGHT_ADDR, weight_value(*weights))])
+    pairs = weights if isinstance(weights[0], tuple) else (weights,) * CHANNELS
+    bench.start([(chan_addr(0), chan_value(NRZ, delay))] + weight_writes(pairs))
     bench.step(5)
     return bench, recorder
 
@@ -172,6 +173,70 @@ class Glitch(unittest.TestCase):
         self.assertEqual(self.corr(32, 61, 255, 0), 0)
 
 
+class Weights(unittest.TestCase):
+    def test_decode(self):
+        for c in range(CHANNELS):
+            self.assertEqual(weight_addr(c), 0x080 + 4 * c)
+            self.assertEqual(decode(weight_addr(c)), ("WEIGHT", c))
+        for address in (0x090, 0x094, 0x082, 0x07C):
+            self.assertIsNone(decode(address))
+
+    def test_registers(self):
+        registers = RegisterFile()
+        registers.set_defaults()
+        for c in range(CHANNELS):
+            registers.write(weight_addr(c), weight_value(c + 1, 16 * c) | 0xFFFF0000)
+        for c in range(CHANNELS):
+            self.assertEqual(registers.read(weight_addr(c)), weight_value(c + 1, 16 * c))
+        self.assertEqual(registers.staged().rise, (1, 2, 3, 4))
+        self.assertEqual(registers.staged().fall, (0, 16, 32, 48))
+        registers.commit_req = 1
+        self.assertEqual(registers.error(1, weight_addr(2), 0), 1)
+        self.assertEqual(registers.error(0, weight_addr(2), 0), 0)
+        self.assertEqual(registers.error(0, 0x090, 0), 1)
+
+    def test_own_pair_per_channel(self):
+        # A step from zero to 30000 rises 29 levels in phase 0 of the first live word.
+        pairs = ((16, 0), (8, 0), (0, 0), (32, 0))
+        bench, recorder = running_bench(0, pairs, constant(30000))
+        bench.step(60)
+        for c, (rise, _) in enumerate(pairs):
+            first = next(line for line in bench.dac_lines[bench.model.restarts[c][-1]:]
+                         if not midscale(line, c))
+            self.assertEqual(code_fields(phase_codes(first, c)[0])[0], min((rise * 29 + 8) >> 4, 31))
+
+    def test_weight_commit_restarts_its_channel(self):
+        bench, recorder = running_bench(0, ((6, 5), (17, 44), (72, 9), (160, 230)))
+        bench.step(40)
+        before = [list(r) for r in bench.model.restarts]
+        bench.commit([(weight_addr(2), weight_value(72, 10))])
+        bench.step(40)
+        load = bench.model.loads[-1]
+        for c in range(CHANNELS):
+            added = bench.model.restarts[c][len(before[c]):]
+            self.assertEqual(added, [load + 1] if c == 2 else [])
+            self.assertEqual(recorder.code(load + 2, c), "MID" if c == 2 else "LIVE")
+
+    def test_unchanged_pair_restarts_nothing(self):
+        bench, recorder = running_bench(0, ((6, 5), (17, 44), (72, 9), (160, 230)))
+        bench.step(40)
+        before = [list(r) for r in bench.model.restarts]
+        bench.commit([(weight_addr(1), weight_value(17, 44))])
+        bench.step(40)
+        self.assertEqual([list(r) for r in bench.model.restarts], before)
+
+    def test_refused_while_pending(self):
+        bench, recorder = running_bench(0, ((6, 5), (17, 44), (72, 9), (160, 230)))
+        bench.wait_commit()
+        bench.commit()
+        bench.write(weight_addr(3), weight_value(1, 1), error=True)
+        bench.settle()
+        bench.wait_commit()
+        read = bench.read(weight_addr(3))
+        bench.settle()
+        self.assertEqual(read.rdata, weight_value(160, 230))
+
+
 class Restart(unittest.TestCase):
     def stream(self, delay):
         bench, recorder = running_bench(delay, (255, 0), constant(30000))
