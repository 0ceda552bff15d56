Scan shift and memory BIST on the final netlists
================================================

``make checks-scan checks-bist`` simulated scan access and memory BIST on the netlists that the sign-off
exported from the databases with the rebuilt clock trees and the lane's post-route repair (run record *Clock
trees built from the floorplan*). ``make handoff-test`` runs the same two targets and keeps their output and
the simulators' logs in the hand-off's ``test`` folder. Both checks passed.

The release run of commit f4a3fb0 (run record *Release 1.0*) repeated both within its ``make handoff`` and
``make checks`` on its own netlists, and gave the same chain lengths, the same BIST cycle counts and the same
planted fault in its own bit.

.. list-table:: Run
   :header-rows: 1

   * - item
     - value
   * - run
     - netlist simulations, working build: the databases built from commit 5e92bc4, whose flow files are those
       of commit 836d931, and the simulation scripts of commit 836d931
   * - netlists
     - ``build/so7/fdec/layout/final.v`` and ``build/so7/fdec_lane/layout/final.v``, exported by the sign-off
       from ``final.odb`` of ``build/flow7`` (SHA-256 4d4633a2 for the top, 71346b50 for the lane)
   * - chain listings
     - ``build/flow7/fdec/scan_chains.txt`` and ``build/flow7/fdec_lane/scan_chains.txt``, written by the
       final stage of the flow
   * - simulators
     - Verilator 5.046 for scan, Icarus Verilog 13.0 for BIST, Yosys 0.69 for the cell models of the scan bench
   * - run time, wall clock on four cores beside other jobs
     - ``checks-scan`` 130 s, nearly all of it in the two Verilator builds (108 s for the top, 21 s for the
       lane), and 1 s again from ``make handoff-test``, which reuses them; ``checks-bist`` 42 s (21 s and 20 s
       of simulation for the two runs), and 42 s again

The targets ran these commands::

   python3 scripts/checks/scan_shift.py --top fdec_lane --netlist build/so7/fdec_lane/layout/final.v \
     --chains build/flow7/fdec_lane/scan_chains.txt --work build/h7/checks/scan_lane
   python3 scripts/checks/scan_shift.py --top fdec --netlist build/so7/fdec/layout/final.v \
     --netlist build/so7/fdec_lane/layout/final.v --chains build/flow7/fdec/scan_chains.txt \
     --lane-chains build/flow7/fdec_lane/scan_chains.txt --work build/h7/checks/scan
   python3 scripts/checks/bist_sim.py --netlist build/so7/fdec/layout/final.v \
     --netlist build/so7/fdec_lane/layout/final.v --work build/h7/checks/bist
   python3 scripts/checks/bist_sim.py --netlist build/so7/fdec/layout/final.v \
     --netlist build/so7/fdec_lane/layout/final.v --stuck u_lane2/u_coef1:29:1 \
     --expect-fail u_lane2/u_coef1 --work build/h7/checks/bist_stuck

Scan shift
----------

The top's bench releases ``rst_n``, ``reg_rst_n`` and ``tap_rst_n`` after 400 ns and then sets test mode and
scan enable through the test data register. The TAP controls are driven on falling edges of ``tck`` (50 ns):
``tap_select`` and ``tap_shift`` at 1 for eight cycles with ``tap_tdi`` carrying 0000_0011 least significant bit
first, then ``tap_update`` at 1 for one cycle, then ``tap_select`` at 0 and two idle cycles. This gives
scan_enable = 1, test_mode = 1 and bist_start = 0. The lane alone has no test data register, so its bench sets
its ``scan_en`` and ``test_mode`` ports to 1.

``clk`` then runs at 40 ns. Each chain gets its own random pattern (Python ``random``, seed 1) on its
``scan_in`` bit for the longest chain's length plus 64 cycles, driven on the falling edge, and ``scan_out`` is
sampled before each rising edge. The measured length is the lag at which ``scan_out`` repeats the pattern.

.. list-table:: Chains
   :header-rows: 1

   * - level
     - chains
     - listed and measured length
     - cycles shifted
   * - ``fdec_lane`` alone
     - 0, 1
     - 895, 894
     - 959
   * - ``fdec`` with its lanes
     - 0 to 7, through ``u_lane0`` to ``u_lane3`` (even 895, odd 894)
     - 895 and 894
     - 1,249
   * - ``fdec``
     - 8 to 15, top flops
     - 1,185 each
     - 1,249

