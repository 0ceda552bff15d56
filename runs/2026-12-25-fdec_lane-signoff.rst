First full sign-off of the lane
===============================

``signoff run signoff/fdec_lane.toml -j 4`` ran on the routed lane of commit 9506406 (flow build of
08:13, report ``build/signoff/fdec_lane/report.json``). It took about 11 minutes. Every check ran.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (coverage 97.6% of lines, 97.7% of branches; mutants 27 of 30 and 17 of 20; gatesim 24 of 24)
   * - size, equiv, rtl, crossings
     - pass (19,592 synthesized cells)
   * - placement, macros, grid, routing, antenna
     - pass (21,806 placed cells, 54.1% with the tree and repair, no router violation)
   * - power, ir
     - pass (32.3 mW at the workload, drop 0.062% against the lane's 0.6%)
   * - drc, lvs
     - pass, no marker
   * - corners, parasitics, slack, clocks, sdc, constrained, exceptions
     - pass (setup +0.153 ns and hold +0.116 ns worst over four modes and three corners; clock latency 1.36 ns at
       the slow corner, skew 0.18 ns, clock slew 44 ps at typical)
   * - structure
     - fail: the lane's test_mode pin is read by nothing; listed under ``[[allow]]`` with its reason since
   * - electrical
     - fail: SRAM pin limits (below)
   * - record
     - error: ``runs/signoff.csv`` has no row yet

The electrical misses are at the macros' own pins, in every mode::

   capacitance/func/slow_1p08V_125C: 9 pins over; worst u_coef0.u_macro/A_DOUT[7] 82.04 fF (at most 64),
                                     u_grad.u_macro/A_DOUT[22] 79.61 fF (at most 64)
   slew/func/slow_1p08V_125C: 2 pins over; worst u_hist.u_macro/A_DIN[47] 0.6335 ns (at most 0.5952)

The read data of a macro drives the register beside it. The routed wires are longer and heavier than the
placement estimate, which the flow's design repair used, and no repair runs after routing. The fix is the
next run.

Second full sign-off of the lane
--------------------------------

The lane was rebuilt with its SRAM read registers fixed beside the macro pins before global placement and a
design repair with 30% margins after hold repair (commit 28b93f6, record
``runs/2026-12-25-fdec_lane-electrical.rst``). ``signoff run signoff/fdec_lane.toml --record`` then gave::

   SIGNOFF PASS fdec_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, worst mode and corner (ns)
     - +0.153
     - +0.243
   * - hold slack (ns)
     - +0.116
     - +0.076
   * - worst SRAM ``A_DOUT`` load (fF, limit 64)
     - 82.04
     - 37.99
   * - worst SRAM ``A_DIN`` slew (ns, limit 0.595)
     - 0.634
     - 0.561
   * - static drop (% of 1.2 V)
     - 0.062
     - 0.049
   * - power at the workload (mW)
     - 32.3
     - 32.0
   * - clock latency, slow corner (ns)
     - 1.36
     - 1.41
   * - DRC markers
     - 0
     - 0

The figures are recorded in ``runs/signoff.csv``. The thinnest margin left is the slew of
``u_hist.u_macro/A_DIN[21]``, 34 ps inside its limit on a 424 um write-data net.

The lane was signed off once more (lane-signoff-4 in ``runs/runs.csv``) after the stream-out was corrected to
read the lane's LEF for the top. The lane's database was unchanged, but its GDS had been written again, and
the top's LVS and levels checks ask for a lane run on that same file. The bench's ``tdr`` run with planted
memory faults was part of it. Every figure stayed within its recorded value, with coverage at 98.1% of
lines and 98.2% of branches and the control mutants at 18 of 20.
