Clock trees built from the floorplan
====================================

Both levels had the tree builder's result from one set of settings: leaves of eight within 60 um, only
``sg13g2_buf_8`` and ``sg13g2_buf_16``, 200 um between buffers. On the routed databases of commit e675dab
(top) and 9d98a03 (lane) that gave these trees, counted by ``scripts/report/clock_tree.tcl`` from the
``clk`` port through every buffer and inverter::

   fdec       tree_cells sg13g2_buf_16  2119   96118 um2      fdec_lane  tree_cells sg13g2_buf_16  417  18915 um2
              tree_cells sg13g2_inv_1    322    1753 um2                 tree_cells sg13g2_buf_8    11    259 um2
              tree_cells sg13g2_buf_8     23     543 um2                 (79 inverters of 1x to 16x)
              (56 more inverters of 2x to 16x)
              tree_cells total 2520 buffers and inverters, 99,097 um2     tree_cells total 507, 19,875 um2

Most leaves were ``sg13g2_buf_16`` driving four or five registers, and the inverters are the builder's
dummy loads. Each of the top's 108 gated reorder-buffer words got a tree of its own of nine leaves. The
clock took 35.25 of the top's own 103.08 mW and 12.21 of a lane's 32.04 mW at the workload.

The new ``cts`` stage of each level builds the tree itself, as the specification's Clock tree section
derives it: leaves of seven or eight sinks cut from the placement, each buffer sized for its load, the
levels balanced from the root down, the top's trunk down the north channel with branches to the lane
pairs, the hub, the sample buffers and the word gates' drivers, and a buffer at each lane's pin. The
register port's clock behind its mux and the test clock get trees of their own. ``flow/lib/clock_tree.tcl``
holds the procedures and ``flow/<level>/cts.tcl`` the structure.

Attempts
--------

Each attempt ran the lane (and the top where noted) from synthesis on eight threads.

#. Lane pins feeding the root and the four SRAM branches directly, lanes taken from the hub. The lane's
   ``clk`` pin came to 0.380 pF in its view, against 0.199 pF before, and the top's lane branches could not
   drive two of them. Lane at the flow's extraction: setup +0.076 ns, fast hold +0.070 ns. Top stopped at
   global route (setup +0.236 ns, fast hold -0.034 ns).
#. A buffer beside the lane pin, lanes taken from the trunk. The pin buffer was sized for a place at the
   centre of its loads and then moved to the pin, so it drove 0.439 pF as an ``sg13g2_buf_8``. Lane setup
   +0.054 ns. The stage's own report read 0.62 to 0.72 ns at the registers against 1.49 to 1.81 ns extracted,
   since the parasitics were estimated before the clocks were propagated and the tree's nets had none.
#. Buffers sized at their real place, the SRAM branches under the root. The stage now reads the tree
   with the later stages' estimate. Setup after repair was -0.110 ns on the multiplier's first stage::

      1    0.131    0.087    0.149    0.162 ^ clkbuf_pin/X (sg13g2_buf_8)
      8    0.332    0.134    0.371    0.533 ^ clkbuf_root/X (sg13g2_buf_16)
      7    0.228    0.192    0.463    0.996 ^ clkbuf_l3_0/X (sg13g2_buf_8)      launch
      7    0.119    0.114    0.213    8.102 ^ clkbuf_l3_1/X (sg13g2_buf_8)      capture
                                    -0.110   slack (VIOLATED)

   Two third-level buffers of one size drove 0.228 and 0.119 pF, and their delays differed by 0.25 ns.
#. Levels balanced by sizing, judged after the lane's repair stage from the same placement:

   .. list-table::
      :header-rows: 1

      * - balance
        - registers (ns, placement estimate)
        - setup after repair (ns)
        - leaves of ``sg13g2_buf_16``
      * - none
        - 1.429 to 1.830
        - -0.110
        - 0
      * - up and down, every size
        - 1.540 to 1.889
        - +0.199
        - 33
      * - up and down, leaves to ``sg13g2_buf_4``, second level to ``sg13g2_buf_8``
        - 1.540 to 1.683
        - +0.201
        - 0

   A leaf upsized to catch up loads its parent's net and slows its siblings, so the sizes ran up when
   every size was allowed. The capped version was kept.
#. First full pass of both levels with the capped balance. The lane gave setup +0.149 ns and fast hold
   +0.025 ns. The top's sign-off failed two checks that the old builder had covered::

      fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_reg_clock_mux.u_cell/X 82 (at most 8), tck 15 (at most 8)
      fail tree/func: tck: drives 15 registers with no tree between
      fail slew/func/typ_1p20V_25C: 1182.3 ps (at most 150), u_reg_port.held_write_data[7]_reg/CLK; 97 of 9495 pins over

   The register port's clock behind its mux and ``tck`` now get trees of their own (13 and 2 buffers).
   The lane's routed hold had dropped from +0.065 ns after repair to +0.025 ns, so the lane now runs the
   top's repair stage after routing too (``flow/lib/eco.tcl``), which brought it to +0.061 ns with 7 hold
   buffers.

