Release 1.0 rebuilt from its commit
===================================

``make release-1.0`` was run once from main at b01fadd, with ``RELEASE_THREADS=8`` and the default
``RELEASE_FLAGS=--release``, into a build folder that held no release 1.0 files. ``scripts/release/rebuild.sh``
cloned the project, checked out f4a3fb0, wrote the lock beside it from that commit's own
``fdec.limits.toml`` and ``fdec_lane.limits.toml``, and ran f4a3fb0's own ``make signoff`` there, which
builds both levels to GDS, signs them off with the release bars, writes the hand-off and runs the own
checks. It passed in 57 minutes.

::

    release 1.0: lock written from signoff/fdec.limits.toml signoff/fdec_lane.limits.toml
    SIGNOFF PASS fdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fdec: 31 passed; not applicable: frozen, rebuilt, faults
    release 1.0: make signoff at f4a3fb0 passed in 57 minutes

The sign-off's ``record`` check compared every recorded figure with f4a3fb0's runs/signoff.csv and passed
at both levels (13 figures in the lane, 14 in the top). Each one is equal to its record.

.. list-table:: Rebuilt release 1.0 against its record
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record at f4a3fb0
     - Rebuilt
   * - lane setup and hold slack
     - +0.14946, +0.060769 ns
     - +0.14946, +0.060769 ns
   * - lane power at the workload
     - 22.952 mW
     - 22.952 mW
   * - lane cells at synthesis, cell area, wire length
     - 19,592, 293,660 um2, 948,850 um
     - 19,592, 293,660 um2, 948,850 um
   * - top setup and hold slack
     - +0.51057, +0.05863 ns
     - +0.51057, +0.05863 ns
   * - top power at the workload
     - 169.55 mW
     - 169.55 mW
   * - top cells at synthesis, cell area, wire length
     - 44,696, 958,330 um2, 2,892,000 um
     - 44,696, 958,330 um2, 2,892,000 um
   * - top timed and excepted endpoints, exceptions
     - 83,059, 4,211, 14
     - 83,059, 4,211, 14

The hand-off and the own checks passed as in the release run: scan shift through the 2 lane chains
and the 16 top chains, memory BIST, and the flat supply drop at 0.664% against 1.6%.

All three releases now rebuild from their commits: 1.0 here, 1.1 in *Release 1.1 rebuilt from its
commit*. ``make release-1.2`` has the same form and was not run in full. Its setup step, which writes the
lock of its time with both benches and the open bench pending list, gave LOCK PASS.
