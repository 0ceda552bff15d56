=============================
Bogan-FDEC integration notes
=============================

``fdec`` is delivered as one hardened block with its four lanes inside. It needs three asynchronous clocks,
three active-low resets, sample sources that follow the stream rules, the chip's TAP for test access and
five supply taps a rail. The block is 2,634.72 x 2,736.72 um and runs ``clk`` at 150 MHz at the slow corner
(1.08 V, 125 C). Releases 1.0 to 1.3.1 are the 135 MHz grade of the same block.

Release 2.1.1 is the current release. It repairs release 2.1 in the top level of both outlines, with
the same function, register map, pins, pin order, outlines, macro places, supply taps, lanes and port
budgets. An integrator of release 2.1 must take the following into account.

- A core reset (``rst_n``) clears ``reg_ack`` at ``reg_clk`` edges, from the first edge after its
  assertion, and no longer at once. An acknowledge that has risen therefore stays 1 until the next
  ``reg_clk`` edge, where the master takes it. ``reg_rst_n`` still clears ``reg_ack`` at once.
- The test data register takes bist_fail (bit 4) at the first ``tck`` edge after its synchronized
  bist_done rises and holds it with done (bit 3), so a capture that reads done at 1 reads the final fail.
  Done is captured one ``tck`` edge later than in release 2.1 (Test access, Memory BIST).
- The output budget of ``tap_tdo`` counts before the falling edge of ``tck`` (Port budgets).
- The crossings between ``clk`` and ``reg_clk`` or ``tck`` are bound to 6.0 ns. The interface
  specification gives each count across them as the range that the bound allows, for example the fourth
  or the fifth ``clk`` edge for a register access.
- Both tops were laid out again from the repaired RTL, so their GDS, LEF, netlist, SPEF, Liberty timing
  models and SDC must be taken again from ``build/handoff`` of the release 2.1.1 run. The lanes are built
  by the same flow from the same netlist as in release 2.1, with the same sign-off figures. At the
  workload the standard block draws 161.7 mW and the compact block 160.6 mW (release 2.1.1 sign-off).

Release 2.0 is the 150 MHz grade (6.666 ns) for hubs that need 15.0 Msps in all. Its function, register
map, pins, pin order, outline, macro places, supply taps, routing layers and port budgets in ns are
release 1.3.1's, and so is the residual's latency, since the transform core keeps its 76 cycles. REVISION
reads 1 and STATUS bit 4 is ``res_held``, as in release 1.3.1. An integrator of the faster grade must
change the following.

- The chip's ``clk`` constraint becomes 6.666 ns in the functional, scan capture and memory BIST modes,
  with the same 220 ps of setup uncertainty. Scan shift stays at 25 MHz, ``reg_clk`` at 50 MHz and ``tck``
  at 20 MHz, and the insertion of ``clk`` stays within 5.1 ns.
- Every view of both levels must be taken again from ``build/handoff`` of the release 2.0 run: GDS, LEF,
  netlists, SPEF, the Liberty timing models of each corner (written with the 6.666 ns constraints) and the
  SDC of each mode. The lanes and the top were rebuilt from RTL, so no view of release 1.3.1 applies.
- The supply must carry the higher power of the faster clock, 162.0 mW at the workload against 149.78 mW
  (release 2.0 sign-off), with the drop figures of the table below.
- The scan chains changed length (lane chains 1,037 each, top chains 8 to 14 of 1,200 and chain 15 of
  1,197, against 916, 1,196 and 1,192), so scan patterns must be generated again.

.. list-table:: Release 2.0 against release 1.3.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3.1 (135 MHz)
     - Release 2.0 (150 MHz)
   * - ``clk`` period, slow corner
     - 7.407 ns
     - 6.666 ns
   * - worst setup, slow corner: lane, top (abstract)
     - +0.070, +0.133 ns
     - +0.189, +0.203 ns
   * - worst hold, fast corner: lane, top (abstract)
     - +0.086, +0.061 ns
     - +0.124, +0.060 ns
   * - power at the workload: block, a lane
     - 149.78, 19.21 mW
     - 162.0, 19.95 mW
   * - pins, pin order, outline, supply taps, residual latency
     - release 1.1's
     - unchanged

Figures of release 2.0 come from its sign-off of both levels (run record *Release 2.0*).

