=============
Design review
=============

Findings R1 to R11 come from the review of the plan against the Statement of Work, made before any design
work by working concrete cases through the plan. Cases S1 to S6 come from a second review of the plan.
Every finding was fixed in the plan or in the specification, and each row names the bench run, model study,
script or sign-off run that covers it. Bench runs are named by their ``+test`` argument, and every bench run
named below passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Only the gradient of the segment in its constraint turn was constrained, so the tails of the other
       three segments were never removed and a floating-point model on AR(1) input reached -42 dB of
       residual echo against -56 dB for a constrained filter.
     - high
     - All four segments take mu G(p). The updated W(c) is copied to ``u_grad``, and T4 and T5 subtract the
       spectrum of its tail from W(c).
     - ``model/convergence.py`` on AR(1) input with coefficient 0.9, against a fully constrained
       floating-point filter with a limit of 2 dB. The bit-exact model settles 0.6 dB above it and the
       unconstrained update 10.1 dB above. The first draft, which rounded each halving up, settled 22.4 dB
       above, so the core rounds a half to even. ``+test=converge`` against the bit-exact model and an echo
       return loss floor.
   * - R2
     - With the received stream a block ahead, the next block's d overwrote e(0) at about cycle 367 while
       T3 read e from cycle 382, so all updates of the pair were wrong and the residual looked right.
     - high
     - A received half is freed only when the residual port has sent it and T3 has read it.
     - ``+test=ahead``
   * - R3
     - With the reference ring closed until a pair's T1, a source interleaving pairs sample by sample at
       13.5 Msps saw ready low 85% of the time and had to hold 224 samples.
     - medium
     - The interface specification states the admission rule, and a sample-interleaved source holds up to
       one round (256 samples).
     - ``+test=workload`` (pair_block_cycles at most 320) and ``+test=interleave``
   * - R4
     - With a toggle handshake, ``rst_n`` or ``reg_rst_n`` alone after an odd number of accesses gave a
       spurious ``reg_ack`` and a phantom access with address and data no longer held.
     - high
     - Level request and acknowledge. Either reset clears both halves of the crossing through reset
       synchronizers, ``reg_ack`` stays 0 while the core is in reset, and the minimum reset lengths cover
       both synchronizers.
     - ``+test=reset_core``, ``+test=reset_reg``, ``+test=reset_min``, ``+test=registers``
   * - R5
     - The SRAMs start with unknown contents, so coefficients, history and the old reference half were
       random after reset, and BIST started during traffic broke the A_BIST_EN rule and sent residuals
       computed from March data.
     - high
     - A memory controller zero-fills all 18 macros after ``rst_n`` with the ready outputs at 0. BIST start is
       synchronized once, stops the scheduler, holds ready at 0 and fences A_BIST_EN, and ``rst_n`` must
       follow. A per-pair clear register is added.
     - ``+test=tdr`` (BIST in mid-traffic, then reset, and BIST with read faults planted in the bench's
       macro models), ``+test=clear``. The sign-off's gate simulations from random and all-ones starts, and
       ``make checks-bist``, the memory BIST simulation on the final netlists with a fault planted in one
       macro model.
   * - R6
     - With pair 0 at the head of the reference buffer and pair 1 at the head of the received buffer,
       neither pair could start and both ports stalled until reset.
     - high
     - Both input streams must carry the same sequence of pair IDs, and the bench checks that its sources
       do.
     - ``+test=bursts`` and the bench's source-rule check
   * - R7
     - Scan enable, test mode and reset registered at the lane boundary broke the lane's chains in shift
       and could reset lane flops mid-shift, and a test mode change could glitch the register-domain clock
       mux.
     - high
     - Scan enable, test mode and reset reach the lanes through buffers. In test mode each reset comes
       from its pin, and ``rst_n`` and ``reg_rst_n`` are held asserted whenever test mode changes.
     - Case analysis reaching every scan cell in the early sign-off run of each mode. ``make checks-scan``,
       the scan shift simulation through every chain on the final netlists of the lane and of the top.
   * - R8
     - A 370 um spine held 668,000 to 762,000 um\ :sup:`2` of top content in 943,500 um\ :sup:`2` (71% to
       81%) before clock tree, hold buffers and repeaters.
     - high
     - The spine is sized from the top's first synthesized area, about 0.5 mm, for a die of about
       2.55 x 2.3 mm.
     - ``flow/check_floorplan.tcl`` utilization of spine and lanes, and placement without overflow
   * - R9
     - ``ref_ready`` depended on ``ref_pair`` in the same cycle, a path from input to output with 0.19 ns
       available (7.407 - 0.22 - 3.3 - 3.7) against about 0.83 ns needed at the slow corner.
     - high
     - Each input port has an input buffer and ready comes from a flop, so no path runs combinationally
       from an input port to an output port. S1 made the buffer two words deep.
     - Early sign-off run in CI. Timing sign-off of the port budgets in every mode at both levels.
   * - R10
     - Rotated, ``u_grad`` has its Metal4 supply strips parallel to the lane's Metal5 straps, so no strap
       reaches them and the macro supply check fails.
     - medium
     - A macro grid over ``u_grad`` steps down from the lane's TopMetal1 straps through Metal5 to its
       Metal4 strips.
     - CI flow check for unconnected supplies. Grid and macro checks of the lane sign-off.
   * - R11
     - The coefficient row takes 1,192.96 um of the 1,250 um lane width and sets its floor, and with
       ``LANE_MULTIPLIERS`` = 1 the lane content fell to about 49% to 50% of that smallest outline.
     - low
     - The floor is recorded, and the lane is redrawn if the chosen parameter leaves it below 52%. The
       first synthesis at ``LANE_MULTIPLIERS`` = 1 keeps the lane near 52% (specification, Lane outline), so
       the outline is kept.
     - First synthesis of the lane, and ``flow/check_floorplan.tcl`` lane utilization and aspect
   * - S1
     - With one-word input registers, sample-interleaved input at full rate fell to 360 cycles a
       pair-block.
     - medium
     - Two-word input buffers that take one word a cycle while there is room.
     - ``+test=interleave``
   * - S2
     - A pair clear erased residuals not yet sent and samples already accepted.
     - high
     - A clear zeroes only W, history and accumulators and runs in place of the pair's next block. The
       waiting block then runs normally with e = d.
     - ``+test=clear``
   * - S3
     - ``reg_rst_n`` asserted during a write could leave a register with a mixed value.
     - high
     - Address, write and data are held in ``reg_clk`` flops that ``reg_rst_n`` does not clear and that
       load only while the crossing is idle. The core applies the synchronized ``reg_rst_n`` as a
       synchronous clear.
     - ``+test=reset_reg``, ``+test=reset_min``
   * - S4
     - TopMetal2 straps fed only through the lanes carried a drop that fell in neither the top's nor the
       lane's budget.
     - high
     - Interleaved TopMetal2 combs with a vertical trunk per rail through the taps, and a flat drop check.
     - The top's IR run with the five taps a rail as sources, and ``make checks-ir-flat``, which adds each
       lane's own drop to the top's at the lane's pins
   * - S5
     - The reset that must follow BIST restarted BIST, because the start bit was still 1.
     - high
     - The start synchronizer resets to 1, and BIST starts only on a 0-to-1 change.
     - ``+test=tdr``
   * - S6
     - ``rst_n`` in mid-traffic can misalign a pair's reference and received samples for good.
     - medium
     - No logic fix, because the block cannot tell how the streams are aligned. The specification requires
       both sources to restart each pair at the same sample index.
     - ``+test=reset_core``, which checks the residual from the restart, and ``+test=converge``, which resets
       the core in mid-traffic and checks the echo return loss enhancement after the restart

