Compact outline: floorplan and first builds
===========================================

The compact lane was built from the standard lane's netlist of release 2.0 in the outline that
flow/fdec_lane/outline_compact.tcl computes: a core of 1,140.00 x 816.48 um (release 2.0's routed content
of 603,101 um2 at 65%, 1.4:1, whole sites and rows) and a die of 1,149.60 x 824.04 um (947,316 um2),
with the macros in the pinwheel of the specification (*Compact outline*). Every build below ran at seven
threads, the count of the compact outline's release run, and was judged at the repair stage and at global
route before routing. The standard lane's placed DEF was compared with release 2.0's after each change of
the shared scripts, and stayed byte for byte equal.

Floorplan
---------

The floorplan check passed on the first placement (all targets met): 63.2% utilization, aspect 1.395,
each macro in its orientation, edge and pin side, no halo overlap, the south-east corner (360 x 195 um
checked) clear of every halo, 105 pins on the south edge between 0.60 and 1.00 of its length, two chains of
1,037 flops. The spare grid needed a count of points: 170 um gave 18 points on the grid and 19 with the
moved ones, so spare_grid_points now adds moved points until there is one for each of the netlist's 21
groups (3 moved, worst row 148.7 um from a point).

::

    [INFO IFP-0001] Added 216 rows of 2375 site CoreSite.
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 1149.600 824.040 ) um
    spare grid: 7 x 5 at 170 um, 18 points on the grid, 3 moved, worst row site 148.7 um from a point

The placement picture shows the cells in the middle and the south-east corner, and a few in the pockets
between ``u_coef0`` and ``u_hist`` on the west edge and between ``u_hist`` and ``u_grad`` on the north edge.
Global route overflowed on no layer in any build. In build 4 Metal2 to Metal5 used 56.9%, 53.1%, 20.7%
and 17.2% of their adjusted capacity, where the standard lane of release 2.0 uses 45.6%, 42.8%, 13.9% and
11.9%. The global route's wire length stayed close to the standard lane's (1,328,997 against 1,336,060 um).

Builds
------

.. list-table:: Compact lane by build (slow corner, setup WNS; flow extraction after routing)
   :header-rows: 1
   :widths: 28 12 12 14 14 20

   * - Build
     - Repair stage
     - Global route (estimate)
     - Routed, extracted
     - Hold, fast
     - Change that followed
   * - 1 (1943657)
     - +0.206 ns
     - -0.496 ns
     - -0.083 ns
     - +0.091 ns
     - ECO stage judges setup on extracted parasitics
   * - 2
     - +0.206 ns
     - -0.496 ns
     - -0.048 ns
     - +0.091 ns
     - sizing recovery floor 0.40 ns
   * - 3
     - +0.239 ns
     - -0.276 ns
     - +0.218 ns
     - +0.105 ns
     - ties within 150 um, split again after repair
   * - 4 (ff05bdb)
     - +0.371 ns
     - -0.138 ns
     - +0.274 ns
     - +0.111 ns
     - none

Build 1. The routed lane read -0.083 ns after extraction on ``grad_read_data[27]_reg`` to
``read_im[0]_reg`` (depth 20), whose small gates drove up to 80 fF (``_17944_``, o21ai_1, 1.28 ns of slew),
and -0.050 ns into ``u_hist``'s BIST data inputs. The ECO stage, which sizes a setup miss of under 0.3 ns
away, skipped it::

    setup WNS -0.418 ns at the slow corner, left to the stages before routing

It judged setup after its slew repair, when the three buffers that repair had put on the BIST data tree had
only a placement estimate. In a session of its own the routed layout read -0.083 ns before that repair and
-0.418 ns after it. The ECO stage now takes the figure before its other repairs and sizes after them.
Sizing there before the other repairs stopped the next repair on a global route that no longer reached
the new pins (RSZ-0074, also with the resized cells' wires taken out).

Build 2. One cell sized up and two pin swaps gave -0.048 ns, since they were chosen on estimates. The
cause lay before routing: the repair stage left the path at +0.206 ns by the placement estimate, and
extraction read it 0.29 ns worse, where the standard lane's worst path differs by 0.005 ns. Sizing
recovery had shrunk cells on such paths down to 0.22 ns of estimated slack. The compact lane's recovery
now stops at 0.40 ns (an outline setting, 0.22 ns in the standard outline).

Build 3. Setup and hold were met, but the spare cell check failed on a tie of the logic with 13 inputs::

    database ties: 0 of 21 groups with other than three tie-lows, 355 ties, worst fanout 13 inputs (_30813__1120), 1 over the limit of 8

That tie-high held four ``A_BM`` pins of ``u_coef0`` and four ``A_BIST_BM`` pins of ``u_grad``: the turned
macros' pins lie in the same 50 um bands at the two ends of the lane, and the group of eight spanned about
900 um, so antenna repair gave it five diodes. In the compact outline a tie's loads now start a new group
beyond 150 um from the group's first (the standard outline keeps its groups, since the same rule changed
its placement), and ties are split again at the end of the repair stage, where cloned gates can add loads.

Build 4 met the floorplan, spare cell (worst tie fanout 8) and timing targets and was taken to sign-off.

Not done: the compact lane's gated groups after routing were not yet compared with the standard's, and no
build tried another macro arrangement.
