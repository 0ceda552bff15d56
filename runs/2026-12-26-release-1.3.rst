Release 1.3
===========

Release 1.3 is commit cb7e799. It adds spare cells at both levels and a revision field that metal can set
(specification, Spare cells and metal revision), with the function, pins, outline, supply taps and power
goal of release 1.2. The flow also took three findings of the release 1.2 review: hold rounds after the
route that follows the last repair (M2), a placement estimate whose wire capacitance follows the corner,
and ``make power-enables`` on the gated RTL.

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of bfb5fad with an empty build folder.
It built both levels from synthesis to GDS with their views, ran ``signoff run --release`` on the lane and
on the top, wrote the hand-off into ``build/handoff`` and ran the own checks (``make checks``, the spare
checks among them). It ended without error after 59 minutes on eight threads.

::

   SIGNOFF PASS fdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fdec: 31 passed; not applicable: frozen, rebuilt, faults
   spare cells: fdec_lane passes, 21 groups of 13 cells, every spare flop on a chain
   spare cells: fdec passes, 52 groups of 13 cells and 8 metal-settable bits, every spare flop on a chain

The ``record`` check held every main figure of both levels to ``runs/signoff.csv``, which the record run
wrote in cb7e799 from a build of the same flow, and each figure came out equal. The top's ``goals`` check
held ``power_mw`` to 152.9 mW. ``signoff/pending`` is empty. The commit differs from cb7e799 in the spare
checks alone: the release run started at cb7e799 was stopped once the same checks on the record build had
failed on spare flops that repair had sized up (6 in the top) or left placed (one in the lane).

Figures
-------

Sign-off of the release run, against release 1.2's (run record *Release 1.2*).

.. list-table::
   :header-rows: 1

   * - figure
     - top, 1.2
     - top, 1.3
     - lane, 1.2
     - lane, 1.3
   * - setup WNS, slow corner, worst mode
     - +0.144 ns
     - +0.133 ns
     - +0.168 ns
     - +0.070 ns
   * - hold WNS, fast corner, worst mode
     - +0.057 ns
     - +0.0605 ns
     - +0.041 ns
     - +0.086 ns
   * - power at the workload
     - 147.03 mW
     - 149.77 mW, each lane at 19.21 mW
     - 18.77 mW
     - 19.21 mW
   * - clock slew at the typical corner, worst register or macro clock pin
     - 139.2 ps
     - 148.9 ps
     - 121.2 ps
     - 128.6 ps
   * - clock spread (sign-off's clock_skew_ns), port skew
     - 0.348, 0.198 ns
     - 0.367, 0.193 ns
     - 0.259, 0.072 ns
     - 0.212, 0.072 ns
   * - flops
     - 9,527
     - 9,579
     - 1,811
     - 1,832
   * - cells at synthesis, placed, cell area
     - 44,412, 47,057, 959,028 um2
     - 45,062, 48,137, 977,406 um2
     - 17,809, 20,404, 290,819 um2
     - 18,149, 21,113, 298,866 um2
   * - utilization of the core
     - 84.86%
     - 85.13%
     - 52.31%
     - 53.01%
   * - wire length
     - 2,893,910 um
     - 2,926,014 um
     - 931,599 um
     - 945,962 um
   * - mutants caught, all and control draw (top bench alone)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage of lines and branches (top bench alone)
     - 97.1%, 93.4%
     - 97.1%, 93.4%
     - 97.1%, 96.2%
     - 98.2%, 96.9%

The block draws 149.77 mW at the workload, 2.74 mW more than release 1.2 and 3.13 mW under the goal of
152.9 mW. Each lane adds 0.44 mW, of which its spare cells draw 0.125 mW (the 21 spare flops' clock pins
for the most part), and the top's own logic adds 0.98 mW, of which its spares draw 0.313 mW. The rest
comes from a different netlist: synthesis maps the lane's multiplier and the top's transform core
differently once the spare instances are in the design (the lane has 340 more cells at synthesis, of which
273 are spares), and the repair stages work from the corrected estimate.

The pins, the outline and the supply taps are release 1.2's: the PINS sections of both levels' final DEF
(107 entries in the lane, 232 in the top, with their layers and places), the die areas and the hand-off's
supply tap list of the release run equal those of the release 1.2 run, line for line.

Spare cells
-----------

Counted by ``make checks-spare-cells`` and from the sign-off's instance power. Each group has 13 cells of
177.8 um2. The top also holds the 16 tie cells of the metal-settable bits (116 um2).

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - share of placed cells
     - area
     - share of cell area
     - power
   * - lane
     - 21
     - 273
     - 1.29%
     - 3,734 um2
     - 1.25%
     - 0.125 mW
   * - top
     - 52
     - 692
     - 1.44%
     - 9,363 um2
     - 0.96%
     - 0.313 mW
   * - block (four lanes and the top)
     - 136
     - 1,784
     - 1.35%
     - 24,299 um2
     - 1.12%
     - 0.81 mW

The spares are 3,734 um2 of the 8,047 um2 of cell area that the lane gained over release 1.2 (utilization
52.31% to 53.01%), and 9,363 um2 of the top's 18,378 um2 (84.86% to 85.13%). The rest is the different
netlist and its repair. Every group lies on its grid point, the
worst row site is 149.1 um from a group's centre in a lane and 139.7 um in the top (``make
checks-spare-grid``), and every spare flop is on a chain (21 of 21 and 52 of 52).