Release 1.1
-----------

Findings E1 and E2 come from the review of the release 1.1 change, the per-pair adaptation freeze made as an
engineering change on the routed release 1.0 top. The review found no fault in the bit-exact effect of the
freeze, the unchanged schedule, the three in-flight flags, clears, enable, BIST, resets and test modes, or
the size of the change.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The top's 5,638 free registers fill 705 leaves of at most eight, and the second level has 7 free
       inputs. About a dozen new flip-flops hung on existing leaves break the fanout limit of eight, and a
       new leaf buffer fails a frozen clock tree that excepts only the new sinks.
     - high
     - The new flip-flops hang in groups of up to eight on new ``sg13g2_buf_2`` leaves at the sixth stage,
       each driven from the nearest second-level buffer with a free output. The new leaves are excepted in
       the frozen clock tree with the new sinks, and hold is repaired and checked again after the
       incremental route.
     - The ECO's sign-off (``frozen``, ``electrical``, ``clocks`` and ``slack`` at the fast corner) and
       ``make checks-eco`` (flat clock insertion) on the ECO database
   * - E2
     - The plan named three moments for taking the adapt bit (enable judged at frame cycle 316, pair picked
       at 317, commit at 318), so a write held from 317 to 319 had three outcomes, and a testbench written
       from the interface would fail against whichever the RTL chose.
     - medium
     - One rule: a block takes ``adapt[pair]`` in its commit cycle, and a write acts on every block whose
       commit comes after the register bank holds the new value. The interface specification gives the
       commit edges, the write edge and the order of a write and a commit in the same cycle.
     - ``+test=adapt``, whose writes are performed at edges C-3, C-1, C, C+1 and C+3 of a commit C and whose
       residuals are checked against the bit-exact model