Release 1.3.1 adds STATUS bit 4, ``res_held``, and sets REVISION (0x08) to 1 by a change of metal and via
masks on the routed release 1.3 top (interface specification, Registers). The pins, pin order, outline,
supply taps, cells and their places, and every mask from Via4 up are release 1.3's, so an integrator who
has placed release 1.3 changes nothing in the floorplan or the supply. The block's GDS, netlist,
parasitics and timing model must be taken again from ``build/handoff-eco`` of the release 1.3.1 run,
because Metal1 to Metal4 and Via1 to Via3 change on 13 nets. The lanes' views are release 1.3's. The flag is
a scan flop that was already on a chain, so the chains and scan patterns are release 1.3's. Software can
read REVISION to tell the two releases apart.

Release 1.3 is a new base with spare cells and the revision field, with release 1.2's function, schedule,
pins, pin order, outline and supply taps. Every view of both levels must be taken again from
``build/handoff`` of the release 1.3 run. The netlists hold the spare groups (21 in each lane and 52 in the
top, 13 kit cells each) and the top the tie cells of the metal-settable bits. The spare flops sit on the
chains, which changed length (916 in each lane chain, 1,196 in top chains 8 to 14 and 1,192 in chain 15),
so scan patterns must be generated again. The block draws 149.77 mW at the workload, against 147.03 mW for
release 1.2. REVISION reads 0, as the unlisted address 0x08 did before.

Every figure below names the run that made it. The tables of the later sections give release 1.0's
figures where they say so, and the later hand-offs write the same reports. The figures that an integrator
reads first are these.

.. list-table:: Releases 1.3 and 1.3.1 against release 1.2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Release 1.3
     - Release 1.3.1
   * - worst setup, slow corner: lane, top (abstract), flat
     - +0.168, +0.144, +0.144 ns
     - +0.070, +0.133, +0.070 ns
     - +0.070, +0.133, +0.070 ns
   * - worst hold, fast corner: lane, top (abstract), flat
     - +0.041, +0.057, +0.041 ns
     - +0.086, +0.061, +0.061 ns
     - +0.086, +0.061, +0.061 ns
   * - flat clock insertion, every flop and SRAM clock pin, slow corner
     - 1.290 to 2.549 ns
     - 1.200 to 2.379 ns
     - 1.200 to 2.379 ns
   * - power at the workload: block, a lane
     - 147.03, 18.77 mW
     - 149.77, 19.21 mW
     - 149.78, 19.21 mW
   * - static drop in the top's cells at the workload, worst rail
     - 0.592%
     - 0.601%
     - 0.601%
   * - clock slew at the typical corner, worst register pin: top, lane
     - 139.2, 121.2 ps
     - 148.9, 128.6 ps
     - 148.9, 128.6 ps
   * - scan chains: lane chains, top chains 8 to 15
     - 906 and 905; 1,189 each
     - 916 each; 1,196 (1,192 in chain 15)
     - as release 1.3
   * - pins, pin order, outline, supply taps
     - as release 1.1
     - unchanged
     - unchanged

.. list-table:: Runs
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What was run
   * - hand-off, release 1.0
     - ``make handoff`` within the release run of ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
       of commit f4a3fb0 (run record *Release 1.0*): timing reports, the timing models' clock tree paths and
       supply taps, and the drop reports
   * - checks, release 1.0
     - ``make checks`` within the same run, on its databases and on the netlists and parasitics that the
       sign-off exported from them, and the insertion script again at the fast corner on an identical build
   * - netlist simulations, release 1.0
     - ``make checks-scan checks-bist`` within the same run, on the sign-off's final netlists (run record
       *Scan shift and memory BIST on the final netlists*)
   * - sign-off, release 1.0
     - the release sign-off of both levels in the same run, which gives the power and the static drop that the
       hand-off's drop reports read
   * - hand-off and checks, release 1.1
     - ``make handoff-eco`` and ``make checks-eco`` within the release run of ``make signoff
       SIGNOFF_FLAGS=--release`` on a clean checkout of commit d004dbc (run record *Release 1.1*), with the top
       from the ECO database (``build/handoff-1.1``)
   * - sign-off, release 1.1
     - the release sign-off of the lane and of the ECO top (``signoff/fdec_eco.toml``) in the same run
   * - hand-off and checks, release 1.2
     - ``make handoff`` and ``make checks`` within the release run of ``make signoff SIGNOFF_FLAGS=--release``
       on a clean checkout of commit 7aa8a12 (run record *Release 1.2*), in ``build/handoff``
   * - sign-off, release 1.2
     - the release sign-off of both levels in the same run
   * - hand-off and checks, release 1.3
     - ``make handoff`` and ``make checks`` within the release run of ``make signoff SIGNOFF_FLAGS=--release``
       on a clean checkout of commit bfb5fad (run record *Release 1.3*), in ``build/handoff``
   * - sign-off, release 1.3
     - the release sign-off of both levels in the same run
   * - hand-off and checks, release 1.3.1
     - ``make handoff-eco`` and ``make checks-eco`` within the release run of ``make signoff
       SIGNOFF_FLAGS=--release`` on a clean checkout of commit 1dfb0ac (run record *Release 1.3.1*), with the
       top from the changed database (``build/handoff-eco``)
   * - sign-off, release 1.3.1
     - the release sign-off of the lane and of the changed top (``signoff/fdec_eco.toml``) in the same run

