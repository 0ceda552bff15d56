Release 1.3.1 rebuilt from its commit
=====================================

``make release-1.3.1`` was run once from main at 6f994fe, with ``RELEASE_THREADS=8`` and the default
``RELEASE_FLAGS=--release``, into a build folder that held no release 1.3.1 files. Its ``--setup`` step
gave LOCK PASS first. ``scripts/release/rebuild.sh`` cloned the project, checked out 1dfb0ac and wrote
the lock of that time beside it: the commit's own ``fdec.limits.toml`` and ``fdec_lane.limits.toml``
(``clk`` at 7.407 ns), its two benches, which are release 1.3's, and a bench pending list with the row
``*``. It then ran 1dfb0ac's own ``make signoff``, which builds release 1.3's levels, makes the metal-only
change of its ``eco/`` on the routed top, signs off the lane and the changed top with the release bars,
writes ``build/handoff-eco`` and runs ``make checks-eco``. It passed in 59 minutes, beside the release 2.0
trial and helper builds on the same machine.

::

    release 1.3.1: lock written from signoff/fdec.limits.toml signoff/fdec_lane.limits.toml tb/fdec_tb.sv tb/fdec_lane_tb.sv
    release 1.3.1: lock's tb/pending holds the row *
    nets 47872: ECO list 13, rerouted 13, reconnected 13, listed but routed as before 0
    metal check: PASS
    SIGNOFF PASS fdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fdec_eco: 32 passed; not applicable: rebuilt, faults
    timing summary: 36 reports, every one met
    release 1.3.1: make signoff at 1dfb0ac passed in 59 minutes

The sign-off's ``record`` check compared every recorded figure with 1dfb0ac's runs/signoff.csv and passed
for both configurations (15 figures in the lane, 16 in the changed top). The frozen table passed (10 of
10) and so did the goals (9 of 9: no cell added, removed, moved or resized, 13 nets rerouted, power).

.. list-table:: Rebuilt release 1.3.1 against its record
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record at 1dfb0ac
     - Rebuilt
   * - lane setup and hold slack
     - +0.069782, +0.086325 ns
     - +0.069782, +0.086325 ns
   * - lane power at the workload
     - 19.212 mW
     - 19.212 mW
   * - lane cells at synthesis, cell area, wire length
     - 18,149, 298,866 um2, 945,962 um
     - 18,149, 298,866 um2, 945,962 um
   * - changed top setup and hold slack
     - +0.133115, +0.060524 ns
     - +0.133115, +0.060524 ns
   * - changed top power at the workload
     - 149.776 mW
     - 149.776 mW
   * - changed top cells at synthesis, cell area, wire length
     - 44,969, 977,406 um2, 2,927,631 um
     - 44,969, 977,406 um2, 2,927,631 um
   * - static drop, lane and top
     - not in the record
     - 0.040% and 0.601%

The hand-off (36 timing reports, every one met) and ``make checks-eco`` passed, the latter with the spare
cell check at 13 cells a group, as release 1.3 built them.