Release 1.2
-----------

Findings P1 to P5 come from the review of the power recovery of release 1.2 (clock gating and sizing
recovery) against the release 1.1 design, constraints, clock tree stage and records.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The test data register's eight-flop shift stage meets the group rule, so it would get a gate whose
       test enable is the scan enable that the register itself drives. Leaving scan shift by Capture-DR,
       eight Shift-DR, Exit1-DR and Update-DR then loads the stage on the Exit1-DR edge, 0x02 becomes
       0x01, and the block enters scan shift without test mode.
     - high
     - Only registers on ``clk`` are gated. The test data register, on ``tck``, never is.
     - ``make checks-scan`` leaves scan shift by that sequence on the final top netlist and reads the
       register back; ``make checks-demo-tdr`` shows the case failing on a gated test data register
   * - P2
     - The targets that rebuild releases 1.0 and 1.1 run ``signoff run``, whose lock check looks for the
       lock beside the checkout. In the build folder there is none, and the current lock holds a bench
       that neither release commit has, so the lock check would fail at every level.
     - medium
     - ``scripts/release/rebuild.sh`` writes the lock as it stood at the release, from the commit's own
       limits files, beside the checkout.
     - ``make release-1.1`` from a clean checkout, whose figures all equal the release 1.1 record (run
       record *Release 1.1 rebuilt from its commit*)
   * - P3
     - The gate comes in one size. Gating the lane multiplier's operand registers would add up to 0.33 ns
       to the launch of the lane's worst path (+0.149 ns), and gated port registers would lie up to 0.57
       ns from the free registers, over the 300 ps port skew.
     - medium
     - Each gated group's arrival is measured against its level's range for free registers at the slow
       and fast corners before sizing recovery. Port registers and the launch and capture registers of
       each level's worst paths stay ungated.
     - The release record's table of gates with their measured arrival (the top's 135 groups lie within
       the range, 12 of the lane's 26 do not and are listed there as a miss); the sign-off's ``clocks`` and
       ``slack`` checks
   * - P4
     - The tree stage downsized a buffer to balance a level until its slow-corner slew reached 0.3 ns,
       while the sign-off's limit binds at 150 ps at the typical corner. With most registers behind gates
       the free branches are the ones left to slow, and the slew check fails.
     - medium
     - The tree stage loads the typical corner and holds every cell that drives register, memory or block
       clock pins to 140 ps there, the sign-off's limit less 10 ps, and to the kit's limit less 10 ps at
       the slow and fast corners.
     - The sign-off's ``clocks`` check and ``make checks-clock-slew`` at every corner and mode
   * - P5
     - Sizing recovery may leave no repair buffer free, and ``remove_buffers`` with an empty or unmatched
       argument strips every buffer, the clock tree's too.
     - low
     - Buffers are removed by name, the step is skipped on an empty list, and the tree's cell count is
       compared before and after.
     - The repair stage stops with an error when the tree's cell count changes; a build of acbeb2d removed
       2 buffers by name with 1,490 tree cells before and after (run record *Release 1.2*)

