Release 1.1 engineering change on the routed top
================================================

The per-pair adaptation freeze went in as an engineering change on release 1.0's final top database. The
patched RTL was synthesized with release 1.0's settings, ``flow/eco/cones.py`` found the changed registers
and their cones, and ``flow/eco/fdec.tcl`` applied them to the routed database, after which the release's own
repair, fill and final stages finished it (specification, Engineering change of release 1.1). Release 1.0
carries no spare cells, so this is an all-layer ECO with the base placement frozen: every start cell stays
where it was, and any layer may carry the new wiring.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - Commit
     - What was run
   * - eco-1
     - d4a2f77
     - ``make eco-layout THREADS=8`` on the release 1.0 build, then ``signoff run signoff/fdec_eco.toml``
   * - eco-2
     - 6b45b18
     - the same after the clock leaves were regrouped, then ``signoff run --record``; its figures are those
       of ``runs/signoff.csv`` and of the table below
   * - eco-2 checks
     - 6b45b18
     - ``make handoff-eco checks-eco`` on the databases and sign-off outputs of eco-2's ECO stages and the
       first sign-off of them

The stages took 13 s (synthesis), 4 s (cones), 320 s (patch and incremental route on eight threads), 189 s
(extraction, repair and route again), 9 s (fill) and 27 s (final) in eco-1.

What the script did
-------------------

From eco-2's logs::

   cones: 116 changed endpoints, 14 new registers, 0 removed registers, 510 cells to copy, 869 nets on their pins and the endpoints' old nets
   eco: 510 cone cells, 14 registers and 2 ties added, 116 endpoints moved, 95 cells removed
   eco: clock leaf clkbuf_eco_leaf_0 for 8 registers within 66.2 um, from clkbuf_l2_43 262.5 um away
   eco: clock leaf clkbuf_eco_leaf_1 for 1 registers within 0.0 um, from clkbuf_l2_54 149.6 um away
   eco: clock leaf clkbuf_eco_leaf_2 for 2 registers within 90.2 um, from clkbuf_l2_32 415.8 um away
   eco: clock leaf clkbuf_eco_leaf_3 for 3 registers within 36.7 um, from clkbuf_l2_21 302.4 um away
   eco: 14 registers stitched after clear_request\[1\]_reg, before clear_pending\[1\]_reg
   eco: 0 start cells resized by the repair and given their masters back
   eco: setup WNS 0.729 ns at the slow corner, hold WNS 0.021 ns at the fast corner, placement estimate
   eco: 888 nets touched
   eco: 2 cells inserted, 0 resized, 0 moved, 0 removed, 6 nets touched

The repair of the new logic before routing added 60 buffers, all for fanout: the bin data select drives 36
AND gates, and several register outputs gained loads. The first copy of the cones, without that repair and
placed at the centre of their inputs alone, read -0.32 ns at the error unit's difference registers with the
placement estimate, because the copied subtraction is a ripple of some 25 gates whose last gate drove a
distant register. Placing each cell between its drivers and its loads and repairing the new logic gave +0.729
ns. After routing, the release's repair stage found two hold endpoints under its 0.06 ns margin and added two
hold cells.

Sign-off
--------

eco-1 failed ``clocks`` and ``frozen``::

   FAIL  frozen       4 of 6 items passed, 97 s
         fail placement: 95 changes: _34013_ (removed), _34014_ (removed), _34015_ (removed), _34017_ (removed), _34033_ (removed) and 90 more
         fail clock_tree: 16 changes: adapt[0]_reg (added), adapt[1]_reg (added), adapt[2]_reg (added), adapt[3]_reg (added), adapt[4]_reg (added) and 11 more
   FAIL  clocks       34 of 38 items passed, 160 s
         fail slew/func/typ_1p20V_25C: 346.23 ps (at most 150), tail_write_data[17]_reg/CLK; 7 of 9509 pins over