Result
------

The last attempt, built on eight threads in a build folder of its own and signed off with the working
tree of this change, gave SIGNOFF PASS items at both levels but for ``record`` (the figures below differ
from ``runs/signoff.csv`` by more than 2%) and, at the top, ``levels``, which follows from the lane's
``record``. Insertion comes from ``scripts/report/clock_tree.tcl`` and ``make checks-insertion`` on the
extracted slow corner, power from the sign-off at the workload, hold cells from ``make checks-hold``.

.. list-table::
   :header-rows: 1

   * - figure
     - top, before
     - top, after
     - lane, before
     - lane, after
   * - tree cells (buffers and inverters, every clock)
     - 2,559 (2,143 ``sg13g2_buf_16``)
     - 1,461 (4 ``sg13g2_buf_16``)
     - 507 (417 ``sg13g2_buf_16``)
     - 262 (1 ``sg13g2_buf_16``)
   * - tree cell area (um2)
     - 100,267
     - 17,589
     - 19,875
     - 2,907
   * - placed cells
     - 48,765
     - 47,320
     - 21,747
     - 21,454
   * - clock power (mW)
     - 35.25 of 103.08 own (34%)
     - 10.64 of 77.74 own (14%)
     - 12.21 of 32.04 (38%)
     - 3.31 of 22.95 (14%)
   * - power of the block at the workload (mW)
     - 231.24
     - 169.55
     -
     -
   * - registers (ns, from the level's clock pin)
     - 2.930 to 3.166
     - 2.205 to 2.679
     - 1.341 to 1.519
     - 1.278 to 1.569
   * - gated words (ns)
     - 2.808 to 3.434
     - 2.289 to 3.011
     -
     -
   * - lane ``clk`` pins (ns)
     - 1.511 to 1.803
     - 0.895 to 0.944
     -
     -
   * - sample buffers and lane SRAMs (ns)
     - 1.761 to 3.316
     - 1.132 to 1.150
     - 0.828 to 0.847
     - 0.659 to 0.690
   * - lane registers from ``clk``, the pin's arrival plus the lane's own (ns)
     - 2.852 to 3.322
     - 2.173 to 2.513
     -
     -
   * - flat, every flop and SRAM clock pin (ns, at most 5.1)
     - 1.761 to 3.434
     - 1.132 to 3.011
     -
     -
   * - hold cells (share of cell area)
     - 766 (1.19%)
     - 362 (0.62%)
     - 299 (1.60%)
     - 241 (1.34%)
   * - setup WNS, slow corner, func, capture and mbist (ns)
     - +0.367
     - +0.511
     - +0.243
     - +0.149
   * - setup WNS, slow corner, scan shift (ns)
     - +2.216
     - +1.199
     - +17.554
     - +17.503
   * - hold WNS, fast corner, every mode (ns)
     - +0.061
     - +0.059
     - +0.076
     - +0.061
   * - hold WNS, slow and typical corners, every mode (ns)
     - +0.204, +0.127
     - +0.115, +0.090
     - +0.148, +0.103
     - +0.181, +0.116
   * - VDD drop at the old clock-buffer hot spots (2191.92, 1682.61) and (1992.72, 1719.39)
     - 0.881%, 0.879%
     - 0.662%, 0.653%
     -
     -
   * - worst drop (sign-off, at the workload)
     - 0.882%
     - 0.664%
     - 0.049%
     - 0.041%

The release run rebuilt the same databases from a clean checkout and gave SIGNOFF PASS at both levels with
these figures (run record *Release 1.0*).

Setup and hold at the typical corner and at the fast corner's setup moved by less than 0.3 ns and are in
``scripts/report/slack_table.py``'s table of the two sign-off reports. The top's own power fell by 25.3
mW, of which 24.6 mW is clock, and each lane's by 9.1 mW, of which 8.9 mW is clock. The drop fell with
it, since the lanes now draw 22.95 mW each through their pins.

The lane lost 0.094 ns of setup. Its worst path is still the multiplier's first stage
(``shared_sum`` or ``b_re`` to ``first_middle[26]``), 42 to 46 cells deep, whose launch and capture
registers now sit on different third-level branches. The top gained 0.144 ns. The top's gated words
spread over 0.72 ns against 0.63 ns before: a word's clock gate is a fixed single-strength cell, so its
level can be balanced only through the driver beside it. Not measured here: the drop at 1.25 times the
workload and the flat drop, which the hand-off's IR report gives.