Release 1.3
-----------

Findings M1 to M4 come from the review of release 1.3 (spare cells and a metal revision field) and of the
metal-only change of release 1.3.1 against the release 1.2 design, flow, sign-off configurations, records
and bench.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The spare cells drive nothing that reaches a port, and synthesis runs ``opt -purge`` and
       ``opt_clean -purge``, so every spare cell would be deleted, and a spare flop written as an RTL
       register with its data tied to its reset value would become a constant. The floorplan stage's
       ``remove_buffers`` would also take the spare buffers. Release 1.3 would carry no spares, and the
       release 1.3.1 goal of no cell added would fail at its first step.
     - high
     - Every cell of ``fdec_spare_group`` and ``fdec_revision_bit`` is a kit instance with ``keep``, the
       spare flop included. The floorplan stage makes every spare cell but the flop, and both ties of each
       metal-settable bit, dont_touch before its ``remove_buffers``.
     - ``make checks-spare-cells`` counts every group's cells and the bits' ties in the synthesized netlist
       and the final database (273 in a lane, 692 in the top) and every spare flop on a chain (21 and 52),
       and fails on a netlist with one spare cell left out (``make checks-demo-spare-cells``); run records
       *Release 1.3* and *Release 1.3.1*
   * - M2
     - Hold repair after routing keeps 0.06 ns, but the route that follows it cost 0.003 ns in the top and
       0.019 ns in a lane, and release 1.2 signed off at +0.057 and +0.041 ns.
     - medium
     - After that route the ECO stage extracts again and repairs the endpoints still under 0.06 ns, for
       up to two more rounds, each in a session of its own. A repair that leaves an endpoint's path as it
       was, because its estimate of the routed net reads high, is tried again with the margin raised by the
       gap.
     - The stage's log of each round (``eco_hold.rpt``); release 1.3 sign-off hold of +0.0605 ns in the top
       and +0.086 ns in a lane; on the release 1.2 layouts the rounds gave +0.062 and +0.071 ns (run
       record *Release 1.3*)
   * - M3
     - At full load a sink that drops ``res_ready`` for one cycle while a word is offered sets the flag,
       yet the received half is needed again only two blocks (2,560 cycles) later, so the pair-block time
       stays 320 cycles. A flag that claims a loss of throughput would be false whenever the sink is not
       always ready.
     - low
     - The bit is defined as "the sink has held off at least one residual word since reset", with no
       claim on throughput (interface specification, Registers).
     - The release 1.3.1 bench run ``held``: 0 with a sink that never stalls, set by one cycle of stall,
       held through later traffic and through ``reg_rst_n``, cleared by ``rst_n`` (run record *Function
       checks of release 1.3.1*)
   * - M4
     - The spare wrapper holds only kit-cell instances, so a coverage exclusion for it would match no point,
       and the sign-off's coverage check fails on an exclusion that matches nothing.
     - low
     - No coverage exclusion and no mutation entry for the wrapper.
     - Release 1.3 sign-off coverage (top 97.1% lines, 93.4% branches; lane 98.2% and 96.9%) and mutants
       (top 29 of 30 and 18 of 20, lane 27 of 30 and 19 of 20)

Release 2.0
-----------