Figures marked *abstract* rest on the lanes' Liberty timing models in place of their netlists.

Compact outline
===============

From release 2.1 on the block comes in two outlines. The standard outline is the block as above, and
meets the Statement of Work's outline. The compact outline is a derivative for hubs that need a smaller
die, built from the same RTL, netlists, constraints and benches. It departs from the Statement of Work's
outline (lanes of about 1.4:1 at 52%) by design, with its lanes at 65%. Its function, register map, clocks,
modes, port budgets, routing layers, pin edges, pin order and supply rules are those of the standard
outline, so an integrator changes only the floorplan, the supply trunks and the views.

.. list-table:: The two outlines
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Standard outline
     - Compact outline
   * - block, ``fdec`` and ``fdec_compact``
     - 2,634.72 x 2,736.72 um, 7,210,491 um\ :sup:`2`
     - 2,389.92 x 2,517.48 um, 6,016,576 um\ :sup:`2`
   * - lane inside the block
     - 1,272.00 x 910.98 um
     - 1,149.60 x 824.04 um
   * - spine between the north and south lanes
     - 824.04 um
     - 778.68 um
   * - power at the workload: block, a lane
     - 161.7, 19.95 mW
     - 160.6, 19.93 mW
   * - hand-off folders
     - ``fdec``, ``fdec_lane``, ``flat``
     - ``fdec_compact``, ``fdec_lane_compact``, ``flat_compact``

The compact block's cell name is ``fdec`` and its lanes' is ``fdec_lane``, as in the standard outline, so
the two outlines' views must not be mixed in one library. The views are in ``build/handoff`` of the
release run, each level in a folder of its own name (table above). The timing summary of the compact
outline is ``timing_summary_compact.txt``, and its scan and BIST logs are in ``test_compact``.

Every pin keeps its edge and its offset from the middle of that edge. A pin on the north or south edge
lies 122.40 um further west than in the standard block, and a pin on the west or east edge 109.62 um
further south, so the north pins lie at y = 2,517.12 um and the east pins at x = 2,389.56 um. ``clk``
enters the north edge at x = 1,195.20 um, above the channel between the north lanes.

.. list-table:: Supply taps of the compact block, lower left corner of each 10 x 10 um pin, um
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Position
     - VDD x
     - VDD y
     - VSS x
     - VSS y
   * - north, west
     - 592.48
     - 2,440.36
     - 592.48
     - 2,460.36
   * - north, east
     - 1,787.44
     - 2,440.36
     - 1,787.44
     - 2,460.36
   * - centre
     - 1,189.96
     - 1,240.36
     - 1,189.96
     - 1,260.36
   * - south, west
     - 592.48
     - 80.36
     - 592.48
     - 60.36
   * - south, east
     - 1,787.44
     - 80.36
     - 1,787.44
     - 60.36

The taps keep their places relative to the die: on the TopMetal2 fingers nearest the north and the south
edge at a quarter and three quarters of the width, and on the finger nearest the centre. On the north
edge of the compact block the VSS finger lies above the VDD finger, the other way round from the standard
block. The combs, trunks and the TopMetal2 spacing rule are those of the standard block (Supply).


Hand-off views
==============