Hold rounds
-----------

The ECO stage after routing now extracts again after its route and repairs the endpoints still under
0.06 ns, for up to two more rounds. On release 1.2's routed layouts, where it was tried first, the lane
needed two rounds (15 cells on 32 nets, then 1 cell on 4 nets) and signed off at +0.071 ns, and the top two
(49 cells on 100 nets, then 1 on 4) at +0.062 ns. One of the lane's endpoints (``u_hist.u_macro/A_DIN[40]``)
was what held release 1.2 at +0.041 ns: the repair's own estimate of its routed net read 0.064 pF against
0.044 pF extracted, so the repair left it. The stage now repairs such an endpoint again with its margin
raised by the gap. In this release one round sufficed at both levels::

   fdec_lane: round 1 under_before 0 wns_before_ns 0.086 inserted 8 rerouted_nets 18 wns_after_ns 0.086
   fdec:      round 1 under_before 4 wns_before_ns 0.051 inserted 4 rerouted_nets 10 wns_after_ns 0.061

Setup at each stage
-------------------

The record *Setup estimate before routing* traces the gap between the repair stage's +0.460 ns and the
sign-off's +0.144 ns in release 1.2's top to the placement estimate, which took the wires' capacitance at
its nominal value while the flow's extraction and the sign-off scale it by 1.12 at the slow corner and 0.88
at the fast one. ``set_rc`` now scales the estimate alike. The repair margins, which had been chosen
against the optimistic estimate, came down with it: in the top to 0.25 and 0.1 ns, with sizing recovery
stopping at 0.32 ns, and in the lane only the recovery floor (0.22 ns), as below.

Setup WNS at the slow corner in the functional mode, in the stage reports of the release build (ns). The
stages before routing use the placement estimate, global route its own estimate, and the route and ECO
rows the flow's extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - top
     - lane
   * - global placement
     - +0.371
     - -0.312
   * - legal placement
     - +0.213
     - -0.385
   * - clock tree
     - +0.065
     - -0.555
   * - repair
     - +0.409
     - -0.048
   * - global route
     - +0.079
     - -0.446
   * - detailed route, extracted
     - +0.133
     - +0.070
   * - after the ECO stage, extracted
     - +0.133
     - +0.070
   * - sign-off
     - +0.133
     - +0.070

The top's repair stage reads +0.409 ns and the lane's -0.048 ns, against +0.133 and +0.070 ns at sign-off.
In the top the gap sits on the twiddle multipliers' paths, whose routed wires are longer than the estimate
and whose clock skew the estimated tree does not show (record *Setup estimate before routing*). The global
route's estimate reads both levels lower than their extraction, by 0.05 ns in the top and 0.52 ns in the
lane.

Margins tried
-------------

Three builds decided the margins, all on the release RTL:

.. list-table::
   :header-rows: 1

   * - build
     - lane
     - top
   * - 0974841: margins 0.25 and 0.1 ns, recovery at 0.22 ns at both levels
     - repair stage -0.061 ns, extracted +0.007 ns
     - recovery from +0.257 to +0.134 ns, extracted +0.006 ns (third twiddle multiplier)
   * - lane alone with 0.45 and 0.3 ns (the release 1.2 margins)
     - repair stage -0.048 ns, extracted +0.070 ns
     -
   * - cf91514, the release: lane 0.45 and 0.3 ns, top 0.25 and 0.1 ns with recovery at 0.32 ns
     - +0.070 ns
     - recovery skipped at +0.126 ns, extracted +0.133 ns

The lane's shared multiplier stops its repair short of any margin, so the margin only decides how many of
the paths near it are repaired. The top's twiddle multipliers read up to 0.2 ns better in the placement
estimate than once routed, so recovery must stop 0.2 ns above the slack that it is meant to leave.

What failed or went unchecked
-----------------------------

- The lane's setup is +0.070 ns against release 1.2's +0.168 ns, and the top's hold +0.0605 ns, just over
  the 0.06 ns that repair keeps. Both pass, with less margin than release 1.2's setup.
- Sizing recovery did nothing at either level: the lane's slack never reaches its floor, and the top's was
  +0.126 ns by the estimate against its 0.32 ns floor.
- The corrected estimate still reads the top's repair stage 0.28 ns above the sign-off on the twiddle
  multipliers' paths, from routed wires longer than estimated and clock skew that the estimated tree
  does not show. It is a property of the estimate, not of a setting, and is left as margin.
- Each spare group's tie-low cell drives 21 inputs, over the library's fanout limit of 8. The sign-off's
  electrical check does not count constant nets, and all loads lie within the group's 25 um cluster.
- ``make release-1.2`` and ``make release-1.3`` were not run in full; their setup steps wrote the locks and
  passed ``signoff lock``.
- Scan capture and ATPG were not simulated.
