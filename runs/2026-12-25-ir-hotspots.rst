Static drop at the power-virus load and its hot spots by grid revision
======================================================================

The power-virus load is the bench's workload run (``+test=workload``), in which all eight pairs adapt at the
largest step size on full-scale uncorrelated noise. The sign-off's power group runs it on the final netlist
of a level at the typical corner (``typ_1p20V_25C``), and its ir group solves the static drop of each rail at
1.20 V, fed at the rail's pins on their highest layer: the five TopMetal2 taps a rail at the top, and the 105
TopMetal1 strap pins a rail of a lane. The lanes' views carry no power, so the top draws each lane's
``macro_mw`` from the configuration through the lane's pins. The static solution is linear in the cells'
currents, so the drop at 1.25 times the workload's power is the workload's drop times 1.25.

``make handoff-ir`` writes ``ir_VDD.rpt`` and ``ir_VSS.rpt`` of each level and ``ir_flat.rpt`` of the top
into the hand-off, and ``make hotspots`` adds one grid revision to ``runs/hotspots.csv``. Both are written by
the scripts in ``scripts/handoff`` from the sign-off's ``power/instances.tsv``, ``ir/NET.voltage.csv`` and
``report.json`` and from the database that the sign-off analysed, whose hash must match the sign-off's
input. They rebuild nothing, and they stop on a missing file, column or figure, on a number they cannot
read, or when the instances and ``macro_mw`` do not add up to the sign-off's power. ``make handoff-demo-ir``
shows the report failing on a small case over its limit and on a voltage that is not a number, and
``make checks-demo-ir`` shows the region list failing on the latter.

Signed-off databases
--------------------

The signed-off lane (flow of commit 28b93f6, inputs unchanged through e675dab) and top (commit e675dab) give
these figures, each lane counted at 32.04 mW:

