Release 1.0
===========

Release 1.0 is commit f4a3fb0. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
that commit with an empty build folder. It built both levels from synthesis to GDS with their views, ran
``signoff run --release`` on the lane and then on the top, wrote the hand-off and ran ``make checks``. It
ended without error after 2,882 s (48 minutes) on eight threads, with another 5-minute CI run beside it.

::

   SIGNOFF PASS fdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fdec: 31 passed; not applicable: frozen, rebuilt, faults

The release bars count the top bench alone and leave no item open; ``signoff/pending`` is empty. The
``record`` check held every figure within 2% of ``runs/signoff.csv``.

The record
----------

A first attempt ran ``make signoff SIGNOFF_FLAGS="--release --record"`` on a clean clone of commit 836d931.
It built both levels and then stopped at the lane's sign-off::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff run --record`` then ran on that build, the lane and then the top, and gave SIGNOFF PASS at both
levels (29 and 30 checks, ``record`` not applicable while it is written). Its ``runs/signoff.csv`` is the one
in commit f4a3fb0, whose flow files are those of 836d931. The final databases of that build and of the
release run are the same: every figure of the two sign-offs agrees, setup and hold in every mode and
corner included.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top (``fdec``)
     - lane (``fdec_lane``)
   * - setup WNS, slow corner, worst mode
     - +0.511 ns
     - +0.149 ns
   * - hold WNS, fast corner, worst mode
     - +0.059 ns
     - +0.061 ns
   * - power at the workload
     - 169.55 mW, each lane counted at 22.95 mW
     - 22.95 mW
   * - clock power
     - 10.64 mW
     - 3.31 mW
   * - static drop at the workload, worst rail
     - 0.664% (7.97 mV)
     - 0.041% (0.49 mV)
   * - placed cells, cell area
     - 47,320, 958,328 um2
     - 21,454, 293,662 um2
   * - mutants caught, all and control draw (top bench alone)
     - 29 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - coverage of lines and branches (top bench alone)
     - 96.9%, 93.4%
     - 96.8%, 97.1%

``make checks`` in the same run passed every check::

   outline: met                 (lane 52.6% routed, 1.396:1; top 0.963:1)
   channels: every plain channel at most 40.0 um      (30.24 um)
   topmetal2_spacing: met
   hold_buffers: under 10.0%    (lane 241 cells, 1.34%; top 362 cells, 0.62%)
   flat, every sink  16590  1.132  3.011  <= 5.1 ok
   flat timing: met in every mode at the slow and fast corners (setup +0.149 ns, hold +0.059 ns)
   ir flat: worst 0.664%, limit 1.6%
   scan shift: every chain shifts its pattern through, 2 chains / 16 chains
   four state: every control output known after reset
   bist: every one of the 18 macros passes
   bist: exactly the expected macros fail: u_lane2/u_coef1

The hand-off in the same run wrote 36 timing reports, all met, the drop reports (top 0.664% at the workload
and 0.830% at 1.25 times it, lane 0.041% and 0.051%, flat through a lane 0.244% and 0.305%), and the scan and
BIST logs. Its figures, and those of the timing models, supply taps and drop reports, equal those of the
build that the integration notes were first written from, apart from the run's name.

Not run
-------

Scan capture and ATPG were not simulated, so there is no fault coverage figure. Only one planted memory fault
was simulated. The lanes' power at the top is the lane's own workload figure given as ``macro_mw``, so the
top's drop rests on it.
