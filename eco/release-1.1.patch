diff --git a/model/check_model.py b/model/check_model.py
index d2161b4..87d4e3b 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -124,6 +124,35 @@ def check_constraint(rng, failures):
         failures.append("tail of the corrected segment not removed")
 
 
+def check_freeze(rng, failures):
+    # a frozen pair keeps W bit for bit, and the other pairs run as if nothing were frozen
+    reference, received, _ = signals.echo_case(rng, 2, 24 * model.BLOCK, 0.1, None, -18.0, -50.0)
+    adapt = np.ones((2, 24), dtype=bool)
+    adapt[1, 8:16] = False
+    free = model.CancellerBank(2, 0)
+    frozen = model.CancellerBank(2, 0)
+    held = None
+    moved = False
+    for block in range(24):
+        window = slice(32 * block, 32 * block + 32)
+        parts = (reference.real[:, window].astype(int), reference.imag[:, window].astype(int),
+                 received.real[:, window].astype(int), received.imag[:, window].astype(int))
+        free_out = free.step(*parts)
+        frozen_out = frozen.step(*parts, adapt=adapt[:, block])
+        if any(np.any(a[0] != b[0]) for a, b in zip(free_out, frozen_out)):
+            failures.append(f"pair 0 differs in block {block} while only pair 1 is frozen")
+        if block == 7:
+            held = (frozen.coef_real[1].copy(), frozen.coef_imag[1].copy())
+        if 8 <= block < 16 and (np.any(frozen.coef_real[1] != held[0]) or np.any(frozen.coef_imag[1] != held[1])):
+            failures.append(f"frozen pair's coefficients change in block {block}")
+        if block >= 16 and np.any(frozen.coef_real[1] != held[0]):
+            moved = True
+    print("freeze: pair 1 held over blocks 8 to 15, pair 0 unchanged, adaptation resumed: "
+          + ("yes" if moved else "no"))
+    if not moved:
+        failures.append("pair 1 does not adapt again after the freeze")
+
+
 def check_tracking(rng, failures):
     # a wrong step or scale shows as a different adaptation path long before convergence
     reference, received, echo = signals.echo_case(rng, 4, 64 * model.BLOCK, 0.0, -6.0, -18.0, -60.0)
@@ -144,6 +173,7 @@ def main():
     check_twiddle_margin(failures)
     check_constraint(rng, failures)
     check_tracking(rng, failures)
+    check_freeze(rng, failures)
     for failure in failures:
         print("FAIL:", failure)
     print("model check " + ("failed" if failures else "passed"))
diff --git a/model/fdec_model.py b/model/fdec_model.py
index ffd8dcf..ed1b485 100644
--- a/model/fdec_model.py
+++ b/model/fdec_model.py
@@ -149,8 +149,16 @@ class CancellerBank:
                       self.grad_real, self.grad_imag):
             array[mask] = 0
 
-    def step(self, ref_real, ref_imag, rcv_real, rcv_imag):
-        """Run one block on 32 new samples a pair; returns the residual e16."""
+    def step(self, ref_real, ref_imag, rcv_real, rcv_imag, adapt=None):
+        """Run one block on 32 new samples a pair; returns the residual e16.
+
+        adapt holds each pair's ADAPT bit for this block (default all 1). A
+        pair whose bit is 0 gets E18 = 0 in UPDATE and T18 = 0 in CORRECT, so
+        its coefficients stay as they are.
+        """
+        if adapt is None:
+            adapt = np.ones(self.pairs, dtype=bool)
+        frozen = ~np.asarray(adapt, dtype=bool)
         segment = self.block % SEGMENTS
         slots = (segment - np.arange(SEGMENTS)) % SEGMENTS
         zeros = np.zeros((self.pairs, BLOCK), dtype=np.int64)
@@ -179,6 +187,8 @@ class CancellerBank:
         error_spectrum_real, error_spectrum_imag = transform(
             np.concatenate([zeros, error_real << 2], axis=1),
             np.concatenate([zeros, error_imag << 2], axis=1))
+        error_spectrum_real[frozen] = 0
+        error_spectrum_imag[frozen] = 0
         gradient_real = hist_real * error_spectrum_real[:, None] + hist_imag * error_spectrum_imag[:, None]
         gradient_imag = hist_real * error_spectrum_imag[:, None] - hist_imag * error_spectrum_real[:, None]
         shift = 7 + self.mu_shift
@@ -197,6 +207,8 @@ class CancellerBank:
             tail_real, tail_imag = transform(
                 np.concatenate([zeros, self.limit("tail", taps_real[:, BLOCK:] << self.tail_shift, 18)], axis=1),
                 np.concatenate([zeros, self.limit("tail", taps_imag[:, BLOCK:] << self.tail_shift, 18)], axis=1))
+            tail_real[frozen] = 0
+            tail_imag[frozen] = 0
             self.coef_real[:, segment] = self.limit("correct", self.coef_real[:, segment] - (tail_real << self.correct_shift), 24)
             self.coef_imag[:, segment] = self.limit("correct", self.coef_imag[:, segment] - (tail_imag << self.correct_shift), 24)
 
@@ -206,12 +218,13 @@ class CancellerBank:
         return error_real, error_imag
 
 
-def run_bank(bank, reference, received, clears=()):
+def run_bank(bank, reference, received, clears=(), adapt=None):
     """Residual e16 of every pair of bank as a complex integer array (pairs, samples).
 
     reference and received are complex integer arrays (pairs, samples) with a
     multiple of 32 samples. clears holds (pair, block) tuples: the pair is
-    cleared just before that block, which then runs normally.
+    cleared just before that block, which then runs normally. adapt, if given,
+    is an array (pairs, blocks) of each block's ADAPT bit.
     """
     ref_real, ref_imag = complex_to_parts(np.atleast_2d(reference))
     rcv_real, rcv_imag = complex_to_parts(np.atleast_2d(received))
@@ -228,13 +241,14 @@ def run_bank(bank, reference, received, clears=()):
         if mask.any():
             bank.clear(mask)
         window = slice(block * BLOCK, (block + 1) * BLOCK)
+        block_adapt = None if adapt is None else np.asarray(adapt, dtype=bool)[:, block]
         out_real[:, window], out_imag[:, window] = bank.step(
-            ref_real[:, window], ref_imag[:, window], rcv_real[:, window], rcv_imag[:, window])
+            ref_real[:, window], ref_imag[:, window], rcv_real[:, window], rcv_imag[:, window], block_adapt)
 
     return out_real + 1j * out_imag
 
 
-def residual(reference, received, mu_shift, clears=(), constrain=True):
+def residual(reference, received, mu_shift, clears=(), constrain=True, adapt=None):
     """Residual of fresh pairs after reset, see run_bank."""
     bank = CancellerBank(np.atleast_2d(reference).shape[0], mu_shift, constrain)
-    return run_bank(bank, reference, received, clears)
+    return run_bank(bank, reference, received, clears, adapt)