.. list-table:: Drop at the workload's power and at 1.25 times it, % of 1.20 V
   :header-rows: 1

   * - part
     - rail
     - workload
     - 1.25 times
     - limit at 1.25 times
     - worst pin
   * - top cells, from the taps (231.24 mW)
     - VDD
     - 0.882 (10.580 mV)
     - 1.102
     - 1.25 (top's share)
     - FILLER_185_4793 (2332.80, 1682.10)
   * - top cells
     - VSS
     - 0.703 (8.436 mV)
     - 0.879
     - 1.25
     - FILLER_195_3492 (1706.88, 1716.12)
   * - top at the lane pins, worst lane
     - VDD
     - 0.274 (``u_lane2``)
     - 0.343
     - 1.25
     - u_lane2 (683.04, 500.85)
   * - top at the lane pins, worst lane
     - VSS
     - 0.279 (``u_lane1``)
     - 0.349
     - 1.25
     - u_lane1 (1969.68, 2235.87)
   * - lane, from its pins (32.04 mW)
     - VDD
     - 0.045 (0.541 mV)
     - 0.056
     - 0.75 (lane's share)
     - FILLER_113_1091 (528.72, 430.92)
   * - lane, from its pins
     - VSS
     - 0.049 (0.587 mV)
     - 0.061
     - 0.75
     - FILLER_59_1867 (901.20, 230.58)
   * - flat, top at ``u_lane1`` plus the lane's worst
     - VSS
     - 0.328 (3.936 mV)
     - 0.410
     - 2.0
     -
   * - flat, top's own cells
     - VDD
     - 0.882
     - 1.102
     - 2.0
     -

Every part holds the specification's 2% at 1.25 times the power-virus power. The worst point of the die is
among the top's own cells at the east end of the spine, with 1.102%.

Regions
-------

A region is a window of 100 x 100 um on a grid from the die's origin. The window spans two to three straps
of each grid layer (Metal5 at 30.24 um, TopMetal1 at 36 um in a lane and 50.16 um at the top, TopMetal2
fingers at 40 um), so that windows compare like with like across the strap pattern, and it is smaller than
an SRAM (596 x 119 um) or the lane's multiplier field, so that a cluster is not averaged away. Its drop is
that of its worst pin, its current the sum of its cells' power over 1.2 V (a macro's shared out by the area
of its outline in the window), and its local part the drop above the mean of the eight windows around it.
Cells are grouped by unit: clock buffers and dummy loads (``clkbuf_*``, ``clkload*``, ``delaybuf_*``), hold
buffers, each macro, and logic by the hierarchy of its name, of its named nets or of its neighbours, since
synthesis names most combinational cells by number only.

Each revision lists first the two hot spots that the Statement of Work names, wherever they rank: the lane
multipliers beside the SRAM strips (the worst window in which ``u_datapath.g_one.u_multiplier`` draws a
quarter of the current), and the clock buffers massed at the SRAM banks (the worst window within 20 um of an
SRAM in which the tree draws a quarter of the current of the cells). Then come the three worst other windows
of each rail, at least 300 um apart. Rank counts the windows of the rail by drop, 94 in a lane and 215 to
223 at the top. The lanes appear at the top only as macros, so the multiplier region is tracked in the
lane's own analysis.

Revisions
---------

Each earlier revision was rebuilt in a worktree of its commit under ``/var/cache/hrev`` with that commit's
own ``make layout-LEVEL BUILD=build THREADS=4``, one run at a time, and then analysed by ``signoff run
signoff/LEVEL.toml --only power,ir -D build=...`` with the configuration and bench of commit d9176b9 (lanes at
32.04 mW), so that the revisions up to e675dab share one workload. Through the same configuration the
signed-off databases gave the signed-off figures exactly (231.242 mW, VDD 0.88167%, VSS 0.703%; lane 32.043
mW, 0.048917%). The top revisions reuse the signed-off lane, whose inputs have not changed since commit
28b93f6, which is older than the first routed top. The newest revision, the trees of commit 5e92bc4, was read
from the build and sign-off outputs of that change (all 27 stage stamps of the build match the commit's
files), with its own configuration (lanes at 22.95 mW). Its sign-off passes every check but ``record`` and,
at the top, ``levels``.

.. list-table::
   :header-rows: 1

   * - revision
     - commit
     - what changed
     - build
     - time (4 threads)
     - flow figures
   * - ``fdec_lane-route-3``
     - 9506406
     - first committed flow after placement: tree, repair with 0.45 ns setup and 0.15 ns hold margins, route
     - rebuilt
     - 9 min flow, 2 min sign-off
     - WNS +0.153 ns, fast hold +0.116 ns, 311,224 um2, as recorded
   * - ``fdec_lane-route-5``
     - 28b93f6
     - SRAM read registers fixed beside their macro pins before placement, repair after hold with 30% margins
     - signed-off build
     -
     - signed off
   * - ``top-route-1``
     - 2e509e2
     - first routed top
     - rebuilt
     - 30 min flow, 3 min sign-off
     - WNS -2.065 ns, TNS -46.455 ns, as recorded
   * - ``fdec-route-2``
     - efb76e2
     - hold repair in test mode, slew limit 0.6 ns and routing adjustment (from 4542490), the register
       port's clock tapped ahead of its mux for the tree, chain nets renamed
     - rebuilt; the route start held as in the original run, then routed with ``ROUTE_WNS_LIMIT=-1``
     - 43 min flow, 3 min sign-off
     - WNS -4.224 ns, TNS -28.70 ns, fast hold -0.044 ns, as recorded
   * - ``fdec-route-3``
     - a62ec3f
     - Y reorder buffer read in two levels (RTL), so outline, placement and tree anew
     - rebuilt
     - 21 min flow, 3 min sign-off
     - WNS +0.392 ns, fast hold +0.049 ns, 1,046,201 um2, as recorded
   * - ``fdec-eco-1``
     - e675dab
     - eco stage, 54 cells
     - signed-off build
     -
     - signed off
   * - ``clock-tree``
     - 5e92bc4
     - trees built from the floorplan at both levels (runs/2026-12-25-clock-tree.rst)
     - that change's build
     -
     - all checks but ``record`` and ``levels``

.. list-table:: Power and worst drop of each revision at the workload
   :header-rows: 1

   * - revision
     - power (mW)
     - VDD (%)
     - VSS (%)
     - worst at 1.25 times (%)
     - flat at the lanes (%)
   * - ``fdec_lane-route-3``
     - 32.32
     - 0.0605
     - 0.0619
     - 0.077
     -
   * - ``fdec_lane-route-5``
     - 32.04
     - 0.0451
     - 0.0489
     - 0.061
     -
   * - lane of ``clock-tree``
     - 22.95
     - 0.0362
     - 0.0407
     - 0.051
     -
   * - ``top-route-1``
     - 227.57
     - 0.8706
     - 0.7205
     - 1.088
     - 0.316
   * - ``fdec-route-2``
     - 229.32
     - 0.8785
     - 0.7353
     - 1.098
     - 0.317
   * - ``fdec-route-3``
     - 231.24
     - 0.8817
     - 0.7030
     - 1.102
     - 0.328
   * - ``fdec-eco-1``
     - 231.24
     - 0.8817
     - 0.7030
     - 1.102
     - 0.328
   * - ``clock-tree``
     - 169.55
     - 0.6638
     - 0.5221
     - 0.830
     - 0.244

The regions through the revisions, as drop in mV, rank and window current in mA, with the window's lower
left corner in um:

.. list-table::
   :header-rows: 1

   * - region
     - rail
     - first routed grid
     - later revisions
     - signed off (route-5, eco-1)
     - ``clock-tree``
   * - lane multipliers beside the SRAM strips
     - VDD
     - route-3: 0.475, 13th, 0.33 at (600, 400)
     -
     - 0.541, 1st, 0.54 at (500, 400)
     - 0.434, 1st, 0.33 at (700, 400)
   * - lane multipliers beside the SRAM strips
     - VSS
     - route-3: 0.508, 13th, 0.35 at (400, 400)
     -
     - 0.536, 4th, 0.43 at (900, 500)
     - 0.488, 1st, 0.33 at (700, 400)
   * - lane clock buffers at the SRAM banks
     - VDD
     - route-3: 0.726, 1st, 0.63 at (800, 100) beside ``u_hist``
     -
     - 0.463, 8th, 0.14 at (1100, 600) beside ``u_grad``
     - 0.264, 19th, 0.30 at (800, 700) beside ``u_coef1``
   * - lane clock buffers at the SRAM banks
     - VSS
     - route-3: 0.743, 1st, 0.16 at (1100, 200) beside ``u_grad``
     -
     - 0.536, 5th, 0.12 at (1100, 400) beside ``u_grad``
     - 0.299, 16th, 0.08 at (300, 100) beside ``u_hist``
   * - lane's worst other window
     - VSS
     - route-3: 0.683, 2nd, tree beside ``u_coef1`` at (1100, 700)
     -
     - 0.561, 1st, tree at (600, 200)
     - 0.445, 2nd, the lane's own registers beside ``u_coef1`` at (1100, 700)
   * - top clock buffers at the SRAM banks
     - VDD
     - route-1: 9.040, 49th, 0.39 at (1700, 1000) beside ``u_rcv_buf``
     - route-2: 9.214, 45th, 0.40; route-3: 9.211, 49th, 0.84 at (1900, 1100)
     - 9.211, 49th, 0.84 at (1900, 1100)
     - 6.939, 54th, 0.14 at (2200, 1100)
   * - top clock buffers at the SRAM banks
     - VSS
     - route-1: 8.646, 1st, 0.59 at (500, 1500) beside ``u_ref_buf``, 0.96 local
     - route-2: 8.824, 1st, 0.57 at (600, 1500), 0.84 local; route-3: 8.211, 12th, 0.18 at (800, 1600)
     - 8.211, 12th, 0.18 at (800, 1600), 0.25 local
     - 5.929, 44th, 0.11 at (300, 1600)
   * - top spine east, ``u_fft_core.u_stage6`` and ``u_stage5``
     - VDD
     - route-1: 10.447, 1st, 0.45 at (2200, 1700)
     - route-2: 10.542, 1st, 0.45; route-3: 10.580, 1st, 1.18 at (2300, 1600)
     - 10.580, 1st, 1.18 at (2300, 1600)
     - 7.966, 1st, 0.66 at (2100, 1600)
   * - top spine centre, ``u_fft_core`` stages and tree
     - VSS
     - route-1: 8.504, 4th, 0.68 at (1100, 1600)
     - route-2: 8.740, 4th, at (1600, 1700); route-3: 8.436, 1st, 0.63 at (1700, 1700)
     - 8.436, 1st, 0.63 at (1700, 1700)
     - 6.265, 1st, 0.95 at (1500, 1600)

``runs/hotspots.csv`` holds every listed window with its worst pin, its cells and their cause.

What moved the regions
----------------------

In a lane every TopMetal1 strap is a source, so the drop is that of the via stacks and the Metal1 rails
within about 18 um of a strap, and it follows the current of single row segments more than that of a
window. On the first routed lane the worst windows were the clock banks: beside ``u_hist`` four
``sg13g2_buf_16`` stood on one row (y = 181.44 um) and drew 0.093 mA from one rail, and beside ``u_grad``
the tree drew 65% of the cells' current. The placement of 28b93f6, with the read registers fixed at the SRAM
pins, spread those branches (at most 0.045 mA on one row beside ``u_hist``, 0.58 mA in the window against
0.63), and the bank windows fell from 0.743 to 0.536 mV and from 1st to 5th and 8th. The multiplier window
then ranked first on VDD, with its own current (0.33 to 0.54 mA, 0.168 mV above its neighbours). The trees
of 5e92bc4 replaced the lane's 417 ``sg13g2_buf_16`` with smaller buffers, the clock banks fell to 16th and
19th, and the multipliers are the lane's worst on both rails at 0.488 mV, 0.04%.

At the top the drop is the path from five taps. VDD is fed from a trunk on the west edge and VSS from one on
the east, so the worst VDD lies at the east end of the spine, 870 to 1,070 um from the nearest VDD tap, and
its windows add only 0.08 to 0.18 mV of their own. That region rose with the top's power (227.57 to 231.24
mW) from 10.447 to 10.580 mV and stayed first in every revision. The clock banks were the one top region
with a large local part: beside ``u_ref_buf`` the first two routed tops massed 44 to 63 tree cells (33 to
37 ``sg13g2_buf_16``) in one window, 0.84 to 0.96 mV above the windows around, and this window was the
worst on VSS. The tree change of efb76e2 kept it first. The RTL change of a62ec3f made the spine 22.68 um
taller, which moved the central VSS tap up one finger (from y = 1,340 to 1,380 um), and placed the reorder
buffers and their tree anew. The window beside ``u_ref_buf`` at (600, 1500) still holds 63 tree cells, but
draws 0.44 mA against 0.57 and drops 7.73 mV against 8.82, so the VSS worst moved to the transform core at
(1700, 1700) and the banks fell to 12th. The eco stage of e675dab moved no region. The trees of 5e92bc4 took
the top's clock power from 35.25 to 10.64 mW and each lane from 32.04 to 22.95 mW, which lowered the
top's regions by about a quarter and left the banks 44th and 54th.

