Release 2.0 rebuilt from its commit
===================================

``make release-2.0`` was run once from main at 90a48f4, with ``RELEASE_THREADS=8`` and the default
``RELEASE_FLAGS=--release``, into a build folder that held no release 2.0 files, pinned to eight cores
beside the first compact lane builds. Its ``--setup`` step gave LOCK PASS first.
``scripts/release/rebuild.sh`` cloned the project, checked out 0a1b231 and wrote the lock of that time
beside it: the commit's own ``fdec.limits.toml`` and ``fdec_lane.limits.toml`` (``clk`` at 6.666 ns), its
two benches, which are release 1.3.1's, and a bench pending list with the row ``*``. It then ran
0a1b231's own ``make signoff``, which builds both levels, signs them off with the release bars and the
record, writes the hand-off and runs ``make checks``. It passed in 56 minutes (3,406 s).

::

    release 2.0: lock written from signoff/fdec.limits.toml signoff/fdec_lane.limits.toml tb/fdec_tb.sv tb/fdec_lane_tb.sv
    release 2.0: lock's tb/pending holds the row *
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdec: 31 passed; not applicable: frozen, rebuilt, faults
    timing summary: 36 reports, every one met
    bist: exactly the expected macros fail: u_lane2/u_coef1
    release 2.0: make signoff at 0a1b231 passed in 56 minutes

The sign-off's ``record`` check compared every recorded figure with 0a1b231's runs/signoff.csv and passed
at both levels.

.. list-table:: Rebuilt release 2.0 against its record
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record at 0a1b231
     - Rebuilt
   * - lane setup and hold slack
     - +0.189469, +0.123871 ns
     - +0.189469, +0.123871 ns
   * - lane power at the workload
     - 19.953 mW
     - 19.953 mW
   * - lane cells at synthesis, cell area, wire length
     - 18,727, 297,371 um2, 986,795 um
     - 18,727, 297,371 um2, 986,795 um
   * - top setup and hold slack
     - +0.202452, +0.060103 ns
     - +0.202452, +0.060103 ns
   * - top power at the workload
     - 162.006 mW
     - 162.006 mW
   * - top cells at synthesis, cell area, wire length
     - 46,181, 992,564 um2, 2,923,772 um
     - 46,181, 992,564 um2, 2,923,772 um
   * - static drop, lane and top
     - not in the record
     - 0.055% and 0.687%

The hand-off (36 timing reports, every one met) and ``make checks`` passed.
