Mutation runs of the bench
==========================

``signoff run signoff/fdec.toml --only mutants`` and the same for ``fdec_lane`` were run once the twelve bench
runs passed (commit acb8a13). The bar is 26 of 30 mutants over all modules and 14 of 20 in control logic.

First run of the top: 22 of 30 caught (6 proved equivalent, 1 set aside), control logic passed. The survivors
that the ports can show were the test data register's test_mode bit, the register-domain clock mux's test input,
a reset synchronizer stage left unreset, and the condition that marks a received half as sent::

   survivor 5  rtl/top/fdec_tdr.sv:53: u_tdr.update_stage[1] stuck at 0
   survivor 27 rtl/common/fdec_clock_mux.sv:8: ... stuck at 1 at pin A1 of u_reg_clock_mux.u_cell
   survivor 19 rtl/common/fdec_reset_sync.sv:11: u_reset_ctrl.u_core.stage2 is never reset
   survivor 11 rtl/top/fdec_rcv_control.sv:228: u_rcv_control.egress_done inverted in 'egress_done && ...'

The bench gained a register access in test mode with reg_clk stopped, a capture of the test data register's
update bits, a check of ready and res_valid at every clk edge while rst_n is low, and residual-port holds that
start at round boundaries (commits f186da7 and 47e6ebe). Survivor 11 inverts the condition for
received half 0 only, which the first hold did not reach; holds timed on pair 0's even blocks catch it.

Second run of the top: 26 of 30 caught, control logic passed, ``mutants`` PASS. The four survivors are the one
saturating case of the butterfly's difference (a pair of operands the ports cannot steer to), the AND of the
lanes' BIST done flags (the top's engine is as long as the lanes', so it always finishes last), the
synchronizer of the BIST fail flag (no RTL run has a failing macro) and the read enable of a 256x48 macro
stuck at 1 (write-through on writes whose read data nobody samples).

The lane (its bench is the top's bench through ``dut.u_lane0``): 25 of 30 caught, one short of the bar. Three
survivors are in the lane's March C- engine sequence (finishing early), which the top's engine of equal length
masks at the ports; one inverts the macros' BIST clock pin, which the kit's model does not distinguish; one
leaves the update stage pipeline without reset, which the zero fill after reset covers. A lane-level extra
bench (``tb/fdec_lane_tb.sv``, declared as ``[[extra_bench]]``) drives the lane's pins directly and times its
fill and March C- exactly; with it the lane's mutation check passes at 27 of 30 and 17 of 20 (commit
5cd866e). The top's bench alone still catches 25 of 30 at the lane level, which is what a release counts.

Release count from the top bench
--------------------------------

