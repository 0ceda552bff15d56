Release 1.3.1: STATUS bit 4 res_held and REVISION 1, applied by make eco-src to a copy of the project.

RTL: res_held is the spare flip-flop of the top's group 24 (g_spare[24].u_spare.u_flop), the group nearest
the residual port registers in the placed release 1.3 top. It is set at a rising edge of clk with res_valid
at 1 and res_ready at 0, and only core_rst_n clears it. FLOP_USED gives a group's flip-flop its data input
and output, and STATUS bit 4 reads the flag in place of its tie cell. REVISION bit 0 reads its tie-high
cell. The model holds no register, so it is unchanged.

Testbench: the held run shares the registers run (+then), so that the bench stays within twelve runs. It
checks the bit through res_ready low with nothing offered, a sink that never stalls, one refused word,
later traffic, reg_rst_n alone and rst_n alone in mid-traffic. The release 1.2 tests run unchanged but
for the STATUS reads after traffic, which expect bit 4 as the bench saw the port, and the registers test,
which reads REVISION as 1 and no longer counts 0x08 as unmapped.

diff --git a/designs/fdec.json b/designs/fdec.json
index fcb18ac..cb08bab 100644
--- a/designs/fdec.json
+++ b/designs/fdec.json
@@ -19,8 +19,8 @@
     "data": ["tests/cases/*.hex"],
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=converge", "+test=ahead +then=interleave", "+test=bursts",
-                 "+test=reset_core", "+test=reset_reg", "+test=reset_min", "+test=registers", "+test=clear",
-                 "+test=tdr", "+test=short_all", "+test=adapt"]
+                 "+test=reset_core", "+test=reset_reg", "+test=reset_min", "+test=registers +then=held",
+                 "+test=clear", "+test=tdr", "+test=short_all", "+test=adapt"]
   },
   "spec": "doc/specification.rst",
   "model": "model/fdec_model.py",
diff --git a/rtl/common/fdec_spare_group.sv b/rtl/common/fdec_spare_group.sv
index b5b7da3..768b8ef 100644
--- a/rtl/common/fdec_spare_group.sv
+++ b/rtl/common/fdec_spare_group.sv
@@ -3,10 +3,15 @@
 // tied to the group's own tie cells and outputs are open, except the flip-flop's: it is clocked from
 // the free tree, reset by the level's core reset, its data input tied low, and scan insertion makes
 // it a scan flip-flop on a chain like any other. The placement stage puts each group on a grid of
-// the standard-cell area; a change reconnects its cells by metal.
-module fdec_spare_group (
-  input logic clk,
-  input logic rst_n
+// the standard-cell area; a change reconnects its cells by metal. A group with FLOP_USED set has had
+// its flip-flop taken into use: the data input comes from flop_d and the output goes to flop_q.
+module fdec_spare_group #(
+  parameter bit FLOP_USED = 1'b0
+) (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic flop_d,
+  output logic flop_q
 );
 
   (* keep *) logic tie_high;
@@ -29,6 +34,10 @@ module fdec_spare_group (
   (* keep *) sg13g2_buf_8 u_buf (.A(tie_low), .X());
 
   // the spare flip-flop; scan insertion swaps it for the scan flip-flop
-  (* keep *) sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(tie_low), .RESET_B(rst_n), .Q());
+  logic flop_data;
+
+  assign flop_data = FLOP_USED ? flop_d : tie_low;
+
+  (* keep *) sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(flop_data), .RESET_B(rst_n), .Q(flop_q));
 
 endmodule
