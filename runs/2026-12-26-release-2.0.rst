Release 2.0
===========

Release 2.0 is the 150 MHz grade of the block: ``clk`` at 6.666 ns at the slow corner in ``func``,
``scan_capture`` and ``mbist``, with release 1.3.1's function folded into the RTL and everything else that
an integrator sees as in release 1.3.1. It is commit 0a1b231.

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of 0a1b231 with an empty build
folder. It built both levels from synthesis to GDS with their views, ran ``signoff run --release`` on the
lane and on the top, wrote the hand-off into ``build/handoff`` and ran the own checks (``make checks``).
It ended without error after 56 minutes on eight threads, beside a CI run of the same commit.

::

   SIGNOFF PASS fdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fdec: 31 passed; not applicable: frozen, rebuilt, faults
   timing summary: 36 reports, every one met
   flat timing: met in mode func at the slow corner, every loaded net with parasitics
   spare cells: fdec_lane passes, 21 groups of 15 cells with three tie-lows each, no tie over 8 inputs, every spare flop on a chain
   spare cells: fdec passes, 52 groups of 15 cells with three tie-lows each, 7 metal-settable bits, no tie over 8 inputs, every spare flop on a chain

The ``record`` check held every main figure of both levels to ``runs/signoff.csv`` (15 in the lane, 16
in the top), which ``signoff run --record`` wrote from a build of the same flow at eight threads (the lane
in aded414, the top in 0a1b231), and each came out equal. The top's ``goals`` check held ``power_mw`` to
169.9 mW (162.01 mW). ``signoff/pending`` was empty at 0a1b231. The plan's repair-stage bar for the top,
missed as below, was entered there afterwards as an own row. A release run of the lane with that row listed gave SIGNOFF
PASS again; the top's release run was not repeated with it.

How it closed
-------------

The trial (run record *Trial at 6.666 ns*) left the lane at -0.696 ns at its repair stage, every miss in
the shared multiplier and the arithmetic after it, and the top at +0.269 ns with 32 endpoints under the
+0.4 ns bar. The work then went in this order, each step judged at the repair stage at the slow corner.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - lane repair stage
     - top repair stage
   * - trial, folded RTL
     - 948abe8
     - -0.696 ns, 199 failing
     - +0.269 ns
   * - lane multiplier in carry-save form, one Kogge-Stone add in its second stage, selects registered a
       cycle ahead
     - 9d034d2, 45fbde0
     - +0.164, then +0.116 ns
     -
   * - residual port with ``res_ready`` as the last select
     - 0f56838
     -
     - +0.252 ns with keep, +0.234 ns with kit muxes and one-hot Booth selects
   * - twiddle final add as a conditional sum over stages 2 and 3
     - 81d5bf2
     -
     - +0.231 ns
   * - second copy of the twiddle Booth digit registers (not kept)
     - c58563b with a local change
     -
     - +0.236 ns
   * - lane multiplier's stage and product registers gated
     - 32a7597
     - +0.184 ns
     -
   * - flow fixes (tree alignment, test-mode slew, chain ends), record build
     - 07614ee
     - +0.184 ns
     - +0.261 ns

The top never reached the plan's +0.4 ns bar. Its first stage of each twiddle multiplier, Booth digits into
six carry-save levels, sets its worst paths at +0.23 to +0.26 ns whatever was moved, since synthesis maps
every cone of the top to about the same depth (its ABC script has no delay target). A probe of c58563b's top
was taken to GDS and signed off instead (runs table, 2026-12-26-top-probe): setup +0.207 ns and hold +0.064
ns, against +0.252 ns at its repair stage. The gap that the bar allows for had fallen from release 1.3's
0.28 ns to 0.05 ns. In release 1.3 the top's worst paths ran through the twiddle multipliers' final add
into the butterfly, and here they end in the first stage's carry-save rows. The full run went ahead on that evidence, and the bar stays an open
item.

The first routed 150 MHz builds showed four faults that the flow then fixed (commit 07614ee):