``make handoff`` writes one folder a level, ``build/handoff/fdec`` and ``build/handoff/fdec_lane``, and the
flat timing reports in ``build/handoff/flat``. It needs the sign-off's outputs, because the scan and BIST
simulations read its final netlists and the drop reports read its power and drop analysis. ``make signoff``
therefore builds the layout views first, then runs the sign-off of both levels, then ``make handoff`` and last
``make checks``.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - View
     - File
     - How it is made
   * - layout
     - ``final.gds``
     - streamed by KLayout from the final database; the top's stream takes in the lane's, so it is complete
   * - abstract
     - ``fdec.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, with the pins, the obstructions and,
       for the top, the ten TopMetal2 supply taps
   * - timing model
     - ``fdec_slow.lib``, ``fdec_typ.lib``, ``fdec_fast.lib``
     - ``write_timing_model`` on the final database with its extracted parasitics, one corner a session and the
       clocks alone, propagated; the top's models are built on the lanes' models (abstract)
   * - netlist
     - ``final.v``
     - written by the final stage of the flow, before extraction
   * - parasitics
     - ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - one OpenROAD extraction with the platform's rules, written with its capacitance scaled by 1.12 (slow),
       1.00 (typical) and 0.88 (fast); resistance is not scaled
   * - constraints
     - ``sdc/fdec/MODE.sdc`` and ``sdc/derate.sdc``
     - the project's constraints for the modes ``func``, ``scan_shift``, ``scan_capture`` and ``mbist``, with
       the files that they source. They count port budgets from the mean clock arrival through a helper of the
       sign-off installation, so they read only where that is installed.
   * - applied constraints
     - ``sdc/applied/MODE.sdc``
     - ``write_sdc`` after the constraints were read at the slow corner, with each budget tied to the register
       nearest the mean arrival. These files stand alone and give the same slack as the reports (top,
       ``func`` and ``scan_shift`` at the slow corner, hand-off, release 1.0).
   * - scan chains
     - ``scan_chains.txt``
     - one line a chain: index, length, first and last flop, written by the final stage
   * - timing reports
     - ``timing/MODE-CORNER.rpt``, ``timing_summary.txt``
     - one sta session for each level, mode and corner (Timing reports)
   * - clock insertion
     - ``fdec/clock_insertion.txt``
     - the minimum and maximum clock tree paths of each clock pin in the timing models (abstract)
   * - supply taps
     - ``fdec/supply_taps.txt``
     - the TopMetal2 supply pins of the abstract
   * - test logs
     - ``test/``
     - output of the scan shift and memory BIST simulations and the simulators' logs
   * - static drop
     - ``ir_VDD.rpt``, ``ir_VSS.rpt``, and ``ir_flat.rpt`` for the top
     - the sign-off's power and drop analysis of each level, reported by ``make handoff-ir``

The lane's folder holds the same views of ``fdec_lane``. The lane is placed only inside ``fdec`` and needs no
integration of its own.

Timing reports
--------------

The reports time the flow's extracted final databases in OpenSTA, one corner a session, because a session
with several corners mixes their delays. There are three levels: the lane alone, the top with its lanes as
timing models (abstract), and both netlists flat with each lane's parasitics read under its instance. Each
report gives the worst negative slack, total negative slack and failing endpoints for setup and hold, the worst
path of each path group and the ten worst paths with their launch and capture clocks, the port budgets and the
worst path of each group in full.

.. list-table:: Worst slack over the four modes (hand-off, release 1.0)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Setup, slow
     - Hold, fast
     - Worst paths
   * - ``fdec_lane`` alone
     - +0.149 ns
     - +0.061 ns
     - shared multiplier, write data into ``u_grad``
   * - ``fdec``, lanes as models (abstract)
     - +0.511 ns
     - +0.059 ns
     - twiddle products of the transform, scan links between reorder-buffer words
   * - flat
     - +0.149 ns
     - +0.059 ns
     - lanes' shared multiplier, reorder-buffer words

Clocks
======

``clk`` runs at 150 MHz in operation (135 MHz in releases 1.0 to 1.3.1) and at 25 MHz (40 ns) for scan
shift. ``reg_clk`` (50 MHz) and ``tck``
(20 MHz) are asynchronous to ``clk`` and to each other, and the block contains the crossings. In test mode the
register-port logic runs on ``clk``, so ``reg_clk`` need not run then.

