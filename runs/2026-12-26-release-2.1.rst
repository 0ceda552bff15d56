Release 2.1
===========

Release 2.1 is commit 73d42dc. One ``make signoff THREADS=8 COMPACT_THREADS=7 SIGNOFF_FLAGS=--release``
ran on a clean clone of that commit with an empty build folder, from 23:08 to 00:10. After the shared
synthesis it built the standard outline at eight threads and the compact outline at seven, side by side,
signed off all four levels with the release bars and the record, wrote the hand-off of each outline and
ran the project's own checks on both. It passed in 61 minutes (3,673 s).

::

    SIGNOFF PASS fdec_lane_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fdec_compact: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS fdec: 31 passed; not applicable: frozen, rebuilt, faults
    timing summary: 36 reports, every one met
    timing summary: 36 reports, every one met
    hand-off of run 73d42dc in build/handoff
    hand-off of run 73d42dc in build/handoff, compact outline
    ir flat: worst 0.687%, limit 1.6%
    ir flat: worst 0.696%, limit 1.6%

The ``record`` check passed at every level (15 figures in each lane, 16 in each top), and so did the
goals: the standard die (7,210,491 um2) within 7,211,000, the compact lane (947,316 um2) within 950,000,
the compact top (6,016,576 um2) within 6,050,000, and the power goals (162.01 mW against 169.9 mW,
161.48 mW against 163.6 mW). The standard levels' figures equal release 2.0's record, and their routed
pictures are byte for byte those of release 2.0. The compact levels' figures equal the record that
``signoff run --record`` took on the development build of the same flow (commits ff05bdb and bd6587e),
and the compact lane's final database of the release run is byte for byte that build's.

The own checks passed on both outlines: outline, channels (30.24 um), TopMetal2 spacing, hold cells,
clock insertion, flat timing in every mode and corner with every loaded net annotated, clock slew, drop
regions and flat drop, scan shift (sixteen chains, every gated flop on a chain, the test data register),
four-state, memory BIST with its stuck bit, spare cells and the spare grid.

Outlines side by side
---------------------

The tables come from ``make report-outlines`` on the release build. Setup by stage is the flow's report
of each stage at the slow corner: the placement estimate up to the repair stage, the global route's own
estimate, then the flow's extraction after the ECO stage, and the sign-off last. "Cells over their rows"
counts the standard cells over the rows that the macros and halos leave, the local density that
utilization hides.

.. list-table:: Lane: outline and routing
   :header-rows: 1
   :widths: 34 16 16

   * - Figure
     - standard ``fdec_lane``
     - compact ``fdec_lane_compact``
   * - die
     - 1272.00 x 910.98 um, 1,158,767 um2
     - 1149.60 x 824.04 um, 947,316 um2
   * - core
     - 1,140,477 um2
     - 930,787 um2
   * - utilization, placed and routed
     - 51.6%, 52.9%
     - 63.2%, 64.8%
   * - cells over their rows, placed and routed
     - 37.4%, 39.2%
     - 51.1%, 53.7%
   * - routed wire length
     - 986,795 um
     - 981,612 um
   * - global route overflow
     - 0
     - 0
   * - global route use, Metal2 to Metal5
     - 45.64%, 42.75%, 13.90%, 11.93%
     - 56.92%, 53.12%, 20.72%, 17.23%

.. list-table:: Lane: setup by stage (slow corner) and hold
   :header-rows: 1
   :widths: 34 16 16

   * - Figure
     - standard ``fdec_lane``
     - compact ``fdec_lane_compact``
   * - placed stage
     - +0.142 ns
     - -0.879 ns
   * - cts stage
     - -0.047 ns
     - -0.952 ns
   * - repair stage
     - +0.184 ns
     - +0.371 ns
   * - global route (its estimate)
     - -0.429 ns
     - -0.138 ns
   * - route stage (placement estimate)
     - +0.221 ns
     - +0.371 ns
   * - routed and repaired (flow extraction)
     - +0.189 ns
     - +0.274 ns
   * - sign-off setup, slow corner
     - +0.1895 ns
     - +0.2737 ns
   * - sign-off hold, fast corner
     - +0.1239 ns
     - +0.1108 ns
   * - hold cells, share of cell area
     - 522, 2.86%
     - 490, 2.69%

.. list-table:: Lane: power, drop and clock (sign-off)
   :header-rows: 1
   :widths: 34 16 16

   * - Figure
     - standard ``fdec_lane``
     - compact ``fdec_lane_compact``
   * - power at the workload
     - 19.95 mW
     - 19.93 mW
   * - static drop, worst rail
     - 0.055%
     - 0.056%
   * - clock latency, spread, port skew
     - 1.257, 0.232, 0.075 ns
     - 1.292, 0.233, 0.110 ns
   * - placed cells, cell area
     - 20,618, 297,371 um2
     - 20,646, 297,523 um2

.. list-table:: Top: outline and routing
   :header-rows: 1
   :widths: 34 16 16

   * - Figure
     - standard ``fdec``
     - compact ``fdec_compact``
   * - die
     - 2634.72 x 2736.72 um, 7,210,491 um2
     - 2389.92 x 2517.48 um, 6,016,576 um2
   * - core
     - 6,811,439 um2
     - 5,652,992 um2
   * - utilization, placed and routed
     - 84.4%, 85.4%
     - 86.8%, 87.8%
   * - cells over their rows, placed and routed
     - 52.1%, 55.7%
     - 62.8%, 66.7%
   * - routed wire length
     - 2,923,772 um
     - 2,813,003 um
   * - global route overflow
     - 0
     - 0
   * - global route use, Metal2 to Metal5
     - 45.05%, 39.72%, 14.27%, 10.94%
     - 50.77%, 44.38%, 16.46%, 11.90%