- The lane drew 22.25 mW, over its share of the 169.9 mW goal, since the new multiplier's 623 stage and
  product flops ran free while the multiplier is busy in 38% of cycles. Twelve gates, enabled a cycle
  ahead from the window flags, took it to 19.95 mW.
- The lane's register spread was 0.423 ns, over release 1.1's 0.278 ns: ``u_gate_hist_write`` had got a
  delay buffer in the tree stage's first pass and ended 0.18 ns after every other group, and the alignment
  never went back. It now takes back a delay that overshot once. The spread came to 0.232 ns.
- The top's sign-off read 2.56 ns of slew on the select pins of the reset bypasses and the register clock
  mux, over the kit's 2.507 ns. Test mode, a constant under case analysis, was left alone by every repair.
  The repair stage and the ECO stage now free it for slew repair.
- The probe's chain 8 ended on ``reg_rdata[25]_reg``, a register-port flop, so ``reg_clk`` reached
  ``scan_out[8]``: an unlisted crossing in ``func`` and ``mbist``. A static crossing entry was tried and
  failed on the next build, whose chains did not end so, because the sign-off fails an entry that matches
  nothing. The placement stage now moves the nearest core flop to the end of such a chain.

The project's flat timing check, now counting the nets without parasitics, found 131 on the record build:
every spare flop's output net, whose name holds '/'. The sign-off's SPEF declares the divider '|' for that
reason, and the check read it with that divider, which left those nets unannotated; read with '/', they
are found. The check now reads a copy that declares '/', where the file uses '|' nowhere else, and finds
0 such nets at both levels in every mode and corner.

Figures
-------

Sign-off of both levels, against release 1.3 at 135 MHz (its lane and its top with the 1.3.1 metal change,
from ``make release-1.3.1``, run record *Release 1.3.1 rebuilt from its commit*; the top's figures equal
release 1.3's but for power, 149.78 against 149.77 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - top, 1.3
     - top, 2.0
     - lane, 1.3
     - lane, 2.0
   * - clock period
     - 7.407 ns
     - 6.666 ns
     - 7.407 ns
     - 6.666 ns
   * - setup WNS, slow corner, worst mode
     - +0.133 ns
     - +0.202 ns
     - +0.070 ns
     - +0.189 ns
   * - hold WNS, fast corner, worst mode
     - +0.0605 ns
     - +0.0601 ns
     - +0.086 ns
     - +0.124 ns
   * - power at the workload
     - 149.78 mW, each lane 19.21 mW
     - 162.01 mW, each lane 19.95 mW
     - 19.21 mW
     - 19.95 mW
   * - static drop at the workload, worst rail
     - 0.601%
     - 0.687%
     - 0.040%
     - 0.055%
   * - placed cells, at synthesis
     - 48,137, 44,969
     - 49,519, 46,181
     - 21,113, 18,149
     - 20,618, 18,727
   * - cell area, utilization of the core
     - 977,406 um2, 85.1%
     - 992,564 um2, 85.4%
     - 298,866 um2, 52.9%
     - 297,371 um2, 52.9%
   * - clock tree cells (tree stage)
     - 1,482, 20,764 um2
     - 1,487, 18,605 um2
     - 299, 3,792 um2
     - 343, 4,295 um2
   * - clock latency, spread, port skew (sign-off, slow)
     - 2.090, 0.367, 0.193 ns
     - 1.947, 0.350, 0.160 ns
     - 1.191, 0.212, 0.072 ns
     - 1.257, 0.232, 0.075 ns
   * - clock slew, typical corner, worst clock pin
     - 148.9 ps
     - 141.3 ps
     - 128.6 ps
     - 137.1 ps
   * - hold cells, share of cell area (``make checks-hold``)
     - 45, 0.08%
     - 98, 0.16%
     - 415, 2.27%
     - 522, 2.86%

Worst setup slack by unit at the slow corner, from the flow's extraction of each final database (the
extraction equals the sign-off at the worst endpoint of each level to 0.1 ps).

