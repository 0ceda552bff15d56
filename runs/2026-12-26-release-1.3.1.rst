Release 1.3.1
=============

Release 1.3.1 is commit 1dfb0ac, whose sign-off record is b7f11f8. It changes function on the routed release 1.3 top (bfb5fad) by metal and
via masks alone: STATUS bit 4 becomes ``res_held`` and REVISION reads 1 (specification, Engineering change
of release 1.3.1). The lanes are release 1.3's.

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of 1dfb0ac with an empty build folder.
It built release 1.3's levels from synthesis to GDS with their views, applied the patch of ``eco/`` to a
copy and synthesized it, made the metal-only change on the routed top with its own check, signed off the
lane and the changed top (``signoff/fdec_eco.toml``) with the release bars, wrote the hand-off into
``build/handoff-eco`` and ran the own checks on the changed top (``make checks-eco``). It ended without
error after 61 minutes on eight threads.

::

   SIGNOFF PASS fdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fdec_eco: 32 passed; not applicable: rebuilt, faults
   metal check: PASS
   spare cells: fdec passes, 52 groups of 13 cells and 8 metal-settable bits, every spare flop on a chain

The ``record`` check held every main figure to ``runs/signoff.csv``, which the record run of the change
wrote in b7f11f8, and each came out equal. The ``frozen`` check and its goals passed: 0 cells added,
removed, moved or resized, 13 nets rerouted, and no change on base layers, pins, outline, clock tree or the
held masks. The power goal of 152.9 mW holds at 149.78 mW. ``signoff/pending`` is empty.

The change
----------

``make eco-metal`` on the release 1.3 top, from ``flow/eco/metal.tcl``'s table of spares
(``build/eco/fdec/eco_spares.txt``)::

   spare                                    cell             gate                               reason
   g_spare[24].u_spare.u_flop               sg13g2_sdfrbpq_1 hold register                      flop of the nearest group, 160 um from the residual port registers
   g_spare[24].u_spare.u_inv0               sg13g2_inv_1     ~res_ready                         same group, beside the flop
   g_spare[24].u_spare.u_aoi                sg13g2_a21oi_1   ~((res_valid & ~res_ready) | Q)    same group, the only and-or gate in it
   g_spare[24].u_spare.u_inv1               sg13g2_inv_1     D = Q | (res_valid & ~res_ready)   same group, beside the flop
   g_spare[24].u_spare.u_buf                sg13g2_buf_8     status 4 buffer 1 of 2             12 um from the stage before, 1395 um from the read input
   g_spare[48].u_spare.u_buf                sg13g2_buf_8     status 4 buffer 2 of 2             797 um from the stage before, 599 um from the read input
   u_reg_bank.g_status_reserved[4].u_bit.u_tielo sg13g2_tielo STATUS bit 4 off                  1 read inputs moved to the last status 4 buffer
   u_reg_bank.g_revision[0].u_bit.u_tiehi   sg13g2_tiehi     REVISION bit 0 = 1                 1 read inputs moved from the bit's tie-low cell