Findings G1 to G4 come from the review of the 150 MHz grade against the requirements and the rest of the
plan: timing budgets at 6.666 ns, the lane's latencies and macro schedule, the top's hand-offs, modes,
power and drop, the locked bench and the spare ties. The cases that showed no fault were the hand-off
margins and the correction's write-back with a longer core latency, an SRAM read at 6.666 ns (about
0.83 ns before setup with 5.35 ns access), a two-stage lane multiplier against FILTER and the coefficient
macros' schedule, throughput and the power goal, three tie-lows of at most 8 inputs each, and port budgets
counted from the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A fourth stage in each of the two twiddle multipliers takes ``CORE_LATENCY`` from 76 to 78, so T2
       sends every residual word two cycles later and T5's correction write moves with it, although
       nothing that an integrator sees may change.
     - medium
     - ``CORE_LATENCY`` stays 76. Each twiddle multiplier keeps three stages: its final add is a
       conditional sum whose carries and both sums are formed in the second stage, and the third only
       selects and saturates.
     - The locked bench (bit-exact residuals and the commit window); the specification's latency table
       against ``fdec_pkg``; release 2.0 sign-off ``bench``
   * - G2
     - The plan expected about 0.67% of drop without naming the level. Scaled by 150/135, a level that
       dropped over 0.54% at 135 MHz would fail a lane's 0.6% share.
     - low
     - The top's 0.60% (against 1.0%) becomes about 0.67%, a lane's 0.04% (against 0.6%) about 0.05%.
     - Release 2.0 sign-off ``ir`` at both levels; hot-spot revision fdec-2.0
   * - G3
     - Timing the routed release 1.3 layouts at 6.666 ns lists every path that repair left just over its
       margin at 7.407 ns as RTL work and hides which paths are too deep in logic.
     - medium
     - The folded RTL ran through the repair stage at 6.666 ns first, and only what still failed after
       sizing was tabled by unit, with its depth and the top's added area.
     - Run record *Trial at 6.666 ns* (the lane's 199 endpoints in its multiplier, step and update; the
       top with none failing and 32 under +0.4 ns; release 1.3's databases timed at 6.666 ns for
       comparison)
   * - G4
     - The top's repair stage read 0.28 ns better than sign-off in release 1.3, so a top that just met a
       bar of +0.3 ns there would sign off at about +0.02 ns.
     - low
     - The bar is +0.4 ns in the top and 0 ns in the lane at the repair stage, and the top's sizing
       recovery stops at 0.40 ns.
     - Setup by stage against sign-off in run record *Release 2.0*: the top's repair stage read +0.261 ns,
       under its bar (an open item), and the top signed off at +0.202 ns; the lane read +0.184 ns and
       signed off at +0.189 ns

Release 2.1
-----------