diff --git a/rtl/top/fdec.sv b/rtl/top/fdec.sv
index c26bd26..6f7657d 100644
--- a/rtl/top/fdec.sv
+++ b/rtl/top/fdec.sv
@@ -105,6 +105,7 @@ module fdec (
   logic        memory_ready;
   logic        bist_busy;
   logic [17:0] bist_result;
+  logic        residual_held;
 
   fdec_reg_port u_reg_port (
     .reg_clock(reg_clock),
@@ -145,7 +146,8 @@ module fdec (
     .bist_fail_any(bist_fail_any),
     .bist_result(bist_result),
     .clear_pending(clear_pending),
-    .block_started(block_started)
+    .block_started(block_started),
+    .residual_held(residual_held)
   );
 
   // memory controller
@@ -823,11 +825,27 @@ module fdec (
   // the top's own chains are stitched at synthesis
   assign scan_out[15:8] = '0;
 
+  // residual held flag
+  // The flag is the spare flip-flop of the group nearest the residual port registers on the placement
+  // grid, so that release 1.3.1 is a change of metal alone. It sets at an edge that finds a residual
+  // offered and refused, and only rst_n clears it.
+  localparam int RESIDUAL_HELD_GROUP = 24;
+
+  logic [SPARE_GROUPS_TOP-1:0] spare_flop_q;
+  logic residual_held_next;
+
+  assign residual_held_next = residual_held || (res_valid && !res_ready);
+  assign residual_held = spare_flop_q[RESIDUAL_HELD_GROUP];
+
   // spare cells for changes by metal, placed on a grid by the placement stage
   for (genvar g = 0; g < SPARE_GROUPS_TOP; g++) begin : g_spare
-    (* keep *) fdec_spare_group u_spare (
+    (* keep *) fdec_spare_group #(
+      .FLOP_USED(g == RESIDUAL_HELD_GROUP)
+    ) u_spare (
       .clk(clk),
-      .rst_n(core_rst_n)
+      .rst_n(core_rst_n),
+      .flop_d(residual_held_next),
+      .flop_q(spare_flop_q[g])
     );
   end
 
diff --git a/rtl/top/fdec_reg_bank.sv b/rtl/top/fdec_reg_bank.sv
index 24e0342..b0a8472 100644
--- a/rtl/top/fdec_reg_bank.sv
+++ b/rtl/top/fdec_reg_bank.sv
@@ -17,7 +17,8 @@ module fdec_reg_bank (
   input  logic        bist_fail_any,
   input  logic [17:0] bist_result,
   input  logic [7:0]  clear_pending,
-  input  logic        block_started
+  input  logic        block_started,
+  input  logic        residual_held
 );
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -38,12 +39,13 @@ module fdec_reg_bank (
   logic [31:0] read_value;
 
   // Bits that a metal change sets, each from a tie cell of its own: the metal revision, and the
-  // reserved STATUS bits 7 to 4, through which a later status flag reaches the read path. All read 0.
+  // reserved STATUS bits 7 to 4, through which a later status flag reaches the read path. Release
+  // 1.3.1 reads revision 1, and STATUS bit 4 is residual_held in place of its tie, which stays unread.
   logic [3:0] revision;
   logic [7:4] status_reserved;
 
   for (genvar i = 0; i < 4; i++) begin : g_revision
-    fdec_revision_bit u_bit (.value(revision[i]));
+    fdec_revision_bit #(.VALUE(i == 0)) u_bit (.value(revision[i]));
   end
 
   for (genvar i = 4; i < 8; i++) begin : g_status_reserved
@@ -134,7 +136,8 @@ module fdec_reg_bank (
     case (access_address)
       ADDRESS_ID: read_value = ID_VALUE;
       ADDRESS_CONTROL: read_value[7:0] = {mu_shift, 3'b000, control_enable};
-      ADDRESS_STATUS: read_value[15:0] = {clear_pending, status_reserved, bist_fail_any, bist_done, bist_busy, init_done};
+      ADDRESS_STATUS: read_value[15:0] = {clear_pending, status_reserved[7:5], residual_held, bist_fail_any, bist_done,
+                                          bist_busy, init_done};
       ADDRESS_CLEAR: read_value[7:0] = clear_pending;
       ADDRESS_BIST_RESULT: read_value[17:0] = bist_result;
       ADDRESS_BLOCKS: read_value = blocks;
diff --git a/tb/fdec_tb.sv b/tb/fdec_tb.sv
index 5a31eb7..cf8681b 100644
--- a/tb/fdec_tb.sv
+++ b/tb/fdec_tb.sv
@@ -44,7 +44,9 @@ module fdec_tb;
   localparam logic [7:0] ADDRESS_BLOCKS = 8'h05;
   localparam logic [7:0] ADDRESS_SCRATCH = 8'h06;
   localparam logic [7:0] ADDRESS_ADAPT = 8'h07;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h08;
   localparam logic [31:0] ID_VALUE = 32'h4644_4543;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
 
   localparam int ORDER_BLOCK = 0;
   localparam int ORDER_INTERLEAVE = 1;
@@ -160,7 +162,8 @@ module fdec_tb;
   // run selection
   // +then names a second test, which starts from power-up once the +test test has passed, so that two short
   // tests share one run: the sign-off takes twelve runs at most, and ahead and interleave, both on the short
-  // case and among the shortest, share one to make room for adapt. +cases gives the folder of the case files.
+  // case and among the shortest, share one to make room for adapt, and held follows registers in one run for
+  // the same reason. +cases gives the folder of the case files.
   string test_name = "";
   string then_name = "";
   logic then_started = 1'b0;
@@ -517,6 +520,7 @@ module fdec_tb;
   logic residual_waiting = 1'b0;
   int residual_stop = SCHEDULE_WORDS;
   logic [34:0] residual_held = 35'd0;
+  logic refuse_next = 1'b0;
   logic progress_armed = 1'b0;
   // core edge of each block's first residual, and a block range of one pair whose residual must be e = d
   int first_residual_edge [PAIRS][MAX_PAIR_BLOCKS];
@@ -693,6 +697,10 @@ module fdec_tb;
     end
     random_residual = next_random(random_residual);
     res_ready = int'(random_residual % 100) < ready_percent && residual_total < residual_stop;
+    if (refuse_next && res_valid) begin
+      res_ready = 1'b0;
+      refuse_next = 1'b0;
+    end
     if (res_valid && res_ready) begin
       residual_accept();
     end
@@ -759,6 +767,25 @@ module fdec_tb;
     end
   end
 
+  // STATUS.res_held as expected (release 1.3.1): set at an edge that finds res_valid at 1 and res_ready at 0,
+  // cleared only by rst_n
+  logic held_expected = 1'b0;
+  int refused_edges = 0;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_expected <= 1'b0;
+      refused_edges <= 0;
+    end else if (res_valid && !res_ready) begin
+      held_expected <= 1'b1;
+      refused_edges <= refused_edges + 1;
+    end
+  end
+
+  function automatic logic [31:0] status_expected(input logic [31:0] other_bits);
+    return other_bits | {27'd0, held_expected, 4'd0};
+  endfunction
+
   // A reset stops every stream port at once, so no transfer can happen at an edge while rst_n is low.
   // The ports are sampled as the edge takes them, and an edge in the very step of the fall is left out.
   realtime reset_fall_time = 0;
@@ -1170,7 +1197,7 @@ module fdec_tb;
   endfunction
 
   task automatic check_idle_status(input int blocks);
-    register_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS when idle");
+    register_expect(ADDRESS_STATUS, status_expected(32'h0000_0001), "STATUS when idle");
     register_expect(ADDRESS_CLEAR, 32'd0, "CLEAR when idle");
     if (blocks >= 0) begin
       register_expect(ADDRESS_BLOCKS, 32'(blocks), "BLOCKS after traffic");
@@ -1688,7 +1715,7 @@ module fdec_tb;
     logic [31:0] blocks;
     int count;
     int new_mu;
-    logic [7:0] unmapped [9] = '{8'h08, 8'h0f, 8'h10, 8'h46, 8'h80, 8'h81, 8'h86, 8'hc1, 8'hff};
+    logic [7:0] unmapped [8] = '{8'h0f, 8'h10, 8'h46, 8'h80, 8'h81, 8'h86, 8'hc1, 8'hff};
     wait (setup_done);
     if (then_name == "registers") wait (then_started);
     if (test_name == "registers") begin
@@ -1717,6 +1744,7 @@ module fdec_tb;
       register_expect(ADDRESS_BIST_RESULT, 32'd0, "BIST_RESULT reset value");
       register_expect(ADDRESS_BLOCKS, 32'd0, "BLOCKS reset value");
       register_expect(ADDRESS_SCRATCH, 32'd0, "SCRATCH reset value");
+      register_expect(ADDRESS_REVISION, REVISION_VALUE, "REVISION");
 
       // scratch patterns
       for (int i = 0; i < 6; i++) begin
@@ -1731,13 +1759,17 @@ module fdec_tb;
       register_write(ADDRESS_STATUS, 32'hffff_ffff);
       register_write(ADDRESS_BIST_RESULT, 32'hffff_ffff);
       register_write(ADDRESS_BLOCKS, 32'hffff_ffff);
+      register_write(ADDRESS_REVISION, 32'hffff_fffe);
       register_expect(ADDRESS_ID, ID_VALUE, "ID after write");
       register_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS after write");
       register_expect(ADDRESS_BIST_RESULT, 32'd0, "BIST_RESULT after write");
       register_expect(ADDRESS_BLOCKS, 32'd0, "BLOCKS after write");
+      register_expect(ADDRESS_REVISION, REVISION_VALUE, "REVISION after write");
+      register_write(ADDRESS_REVISION, 32'h0000_0000);
+      register_expect(ADDRESS_REVISION, REVISION_VALUE, "REVISION after writing 0");
 
       // unmapped addresses read zero and ignore writes; 0x07 is ADAPT from release 1.1, and all ones keeps
-      // every pair adapting
+      // every pair adapting; 0x08 is REVISION
       register_write(ADDRESS_ADAPT, 32'hffff_ffff);
       register_expect(ADDRESS_ADAPT, 32'h0000_00ff, "ADAPT holds only its bits");
       foreach (unmapped[i]) begin
@@ -1911,7 +1943,7 @@ module fdec_tb;
       end
       progress_armed = 1'b1;
       finish_traffic();
-      register_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS after the clear");
+      register_expect(ADDRESS_STATUS, status_expected(32'h0000_0001), "STATUS after the clear");
       register_expect(ADDRESS_CLEAR, 32'd0, "CLEAR after the clear");
       pass();
     end
@@ -2050,7 +2082,7 @@ module fdec_tb;
       tap_expect_capture(8'h04, 8'h04, 1'b0, "after reset following BIST");
       start_traffic(ORDER_BLOCK, 8'hff);
       finish_traffic();
-      register_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS after traffic");
+      register_expect(ADDRESS_STATUS, status_expected(32'h0000_0001), "STATUS after traffic");
       register_expect(ADDRESS_BIST_RESULT, 32'd0, "BIST_RESULT after traffic");
 
       // BIST with planted faults
@@ -2078,7 +2110,7 @@ module fdec_tb;
         end
       end
       tap_expect_capture(8'h1c, 8'h04, 1'b0, "after BIST with a stuck bit in lane 2 u_hist");
-      register_expect(ADDRESS_STATUS, 32'h0000_000c, "STATUS after BIST with a stuck bit");
+      register_expect(ADDRESS_STATUS, status_expected(32'h0000_000c), "STATUS after BIST with a stuck bit");
       register_expect(ADDRESS_BIST_RESULT, 32'h0000_1000, "BIST_RESULT with a stuck bit in lane 2 u_hist");
       $display("BIST with a stuck bit in lane 2 u_hist: done captured %0d cycles after its start", cycle - start);
       remove_fault();
@@ -2124,7 +2156,7 @@ module fdec_tb;
           end
         end
         tap_select = 1'b0;
-        register_expect(ADDRESS_STATUS, 32'h0000_000c, "STATUS after BIST with a late fault");
+        register_expect(ADDRESS_STATUS, status_expected(32'h0000_000c), "STATUS after BIST with a late fault");
         register_expect(ADDRESS_BIST_RESULT, 32'h0000_0020, "BIST_RESULT with a late fault in lane 0 u_grad");
         $display("BIST with a late fault in lane 0 u_grad, poll phase %0d: done captured %0.1f ns after the start",
                  phase, capture_time - bist_update_time);
@@ -2159,7 +2191,7 @@ module fdec_tb;
         end
       end
       tap_expect_capture(8'h1c, 8'h04, 1'b0, "after BIST with a fault at address 0 of lane 0 u_coef0");
-      register_expect(ADDRESS_STATUS, 32'h0000_000c, "STATUS after BIST with a fault at address 0");
+      register_expect(ADDRESS_STATUS, status_expected(32'h0000_000c), "STATUS after BIST with a fault at address 0");
       register_expect(ADDRESS_BIST_RESULT, 32'h0000_0004, "BIST_RESULT with a fault at address 0 of lane 0 u_coef0");
       $display("BIST with a fault at address 0 of lane 0 u_coef0: done captured %0d cycles after its start",
                cycle - start);
@@ -2168,7 +2200,7 @@ module fdec_tb;
       bist_quiet = 1'b0;
       bist_requested = 1'b0;
       wait_init_done();
-      register_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS after the BIST runs with faults");
+      register_expect(ADDRESS_STATUS, status_expected(32'h0000_0001), "STATUS after the BIST runs with faults");
       tap_expect_capture(8'h04, 8'h04, 1'b0, "after the BIST runs with faults");
 
       // test mode
@@ -2524,11 +2556,98 @@ module fdec_tb;
     end
   end
 
+  // residual held flag (release 1.3.1)
+  initial begin
+    logic [31:0] data;
+    int count;
+    wait (setup_done);
+    if (then_name == "held") wait (then_started);
+    if (test_name == "held") begin
+      load_case("short");
+      power_up();
+      set_control(1'b1, case_mu);
+      wait_init_done();
+
+      // res_ready low with no residual offered sets nothing
+      ready_percent = 0;
+      wait_clk(FRAME);
+      register_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS after res_ready low with no residual");
+      register_expect(ADDRESS_REVISION, REVISION_VALUE, "REVISION");
+
+      // a sink that never stalls
+      ready_percent = 100;
+      start_traffic(ORDER_BLOCK, 8'hff);
+      wait_residuals(pairs_count * BLOCK + 3);
+      register_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS while the sink never stalled");
+
+      // one refused word, at one edge
+      @(negedge clk);
+      refuse_next = 1'b1;
+      count = 0;
+      while (refuse_next) begin
+        @(negedge clk);
+        count = count + 1;
+        if (count > 4 * FRAME) begin
+          fail("no residual offered to refuse");
+        end
+      end
+      wait_clk(2);
+      if (refused_edges != 1) begin
+        fail($sformatf("%0d edges with res_valid high and res_ready low, expected 1", refused_edges));
+      end
+      register_expect(ADDRESS_STATUS, 32'h0000_0011, "STATUS after one refused residual");
+
+      // held through later traffic and through reg_rst_n alone
+      wait_residuals(3 * pairs_count * BLOCK);
+      register_expect(ADDRESS_STATUS, 32'h0000_0011, "STATUS after later traffic");
+      @(negedge reg_clk);
+      #(reg_period * 0.31);
+      reg_rst_n = 1'b0;
+      repeat (9) @(negedge reg_clk);
+      reg_rst_n = 1'b1;
+      register_expect(ADDRESS_STATUS, 32'h0000_0011, "STATUS after reg_rst_n");
+      if (refused_edges != 1) begin
+        fail($sformatf("%0d edges with res_valid high and res_ready low, expected 1", refused_edges));
+      end
+
+      // rst_n alone while a residual is offered clears it
+      count = 0;
+      do begin
+        @(negedge clk);
+        #(clk_period * 0.1);
+        count = count + 1;
+        if (count > 4 * FRAME) begin
+          fail("no residual offered before the core reset");
+        end
+      end while (!res_valid);
+      progress_armed = 1'b0;
+      #(clk_period * 0.33);
+      rst_n = 1'b0;
+      wait_clk(24);
+      #(clk_period * 0.61);
+      rst_n = 1'b1;
+      register_read(ADDRESS_STATUS, data);
+      if (data[31:1] != 31'd0) begin
+        fail($sformatf("STATUS reads %08h just after rst_n", data));
+      end
+      set_control(1'b1, case_mu);
+      wait_init_done();
+      register_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS after rst_n");
+
+      // sources restarted at sample 0, and the sink never stalls again
+      last_residual_cycle = cycle;
+      progress_armed = 1'b1;
+      finish_traffic();
+      register_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS after traffic with no stall");
+      pass();
+    end
+  end
+
   // unknown run names fail
   function automatic logic known_test(input string name);
     return name == "workload" || name == "converge" || name == "ahead" || name == "interleave" || name == "bursts"
         || name == "reset_core" || name == "reset_reg" || name == "reset_min" || name == "registers"
-        || name == "clear" || name == "tdr" || name == "short_all" || name == "adapt";
+        || name == "clear" || name == "tdr" || name == "short_all" || name == "adapt" || name == "held";
   endfunction
 
   initial begin
@@ -2560,6 +2679,7 @@ module fdec_tb;
     register_timeout = 1000;
     reg_clock_stopped = 1'b0;
     equal_pair = -1;
+    refuse_next = 1'b0;
     seed_randoms();
   endtask
 