.. list-table:: Top: setup by stage (slow corner) and hold
   :header-rows: 1
   :widths: 34 16 16

   * - Figure
     - standard ``fdec``
     - compact ``fdec_compact``
   * - placed stage
     - +0.079 ns
     - +0.201 ns
   * - cts stage
     - -0.138 ns
     - +0.060 ns
   * - repair stage
     - +0.261 ns
     - +0.284 ns
   * - global route (its estimate)
     - +0.003 ns
     - +0.027 ns
   * - route stage (placement estimate)
     - +0.286 ns
     - +0.325 ns
   * - routed and repaired (flow extraction)
     - +0.202 ns
     - +0.234 ns
   * - sign-off setup, slow corner
     - +0.2025 ns
     - +0.2342 ns
   * - sign-off hold, fast corner
     - +0.0601 ns
     - +0.0601 ns
   * - hold cells, share of cell area
     - 98, 0.16%
     - 53, 0.09%

.. list-table:: Top: power, drop and clock (sign-off)
   :header-rows: 1
   :widths: 34 16 16

   * - Figure
     - standard ``fdec``
     - compact ``fdec_compact``
   * - power at the workload
     - 162.01 mW
     - 161.48 mW
   * - static drop, worst rail
     - 0.687%
     - 0.696%
   * - clock latency, spread, port skew
     - 1.947, 0.350, 0.160 ns
     - 2.021, 0.311, 0.182 ns
   * - placed cells, cell area
     - 49,519, 992,564 um2
     - 49,253, 987,347 um2


Power by unit
-------------

From ``make power-breakdown`` on the release build's sign-off (workload, typical corner), in mW.

.. list-table:: Power by kind
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Kind
     - ``fdec_lane``
     - ``fdec_lane_compact``
     - ``fdec`` own
     - ``fdec_compact`` own
     - ``fdec`` total
     - ``fdec_compact`` total
   * - flop clock pins
     - 4.35
     - 4.35
     - 24.10
     - 24.09
     -
     -
   * - flop data
     - 3.14
     - 3.23
     - 25.32
     - 25.32
     -
     -
   * - clock tree
     - 2.67
     - 2.64
     - 11.00
     - 10.84
     -
     -
   * - SRAM
     - 6.23
     - 6.23
     - 4.28
     - 4.28
     -
     -
   * - combinational
     - 3.51
     - 3.43
     - 17.40
     - 17.13
     -
     -
   * - hold multiplexers
     - 0.05
     - 0.05
     - 0.10
     - 0.11
     -
     -
   * - four lanes
     -
     -
     -
     -
     - 79.80
     - 79.72
   * - total
     - 19.95
     - 19.93
     - 82.21
     - 81.76
     - 162.01
     - 161.48

By unit the largest shares move by less than 0.2 mW: the transform core 47.95 against 48.13 mW, the top's
own registers 9.12 against 9.00 mW, the spectrum buffer 6.13 against 6.12 mW, and the lane datapath 9.99
against 9.94 mW. The compact outline's shorter top wires take 0.16 mW from its clock tree and 0.27 mW
from its combinational logic.

Gated groups after routing
--------------------------

From the ECO stage's table of each level, each gated group's clock arrival against the free registers'
range at both corners:

- ``fdec_lane``: 8 of 38 groups outside, by up to 0.07 ns (as release 2.0).
- ``fdec_lane_compact``: 12 of 38 outside, by up to 0.05 ns (the multiplier's slices and product gate,
  the coefficient and gradient write gates, the early gate, the gradient read gate and the im accumulator).
- ``fdec``: 0 of 135 outside.
- ``fdec_compact``: 1 of 135 outside (``u_tail_buffer.g_word[23]``), by 0.01 ns.

These are listed and not repaired. The sign-off's ``clocks`` check passed at every level, and the lanes'
port skew is 0.075 ns (standard) and 0.110 ns (compact).

Open and not run
----------------

- The compact top's Liberty views give ``clk`` a ``max_clock_tree_path`` under its
  ``min_clock_tree_path`` (slow corner 0.566 against 0.775 ns, hand-off ``clock_insertion.txt``), where
  the standard top's read 1.920 and 0.778 ns. ``report_clock_latency`` in the same view session reads
  0.49 to 1.80 ns at the top's clock pins in both outlines, and the flat insertion check reads 1.092 to
  2.409 ns. The attribute comes from ``write_timing_model`` and was not traced further, and the hand-off
  script that tables it does not check the order of the two.
- The standard top's repair stage still reads +0.261 ns against the plan's +0.4 ns bar (own row in
  ``signoff/pending``); the compact top read +0.284 ns against its +0.1 ns bar.
- Hold in both tops is +0.0601 ns, just over the 0.06 ns that the ECO stage keeps.
- Not run on this release: scan capture and ATPG, ``make report-tables``, ``make release-1.2`` and
  ``make release-1.3`` in full. No other compact macro arrangement was tried.