A release counts the top bench alone (``tb/fdec_tb.sv``, twelve runs) at both levels, because the lane's own
bench is an ``[[extra_bench]]``. ``signoff run --release`` runs every check and refuses ``--only`` ("a release
runs every check: drop --only"), so both levels were run whole with ``--release``. The function checks were
also run on their own as a release counts them: the top's configuration as it is, since it names no other
bench, and for the lane a copy of ``signoff/fdec_lane.toml`` without its ``[[extra_bench]]`` entry, named
``fdec_lane`` and kept in the build folder. Every run used four cores (``-j 4``) on commit d9176b9, before
and after the bench change below::

   signoff run signoff/fdec_lane.toml --release -j 4
   signoff run signoff/fdec.toml --release -j 4
   signoff run signoff/fdec.toml --only design,bench,coverage,mutants -j 4
   signoff run build/hbench/fdec_lane_topbench.toml --only design,bench,coverage,mutants -j 4

With the bench as committed at 9d98a03, the whole lane run at release gave the same mutant and coverage
items as the copy, and its bench check ran the twelve runs of the top bench and no other. The bars were
already met from the top bench alone, at 27 of 30 and 18 of 20 for the lane. The figure of 25 of 30 above
predates commit 9d98a03, whose ``tdr`` run plants memory faults. A lane engine that ends its march early or
skips a compare now misses a planted fault, so the lane's March C- sequence mutants are caught without the
lane's own bench. Two of the top's earlier survivors are caught by the same run (mutant 13, the AND of the
lanes' done flags, and mutant 21, the synchronizer of the fail flag), and the butterfly's clamp is no longer
among the 30 drawn.

One survivor could still be shown at the ports. Lane mutant 4 inverts the BIST clock pin of ``u_coef0``, so
the macro takes its BIST-port operations on the falling edge of ``clk``. Where reads come back to back, which
only march element 5 does, the engine's read register then takes the word one address ahead, and the first
read of the element is never compared. The ``tdr`` run gained one more BIST run with a planted fault for
this. Bit 41 of word 0 of lane 0's ``u_coef0`` turns stuck at 1 while element 4 runs down toward that word.
Element 3 has already read it, and element 4 expects 1 there, so only the first read of element 5 meets the
fault. The run expects BIST_RESULT 0x4 and STATUS 0xc, and bist_fail captured no later than bist_done. The
lane's mutant list at release now reads::

   4,all,caught,test=tdr,rtl/common/fdec_sram_256x48.sv:18: u_datapath.g_one.u_multiplier.clk inverted at pin A_BIST_CLK of u_coef0.u_macro

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 20 22

   * - Level and draw
     - Bar
     - Top bench alone, before 9d98a03
     - At d9176b9
     - With the new fault
   * - top, all
     - 26 of 30
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - top, control
     - 14 of 20
     - passed
     - 17 of 20
     - 17 of 20
   * - lane, all
     - 26 of 30
     - 25 of 30
     - 27 of 30
     - 28 of 30
   * - lane, control
     - 14 of 20
     - not recorded
     - 18 of 20
     - 18 of 20

Coverage from the top bench alone is 96.9% of lines (1,557 of 1,607) and 93.4% of branches (582 of 623) at
the top, and 96.8% of lines (447 of 462) and 97.1% of branches (166 of 171) at the lane, the same before and
after the change. The twelve runs take 2.5 s of simulation together. The longest is ``converge`` at 0.8 s, and
``tdr`` went from 0.33 s to 0.37 s. With four cores the mutants check took 280 s at the top and 80 s at the
lane when run on its own. With the new fault both whole runs at release gave SIGNOFF PASS, gate simulation of
the ``tdr`` run on the synthesized and final netlists included, and the throughput figure stayed at 320
cycles.

Survivors
---------

Eight survivors remain, four at each level. No input at the ports shows any of them, for the reasons below.
The reasons are read from the RTL and are not proved by a tool, because the sign-off's own proof leaves them
undecided.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Why no port shows it
   * - top 24 (all)
     - A_REN of ``u_lane0.u_coef1`` stuck at 1, so each write also passes its data to the macro output.
     - The lane registers the macro output every cycle and uses that register only in the two cycles that
       follow the reads of a bin at stages 3 and 4. Each use takes the output of the read just before it. A
       write changes the output at the end of its own cycle, never before the register has taken the read
       data. A read is skipped only while the memories are blocked, which meets a bin in flight only at a
       BIST start, and what the lane computes after that never leaves the block, because the ready outputs
       and ``res_valid`` stay at 0 until ``rst_n``. During BIST the macro takes the BIST port's read enable.
   * - top 93 (control)
     - The in-phase part of the reference buffer's head word loads ``ref_i`` also without a transfer, when
       the head is empty or is taken with no spare behind it.
     - In exactly those cases the head is empty after the edge. The ring is written from the head only while
       it is valid, and a transfer that fills the head loads ``ref_i`` again, so the value is never written.
   * - top 110 (control)
     - fill_done of lane 0's engine stuck at 1.
     - Lane 0's ``status_init_done`` then rises for one cycle after the release of the reset, before the
       engine turns busy, and otherwise matches, because fill_done stays 1 from the end of every fill until
       ``rst_n`` and BIST starts only after the fill. The top ANDs the flag with the other lanes' flags and
       its own fill done, which are all 0 in that cycle because every engine starts its fill at the same edge.
   * - top 112 (control)
     - The FENCE_OUT case match of the top's engine inverted for march_done, so march_done rises in the first
       cycle of the march and not after its end.
     - bist_done also needs the top's engine idle and the done flags of all four lanes. The engine stays busy
       until the end of its march, and the lanes, started two cycles later on a march of the same length,
       show done five cycles after it, so bist_done rises at the same edge.
   * - lane 0 (all)
     - phase[2] stuck at 1 in the FENCE_OUT match that drives march_mode, so FENCE_IN counts as FENCE_OUT for
       march_mode alone.
     - In FENCE_IN, march_mode then follows a pending or present fill start (to 0) or march start (to 1). The
       lane's fill starts only in the first cycle after reset, with the engine idle, and its march start is a
       one-cycle pulse that the top sends only after every fill has ended. Neither pending flag is ever set,
       and no start is present in a FENCE_IN cycle, so march_mode holds.
   * - lane 10 (all)
     - update_stage loses its reset.
     - The UPDATE stage flags keep shifting during reset, and the reset holds the command input register at
       0, so 13 clk edges empty them, against 21 in the shortest ``rst_n`` of 160 ns. A flag left set by a
       shorter reset would still reach only the macro enables, which the zero fill blocks for 262 cycles after
       the release, and datapath registers that each later command writes before it reads them.
   * - lane 98 (control)
     - weight_hold loads the ``u_coef0`` read register in every cycle, not only at stage 5.
     - weight_hold is used only at stage 7, where it now holds the value of stage 6 instead of stage 5. The
       two differ only if ``u_coef0`` is read at stage 4 of the bin. It is read only at stages 2 and 3 of
       each bin, writes leave its output as it is, and bins on the 4-cycle grid never bring a read to stage
       4 of another bin. The bench's macro model applies a planted fault to the held output as soon as the
       bench switches it on, which a macro cannot do, so no test uses that to show this mutant.
   * - lane 100 (control)
     - grad_enable ignores memory_blocked, so ``u_grad`` is enabled in every cycle and reads at its held
       address whenever it does not write.
     - The READ data register takes the macro output in the cycle after the READ's own read, before another
       read can change it. During the fill and BIST, A_BIST_EN selects the BIST port. The functional port is
       selected only in the fence cycles at either end, where a read comes before march element 0 or after
       the engine's last compare. A write there can only come from an UPDATE in flight at a BIST start, and
       march element 0 then overwrites every word.

The lane's own bench was left as it is and was not run for these figures. The levels check of the whole top
run read its lane result from the whole lane run above, which passed on the same GDS and RTL, and not from
the lane's sign-off record.