The ``clk`` pin is on Metal4 at the north edge, 1,317.50 to 1,317.70 um from the west edge, at the north end
of the channel between the north lanes (hand-off, release 1.0). The block's clock trunk starts below it, so
the chip's clock must be brought to that point.

The insertion delay of ``clk`` inside the block, from its port to each flop and SRAM clock pin, is at most 5.1
ns. The chip's tree balances the neighbouring modulator and demodulator to the figures below. The flat figures
are late arrivals of the rising edge with the 5% derating of the constraints, with an ``sg13g2_buf_4`` driving
the port. The timing models carry their own clock tree paths without derating or a driver.

.. list-table:: Insertion of ``clk``
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Source
     - Corner
     - Earliest sink
     - Latest sink
     - Spread
   * - flat, all 16,590 sinks (checks, release 1.0)
     - slow
     - 1.132 ns
     - 3.011 ns
     - 1.879 ns
   * - flat, all 16,590 sinks (checks, release 1.0)
     - fast
     - 0.471 ns
     - 1.154 ns
     - 0.683 ns
   * - timing model (hand-off, release 1.0, abstract)
     - slow
     - 0.777 ns
     - 2.567 ns
     - 1.790 ns
   * - timing model (hand-off, release 1.0, abstract)
     - typical
     - 0.519 ns
     - 1.579 ns
     - 1.060 ns
   * - timing model (hand-off, release 1.0, abstract)
     - fast
     - 0.366 ns
     - 1.017 ns
     - 0.651 ns

At the slow corner the top's own sinks span 1.132 to 3.011 ns and the lanes' sinks 1.614 to 2.575 ns, and the
lane clock pins are reached at 0.896 to 0.944 ns (checks, release 1.0). The earliest sinks are the clock pins
of the two sample buffers, which the tree feeds four stages ahead of the registers (specification, Clock
tree). The port budgets count from the mean arrival at the port registers, which the next section gives for
each corner.

Port budgets
============

Every budget counts from the mean arrival of its clock at the block's registers, and every minimum delay is 0
ns. Each port is driven by an ``sg13g2_buf_4`` and loaded with 20 fF. The chip must deliver each input and
take each output within its budget. The 20 ns of ``tap_tdo`` count before the falling edge of ``tck``, at
which the TAP retimes it, so at 20 MHz the block must deliver ``tap_tdo`` within 5 ns of the rising edge. The
limit is the budget plus the block's worst setup slack on those ports, the most the chip's side can take
before the block fails. The table gives the standard top with its lanes as timing models (hand-off,
release 2.1.1, abstract), setup at the slow corner and hold at the fast corner, each the worst over the
modes listed.

.. list-table:: Mean arrival at the port registers in ``func`` (hand-off, release 2.1.1, standard outline, abstract)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 2.167 ns
     - 1.350 ns
     - 0.884 ns
   * - ``reg_clk``
     - 1.693 ns
     - 1.023 ns
     - 0.646 ns
   * - ``tck``
     - 0.749 ns
     - 0.466 ns
     - 0.308 ns

.. list-table:: Port budgets (hand-off, release 2.1.1, standard outline, abstract)
   :header-rows: 1
   :widths: 30 10 22 9 9 10 10

   * - Ports
     - Clock
     - Modes
     - Budget
     - Limit
     - Setup slack
     - Hold slack
   * - ``ref_*``, ``rcv_*``, ``res_ready`` in
     - clk
     - all
     - 3.3 ns
     - 3.786 ns
     - +0.486 ns
     - +0.067 ns
   * - ``ref_ready``, ``rcv_ready``, ``res_*`` out
     - clk
     - all
     - 3.7 ns
     - 5.459 ns
     - +1.759 ns
     - +0.173 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in
     - reg_clk
     - ``func``, ``mbist``
     - 8.0 ns
     - 17.115 ns
     - +9.115 ns
     - +0.253 ns
   * - ``reg_ack``, ``reg_rdata`` out
     - reg_clk
     - ``func``, ``mbist``
     - 8.0 ns
     - 17.735 ns
     - +9.735 ns
     - +0.305 ns
   * - register port in, on ``clk``
     - clk
     - ``scan_shift``, ``scan_capture``
     - 3.3 ns
     - 4.117 ns
     - +0.817 ns
     - +0.295 ns
   * - register port out, on ``clk``
     - clk
     - ``scan_shift``, ``scan_capture``
     - 3.7 ns
     - 4.778 ns
     - +1.078 ns
     - +0.246 ns
   * - ``tap_*`` in
     - tck
     - all
     - 20 ns
     - 45.025 ns
     - +25.025 ns
     - +0.335 ns
   * - ``tap_tdo`` out
     - tck, falling
     - all
     - 20 ns
     - 22.159 ns
     - +2.159 ns
     - +25.367 ns
   * - ``scan_in`` in
     - clk
     - ``scan_shift``
     - 16 ns
     - 35.028 ns
     - +19.028 ns
     - +0.301 ns
   * - ``scan_out`` out
     - clk
     - ``scan_shift``
     - 16 ns
     - 36.263 ns
     - +20.263 ns
     - +0.420 ns