::

   scan shift of fdec: 1249 cycles at 40 ns, seed 1
       8    1185      1185  u_transform_feed.fetch_index[3]_reg  u_tail_buffer.g_word[2].value[5]_reg ok
      15    1185      1185  received_head_i[13]_reg              received_head_q[14]_reg              ok
   scan shift: every chain shifts its pattern through, 16 chains

Memory BIST
-----------

The BIST bench runs ``clk`` at 7.407 ns, ``reg_clk`` at 20 ns and ``tck`` at 50 ns. It releases ``tap_rst_n``,
``reg_rst_n`` and ``rst_n`` after 400 ns, in that order, and reads STATUS (0x02) through the register port
until init_done is 1. The zero fill was done by ``clk`` cycle 335. It then shifts 0000_0100 into the test data
register and updates, which sets bist_start with scan_enable and test_mode at 0. From there it captures and
shifts the register until captured bit 3 (bist_done) is 1, and finally reads STATUS and BIST_RESULT (0x04).
A monitor on each macro's BIST port counts the reads and writes of March C-, 1,280 of each.

The second run forces read data bit 29 of ``u_lane2/u_coef1`` to 1 and expects that macro alone to fail.

.. list-table:: BIST runs
   :header-rows: 1

   * - figure
     - every macro
     - bit 29 of ``u_lane2/u_coef1`` stuck at 1
   * - bist_done captured after the update
     - 2,700 ``clk`` cycles (March C- takes 2,564)
     - 2,700 cycles
   * - test data register capture, bits 7:0
     - 0000_1100
     - 0001_1100
   * - STATUS bits 3:0 (bist_fail, bist_done, bist_busy, init_done)
     - 0100
     - 1100
   * - BIST_RESULT
     - 0
     - bit 11 alone (``u_lane2/u_coef1``)
   * - macros with 1,280 reads and 1,280 writes
     - 18 of 18
     - 18 of 18

::

   planted: u_lane2/u_coef1 read data bit 29 stuck at 1
   u_lane2/u_coef1   11   1280   1280    1        1 ok
   bist: exactly the expected macros fail: u_lane2/u_coef1

Against the old clock trees
---------------------------

The same simulations ran at commit d9176b9 on the netlists signed off at commits 9d98a03 (lane) and e675dab
(top), before the clock trees were rebuilt. The trees, the repair cells and the hold buffers changed, and
the chains and the BIST sequence did not.

.. list-table::
   :header-rows: 1

   * - figure
     - commit d9176b9, old trees
     - working build, new trees
   * - netlists, SHA-256 of top and lane
     - b30619fa, 4af4a339
     - 4d4633a2, 71346b50
   * - chain lengths, lane and top
     - 895 and 894, 1,185
     - 895 and 894, 1,185
   * - zero fill done, ``clk`` cycle
     - 335
     - 335
   * - bist_done captured after the update
     - 2,700 cycles
     - 2,700 cycles
   * - planted fault
     - bit 11 alone
     - bit 11 alone
   * - ``checks-scan``, ``checks-bist`` wall clock
     - 141 s, 66 s
     - 130 s, 42 s

Not simulated
-------------

Both benches are functional: no SDF is annotated, and the BIST bench adds only 100 ps from clock to output
on the kit's flop models. Timing in ``scan_shift`` and ``mbist`` comes from static timing alone. The SRAMs are
the kit's behavioural models. The following were not run:

- scan capture and any ATPG pattern, so there is no fault coverage figure,
- the change of test mode with ``rst_n`` and ``reg_rst_n`` held asserted, as the integration notes require;
  the scan bench releases both resets first, and the clock mux's glitch is not modelled,
- the lane's own chains through a test data register, which it does not have,
- faults other than the one stuck read data bit, and a stuck bit in any other macro,
- ``rst_n`` after BIST and the return to functional traffic, a BIST start during traffic or during the zero
  fill, and a second BIST run,
- any corner or supply other than the zero-delay models.
