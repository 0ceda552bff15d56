Release 1.1
===========

Release 1.1 is commit d004dbc. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
that commit with an empty build folder. It built both release 1.0 levels from synthesis to GDS with their
views, made the patched copy, synthesized it, applied the engineering change to the routed top (run record
*Release 1.1 engineering change on the routed top*), ran ``signoff run --release`` on the lane and on the ECO
top (``signoff/fdec_eco.toml``), wrote the 1.1 hand-off into ``build/handoff-1.1`` and ran the own checks on
the ECO database (``make checks-eco``). It ended without error after 3,297 s (55 minutes) on eight threads,
with a CI run of the same commit beside it for its first 8 minutes.

::

   SIGNOFF PASS fdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fdec_eco: 32 passed; not applicable: rebuilt, faults

The release bars count the top bench alone and leave no item open; ``signoff/pending`` is empty. The
``record`` check held every figure of both levels within 2% of ``runs/signoff.csv``, whose ``fdec_eco`` rows
come from the record run eco-2. The ECO stages of this run gave the same log lines, the same 95 swept cells
and the same sign-off figures as eco-2.

From the ECO top's sign-off::

   PASS  frozen       7 of 7 items passed, 93 s
         note: placement: frozen.except allows 95 changes
         note: clock_tree: frozen.except allows 18 changes
   PASS  clocks       20 of 20 items passed, 66 s
   PASS  drc          3 of 3 items passed, 130 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top (``fdec_eco``)
     - lane (``fdec_lane``)
   * - setup WNS, slow corner, worst mode
     - +0.486 ns (release 1.0: +0.511 ns)
     - +0.149 ns
   * - hold WNS, fast corner, worst mode
     - +0.061 ns (release 1.0: +0.059 ns)
     - +0.061 ns
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - 592, 95, 0, 0; 1,272 (goals 1,048, 0 and 1,738)
     -
   * - power at the workload
     - 169.95 mW, each lane counted at 22.95 mW
     - 22.95 mW
   * - static drop at the workload, worst rail
     - 0.667%
     - 0.041%
   * - clock slew at the typical corner, worst clock pin
     - 149.6 ps (limit 150 ps)
     -
   * - placed cells, cell area
     - 47,818, 962,806 um2
     - 21,454, 293,662 um2
   * - mutants caught, all and control draw (top bench alone)
     - 29 of 30, 17 of 20 (patched RTL)
     - 28 of 30, 18 of 20
   * - coverage of lines and branches (top bench alone)
     - 96.9%, 93.5%
     - 96.8%, 97.1%

``make checks-eco`` in the same run passed every check::

   outline: met                 (lane and the ECO top)
   channels: every plain channel at most 40.0 um
   topmetal2_spacing: met
   hold_buffers: under 10.0%    (lane 241 cells; top 364 cells)
   flat, every sink               16604     1.136     3.019     <= 5.1 ok
   flat timing: met in every mode at the slow and fast corners (8 sessions)
   ir flat: worst 0.667%, limit 1.6%
   scan shift: every chain shifts its pattern through, 2 chains / 16 chains
   four state: every control output known after reset
   bist: every one of the 18 macros passes
   bist: exactly the expected macros fail: u_lane2/u_coef1

The hand-off wrote 36 timing reports, all met (worst of the lane +0.149 ns and +0.061 ns, of the top
+0.486 ns and +0.061 ns, flat +0.149 ns and +0.061 ns), the drop reports (top 0.667% at the workload and
0.834% at 1.25 times it, flat through a lane 0.244% and 0.305%), and the scan and BIST logs, with chain 15 at
1,199 flops.

Not run
-------

Release 1.0's own sign-off (``make signoff-1.0``) was not run again in this run; its top database is the start
of the ECO, and the rebuilt top's final netlist equals that of the release 1.0 run byte for byte. Scan capture
and ATPG were not simulated, and only one planted memory fault was simulated. The lanes' power at the top is
their own workload figure given as ``macro_mw``, so the top's drop rests on it.

Hot spots
---------

The drop regions of the release run's ECO database were added to ``runs/hotspots.csv`` as revision
``fdec-eco-1.1`` (``make hotspots`` with the release run's build and sign-off folders, ``IR_LEVELS=fdec``,
``LAYOUT_fdec`` at its ``eco/fdec`` and ``SIGNOFF_NAME_fdec=fdec_eco``). The worst window is the east end of
the transform core's last stage, 0.667% on VDD, the same window as in release 1.0's clock-tree revision (0.664%), and the new cells add
no region of their own to the list.