In the modes other than ``scan_shift`` the tester neither drives nor samples the scan ports, and their paths
keep a 20 ns bound. ``rst_n`` and ``reg_rst_n`` have no budget. Their paths from the pin keep a 7 ns bound
without hold check, and the worst slack on that bound is +2.706 ns, on ``rst_n`` in the test modes, where the
reset synchronizers are bypassed. Flat, the mean arrival of ``clk`` at the port registers includes the lanes'
registers and comes to 2.241 ns at the slow corner and 0.916 ns at the fast corner. From it the stream
inputs keep +0.408 ns of setup slack and +0.098 ns of hold slack. In the compact outline ``tap_tdo`` keeps
+1.915 ns before the falling edge (limit 21.915 ns). The figures come from ``build/handoff`` of the release
2.1.1 run (``fdec``, ``fdec_compact`` and ``flat`` timing reports, tabled by ``scripts/report/port_table.py``).

Resets
======

All three resets assert asynchronously. Outside test mode ``rst_n`` and ``reg_rst_n`` are released through a
two-flop synchronizer in each clock domain that they reach, and ``tap_rst_n`` acts directly on the test data
register.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum assertion
     - Basis
   * - ``rst_n``
     - 160 ns
     - 8 cycles of the slower of ``clk`` and ``reg_clk``, for the reset synchronizer into the other domain and a
       request or acknowledge level in flight
   * - ``reg_rst_n``
     - 160 ns
     - as ``rst_n``
   * - ``tap_rst_n``
     - 200 ns
     - 4 ``tck`` cycles, for the BIST done synchronizer, the flops that hold done and fail in ``tck`` and the
       update stage

At power-up the order is as follows.

1. Assert ``rst_n``, ``reg_rst_n`` and ``tap_rst_n``, with all three clocks running.
2. Release ``tap_rst_n``. The test data register is then 0, which selects functional operation.
3. Release ``rst_n`` and ``reg_rst_n``, in either order.
4. Wait for STATUS.init_done, or for the ready outputs. After the release of ``rst_n`` the memories are
   zero-filled. The interface specification, Resets at the ports, gives the edges from which init_done and
   the ready outputs are 1.

CONTROL.enable resets to 1 and mu_shift to 4, so the block starts adapting as soon as both streams deliver a
block. A system that needs another step size for its first blocks writes CONTROL before its sources start.
``rst_n`` and ``reg_rst_n`` must be asserted whenever test mode changes, because the register port's clock mux
is not glitch-free, and ``rst_n`` must be asserted after each BIST run.

Sources
=======

The reference and received sources must carry the same sequence of pair IDs, and after each ``rst_n`` they
must restart each pair at sample 0 of a block, on both streams at the same sample index. A source that
interleaves pairs sample by sample at full rate needs storage for one round of 256 samples. The residual sink
may hold ``res_ready`` low at any time. Its back-pressure reaches both input ports, and no sample is dropped.
The full rules are in the interface specification, Streams. The echo level and the echo path gain must stay
within the limits given in the specification, Operating range, which also advises against the largest step
size for a strongly coloured reference.

Supply
======

The supply enters on TopMetal2 at five taps a rail, where the chip's trunks must cross the block: two near the
north edge and two near the south edge, at a quarter and three quarters of the width, and one near the die
centre. Each tap is a 10 x 10 um pin of the abstract. The taps are the sources of the sign-off's drop
analysis.