Distances are Manhattan. The flag's group (24) is the one that the patched RTL names; the stage checks
that the layout agrees. The 13 nets of the change's own list, 8 reconnected and 5 added::

   eco_res_hold  eco_res_hold_n  eco_res_ready_n  eco_status_4_1  eco_status_4_2
   g_spare[24].u_spare.tie_low  g_spare[24].u_spare.u_flop/Q  g_spare[48].u_spare.tie_low
   net13546 (res_ready behind its port buffer)  net14251 (res_valid's register output)
   u_reg_bank.g_revision[0].u_bit.tie_high  u_reg_bank.g_revision[0].u_bit.tie_low
   u_reg_bank.g_status_reserved[4].u_bit.tie_low

They routed in one pass with no router or antenna violation, on Metal1 to Metal4, in 27 s on four threads;
the whole change, patch to stream, took under two minutes. The project's own comparison of the start and the
final layout (``metal_def.py check``)::

   cells 128485: added 0, removed 0, resized 0, moved 0
   nets 47872: ECO list 13, rerouted 13, reconnected 13, listed but routed as before 0
   held layers (Metal5, TopMetal1, TopMetal2, TopVia1, TopVia2, Via4): ECO nets changed there 0
   layers changed by the ECO nets: Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
   outline, special nets, pins, vias, scan chains, rows and tracks: same
   metal check: PASS

The masks that change are therefore Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4. The sign-off's
frozen check agrees: base layers, pins, outline and clock tree unchanged, no change on Via4, Metal5, TopVia1,
TopMetal1, TopVia2 or TopMetal2, and the goals of 0 cells added, removed, moved and resized and 13 nets
rerouted met.

The flag
--------

The flag is a port register: it captures from ``res_ready``. ``make report-flag-arrival`` on the changed
top::

   slow 52 residual port registers 2.120 to 2.230 ns, flag g_spare[24].u_spare.u_flop 2.140 ns, within
   fast 52 residual port registers 0.870 to 0.900 ns, flag g_spare[24].u_spare.u_flop 0.880 ns, within

Its paths in the changed top, extracted, from an OpenSTA session a corner:

.. list-table::
   :header-rows: 1

   * - path
     - setup slack, slow
     - hold slack, fast
   * - ``res_ready`` to the flag's data input (3.3 ns input budget)
     - +2.74 ns
     - +0.19 ns
   * - the flag through two spare buffers to ``access_read_data[4]_reg``
     - +5.19 ns
     - +0.51 ns

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - release 1.3.1
   * - top setup WNS, slow corner
     - +0.144 ns
     - +0.133 ns
     - +0.133 ns
   * - top hold WNS, fast corner
     - +0.057 ns
     - +0.0605 ns
     - +0.0605 ns
   * - lane setup and hold WNS
     - +0.168, +0.041 ns
     - +0.070, +0.086 ns
     - as release 1.3
   * - power at the workload
     - 147.03 mW
     - 149.77 mW
     - 149.78 mW
   * - top cells placed, cell area
     - 47,057, 959,028 um2
     - 48,137, 977,406 um2
     - 48,137, 977,406 um2
   * - top utilization
     - 84.86%
     - 85.13%
     - 85.13%
   * - top clock slew at the typical corner, clock spread
     - 139.2 ps, 0.348 ns
     - 148.9 ps, 0.367 ns
     - 148.9 ps, 0.367 ns
   * - static drop in the top's cells, worst rail (hot-spot list)
     - 0.592%
     - 0.601%
     - 0.601%
   * - mutants, all and control draw; coverage of lines and branches (top bench)
     - 29 of 30, 18 of 20; 97.1%, 93.4%
     - 29 of 30, 18 of 20; 97.1%, 93.4%
     - 29 of 30, 18 of 20; 97.1%, 93.4%

The changed top's function checks (bench, coverage, mutants) ran on the patched copy with the patched
bench, whose ``held`` run checks the flag (run record *Function checks of release 1.3.1*).

What failed or went unchecked
-----------------------------

- The first try on a development build of release 1.3 stopped at the first reconnection: the floorplan
  makes the combinational spares dont_touch, which forbids disconnecting their pins (ODB-0370). The stage
  now lifts dont_touch on the spares that it uses and sets it again after.
- The second try routed, but REVISION bit 0's tie-high net broke the antenna rule on Metal3 (ratio 398
  against 200): the bit's tie-high, which had no load, had been placed 1 mm from its read gate. The
  release 1.3 placement stage now puts each metal-settable bit's tie-high beside its tie-low, and the net
  is a few micrometres long.
- The first own check on the release 1.3 top counted the five new nets as listed nets that kept their
  wires and failed; it now counts a new net as rerouted from nothing.
- The own checks on the changed top first failed: the final layout, read from DEF, had lost the
  dont_touch of 640 spare cells and bit ties. The change now lists them from its start and sets them
  again (1dfb0ac); the release run at b7f11f8 was stopped for it.
- ``make eco-views`` without ``ECO_METHOD=metal`` once started the cone-based change of release 1.1 on the
  release 1.3 top and stopped in its first stage without writing a database. The default is now metal.
- The long route is 1.4 mm (Manhattan, flop to read input), under the plan's 1.7 mm, since the flag's
  group lies 160 um inside the die from the port registers.
- The global router of the ECO session does not count the held wiring against its capacity; the detailed
  router found room without it here.
- Scan capture and ATPG were not simulated; the flag shifts in its chain as before.
