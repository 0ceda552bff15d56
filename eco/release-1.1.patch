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
diff --git a/rtl/top/fdec.sv b/rtl/top/fdec.sv
index 8fffc99..7447c70 100644
--- a/rtl/top/fdec.sv
+++ b/rtl/top/fdec.sv
@@ -99,6 +99,7 @@ module fdec (
   logic        control_enable;
   logic [3:0]  mu_shift;
   logic [7:0]  clear_request;
+  logic [7:0]  adapt;
   logic [7:0]  clear_pending;
   logic        block_started;
   logic        memory_ready;
@@ -136,6 +137,7 @@ module fdec (
     .control_enable(control_enable),
     .mu_shift(mu_shift),
     .clear_request(clear_request),
+    .adapt(adapt),
     .init_done(memory_ready),
     .bist_busy(bist_busy),
     .bist_done(bist_done),
@@ -212,6 +214,7 @@ module fdec (
   logic [2:0]  grad_read_pair;
   logic [1:0]  grad_read_segment;
   logic        tail_start;
+  logic        bin_data_pass;
 
   fdec_scheduler #(
     .READ_BUFFER_WORDS(READ_BUFFER_WORDS)
@@ -222,6 +225,7 @@ module fdec (
     .control_enable(control_enable),
     .mu_shift(mu_shift),
     .clear_request(clear_request),
+    .adapt(adapt),
     .clear_pending(clear_pending),
     .block_started(block_started),
     .cfg_mu_shift(cfg_mu_shift),
@@ -248,7 +252,8 @@ module fdec (
     .grad_read_start(grad_read_start),
     .grad_read_pair(grad_read_pair),
     .grad_read_segment(grad_read_segment),
-    .tail_start(tail_start)
+    .tail_start(tail_start),
+    .bin_data_pass(bin_data_pass)
   );
 
   // reference input and ring
@@ -476,6 +481,13 @@ module fdec (
   );
 
   // bins to and from the lanes
+  // A frozen block's UPDATE and CORRECT bins go out as zero, ahead of the fan-out to the lane buses.
+  logic [17:0] command_re;
+  logic [17:0] command_im;
+
+  assign command_re = core_out_re & {18{bin_data_pass}};
+  assign command_im = core_out_im & {18{bin_data_pass}};
+
   logic [3:0]  command_valid;
   bin_kind_t   command_kind [4];
   logic [2:0]  command_pair [4];
@@ -661,8 +673,8 @@ module fdec (
       .command_pair(command_pair[lane]),
       .command_bin(command_bin[lane]),
       .command_segment(command_segment[lane]),
-      .command_re(core_out_re),
-      .command_im(core_out_im),
+      .command_re(command_re),
+      .command_im(command_im),
       .mu_shift(cfg_mu_shift),
       .bist_start(lane_bist_start),
       .result_valid(result_valid[lane]),
diff --git a/rtl/top/fdec_reg_bank.sv b/rtl/top/fdec_reg_bank.sv
index 04fb36a..2521a83 100644
--- a/rtl/top/fdec_reg_bank.sv
+++ b/rtl/top/fdec_reg_bank.sv
@@ -9,6 +9,7 @@ module fdec_reg_bank (
   output logic        control_enable,
   output logic [3:0]  mu_shift,
   output logic [7:0]  clear_request,
+  output logic [7:0]  adapt,
   input  logic        init_done,
   input  logic        bist_busy,
   input  logic        bist_done,
@@ -25,6 +26,7 @@ module fdec_reg_bank (
   localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h04;
   localparam logic [7:0] ADDRESS_BLOCKS = 8'h05;
   localparam logic [7:0] ADDRESS_SCRATCH = 8'h06;
+  localparam logic [7:0] ADDRESS_ADAPT = 8'h07;
 
   localparam logic [31:0] ID_VALUE = 32'h4644_4543;
 
@@ -52,6 +54,15 @@ module fdec_reg_bank (
     end
   end
 
+  // adaptation enable, one bit a pair
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      adapt <= 8'hff;
+    end else if (write_strobe && access_address == ADDRESS_ADAPT) begin
+      adapt <= access_write_data[7:0];
+    end
+  end
+
   // clear requests, one cycle
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -83,6 +94,7 @@ module fdec_reg_bank (
       ADDRESS_BIST_RESULT: read_value[17:0] = bist_result;
       ADDRESS_BLOCKS: read_value = blocks;
       ADDRESS_SCRATCH: read_value = scratch;
+      ADDRESS_ADAPT: read_value[7:0] = adapt;
       default: read_value = '0;
     endcase
   end
diff --git a/rtl/top/fdec_scheduler.sv b/rtl/top/fdec_scheduler.sv
index da54eba..196ca6c 100644
--- a/rtl/top/fdec_scheduler.sv
+++ b/rtl/top/fdec_scheduler.sv
@@ -7,6 +7,7 @@ module fdec_scheduler #(
   input  logic                control_enable,
   input  logic [3:0]          mu_shift,
   input  logic [7:0]          clear_request,
+  input  logic [7:0]          adapt,
   output logic [7:0]          clear_pending,
   output logic                block_started,
   output logic [3:0]          cfg_mu_shift,
@@ -33,7 +34,8 @@ module fdec_scheduler #(
   output logic                grad_read_start,
   output logic [2:0]          grad_read_pair,
   output logic [1:0]          grad_read_segment,
-  output logic                tail_start
+  output logic                tail_start,
+  output logic                bin_data_pass
 );
 
   import fdec_pkg::*;
@@ -74,6 +76,7 @@ module fdec_scheduler #(
   logic       context_clear [3];
   logic [2:0] context_pair [3];
   logic [1:0] context_segment [3];
+  logic       context_frozen [3];
   logic       context_block [3];
 
   always_comb begin
@@ -158,17 +161,20 @@ module fdec_scheduler #(
         context_clear[index] <= 1'b0;
         context_pair[index] <= '0;
         context_segment[index] <= '0;
+        context_frozen[index] <= 1'b0;
       end
     end else if (commit) begin
       context_valid[0] <= commit_block || commit_clear;
       context_clear[0] <= commit_clear;
       context_pair[0] <= pick_pair;
       context_segment[0] <= segment[pick_pair];
+      context_frozen[0] <= !adapt[pick_pair];
       for (int index = 1; index < 3; index++) begin
         context_valid[index] <= context_valid[index - 1];
         context_clear[index] <= context_clear[index - 1];
         context_pair[index] <= context_pair[index - 1];
         context_segment[index] <= context_segment[index - 1];
+        context_frozen[index] <= context_frozen[index - 1];
       end
     end
   end
@@ -304,6 +310,21 @@ module fdec_scheduler #(
     end
   end
 
+  // bin data of a frozen block's UPDATE and CORRECT windows
+  // The select is a flop loaded one cycle ahead of each window, so the lane data path sees a
+  // single AND gate behind the core output.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bin_data_pass <= 1'b1;
+    end else if (frame_cycle == ahead(SLOT_CYCLES + OUTPUT_START)) begin
+      bin_data_pass <= !(context_block[1] && context_frozen[1]);
+    end else if (frame_cycle == ahead(2 * SLOT_CYCLES + OUTPUT_START)) begin
+      bin_data_pass <= !(context_block[2] && context_frozen[2]);
+    end else if (frame_cycle == ahead(3 * SLOT_CYCLES + OUTPUT_START)) begin
+      bin_data_pass <= 1'b1;
+    end
+  end
+
   // write-back deadline
   logic [11:0] context_age [3];
 