.. list-table:: Supply taps, lower left corner of each pin, um (hand-off, release 1.0)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Position
     - VDD x
     - VDD y
     - VSS x
     - VSS y
   * - north, west
     - 653.68
     - 2,680.36
     - 653.68
     - 2,660.36
   * - north, east
     - 1,971.04
     - 2,680.36
     - 1,971.04
     - 2,660.36
   * - centre
     - 1,312.36
     - 1,360.36
     - 1,312.36
     - 1,380.36
   * - south, west
     - 653.68
     - 80.36
     - 653.68
     - 60.36
   * - south, east
     - 1,971.04
     - 80.36
     - 1,971.04
     - 60.36

The block's TopMetal2 carries supply only. VDD and VSS form interleaved combs of horizontal straps, 10 um wide
and 10 um apart, each comb with a vertical trunk 20 um wide at 5 um from the die edge, VDD on the west and VSS
on the east. The straps drop onto the lanes' TopMetal1 supply pins. TopMetal2 lines wider than 5 um must keep 5
um apart where they run side by side for over 50 um (TM2.bR). Inside the block no pair is closer, and the
nearest wide pair is 10.00 um apart over 2,512.8 um (checks, release 1.0). The chip's own TopMetal2 at the
taps must keep the same rule to the block's straps. The block routes signals up to TopMetal1, so the chip can
route nothing over the block on either layer.

The sign-off counts 169.55 mW at the workload, 77.75 mW in the top's own cells and macros and 22.95 mW in each
lane. Its static analysis of the top feeds each rail at its five taps with the supply ideal there, and the
hand-off's drop reports scale the result by 1.25 for the load of the specification's limit of 2% per rail.
The flat drop adds the lane's own worst drop to the top's drop at each lane's supply pins. The chip's drop up
to the taps comes on top of these figures.

.. list-table:: Static drop, % of 1.20 V, worst rail (hand-off, release 1.0)
   :header-rows: 1
   :widths: 34 18 18 14 16

   * - Part
     - Rail
     - Workload
     - 1.25 times
     - Limit at 1.25 times
   * - top, taps to its own cells
     - VDD
     - 0.664 (7.97 mV)
     - 0.830
     - 1.25
   * - top, taps to a lane's supply pins
     - VSS, ``u_lane1``
     - 0.203 (2.44 mV)
     - 0.254
     - 1.25
   * - lane, its supply pins to its cells
     - VSS
     - 0.041 (0.49 mV)
     - 0.051
     - 0.75
   * - flat, taps through a lane to its cells
     - VSS, ``u_lane1``
     - 0.244 (2.93 mV)
     - 0.305
     - 2.0
   * - flat, anywhere in the block
     - VDD, top's own cells
     - 0.664 (7.97 mV)
     - 0.830
     - 2.0

Test access
===========

The test data register is an 8-bit register in the ``tck`` domain behind the chip's IEEE 1149.1 TAP, which
drives ``tap_select``, ``tap_capture``, ``tap_shift`` and ``tap_update`` from its state and instruction. Data
goes in on ``tap_tdi`` and comes out on ``tap_tdo`` least significant bit first, and eight shifts replace the
whole register. ``tap_tdo`` changes on the rising edge of ``tck``, and the TAP retimes it to the falling edge
as the standard requires. Its output budget of 20 ns therefore counts before the falling edge of ``tck``, and
at 20 MHz it starts 5 ns after the rising edge. The register is reset by ``tap_rst_n`` and is not on a scan
chain.

.. list-table:: Test data register
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Update stage
     - Captured into the shift stage
   * - 0
     - scan_enable
     - update stage bit 0
   * - 1
     - test_mode
     - update stage bit 1
   * - 2
     - bist_start
     - update stage bit 2
   * - 3
     -
     - bist_done, through a two-flop synchronizer and one more flop into ``tck``
   * - 4
     -
     - bist_fail (any macro), taken at the first ``tck`` edge after the synchronized bist_done rises, and
       held with it
   * - 7:5
     -
     - 0

Memory BIST
-----------

BIST runs March C- on all 18 macros at once, at the ``clk`` frequency (150 MHz), with one engine in each lane
and one in the top. It needs test_mode and scan_enable at 0.

