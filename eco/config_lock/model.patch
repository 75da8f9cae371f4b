diff --git a/model/denc_model.py b/model/denc_model.py
index 03c177e..a59f3bd 100644
--- a/model/denc_model.py
+++ b/model/denc_model.py
@@ -18,6 +18,7 @@ NRZ, MIX, DOUBLED = 0, 1, 2
 MUTE_ADDR = 0x000
 COMMIT_ADDR = 0x004
 STATUS_ADDR = 0x008
+LOCK_ADDR = 0x00C
 CHAN_BASE = 0x010
 COEF_BASE = 0x020
 WEIGHT_BASE = 0x080
@@ -162,6 +163,8 @@ def decode(address):
         return ("COMMIT",)
     if address == STATUS_ADDR:
         return ("STATUS",)
+    if address == LOCK_ADDR:
+        return ("LOCK",)
     if CHAN_BASE <= address < CHAN_BASE + 4 * CHANNELS:
         return ("CHAN", (address - CHAN_BASE) // 4)
     if COEF_BASE <= address < COEF_BASE + 32 * 3:
@@ -204,6 +207,7 @@ class RegisterFile:
         self.mute = None
         self.commit_req = None
         self.stale = None
+        self.lock = None
         self.modes = [None] * CHANNELS
         self.delays = [None] * CHANNELS
         self.coefs = [[None] * (HALO + 1) for _ in range(3)]
@@ -218,6 +222,7 @@ class RegisterFile:
         self.mute = 0xF
         self.commit_req = 0
         self.stale = 1
+        self.lock = 0
         self.modes = [DEFAULT_CONFIG.modes[c] for c in range(CHANNELS)]
         self.delays = [DEFAULT_CONFIG.delays[c] for c in range(CHANNELS)]
         self.coefs = [list(s) for s in DEFAULT_CONFIG.coefs]
@@ -228,6 +233,7 @@ class RegisterFile:
         self.mute = None
         self.commit_req = None
         self.stale = None
+        self.lock = None
         self.modes = [None] * CHANNELS
         self.delays = [None] * CHANNELS
         self.coefs = [[None] * (HALO + 1) for _ in range(3)]
@@ -258,7 +264,9 @@ class RegisterFile:
             return 1
         if name == "CHAN" and wdata & 3 == 3:
             return 1
-        if name in ("CHAN", "COEF", "WEIGHT", "COMMIT"):
+        if name in ("CHAN", "COEF", "WEIGHT"):
+            return OR(self.pending(), self.lock)
+        if name == "COMMIT":
             return self.pending()
         return 0
 
@@ -271,6 +279,8 @@ class RegisterFile:
             return self.mute
         if name == "COMMIT":
             return self.pending()
+        if name == "LOCK":
+            return self.lock
         if name == "STATUS":
             bits = (self.pending(), self.stale, self.loaded_sync)
             if any(b is None for b in bits):
@@ -300,6 +310,9 @@ class RegisterFile:
         name, *index = decode(address)
         if name == "MUTE":
             self.mute = wdata & 0xF
+        elif name == "LOCK":
+            if wdata & 1:
+                self.lock = 1
         elif name == "CHAN":
             self.modes[index[0]] = wdata & 3
             self.delays[index[0]] = (wdata >> 8) & 0x7F
diff --git a/model/test_model.py b/model/test_model.py
index e4dd5e1..8925961 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,9 +6,10 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import cases
 from cases import Bench, chan_value, constant, noise, same_weights, weight_value, weight_writes
-from denc_model import (CHANNEL_BITS, CHANNELS, CODE_BITS, DOUBLED, HALO, LANES, MIDSCALE, MIX,
-                        MUTE_ADDR, NRZ, RegisterFile, chan_addr, code_fields, code_word, decode,
-                        equalize, negate, phase_values, replay, unary_code, weight_addr)
+from denc_model import (CHANNEL_BITS, CHANNELS, CODE_BITS, COMMIT_ADDR, DOUBLED, HALO, LANES, LOCK_ADDR,
+                        MIDSCALE, MIX, MUTE_ADDR, NRZ, STATUS_ADDR, RegisterFile, chan_addr, code_fields,
+                        code_word, coef_addr, decode, equalize, negate, phase_values, replay, unary_code,
+                        weight_addr)
 
 MID_UNARY = MIDSCALE >> 8
 ALL_MIDSCALE = sum(MIDSCALE << (CODE_BITS * p) for p in range(32))
@@ -237,6 +238,90 @@ class Weights(unittest.TestCase):
         self.assertEqual(read.rdata, weight_value(160, 230))
 
 
+STAGED_ADDRESSES = ([chan_addr(c) for c in range(CHANNELS)]
+                    + [coef_addr(mode, tap) for mode in (NRZ, MIX, DOUBLED) for tap in range(HALO + 1)]
+                    + [weight_addr(c) for c in range(CHANNELS)])
+
+
+class Lock(unittest.TestCase):
+    def registers(self, lock=0, pending=0):
+        registers = RegisterFile()
+        registers.set_defaults()
+        registers.lock = lock
+        registers.commit_req = pending
+        registers.ack_sync = 0
+        return registers
+
+    def test_decode(self):
+        self.assertEqual(decode(0x00C), ("LOCK",))
+        for address in (0x00D, 0x00E, 0x090):
+            self.assertIsNone(decode(address))
+
+    def test_set_by_bit_0_alone(self):
+        registers = self.registers()
+        self.assertEqual(registers.read(LOCK_ADDR), 0)
+        for value in (0x0, 0xFFFFFFFE):
+            self.assertEqual(registers.error(1, LOCK_ADDR, value), 0)
+            registers.write(LOCK_ADDR, value)
+            self.assertEqual(registers.read(LOCK_ADDR), 0)
+        registers.write(LOCK_ADDR, 0x1)
+        self.assertEqual(registers.read(LOCK_ADDR), 1)
+        for value in (0x0, 0xFFFFFFFE):
+            registers.write(LOCK_ADDR, value)
+            self.assertEqual(registers.read(LOCK_ADDR), 1)
+
+    def test_errors(self):
+        for lock, pending in ((0, 0), (1, 0), (0, 1), (1, 1)):
+            registers = self.registers(lock, pending)
+            for address in STAGED_ADDRESSES:
+                self.assertEqual(registers.error(1, address, 0), int(lock or pending))
+                self.assertEqual(registers.error(0, address, 0), 0)
+            for address in (MUTE_ADDR, LOCK_ADDR):
+                self.assertEqual(registers.error(1, address, 0x1), 0)
+            self.assertEqual(registers.error(1, COMMIT_ADDR, 0x1), pending)
+            self.assertEqual(registers.error(1, STATUS_ADDR, 0), 1)
+            for address in (0x090, 0x00E):
+                self.assertEqual(registers.error(0, address, 0), 1)
+                self.assertEqual(registers.error(1, address, 0), 1)
+
+    def test_commit_loads_while_locked(self):
+        bench, recorder = running_bench(3)
+        bench.step(40)
+        bench.write(chan_addr(0), chan_value(NRZ, 2))
+        bench.write(LOCK_ADDR, 0x1)
+        bench.write(chan_addr(0), chan_value(MIX, 5), error=True)
+        bench.write(coef_addr(NRZ, 1), 40, error=True)
+        before = len(bench.model.loads)
+        bench.commit()
+        bench.wait_commit()
+        read = bench.read(chan_addr(0))
+        bench.step(40)
+        self.assertEqual(read.rdata, chan_value(NRZ, 2))
+        self.assertEqual(len(bench.model.loads), before + 1)
+        self.assertEqual(bench.model.shadow.delays[0], 2)
+        self.assertEqual(bench.model.shadow.coefs[NRZ][1], 0)
+        self.assertEqual(bench.model.channels[0].last_restart, bench.model.loads[-1] + 1)
+
+    def test_cleared_by_apb_reset_alone(self):
+        bench, recorder = running_bench(0)
+        bench.write(LOCK_ADDR, 0x1)
+        bench.settle()
+        bench.at(bench.line + 2, dac=0)
+        bench.at(bench.line + 8, dac=1)
+        bench.step(30)
+        self.assertEqual(bench.model.apb.lock, 1)
+        low = bench.line - bench.line % 10 + 17
+        release = low + 20
+        bench.at(low, apb=0)
+        bench.at(release, apb=1)
+        bench.until(release)
+        transfer = bench.write(chan_addr(1), chan_value(MIX, 1), start=release)
+        bench.settle()
+        self.assertEqual(transfer.edge, (release + 5) // 10 + 4)
+        self.assertEqual(bench.model.apb.lock, 0)
+        self.assertEqual(bench.model.apb.modes[1], MIX)
+
+
 class Restart(unittest.TestCase):
     def stream(self, delay):
         bench, recorder = running_bench(delay, (255, 0), constant(30000))
@@ -370,6 +455,15 @@ class Cases(unittest.TestCase):
         sustained = [k for k, line in enumerate(lines) if int(line.split()[3], 16) & 2]
         self.assertEqual(len(sustained), 600)
 
+    def test_locked_dac_reset(self):
+        bench = cases.dac_reset()
+        self.assertEqual(bench.model.apb.lock, 1)
+        load = bench.model.loads[-1]
+        for c in range(CHANNELS):
+            self.assertEqual(bench.model.restarts[c][-1], load + 2)
+            self.assertTrue(bench.live(c))
+        self.assertGreater(bench.line, load + 100)
+
     def test_files_replay(self):
         for run in cases.RUNS:
             name = run.__name__
