Trial at 6.666 ns
=================

The first step of release 2.0 ran the release 1.3.1 function, folded into the RTL, through the flow
to its repair stage at 6.666 ns at both levels, so that sizing and buffering at the new clock had their
turn before any RTL was changed. Timing the routed release 1.3 layouts at the new period was not used,
since every path that repair left just over its margin at 7.407 ns would then read as RTL work.

Run
---

Commit 948abe8 (folded RTL, SDC, synthesis and bench at 6.666 ns, three tie-lows a spare group), four
threads a level, in ``build/trial``. The lane ran ``make BUILD=build/trial repair-fdec_lane``. Its
global route stage then refused to start (``grt.tcl, 52 setup WNS -0.696 ns ... detailed routing not
started``), so the lane was not routed and has no views of its own. The top ran synthesis and the
stage scripts from floorplan to repair by hand, on the lane views of the release 1.3 build (7.407 ns).
The lane's ports are registered on both sides of its edge, so those views give the top the same
boundary arcs. The first top run stopped in the repair stage at ``DPL-0033``: four spare tie-lows
placed beside their group's flop overlapped it once repair had sized the flop up. The flop now goes
last in its row (948abe8), and the second run is the one tabled here.

Every figure below is the slow corner in func mode with scan flops, clock gates, OCV and 220 ps of
uncertainty, on the placement estimate, from ``scripts/report/endpoint_groups.tcl`` and
``scripts/report/endpoint_table.py`` on each ``repair.odb``. "Cells" counts every cell on the path,
repair buffers included. Release 1.3's column is its repair stage at 7.407 ns, from the rebuild of
release 1.3.1 (``make release-1.3.1``) run beside the trial.

Repair stage
------------

.. list-table::
   :header-rows: 1

   * - figure
     - lane, 1.3 at 7.407 ns
     - lane, trial at 6.666 ns
     - top, 1.3 at 7.407 ns
     - top, trial at 6.666 ns
   * - setup WNS
     - -0.048 ns
     - -0.696 ns
     - +0.409 ns
     - +0.269 ns
   * - setup TNS
     - -0.111 ns
     - -33.869 ns
     - 0
     - 0
   * - endpoints under 0 ns
     - not counted
     - 199
     - not counted
     - 0
   * - endpoints under the +0.4 ns bar (top)
     -
     -
     - not counted
     - 32
   * - cells
     - 21,004
     - 22,672
     - 47,921
     - 48,479
   * - cell area
     - 298,019 um2
     - 315,408 um2
     - 976,136 um2
     - 983,020 um2
   * - utilization of the core
     - 52.9%
     - 54.5%
     - 85.1%
     - 85.2%
   * - gated groups outside the free range
     - 1 of 26
     - 6 of 26
     - 0 of 135
     - 0 of 135

Release 1.3's top had had sizing recovery down to its 0.32 ns floor, and the trial's skipped it
(``sizing recovery skipped: setup WNS 0.270 ns``), so the top's cost of the new clock is at most
6,884 um2 of cells (0.7%) inside the release 1.3 outline, and the core stays at 85%. The lane's
repair added 17,389 um2 (5.8%) of buffers and upsized cells to its failing paths and still missed.

Lane, endpoints under 0 ns
--------------------------

.. list-table::
   :header-rows: 1

   * - endpoint unit
     - endpoints
     - worst slack (ns)
     - cells on the path
   * - ``u_datapath.g_one.u_multiplier`` (first stage: slice products)
     - 56
     - -0.696
     - 38 to 61
   * - ``u_datapath`` (second stage of the multiplier, step and gradient)
     - 75
     - -0.531
     - 39 to 53
   * - ``u_datapath.g_one`` (shared operand registers)
     - 4
     - -0.308
     - 45 to 47
   * - lane's own logic (coefficient write data)
     - 64
     - -0.273
     - 46 to 47

The worst register pairs:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst slack (ns)
   * - ``u_multiplier.b_difference``
     - ``u_multiplier.second_low``
     - 6
     - -0.696
   * - ``filter_at`` (operand select)
     - ``u_multiplier.b_sum``
     - 4
     - -0.673
   * - ``u_multiplier.b_re``
     - ``u_multiplier.first_low``
     - 8
     - -0.637
   * - ``u_multiplier.second_low``
     - ``filter_second`` (slice recombination)
     - 6
     - -0.531
   * - ``u_multiplier.b_sum``
     - ``u_multiplier.third_low``
     - 5
     - -0.465
   * - ``filter_first``
     - ``step_re`` (gradient step)
     - 24
     - -0.447
   * - ``update_at``
     - ``g_one.shared_sum``
     - 4
     - -0.308
   * - ``step_re``, ``step_im``
     - ``coef0_write_data``, ``coef1_write_data``
     - 64
     - -0.273
   * - ``step_re``, ``step_im``
     - ``grad_capture``
     - 24
     - -0.192
   * - ``filter_at``
     - ``accumulator_re``, ``accumulator_im``
     - 8
     - -0.110

Every failing path of the lane lies in the shared multiplier or in the arithmetic that follows it:
the operand selection into the operand registers, the slice products of the first stage, their
recombination into the products, the gradient step and the weight update into the coefficient write
data. Each misses by 0.1 to 0.7 ns at 40 to 60 cells, which no sizing recovers. That bounds the lane's
RTL work to the datapath after the operand select, inside its two multiplier stages and the update.

Top, endpoints under +0.4 ns
----------------------------

Nothing in the top fails at 0 ns. The bar for a full run is +0.4 ns at this stage, since release 1.3's
placement estimate read the top 0.28 ns better than its sign-off.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - endpoints
     - worst slack (ns)
     - cells on the path
   * - ``res_ready`` port (3.3 ns budget)
     - ``res_q``, ``res_i``, ``u_egress.queue_load``, ``u_egress.res_last``
     - 14
     - +0.269
     - 7 to 9
   * - ``u_fft_core.u_twiddle2.real_high_sum``
     - ``u_fft_core.data_re`` (butterfly after it)
     - 12
     - +0.270
     - 37 to 38
   * - ``u_twiddle2.one_im``, ``two_im``
     - ``u_twiddle2.imag_sum``, ``real_sum``
     - 3
     - +0.321
     - 29 to 31
   * - ``u_fft_core.data_im``, ``u_twiddle3.two_im``
     - ``u_twiddle3.imag_sum``
     - 3
     - +0.330
     - 30 to 32

The top's RTL work is the twiddle multipliers' final add into the butterfly and their Booth sums, and
the residual port's ``res_ready`` fan-in. ``lead_index``, among release 1.3's worst paths, is not under
the bar at this stage.

Release 1.3's databases at the new period
-----------------------------------------

For comparison only, the same script timed release 1.3's own repair databases (from the rebuild) with
the 6.666 ns constraints. The lane then reads -0.789 ns with 285 failing endpoints and a TNS of
-71.0 ns, and the top -0.332 ns with 13 failing endpoints and 129 under +0.4 ns, where the trial's
repair at the new clock left the top with none failing and the lane with 199. Paths that repair left
just over its margin at 7.407 ns read as misses there, as the review's finding G3 expected.

Not done
--------

The lane was not routed, so the trial gives no extracted figure. The top's trial rests on the release
1.3 lane views. The top's hold and the fast corner were read only from the stage report (hold +0.078
ns at the fast corner).