1. Release the resets as at power-up and wait for STATUS.init_done.
2. Shift 0000_0100 into the register and update, which sets bist_start.
3. Capture and shift until captured bit 3 (bist_done) is 1. Bit 4 of that capture is then 1 if any macro
   failed. The engines take 2,564 cycles, and the netlist simulation at 135 MHz captured bist_done 2,700
   ``clk`` cycles (20.0 us) after the update (netlist simulations, release 1.0).
4. Read BIST_RESULT (0x04) through the register port for the fail of each macro: bit 0 ``u_ref_buf``, bit 1
   ``u_rcv_buf``, and lane i at bits 4i+2 to 4i+5 as ``u_coef0``, ``u_coef1``, ``u_hist`` and ``u_grad``.
5. Assert ``rst_n`` for at least 160 ns. BIST destroys the contents of every macro, and the memories count as
   not ready until ``rst_n``. The zero fill then runs again.

A start bit left at 1 does not start BIST again after ``rst_n``, so another run needs bist_start at 0 and then
at 1. In the netlist simulation all 18 macros passed, and read data bit 29 of ``u_lane2/u_coef1`` held at 1
set BIST_RESULT bit 11 alone (netlist simulations, release 1.0).

Scan
----

For scan, assert ``rst_n`` and ``reg_rst_n``, then shift 0000_0011 into the register and update, which sets
test_mode and scan_enable. Each reset synchronizer is bypassed in test mode, so the resets then act straight
from their pins and must be released before the first shift. Capture uses 0000_0010, with test_mode alone.
Shift runs ``clk`` at 40 ns, and the sixteen chains enter on ``scan_in[15:0]`` and leave on
``scan_out[15:0]`` at the south edge. Leaving test mode needs ``rst_n`` and ``reg_rst_n`` asserted again.

.. list-table:: Scan chains (hand-off and checks, release 1.2)
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Through
     - Length
   * - 0, 2, 4, 6
     - lane chain 0 of ``u_lane0`` to ``u_lane3``
     - 906
   * - 1, 3, 5, 7
     - lane chain 1 of ``u_lane0`` to ``u_lane3``
     - 905
   * - 8 to 15
     - flops of the top
     - 1,189 each

A full load of the longest chain takes 1,189 shifts, 47.6 us at 40 ns. The netlist simulation shifted a
random pattern through every chain, measured each length as listed, and saw every one of the 9,282 flops
behind a clock gate shift in its chain. It then left scan shift by Capture-DR, eight Shift-DR, Exit1-DR and
Update-DR and read the test data register back as written. It did not simulate capture, so no fault
coverage figure exists yet.

Known limits
============

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Limit
     - Figure
     - Run
   * - stream input setup margin, the thinnest at the ports
     - +0.666 ns over the 3.3 ns budget at the slow corner (abstract)
     - hand-off, release 1.0
   * - setup margin inside a lane, the worst of the block
     - +0.149 ns in the shared multiplier, at the slow corner
     - hand-off, release 1.0
   * - hold margin at the fast corner
     - +0.059 ns in the top (abstract) and flat, +0.061 ns in a lane alone
     - hand-off, release 1.0
   * - hold margin of the ports at the fast corner
     - +0.119 ns on the register port inputs on ``clk`` in the scan modes, +0.130 ns on the stream outputs
       (abstract), +0.093 ns on the same register port inputs flat
     - hand-off, release 1.0
   * - corner parasitics of the views
     - capacitance of one extraction scaled by 1.12 and 0.88, resistance not scaled; the sign-off extracts
       its own and gives setup +0.511 ns and hold +0.059 ns for the top, +0.149 ns and +0.061 ns for the lane
     - sign-off, release 1.0
   * - supply
     - 169.55 mW at the workload; drop 0.664% against the top's 1.0%, 0.830% at 1.25 times against 1.25%
     - hand-off, release 1.0
   * - test mode change
     - the register port's clock mux is not glitch-free; ``rst_n`` and ``reg_rst_n`` held across every change
     -
   * - memory BIST
     - destroys all 18 macros, ``rst_n`` must follow; only one planted stuck bit was simulated
     - netlist simulations, release 1.0
   * - scan
     - shift alone was simulated, no capture and no fault coverage
     - netlist simulations, release 1.0
   * - operating range
     - echo below about -18 dBFS for a white reference, echo path gain below 1.0 in each component of every
       bin (specification, Operating range)
     -
