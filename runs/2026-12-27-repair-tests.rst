Tests of the register port and test data register repairs
==========================================================

Commit 57df95e mended two faults of the top that ea3a426 still had. In ``fdec_reg_port`` the core reset
cleared ``reg_ack`` asynchronously, so an acknowledge that had just risen fell before the master could take
it, and the master's held request was performed again after the reset. In ``fdec_tdr`` BIST done and fail
crossed into ``tck`` through two separate synchronizers, so a ``tck`` edge between their arrivals could
capture done at 1 with fail at 0 for a macro with a late fault. Neither fault showed in any bench, and this
run adds one test for each. Both fail on the RTL of ea3a426 and pass on 57df95e. A third test answers a
survivor of the mutation check that the repair of the test data register put out of the benches' reach.

Register port
-------------

``tb/fdec_extra_tb.sv`` has a new run, ``+test=reset_ack``, listed in both top configurations. After
power-up and the zero fill, a master on the rising edges of ``reg_clk`` holds a write of 0x1234ABCD to
SCRATCH until it takes ``reg_ack`` at 1, and ``rst_n`` asserts alone for 200 ns from 5 ns after the edge R
at which ``reg_ack`` rises. The run checks that ``reg_ack`` is still 1 at edge R+1, that it is 0 after that
edge, that it rises only once for the request, and that SCRATCH reads 0 after the release. A second trial
does the same with a master that keeps ``reg_req`` up for 16 edges after seeing ``reg_ack``, across the
release, which tests the flag that marks a request already acknowledged. The master takes ``reg_ack`` 1 ns
before an edge and drives 1 ns after one, so that the run does not depend on the order of events within an
edge.

``signoff run signoff/fdec.toml --only design,bench`` does not run the extra benches. It passed on both
register ports, so it shows nothing about this test. The extra benches run in the coverage and mutants
checks, and ``signoff run signoff/fdec.toml --only coverage --out DIR -j 3`` was used to run them. The old
register port was put in place with ``git show ea3a426:rtl/top/fdec_reg_port.sv`` for one run and restored
with ``git checkout`` before anything was committed.

On ea3a426's register port::

    MISMATCH reset_ack: reg_ack reads 0 at the reg_clk edge after its rise, with rst_n asserted 5 ns after the rise (cycle 379)
    MISMATCH reset_ack: reg_ack rose 2 times for one held SCRATCH write of 1234abcd (cycle 677)
    MISMATCH reset_ack: SCRATCH reads 1234abcd after rst_n, expected 0 (cycle 698)
    ...
    BENCH FAIL reset_ack: 6 checks of an acknowledged write held into rst_n failed (cycle 1038)
    ERROR coverage     1 of 2 items passed, 45 s

On 57df95e::

    PASS  coverage     3 of 3 items passed, 52 s

A copy of the present register port whose acknowledged flag is held at 0 fails only the second trial, with
two rises of ``reg_ack`` and SCRATCH at 0xEDCB5432.

The first coverage run on 57df95e failed before the new run was added. ``bist_result`` of the extra bench
read ``0c`` where it expected ``04`` after two resets, because done now passes its synchronizer and then the
flop that takes fail, one ``tck`` edge more than the bench allowed before a capture. The bench now gives
three edges ahead of each capture. With that change ``bist_end`` and ``bist_result`` pass on 57df95e, and on
the register port and test data register of ea3a426 in a Verilator build of the same files outside signoff.

Test data register
------------------

A zero-delay bench of the top samples done and fail at the same instant, so it cannot show the second
fault. ``tb/fdec_tdr_crossing_tb.sv`` drives ``fdec_tdr`` alone through its ``tap_*`` ports with ``tck`` at
50 ns and models the core side with a 150 MHz clock whose done and fail flops rise at one edge and clear
together on a core reset. Fail reaches the register 0.1 to 0.9 of a ``tck`` period after done. The trials
cover 4 phases of ``clk`` against ``tck``, 15 edges for the rise of done, 9 delays of fail and 6 capture
edges from the one before the arrival of done to the fourth after it, with 360 more trials in which fail
stays 0. Each trial polls until done reads 1, then resets the core and polls until done reads 0.

``make check-tdr-crossing`` runs it under Icarus into ``build/checks/tdr_crossing`` in about one second.
``make checks-demo-tdr-crossing`` runs it on ``tests/cases/checks/tdr_two_synchronizers.sv``, the register
of ea3a426, and passes only when the bench fails with the expected message. Both are part of ``make ci``::

    TDR CROSSING PASS: 3600 trials, 13200 captures, 7200 with bist_done at 1 and bist_fail as set
    check-tdr-crossing PASS: every capture with bist_done at 1 held the final bist_fail

    phase 0.000 ns, clk edge 9, skew 0.8 of tck, capture offset 2, late fault: capture reads 08, bist_done at 1 with bist_fail at 0
    TDR CROSSING FAIL: 270 captures read bist_done at 1 with bist_fail at 0, 0 other errors, in 3600 trials
    checks-demo-tdr-crossing PASS: the bench failed on the two synchronizers, as it should

The 270 failing captures are all at the third edge after the arrival of done. For a delay of fail of f
periods, a fraction f of the 60 arrival positions puts a ``tck`` edge between done and fail.

Survivor 15 of the top
----------------------

