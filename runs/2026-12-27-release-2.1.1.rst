Release 2.1.1
=============

Release 2.1.1 is commit 62bead2. It repairs release 2.1's top level in both outlines, with the same
function, register map, pins, outlines, lanes and port budgets, and lays out both tops again. One
``make signoff THREADS=8 COMPACT_THREADS=7 SIGNOFF_FLAGS=--release`` ran on a clean clone of that commit
with an empty build folder, from 08:44 to 11:01 (137 minutes). It shared the machine with a CI run, the outline report and
timing sessions on the development builds, which made it slower than release 2.1's 61 minutes.

::

    SIGNOFF PASS fdec_lane_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL fdec (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL fdec_compact (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
          fail die_area_um2: 7.2105e+06 (at most 6.9e+06) [open: ...]
          fail die_area_um2: 6.0166e+06 (at most 5.85e+06) [open: ...]
    timing summary: 36 reports, every one met
    timing summary: 36 reports, every one met
    hand-off of run 62bead2 in build/handoff
    hand-off of run 62bead2 in build/handoff, compact outline
    ir flat: worst 0.671%, limit 1.6%
    ir flat: worst 0.678%, limit 1.6%
    make signoff exit 2 after 8203 s

Both lanes are signed off. At both tops every check passed but ``goals``, whose die area item fails
against the locked goals of release 2.2's outlines (see Misses). A release run allows nothing open, so
its verdict at the tops is SIGNOFF FAIL; the development builds' ``signoff run --record``, which allows the
pending rows, gave SIGNOFF OPEN with only ``goals`` open. The ``record`` check passed at every level (15
figures in each lane, 16 in each top), and the power goals passed (161.71 mW against 169.9 mW, 160.63 mW
against 163.6 mW). The make target ran the hand-off and the own checks after the sign-off and failed at the
end, as it must with a level not signed off.

Repairs
-------

``reg_ack`` on a core reset. ``fdec_reg_port`` cleared ``reg_ack`` through an asynchronous reset made of
both synchronized resets, so ``rst_n`` dropped an acknowledge at any phase of ``reg_clk``. A master that
had not yet taken it kept ``reg_req`` up, and the request was performed again after the release. The core
reset now clears ``reg_ack`` at ``reg_clk`` edges, as it already cleared the request, and only
``reg_rst_n`` clears it at once (57df95e). No other flop or output of the block is cleared asynchronously
by the reset of another domain: the synchronizers' first stages take the other domain's levels as data,
and every other reset of a flop is its own domain's. The extra bench's ``reset_ack`` run fails on the
register port of ea3a426 (``reg_ack`` 0 at the next edge, two rises, SCRATCH 0x1234ABCD after the reset)
and passes now (run record *Tests of the register port and test data register repairs*).

BIST done and fail into ``tck``. The test data register took done and fail through two separate
synchronizers, so a ``tck`` edge between their arrivals could capture done at 1 with fail at 0. Done now
passes one synchronizer and one more flop, and fail is taken as data at the first ``tck`` edge after the
synchronized done rises and held with it (57df95e). The sign-off lists fail as qualified data. The unit
bench of ``make check-tdr-crossing`` delivers fail 0.1 to 0.9 of a ``tck`` period after done in 3,600
trials; on the earlier register 270 captures read done without fail, and none do now.

``tap_tdo`` is constrained against the falling edge of ``tck`` (20 ns before it, 0 ns hold), and the
hand-off's port table gives the edge of each budget. The crossings between ``clk`` and ``reg_clk`` or
``tck`` are bound to 6.0 ns, under the 6.666 ns core period by its setup uncertainty and the capturing
flop's setup, and the interface gives its counts across them as the range that the bound allows.

Outlines, release 2.1 against release 2.1.1
--------------------------------------------

The lanes were built by the same flow from the same netlist as in release 2.1, and their sign-off figures
equal its record (standard +0.1895 / +0.1239 ns, 19.95 mW; compact +0.2737 / +0.1108 ns, 19.93 mW). The
tops were placed and routed again from the repaired netlist (46,305 synthesized cells against 46,181) in the
same floorplans. The figures of release 2.1.1 come from ``make report-outlines`` and ``signoff run
--record`` on the development builds of 435739c (standard) and 2d714d1 (compact), whose stage reports and
routed pictures are byte for byte those of the release run. Those of release 2.1 are from its record
*Release 2.1*.

.. list-table:: Tops, release 2.1 against release 2.1.1
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - ``fdec`` 2.1
     - ``fdec`` 2.1.1
     - ``fdec_compact`` 2.1
     - ``fdec_compact`` 2.1.1
   * - repair stage (slow corner)
     - +0.261 ns
     - +0.238 ns
     - +0.284 ns
     - +0.253 ns
   * - global route (its estimate), overflow
     - +0.003 ns, 0
     - +0.015 ns, 0
     - +0.027 ns, 0
     - +0.013 ns, 0
   * - sign-off setup, slow corner
     - +0.2025 ns
     - +0.1365 ns
     - +0.2342 ns
     - +0.0863 ns
   * - sign-off hold, fast corner
     - +0.0601 ns
     - +0.0615 ns
     - +0.0601 ns
     - +0.0664 ns
   * - hold cells, share of cell area
     - 98, 0.16%
     - 70, 0.12%
     - 53, 0.09%
     - 54, 0.09%
   * - power at the workload
     - 162.01 mW
     - 161.71 mW
     - 161.48 mW
     - 160.63 mW
   * - static drop, worst rail
     - 0.687%
     - 0.671%
     - 0.696%
     - 0.678%
   * - clock latency, spread, port skew
     - 1.947, 0.350, 0.160 ns
     - 2.168, 0.354, 0.119 ns
     - 2.021, 0.311, 0.182 ns
     - 1.958, 0.312, 0.202 ns
   * - placed cells, cell area
     - 49,519, 992,564 um2
     - 49,616, 990,869 um2
     - 49,253, 987,347 um2
     - 49,058, 979,981 um2
   * - routed wire length
     - 2,923,772 um
     - 2,934,504 um
     - 2,813,003 um
     - 2,785,003 um

Setup is met with less margin than in release 2.1. The worst paths are the same kind as before, in the
twiddle multipliers (compact: ``u_fft_core.u_twiddle3.two_re[3]`` to ``sum[0][45]``), and the new
placement started further from closure (standard placed stage -0.679 ns against +0.079 ns), which repair
recovered. No setting was changed to win it back, since both tops meet timing in every mode and corner.

The compact top's first build signed off hold at +0.059988 ns in the scan modes, on the path from the
stream input ``ref_q[12]`` into ``u_ref_ingress.spare_q[12]``, 0.5 ps under its functional figure and
0.012 ps under the 0.06 ns that the last route must keep. Its ECO stage now keeps 0.065 ns (2d714d1). Run
again on the routed database, the stage found 12 endpoints under that margin, added 12 delay cells and
rerouted 26 nets, and the top signed off at +0.0664 ns with setup unchanged (+0.0863 ns).

The crossings keep a wide margin under their 6.0 ns bound. At the slow corner in ``func`` the worst paths
read, from a session on the sign-off's layout and parasitics:

.. list-table:: Crossing paths against the 6.0 ns bound (slow corner, ``func``)
   :header-rows: 1
   :widths: 30 35 15 15

   * - Crossing
     - Worst endpoint (standard)
     - Standard
     - Compact
   * - ``reg_clk`` to ``clk``
     - ``access_write_data[27]_reg``
     - +4.47 ns
     - +4.56 ns
   * - ``clk`` to ``reg_clk``
     - ``reg_rdata[18]_reg``
     - +4.60 ns
     - +4.02 ns
   * - ``tck`` to ``clk``
     - ``u_mem_ctrl.u_start_sync.stage1_reg``
     - +4.81 ns
     - +4.90 ns
   * - ``clk`` to ``tck``
     - ``u_tdr.bist_fail_tck_reg``
     - +4.83 ns
     - +4.80 ns

``reg_clk`` and ``tck`` reach their registers before ``clk`` reaches its own (mean arrivals at the port
registers, slow corner: standard 1.693, 0.749 and 2.168 ns; compact 1.616, 0.840 and 1.958 ns), as the
bound's reason requires. ``tap_tdo`` meets its 20 ns before the falling edge with +2.16 ns (standard) and
+1.91 ns (compact) at the slow corner in ``func``, after 1.5 ns of uncertainty.

Own checks and hand-off
-----------------------

The own checks passed on both outlines: outline, channels, TopMetal2 spacing, hold cells (standard top
70 cells, 0.12%; compact top 54, 0.09%), flat clock insertion (standard 1.302 to 2.586 ns, compact 1.011 to
2.313 ns, against 5.1 ns), flat timing in every mode and corner with every loaded net annotated (standard
+0.136 / +0.061 ns, compact +0.086 / +0.066 ns), clock slew at the typical corner (standard top 144.4 ps,
compact top 148.9 ps, lanes 137.1 and 127.5 ps, against 150 ps), drop regions and flat drop, scan shift
(sixteen chains of unchanged length, every gated flop on a chain, the test data register entering and
leaving scan shift), four-state, memory BIST with its stuck bit, spare cells and the spare grid.

The hand-off of each outline was written again (36 timing reports each, every one met). Its port table now
gives the edge of each budget: ``tap_tdo`` counts from the falling edge of ``tck`` with a limit of 22.159 ns
(standard) and 21.915 ns (compact), where release 2.1's table gave 47.521 ns against the rising edge. The
integration notes' port budget tables are taken from this run.

Misses and what was not run
---------------------------

- The die goals. The locked goals of ``fdec`` and ``fdec_compact`` are release 2.2's outlines (6,900,000 and
  5,850,000 um2), whose reorder buffers move into SRAM macros. This release keeps release 2.1's outlines,
  so ``goals`` fails at both tops, which stand open in ``signoff/pending``, and the release run's verdict
  at the tops is SIGNOFF FAIL with every other check passing.
- The standard top's repair stage reads +0.238 ns against the +0.4 ns bar (an own row in
  ``signoff/pending``).
- The compact top's Liberty views still give ``clk`` a ``max_clock_tree_path`` (0.524 ns, slow corner) under
  its ``min_clock_tree_path`` (0.749 ns), hand-off ``clock_insertion.txt``. This was not traced.
- Gated groups outside the free registers' range after routing: standard top 3 of 135 (tail-buffer words
  9, 22 and 23, by up to 0.08 ns at the slow corner), compact top 4 of 135 (by up to 0.03 ns), the lanes
  as in release 2.1.
- The extra bench's ``reset_ack`` and ``bist_status`` runs are not part of a release run, and were not run
  on a netlist. ``make release-2.1`` was run only with ``RELEASE_OPTIONS=--setup`` (LOCK PASS). Scan capture
  and ATPG, ``make report-tables`` and the hot-spot list were not run.