The frozen table had no exceptions yet. The clock slew came from the grouping: halving the bounding box, as
the tree stage does, put seven registers spread over 330 um (the ADAPT bits beside the register bank, the
select and the tail input bits beside the core) on one ``sg13g2_buf_2`` leaf, which gave 0.58 ns at the slow
corner and 0.35 ns at the typical one. Grouping by distance, up to eight registers within 100 um, gave four
leaves, each on its own second-level buffer. The frozen table then lists the 95 swept cells and the new sinks
and leaves. The first record run of eco-2 still failed ``frozen`` on two patterns, ``tail_write_data?17?_reg``
and ``tail_write_data?35?_reg``, which matched no change, and they became ``*17*`` and ``*35*``. The second
gave::

   FAIL  frozen       5 of 7 items passed, 99 s   (first record run)
   PASS  frozen       7 of 7 items passed
   PASS  clocks       38 of 38 items passed, 164 s
   PASS  drc          3 of 3 items passed, 1284 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdec_eco: 31 passed; not applicable: rebuilt, faults, record

Before and after
----------------

Release 1.0's figures are those of its release run (run record *Release 1.0*). The 1.1 figures are eco-2's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1 (eco-2)
   * - cells added, removed, resized, moved (frozen check)
     -
     - 592, 95, 0, 0 (goals: added at most 1,048, moved 0)
   * - nets rerouted (frozen check)
     -
     - 1,272 (goal: at most 1,738)
   * - placed cells, cell area
     - 47,320, 958,328 um2
     - 47,818, 962,806 um2
   * - registers (synthesis)
     - 9,495
     - 9,509
   * - setup WNS, slow corner, worst mode
     - +0.511 ns
     - +0.486 ns
   * - hold WNS, fast corner, worst mode
     - +0.059 ns
     - +0.061 ns
   * - flat clock insertion, every flop and SRAM clock pin
     - 1.132 to 3.011 ns
     - 1.136 to 3.019 ns
   * - clock slew at the typical corner, worst clock pin
     - 147 ps
     - 149.6 ps
   * - hold cells of the top
     - 362 (0.62% of cell area)
     - 364 (0.62%)
   * - power at the workload
     - 169.55 mW
     - 169.95 mW
   * - static drop at the workload, worst rail
     - 0.664%
     - 0.667%
   * - chain 15
     - 1,185 flops
     - 1,199 flops

The 592 added cells are the 510 cone cells, 14 registers, 60 repair buffers, 4 clock leaves, 2 ties and 2
hold cells. The router's one antenna diode is not counted. The setup margin fell by 25 ps, and the worst clock
slew at the typical corner rose from 147 to 149.6 ps, 0.4 ps under the limit. The new leaves hang 150 to
420 um from their second-level buffers.

Own checks (eco-2 checks)
-------------------------

::

   outline: met
   channels: every plain channel at most 40.0 um
   topmetal2_spacing: met
   hold_buffers: under 10.0%     (top 364 cells)
   flat, every sink               16604     1.136     3.019     <= 5.1 ok
   flat timing: met in every mode at the slow and fast corners (setup +0.149 ns, hold +0.061 ns)
   ir flat: worst 0.667%, limit 1.6%
   scan shift: every chain shifts its pattern through, 16 chains   (chain 15 measured 1,199)
   four state: every control output known after reset
   bist: every one of the 18 macros passes
   bist: exactly the expected macros fail: u_lane2/u_coef1
   timing summary: 36 reports, every one met

The release 1.0 bench, unchanged, was also run on the patched RTL (``signoff run --only design,bench`` on the
copy with release 1.0's bench and design file): 11 of its 12 runs pass, and ``registers`` fails only where
it expects 0x07 to read 0::

   fail run/test=registers: BENCH FAIL registers: unmapped address: address 07 reads 000000ff, expected 00000000

Not checked
-----------

The lanes keep their release 1.0 sign-off and were not run again. The random-vector comparison of
``cones.py`` can miss a change that shows on fewer than one vector in about 16,000. The sign-off's
equivalence check proves the final netlist against the patched synthesis, which covers that. Scan capture and
ATPG were not simulated, as in release 1.0. The new logic's mutants come from the sign-off's own draw, in which
one mutant fell in the new logic and was caught. Twenty more mutants of the new logic were made by hand in a
scratch copy and all were caught by the adapt run, but they are not part of any committed check.