The mutation check of the top reports survivor 15, ``&lane_bist_done_sample`` stuck at 1 in
``u_mem_ctrl.done_next`` (``rtl/top/fdec_mem_ctrl.sv``, line 143). The mutant raises STATUS.bist_done as
soon as the top's own engine ends, five cycles before the lanes' done flags arrive through their sample
registers. A lane fault that only the last read of March C- element 5 meets then sets bist_fail five cycles
after done. ``bist_end`` caught this through the test data register before the repair. Since 57df95e the
register takes fail at the first ``tck`` edge after its synchronized done rises, at least one ``tck`` period
after done, when fail is long final, so no capture can tell the mutant from the RTL.

The register port reads bist_done and bist_fail in the same ``clk`` cycle. A new run of the extra bench,
``+test=bist_status``, is listed in both top configurations. It makes 24 BIST runs, each after ``rst_n``,
with the late fault of ``bist_end`` in one lane's ``u_grad`` at address 255 and the lanes taking turns. Run
n reads STATUS at ``clk`` edge 2,574 + n after the update edge that sets the start bit, once more 24 cycles
before and twice after, and then polls until bist_done reads 1. Together the runs read every edge from 2,550
to 2,645. A read is performed at the fourth ``clk`` edge after the ``reg_clk`` edge that first samples
``reg_req`` (interface specification, When a block takes its ADAPT bit), and ``reg_clk`` edges fall in only
one ``clk`` cycle in three. The bench therefore picks the ``reg_clk`` edge of the planned read first, at
least 0.5 ns away from any ``clk`` edge, and holds the TAP update for the ``clk`` cycle that puts the read on
its edge. A planned read that lands on another edge fails the run. So does any read that shows bist_done
without bist_fail, bist_done at an edge up to 2,578 (the earliest end of BIST with the registers on both
sides of the lane pins), bist_done back at 0, or a word other than busy or done, with or without fail.
Verilator 5.046 rounds ``$realtime`` to whole nanoseconds inside an expression, so the bench takes the time
through a variable.

``signoff run signoff/fdec.toml --only coverage --out DIR -j 2`` was run on the RTL and on the RTL with line
143 reading ``bist_launched && march_done && !engine_busy``. The change was made in the tree for that run
alone and undone with ``git checkout`` before anything was committed. With the mutant::

    MISMATCH bist_status: STATUS reads 00000004 at clk edge 2579 after the start bit, bist_done without bist_fail, fault in lane 1 u_grad (cycle 19900)
    MISMATCH bist_status: STATUS reads 00000004 at clk edge 2580 after the start bit, bist_done without bist_fail, fault in lane 2 u_grad (cycle 23081)
    ...
    MISMATCH bist_status: STATUS reads 00000004 at clk edge 2583 after the start bit, bist_done without bist_fail, fault in lane 1 u_grad (cycle 33087)
    BENCH FAIL bist_status: 5 STATUS reads with bist_done too early or without bist_fail (cycle 80414)
    ERROR coverage     1 of 2 items passed, 74 s

On the RTL, where done and fail are first read together at edge 2,584::

    PASS  coverage     3 of 3 items passed, 76 s

``--only mutants`` on the RTL now names the new run for the survivor::

    15,all,caught,fdec_extra_tb.test=bist_status,"rtl/top/fdec_mem_ctrl.sv:143: '&lane_bist_done_sample' stuck at 1, in the logic of u_mem_ctrl.done_next"

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - RTL
     - line 143 without the lanes' done
   * - ``bist_status``, extra top bench
     - passes
     - fails, 5 reads at edges 2,579 to 2,583 give 00000004
   * - ``bist_end``, ``bist_result`` and ``reset_ack``
     - pass
     - pass
   * - ``--only coverage``, ``fdec.toml``
     - passes
     - fails
   * - ``--only coverage``, ``fdec_compact.toml``
     - passes
     - not run

The check caught 29 of 30 mutants and 17 of 20 in control logic in 827 s on two cores, where the run given
under Results caught 28 of 30. Top 1, 95, 97 and 111 still survive. The four runs of the extra bench take
2.3 s together in the coverage build, of which ``bist_status`` takes 1.2 s.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - ea3a426
     - 57df95e
   * - ``reset_ack``, extra top bench
     - fails, 6 mismatches
     - passes
   * - ``check-tdr-crossing``
     - fails, 270 captures with done and without fail
     - passes
   * - ``bist_end`` and ``bist_result``, bench as changed
     - pass
     - pass
   * - ``signoff --only design,bench``
     - passes
     - passes

The three runs of the extra bench take 1.4 s together, of which ``reset_ack`` takes 0.06 s. With the changed
benches on 57df95e, ``--only coverage`` gives 97.1% of lines and 92.6% of branches, and ``--only mutants``
catches 28 of 30 mutants and 17 of 20 in control logic, in 656 s on three cores.

Not checked
-----------

The extra bench was not run on a netlist, since no top netlist was built for this run and the gate-level
check of signoff runs only the design's own bench. The compact configuration was validated but not run, as
it names the same RTL and benches. The crossing bench models a late arrival of fail and not a
metastable flop, and it does not model fail arriving before done. The specification (Clocks and modes, and
Resets) and the interface (Test data register) still describe done and fail as crossing through one
synchronizer each.

``bist_status`` was not run on a netlist either. It takes a read to be performed at the fourth ``clk`` edge,
which holds only in a simulation without delays, and at the fifth its reads would move one edge later than
the bench reports. Its bound of 2,578 on bist_done would not catch this mutant alone, since the mutant's done
is first read at edge 2,579. The catch rests on the late fault.
