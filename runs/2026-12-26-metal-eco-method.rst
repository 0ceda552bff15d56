Metal-only engineering change on the routed top: method and trial
=================================================================

Release 1.3.1 will change function on the routed release 1.3 top by metal and via masks alone. No cell is
added, removed, moved or resized, fill stays in place, and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2 are held, so the changed nets must route on Metal1 to Metal4. Every other net keeps its wiring.
The release 1.3 top was not ready, so the method was developed and proved on a copy of the signed-off
release 1.2 top.

Method
------

The sign-off tool's notes on closing (ECOs) say that the detailed router also moves the neighbours of a
changed net and the clock trunks, and that neither wire type FIXED nor dont_touch stops it. The method
therefore keeps the router away from every other net by making those nets special wiring, which it neither
rips up nor moves:

1. ``flow/eco/metal.tcl`` reads the routed top, writes it as ``metal_start.def`` with its outline, finds
   and reconnects the spare pins, destroys the wires of every net whose pins changed, and writes
   ``metal_patch.def`` and the list ``eco_nets.txt``. A changed net with wires on Via4 or above stops it.
2. ``metal_def.py hold`` moves every net outside the list into SPECIALNETS: each wire and patch becomes a
   flush stripe of its own width, and each via a routed via point (``metal_hold.def``).
3. ``metal_route.tcl`` reads that DEF in a fresh session, routes the listed nets with
   ``set_routing_layers -signal Metal2-Metal4``, ``global_route`` and ``detailed_route``, and checks
   antennas. A violation would be repaired by ``repair_antennas -jumper_only`` (a layer change, no diode)
   and routed again. Any router violation, antenna violation or unrouted net stops the stage.
4. ``metal_def.py splice`` puts the routed nets into the patched DEF (``metal_final.def``).
5. The final stage reads that DEF, restores the start's core area, and writes ``final.odb``, ``final.def``,
   ``final.v``, the scan chain list and the SPEF files of the three corners.
6. ``metal_def.py check`` compares ``metal_start.def`` and ``final.def``: cells with fill, pins, special
   nets, vias, rows, tracks, scan chains and outline unchanged, no net outside the list rerouted or
   reconnected, and no listed net with a shape on a held layer or a route outside Metal1 to Metal4.

``make eco-metal`` runs these stages with ``ECO_METHOD=metal`` from ``build/fdec/final.odb`` to
``build/eco/fdec/final.odb`` and its stream, and compares the sign-off goal on ``nets_rerouted`` with the
list. ``make eco-metal-trial`` runs the same stages on the release 1.2 copy with ``flow/eco/metal_trial.tcl``
in place of the patch, in ``build/trial/fdec``.

Trial on release 1.2
--------------------

The trial took nine short local nets in the band 100 um either side of y = 1360 um, within 300 um of the
east edge of the core, and destroyed their wires. For a long net of the ECO's kind, the reset pin of
``access_write_data[2]_reg`` beside the register port moved from its own tie-high net to the tie-high net
nearest the east edge in that band, which keeps the function. Both tie nets were routed again with the
nine. From the logs::

   metal trial: access_write_data\[2\]_reg/RESET_B moved to _68231__4912_net, 1159 um from its driver
   metal patch: 11 nets to route, listed in build/trial/fdec/eco_nets.txt
   hold: 47261 nets held as special wiring, 11 to route
   metal route: 11 nets, 0 router violations, 0 antenna violations, 0 without wires

The long tie net came out at 1,243 um on Metal2 and Metal3. Six of the nine short nets came back with
exactly their old wires.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Trial
   * - cells (fill included), added / removed / resized / moved
     - 128,351
     - 128,351, 0 / 0 / 0 / 0
   * - nets rerouted (own check, and signoff's frozen check)
     - 
     - 5 of the 11 listed, 5
   * - changes on Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 
     - 0
   * - router violations, opens, shorts (signoff routing)
     - 
     - 0, 0, 0
   * - antenna violations (signoff antenna)
     - 0
     - 0
   * - setup WNS slow, hold WNS fast (flow's final report, ns)
     - 0.144, 0.057
     - 0.144, 0.056
   * - scan chains
     - 16
     - 16, the same

``signoff run signoff/fdec_eco.toml --only frozen -D build=build/trialroot`` (a folder of links that puts
the release 1.2 copy at the start and the trial at the ECO) passed all ten items: base_layers, pins,
outline, clock_tree and each held layer, with ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=5``. ``--only routing,antenna`` on the same passed with ``router_violations=0``.

Timings on four pinned threads: patch 2.8 s, hold 4 s, route 25 s, splice 1.3 s, final with extraction
31 s, check 4 s, stream 5 s; ``make eco-metal-trial`` took 73 s from the patch to the stream.

The check was seen to fail on three spoiled copies of the trial's ``final.def``: a Metal3 wire of
``_00000_`` moved by one track (``1 nets rerouted outside the ECO list``), a cell moved by one site
(``1 cells moved``), and a Via4 with Metal5 added to a listed net (``ECO nets changed shapes on held
layers`` and ``route outside Metal1 to Metal4``). Each exited 1.

What failed on the way
----------------------

The first final database took its core area from the rows of the DEF (979.02 to 1757.70 um in y, against
45.36 to 2691.36), and signoff's outline item failed. The final stage now restores the start's core area
from ``metal_start.outline``, and the check compares both outlines. A layout read from DEF also marks the
supply pins special; the check drops that mark, which is no shape. The DEF reader refuses a VIA statement
in SPECIALNETS, so held vias are written as routed via points. ``detailed_route -bottom_routing_layer``
stops with DRT-0509 in this OpenROAD, so the layers come from ``set_routing_layers``.

Stand-in for the ECO's search
-----------------------------

Release 1.2 has no spares, so ``flow/eco/metal_standin.tcl`` added six spare groups as the RTL writes them
and the two metal bits of the register bank, each on two input pins of the bank's gates, to a copy of the
release 1.2 database, and ``flow/eco/metal.tcl`` patched it (``make eco-metal-standin``). It found the 36
residual port registers, took group 0 (29 um from them) for the flop, ``u_inv0``, ``u_aoi`` and ``u_inv1``,
and chained its own buffer and group 2's (680 um on, 520 um from the read inputs), and listed 13 nets. The
new nets in ``metal_patch.def`` carry the connections of its table. Since the register's Q net of ``res_valid``
has Metal5 wires in release 1.2, the aoi's A1 took the port net behind the output buffer there. The
stand-in overlaps placed cells, so it was patched only, never routed.

Not checked
-----------

The release 1.3 top did not exist, so ``make eco-metal`` has not run on it, nor has the sign-off of the ECO
top, ``make eco-metal-goal``, or the timing, slew and power of the new logic. The global router in the
route stage does not count the held special wiring against its capacity (it reported no reduction on
Metal2 to Metal4), so on a crowded path the detailed router has to find room alone; the trial's 1.2 mm net
needed no more. The drc and lvs decks were not run on the trial's stream, and the jumper repair of
antennas was never needed, so it ran only on a layout without violations.
