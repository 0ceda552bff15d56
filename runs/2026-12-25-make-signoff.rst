Clean rebuild and sign-off
==========================

``make signoff THREADS=8`` ran on a fresh clone of commit 9824e2d, with an empty ``build/``. It rebuilt both
levels from synthesis to GDS, wrote the hand-off views, ran the full sign-off of the lane and of the top, and
ran ``make checks``. It took 59 minutes and ended without error.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - lane flow
     - 21,747 cells, setup +0.243 ns and fast hold +0.076 ns at the flow's extraction, as in the committed
       records
   * - top flow, with its eco stage
     - 48,765 cells, setup +0.392 ns and fast hold +0.061 ns, as in the committed records
   * - ``signoff run signoff/fdec_lane.toml``
     - SIGNOFF PASS, 29 checks, record within 2% of ``runs/signoff.csv``
   * - ``signoff run signoff/fdec.toml``
     - SIGNOFF PASS, 31 checks, record within 2% of ``runs/signoff.csv``
   * - ``make checks``
     - every check passes, with the figures of the sign-off record

The global route of the top and the final lane gave the same cell counts and slacks as the working build at
the same thread count, so the committed files rebuild the signed-off layouts.