.. list-table::
   :header-rows: 1

   * - unit
     - 1.3 at 7.407 ns
     - 2.0 at 6.666 ns
   * - lane ``u_datapath.g_one`` (shared multiplier)
     - +0.070 ns
     - +0.254 ns
   * - lane ``u_datapath`` (filter, step, update)
     - +0.221 ns
     - +0.189 ns
   * - lane's own logic (coefficient write data, ports)
     - +0.418 ns
     - +0.214 ns
   * - top ``u_fft_core.u_twiddle2``
     - +0.133 ns
     - +0.202 ns
   * - top ``u_fft_core.u_twiddle3``
     - +0.935 ns
     - +0.234 ns
   * - top's own logic
     - +0.936 ns
     - +0.507 ns
   * - top ``u_egress`` (residual port)
     - +0.522 ns
     - not under +1.0 ns

Power by unit at the workload (mW, typical corner), from ``scripts/power/breakdown.py`` on each sign-off.

.. list-table::
   :header-rows: 1

   * - unit
     - 1.3.1 at 135 MHz
     - 2.0 at 150 MHz
   * - lane ``u_datapath``
     - 10.26
     - 9.99
   * - lane's own logic
     - 2.83
     - 3.15
   * - lane SRAMs (``u_coef0``, ``u_coef1``, ``u_hist``, ``u_grad``)
     - 5.78
     - 6.42
   * - top ``u_fft_core``
     - 42.34
     - 47.95
   * - top's own logic
     - 8.09
     - 9.12
   * - top ``u_spectrum_buffer``, ``u_tail_buffer``
     - 8.61
     - 9.61
   * - top SRAMs (``u_rcv_buf``, ``u_ref_buf``)
     - 4.01
     - 4.43
   * - four lanes in the top
     - 76.84
     - 79.80
   * - block
     - 149.78
     - 162.01

Setup by stage against sign-off
-------------------------------

Slow corner, func mode, from each stage's report of the record build (07614ee's flow, eight threads) and
the sign-off (review finding G4).

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - top
     - lane
   * - legal placement
     - placement estimate, ideal clock
     - +0.079 ns
     - +0.142 ns
   * - clock tree
     - placement estimate
     - -0.138 ns
     - -0.047 ns
   * - repair
     - placement estimate
     - +0.261 ns
     - +0.184 ns
   * - global route
     - global route estimate
     - +0.003 ns
     - -0.429 ns
   * - detailed route
     - flow's extraction
     - +0.286 ns
     - +0.221 ns
   * - ECO and final
     - flow's extraction
     - +0.202 ns
     - +0.189 ns
   * - sign-off
     - sign-off's extraction
     - +0.202 ns
     - +0.189 ns

The repair stage now reads the top 0.06 ns and the lane 0.005 ns better than sign-off, against release
1.3's 0.28 ns and -0.12 ns. The ECO stage cost the top 0.084 ns of setup for 13 hold cells and a slew
repair, and the lane 0.032 ns.

Gated groups
------------

In the top all 135 gated groups lie within the free registers' clock arrival range at the repair stage and
after the ECO stage. In the lane 6 of 38 lie outside at the repair stage and 8 after routing (up to 0.08 ns
at the slow corner): the free range there is only 0.10 to 0.15 ns wide, and one of the multiplier's new
slice groups is among them (0.01 ns at the fast corner before routing).

What failed or went unchecked
-----------------------------

- The top's repair stage missed the plan's +0.4 ns bar (+0.261 ns), as above.
- Surviving mutants (sign-off of both levels): top ``u_scheduler.commit_load`` never reset,
  ``&lane_bist_done_sample`` stuck at 1, the BIST engine's fence-out state twice, and ``clear_at[2]``
  inverted in the lane's history write enable; lane ``update_stage`` never reset, the fence-out state, and
  ``grad_enable``'s memory block stuck at 1. The benches are locked, and no own test was added for them.
- ``check-multiplier`` exercises the multiplier's free-running form only (``GATED`` clear); the gated
  form is covered by the benches.
- ``make report-tables`` and ``make report-setup-estimate`` were not run on this release; the size and
  setup tables above come from the stage reports and the sign-off.
- Scan capture and ATPG were not simulated.