What limits the figures
-----------------------

- Each lane draws one uniform figure at the top, ``macro_mw`` from the lane's own workload run, and the
  top's drop at a lane's pins is the one node that a lane pin gets in the solver's voltage file. The lane's
  own drop is solved with its TopMetal1 pins held ideal. The flat figure adds the top's worst at a lane's
  pins and the lane's worst anywhere, which overstates the sum where the two do not coincide.
- The corner is typical (1.20 V, 25 C), the analysis static, and the activity that of a zero-delay run, so
  glitch power is left out. The sources are ideal at the taps and the lane pins.
- The revisions up to e675dab were loaded by the bench of commit d9176b9. The first routed tops carry the
  RTL from before a62ec3f, on which the bench ran with the same ports.
- The windows sit on a fixed grid, so a cluster across a grid line splits between two windows, and the
  drop of a lane window is set by its worst row segment, which the window's current does not show.
- Logic cells named by number take their unit from their nets or neighbours, an estimate. 28 cells of the
  top and 76 of the lane stay unattributed, under 0.1% of the power.

Revisions not rebuilt
---------------------

- The first routed lanes of the run table (``fdec_lane-route-1`` at 2dbb26a, ``route-2`` and ``route-3`` at
  daedcbb) cannot be rebuilt from their commits, which hold the flow only through placement. The stages
  after placement were first committed at 9506406, whose rebuild gives route-3's figures to the last digit,
  so it stands as the first routed lane.