Findings C1 to C5 come from the review of the compact outline against the requirements and the rest of the
plan: the lane's macro arrangement against its outline, the utilization and die-area arithmetic, the
chains, the TopMetal2 rule, the power goal, the drop shares, the insertion split and the setup bar, with the
macro sizes from the kit's LEF files. The cases that showed no fault were the macro areas (305,730 and
186,360 um\ :sup:`2`), the 927,800 um\ :sup:`2` core at 1.4:1, the 462,000 um\ :sup:`2` middle region, the
turned macros' east-to-west Metal4 strips, the pin corners of the mirrored lanes, the 163.6 mW goal, the
drop split, the 3.0 + 1.8 ns insertion split, the +0.1 ns bar at the repair stage and the 40 um channel.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - With ``u_hist`` from the north-west corner and ``u_coef0`` 20 um below it, ``u_coef0`` ends at
       y = 78.7 um, and ``u_coef1`` placed from the west end of the south edge reaches y = 118.78 um over
       x = 0 to 118.78 um: 40 um of macro overlap in an 814 um core.
     - high
     - A true pinwheel: ``u_coef0`` from the south-west corner up the west edge, ``u_coef1`` along the
       south edge clear of its halo (to 755.36 um), ``u_hist`` from the north-west corner and ``u_grad``
       from the north-east corner. No two halos overlap, and the south-east corner (364.64 x 199.24 um)
       stays free for the pins.
     - The floorplan check on the compact lane (orientations, edges, pin sides, halo overlap, the free
       corner), which fails on a compact floorplan with ``u_coef1`` at the west end of the south edge
       (``make check-floorplan-demo-compact``, in CI); the sign-off ``macros`` and ``placement`` checks of
       ``fdec_lane_compact`` (run record *Compact outline: floorplan and first builds*)
   * - C2
     - The Statement of Work asks for lanes of about 1.4:1 at 52%. The compact lane at 65% cannot meet
       it, since at 52% its content needs 1,159,800 um\ :sup:`2` of core.
     - high
     - The standard outline keeps meeting it and is signed off in every release. The compact outline is a
       derivative that departs from it by design, as the README, the specification and the integration
       notes say wherever its figures appear.
     - The release 2.1 sign-off of ``fdec`` and ``fdec_lane`` with their locked outline goals, and the
       README's target table
   * - C3
     - The goals left 522 um\ :sup:`2` in the lane and 7.5 um of spine height in the top, and whole rows
       of 3.78 um put the lane at 947,300 um\ :sup:`2` and the top at about 6,015,000 um\ :sup:`2`, over
       945,000 and 6,000,000. The figures mixed synthesized and routed content.
     - medium
     - Sized on release 2.0's routed content at 65%, in whole rows and sites, with locked goals of
       950,000 um\ :sup:`2` (lane) and 6,050,000 um\ :sup:`2` (top). The scripts give 947,316 and
       6,016,576 um\ :sup:`2`.
     - The sign-off ``goals`` check of both compact levels
   * - C4
     - Sixteen chains a level would give each compact lane sixteen chains where its RTL has two scan
       ports, 80 chains for 16 block ports, and an RTL change.
     - low
     - Sixteen in all, two in each lane and eight in the top, as in release 2.0.
     - The floorplan check's chain count on both compact levels and ``make checks-scan`` on the compact
       outline (``make checks-compact``)
   * - C5
     - The rule read as "lines wider than 5 um keep 5 um apart". A 10 um strap 3 um beside a 4 um line
       over 60 um passes that reading and fails the kit's TM2.bR.
     - low
     - Stated as the kit's rule: 5 um where either line is wider than 5 um and they run side by side for
       over 50 um. The project's TopMetal2 check already pairs a line with any neighbour when either is
       wider than 5 um.
     - The project's TopMetal2 check on the compact top, whose straps moved with the new tap places
       (``make checks-compact``), and its bad case (``make checks-demo-topmetal2``)

Release 2.2
-----------

Findings D1 to D4 come from the review of the change that moves the Y and tail reorder buffers into 64x64
SRAM macros (release 2.2). That release is not built. Release 2.1.1 keeps the reorder buffers in flops, so
none of these rows is covered by a run yet, and each names the test that the change must bring.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A BIST hold that begins near frame cycle 38 or 180 raises A_BIST_EN while T4 writes the tail buffer
       or T5 and T2 read the new buffers, and FILTER results keep writing Y for about 15 cycles after a
       hold. Each breaks the macros' rule of no access in the cycle before or after an A_BIST_EN change.
     - high
     - The functional hold forces the new wrappers' macro enable low, as for ``u_ref_buf`` and
       ``u_rcv_buf``, and every SRAM wrapper asserts the fence rule.
     - Not yet: an extra-bench run that starts BIST with the hold near frame cycles 40, 100 and 180
   * - D2
     - With the look-ahead address registered before the read, a word reaches the core input register one
       cycle late, so every T2 input and every odd T5 input is one word off.
     - medium
     - One more register after each macro's read register, beside the core input register, with the
       latencies unchanged and the hand-off margins logged again.
     - Not yet: the locked top bench on the changed RTL
   * - D3
     - BIST_RESULT has no bit for the new macros, and a 64-word macro decodes only address bits 5 to 0, so
       the read at address 64 in ``up r0 w1`` returns word 0 and a good macro fails.
     - medium
     - BIST_RESULT bits 18 and 19 for the new macros, and the 64-word macros and their compare enabled only
       while address bits 7 and 6 are 0, so BIST keeps 2,564 cycles.
     - Not yet: an extra-bench case that plants a fault in each new macro through a bench model of the
       64x64 macro
   * - D4
     - A shared 169.9 mW goal would hide the compact top's rise from 163.6 mW to about 166 mW.
     - low
     - Each top's goal is its release 2.1 figure plus the new macros' 4.0 mW: at most 166.0 mW for
       ``fdec`` and 165.5 mW for ``fdec_compact``.
     - Not yet: the sign-off ``goals`` of both tops on the changed RTL
