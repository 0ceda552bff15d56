Load enables on the gated RTL
=============================

``make power-enables`` had not run since the clock gates of release 1.2 went in. On the RTL of b01fadd
(release 1.2 with the spare groups and revision bits of release 1.3) it stopped while grouping the flops::

    enables: FAIL flops of u_egress.queue[4] have an enable on a gated clock

The egress queue is clocked through ``u_gate_queue``, which opens on a push, and each of its sixteen words
is written only when the write pointer selects it, so Yosys gives every word flop an enable of its own on
the gated clock. The script took a group's enable either from the flop or from its gate, never both. The
same holds for the BIST sequencers of both levels, the scheduler's commit and pick contexts, the register
bank's access registers and ``BLOCKS``, and the received stage registers.

Fix
---

Every group is now counted twice at each edge of its own clock with ``rst_n`` high: once for the edge and
once where its enable is high. For a group behind a gate, the edges over the root clock's cycles are the
share in which the gate is open (``clocked``, which sets clock-pin power), and the loads over the cycles
are the share in which the flops take new data (``fraction``). Without an own enable the two are equal,
and on a free clock ``clocked`` is 1. The self-check that no flop changes after an edge at which its
counted enable was low now also covers the own enables behind gates. A run fails where a group loads more
often than its clock has edges, where a gated clock has more edges than its root, or where a free clock's
edges differ from its root's cycles. The tables have a ``clocked`` column and an ``own`` mark, and the
top has a row for each gate, with the word gates of one array summed as before. ``saved`` is the
flops times one less ``clocked`` for a gated group.

The bench now also needs models of the kit cells that b01fadd instantiates (tie cells, the spare logic
and the spare flip-flop ``sg13g2_dfrbpq_1``). The spare flip-flops have no register name, so they are
counted apart and listed below the tables.

What ran
--------

``make power-enables-demo`` at 8e6aa1e, whose ``rtl``, ``tb`` and ``tests`` are those of b01fadd. It runs
``make power-enables`` first, which reads the RTL with Yosys in ``build/power/enables`` and counts on the
bench's workload run with seed 1. No synthesized netlist of the flow is needed. The bench had been built
(40 s) by a run of the script just before its commit, which differed only in the name pattern of kit
latches and also passed::

    enables: 16858 flops in 405 groups on 3 clocks
    enables: bench +test=workload ran 0.9 s, exit code 0
    enables: 81 top rows, 45 lane rows in /var/cache/fdec-misc-build/power/enables/enables.txt, 5 s
    enables: PASS

The workload run gave BENCH PASS with 32,138 clk cycles with ``rst_n`` high, as for release 1.1. Each of
the four bad inputs stopped the script with its own message::

    enables: FAIL the bench run did not pass (BENCH FAIL no_such_run: unknown run 'no_such_run' (cycle 0, 0 ps)), ...
    enables: FAIL build/power/enables/demo_missing.log has no count for group 7
    enables: FAIL flops of group 7 (u_ref_control.read_data) changed 1 times after an edge at which the counted enable u_ref_control.read_load was low
    enables: FAIL group 180 (u_egress.queue[0]) loads 6 times on 0 edges of its clock
    power-enables-demo: the four bad inputs failed

Figures
-------

.. list-table:: The run before and after the change
   :header-rows: 1

   * - Script
     - Result
     - Flops behind gates, top
     - Flops behind gates, each lane
   * - before, at b01fadd
     - stops at ``u_egress.queue[4]``
     - not counted
     - not counted
   * - after, at 8e6aa1e
     - PASS
     - 4,958 in 166 groups, 342 with an own enable
     - 1,081 in 36 groups, 24 with an own enable

The gated flop counts equal the release's (specification, Clock gating). The gated groups with an own
enable, with the gate-level share of each gate's enable from the release 1.2 build (run record *Release
1.2*, section Gates):

.. list-table:: Gates whose registers have an enable of their own
   :header-rows: 1

   * - Gate
     - Flops
     - fraction (data)
     - clocked (clock)
     - Release 1.2 gate level
   * - ``u_rcv_control.u_gate_stage``
     - 81
     - 0.0956
     - 0.0957
     - 0.097
   * - ``u_reg_bank.u_gate_access``
     - 77
     - 0.0001
     - 0.0002
     - 0.002
   * - ``u_egress.u_gate_queue``
     - 64
     - 0.0002
     - 0.0030
     - 0.003
   * - ``u_scheduler.u_gate_commit``
     - 43
     - 0.0031
     - 0.0032
     - 0.005
   * - ``u_reg_bank.u_gate_blocks``
     - 32
     - 0.0030
     - 0.0031
     - 0.005
   * - ``u_mem_ctrl.u_march.u_gate_sequencer``
     - 26
     - 0.0053
     - 0.0082
     - 0.010
   * - ``u_scheduler.u_gate_pick``
     - 21
     - 0.0031
     - 0.0063
     - 0.008
   * - lane ``u_bist.u_gate_sequencer``
     - 26
     - 0.0000 to 0.0082
     - 0.0082
     - 0.010

A fraction is the flop-weighted mean over the gate's groups, except in the lane's sequencer, where it is
given for each group. The egress queue shows the difference that the change was made for: its gate opens
in 0.3% of the cycles, and each word takes data in a sixteenth of those.

``clocked`` of every one of the 53 named gates in the release record lies within 0.002 of the gate-level share
there, and the word gates agree as well (spectrum and tail buffers 0.0030, gradient buffer 0.0149 to 0.0179
against 0.015 to 0.018). The largest differences, 0.0017 to 0.0019, are in six gates of the table: both
sequencers, the register bank's two and the scheduler's two. The gate-level share is the duty of the ``GATE``
pin over the sign-off's whole activity window, and the count here takes only edges with ``rst_n`` high. The
cause was not traced further.

The top's free-running group on ``clk`` holds 3,988 flops, most of them in the transform core, and its ungated
enabled groups of eight flops or more are 360 flops in ten groups, all but the error unit's even words loading
in under 10% of the cycles. The spare flip-flops are 52 in the top and 84 in the four lanes, every one with
its data input tied low.

What failed or went unchecked
-----------------------------

- The shares come from the Yosys netlist of the RTL, not from a synthesized or routed netlist, and only
  from the workload run with seed 1. The bursts and idle runs were not counted.
- The comparison with the gate level is against the release 1.2 build. No layout of b01fadd exists yet,
  and its spare cells and revision bits were not part of that build.
- The spare flip-flops are counted but belong to no group, and their clock-pin load is not in ``saved``.