- ``fdec_lane-route-4`` (1b8d02d) changed no committed file of the flow. Its repair after hold was committed
  at 28b93f6 together with the read registers of route-5, so route-4 has no commit of its own.
- ``fdec_lane-route-5`` (28b93f6) was not built again, since its inputs equal those of the signed-off lane.
- The top at 9506406 and 1b8d02d reached only the tree, repair and global route, with no routed grid.
- The top at 4542490 has no routed database. Its scripts free test mode for repair while the register
  port's clock still comes from behind its mux, and the setup repair of its global-route stage made no
  progress past iteration 223 (WNS -3.847 ns at ``u_reg_port.held_address[5]_reg/D``, 77 endpoints). It was
  stopped after 28 minutes in that stage. The run table has no run of these scripts either, since
  ``fdec-route-2`` already carried the mux tap of efb76e2.
- ``top-route-1`` (2e509e2) writes the nets of its chain ends under the names of their buffers
  (``chain_in_0``), and the sign-off's netlist reader refuses that netlist. The 17 nets were renamed in a
  copy of the database as commit efb76e2 names them, with no change of geometry, and the copy was analysed.

A later revision is added with ``make hotspots IR_REVISION=NAME IR_COMMIT=COMMIT`` from its own build and
sign-off outputs (``BUILD=``, ``SIGNOFF_OUT=``, and ``IR_CONFIG=`` for the configuration it was signed off
with). Its rows replace any earlier rows of the same revision and level.
