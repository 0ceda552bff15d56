Release 1.1 rebuilt from its commit
===================================

``make release-1.1`` was run once from main at a6c28cf, with ``RELEASE_THREADS=8`` and the default
``RELEASE_FLAGS=--release``, into a build folder that held no release 1.1 files. ``scripts/release/rebuild.sh``
cloned the project, checked out d004dbc, wrote ``build/release-1.1/shared/lock/signoff/`` from that commit's
own ``fdec.limits.toml`` and ``fdec_lane.limits.toml``, and ran d004dbc's own ``make signoff`` there. That
target rebuilt release 1.0's levels, applied the engineering change of release 1.1 to the routed top, ran
the sign-off of the lane and of the ECO top with the release bars, wrote the 1.1 hand-off and ran the own
checks on the ECO database. It passed in 59 minutes.

::

    release 1.1: lock written from signoff/fdec.limits.toml signoff/fdec_lane.limits.toml
    SIGNOFF PASS fdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fdec_eco: 32 passed; not applicable: rebuilt, faults
    hand-off of run d004dbc in build/handoff-1.1
    release 1.1: make signoff at d004dbc passed in 59 minutes

The sign-off's ``record`` check compared every main figure with d004dbc's runs/signoff.csv and passed. The
figures below are read from the two report.json files against that file.

.. list-table:: Rebuilt release 1.1 against its record
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record at d004dbc
     - Rebuilt
   * - lane setup and hold slack
     - +0.149464, +0.060769 ns
     - +0.149464, +0.060769 ns
   * - lane power at the workload
     - 22.9523 mW
     - 22.9523 mW
   * - lane cells at synthesis, cell area, wire length
     - 19,592, 293,662 um2, 948,850 um
     - 19,592, 293,662 um2, 948,850 um
   * - top setup and hold slack
     - +0.485961, +0.061064 ns
     - +0.485961, +0.061064 ns
   * - top power at the workload
     - 169.954 mW
     - 169.954 mW
   * - top cells at synthesis, cell area, wire length
     - 44,604, 962,806 um2, 2,932,994 um
     - 44,604, 962,806 um2, 2,932,994 um

Every figure is equal to its record, so the flow repeats exactly at eight threads. The own checks on the
ECO database passed as in the release run (scan shift through 2 lane chains and 16 top chains, memory BIST,
four-state, outline, channels, TopMetal2 spacing, hold cells, clock insertion and drop regions).

``make release-1.0`` has the same form and was not run. Its record is runs/2026-12-25-release-1.0.rst.
