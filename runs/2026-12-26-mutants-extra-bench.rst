Extra benches for the mutation survivors of release 2.0
=======================================================

The sign-off of release 2.0 left five surviving mutants at the top and four at the lane. One of the lane's,
``bist_done`` stuck at 1, survives only at a release, where the lane's own bench does not count. Two new
benches of the same tops now stand beside the locked ones as ``[[extra_bench]]`` entries, and they check at
the pins what the specification and the interface specification say about BIST, the zero fill and resets.
The RTL, the constraints and the locked benches are unchanged. An extra bench counts for the coverage and
mutants checks but not at a release, so the release figures of both levels stay those of the top bench
alone.

Benches
-------

Both benches bring their own models of the two SRAM macros, which wrap the kit's behavioural core and apply a
bit stuck at 1 that the bench plants, like the top bench's models. Each model finds its macro by the
instance names in its path.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Bench
     - Run
     - What it checks
   * - ``fdec_lane_extra_tb``
     - ``bist_start``
     - A BIST start in cycles 0 to 3, 130 and 256 to 259 of the zero fill, counted from the cycle that
       releases ``rst_n``, and in cycles 262, 263 and 300. ``status_init_done``, ``bist_done`` and
       ``bist_fail`` are compared in every cycle. A start in the fill waits for it, and ``bist_done`` rises
       2,826 cycles after the release. A later start drops ``status_init_done`` 3 cycles after it, and
       ``bist_done`` follows 2,567 cycles after the start.
   * - ``fdec_lane_extra_tb``
     - ``bist_faults``
     - A bit stuck at 1 in word 255 of each macro in turn, planted once march element 4 has read that word,
       so that only the last read of the march meets it. ``bist_fail`` must show that macro's bit and no
       other by the cycle of ``bist_done``. A fifth run has stuck bits in every word of all four macros.
   * - ``fdec_lane_extra_tb``
     - ``fill_traffic``
     - A reset in FILTER traffic on non-zero coefficients, then bins on the 4-cycle grid through the whole
       zero fill with READs between them. The last bin is an UPDATE whose ``u_grad`` write falls on one of
       the two cycles at the end of the fill in which ``A_BIST_EN`` is already low but the memories are
       still blocked (260 and 261 cycles after the release). After the fill every gradient, coefficient and
       history word must read zero through READs of all 256 gradient words, an UPDATE of all 128 bins and
       four FILTER rounds, checked against a bit-exact model of the lane.
   * - ``fdec_lane_extra_tb``
     - ``reset_stopped``
     - Resets with the clock stopped while an UPDATE and a FILTER are 1, 4, 7, 10 and 13 cycles into their
       pipelines, twice in the zero fill and once in a march. The outputs must clear while the clock stands,
       and the memories must read zero after the fill.
   * - ``fdec_extra_tb``
     - ``bist_end``
     - Seventeen BIST runs, each with a stuck bit in word 255 of one lane's ``u_grad`` that only the lane's
       last read meets. Each run samples ``bist_done`` and ``bist_fail`` once through the test data
       register, with the sampling tck edge on a falling edge of clk in cycle 2,574 + n after the edge that
       sets the start bit, for n from 0 to 16. A captured ``bist_done`` without ``bist_fail`` fails.
       STATUS, BIST_RESULT and the capture must then show the fault.
   * - ``fdec_extra_tb``
     - ``bist_result``
     - Four BIST runs with stuck bits in one macro of each lane, a different one each run, and in
       ``u_ref_buf`` or ``u_rcv_buf``. BIST_RESULT, STATUS and the capture must show exactly those macros.
       Resets in a march, in the zero fill and with the start bit left at 1 follow, and a start during the
       fill. ``ref_ready`` and ``rcv_ready`` are checked in every cycle of both runs, rising 268 cycles after
       each release and held at 0 from a BIST start until ``rst_n``.

The 2,574 cycles of ``bist_end`` are the earliest end of BIST that the specification allows (start
synchronizer, 8 cycles of hold and 2,564 busy cycles). On the unmutated RTL ``bist_done`` and ``bist_fail``
rise together 2,583 cycles after the start bit, so samples 0 to 8 read both at 0 and samples 9 to 16 both at 1.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 48

   * - Mutant
     - Change
     - Verdict
     - Test
   * - lane 1
     - ``u_bist.phase[2]`` stuck at 1 in the FENCE_OUT match of ``march_mode``
     - caught
     - ``bist_start``, start in the release cycle. The lane's pin register holds it in the fill's FENCE_IN
       cycle, where the mutant takes it into ``march_mode`` and runs the fill as a march, so ``bist_done``
       rises 2,566 cycles after the release instead of 2,826.
   * - lane 107
     - ``grad_enable_next && !memory_blocked`` stuck at 1
     - caught
     - ``fill_traffic``. The UPDATE's write in the fence cycle lands, and the READ of pair 4, bin 5 after the
       fill returns (-3780, 1314) instead of (0, 0).
   * - lane 108
     - ``bist_done`` stuck at 1
     - caught
     - The list names the locked lane bench's ``bist`` run. All four runs of the new bench fail on it as well,
       since ``bist_done`` reads 1 while ``rst_n`` is low.
   * - lane 14
     - ``update_stage`` is never reset
     - survived
     - See below.
   * - top 15
     - ``&lane_bist_done_sample`` stuck at 1 in ``u_mem_ctrl.done_next``
     - caught
     - ``bist_end``, sample 4. ``bist_done`` is captured without ``bist_fail`` 2,578 cycles after the start
       bit, because the top's engine ends five cycles before the lanes.
   * - top 1
     - ``u_scheduler.commit_load`` is never reset
     - survived
     - See below.
   * - top 95
     - FENCE_OUT match stuck at 0 for ``u_lane3.u_bist.fill_pending``
     - survived
     - See below.
   * - top 97
     - ``clear_at[2]`` inverted in ``u_lane3.hist_write_load``
     - survived
     - See below.
   * - top 111
     - FENCE_OUT match inverted for ``u_mem_ctrl.u_march.march_done``
     - survived
     - See below.

The benches left the draw as it was, and both lists hold the same mutants under the same numbers as before.
Every listed survivor is in this draw, so no other seed was needed. Before the change the base commit gives
the lines of the release 2.0 sign-off, except lane 108, which survived there only because a release leaves
the lane's own bench out. The top's lines of ``mutants/mutants.csv`` before::

   1,all,survived,,rtl/top/fdec_scheduler.sv:147: u_scheduler.commit_load is never reset
   15,all,survived,,"rtl/top/fdec_mem_ctrl.sv:143: '&lane_bist_done_sample' stuck at 1, in the logic of u_mem_ctrl.done_next"
   95,control,survived,,"rtl/common/fdec_bist_march.sv:190: the case match for 'PHASE_FENCE_OUT: begin' stuck at 0, in the logic of u_lane3.u_bist.fill_pending"
   97,control,survived,,"rtl/lane/fdec_lane.sv:153: u_lane3.u_datapath.clear_at[2] inverted in 'filter_at[2] || clear_at[2]', in the logic of u_lane3.hist_write_load"
   111,control,survived,,"rtl/common/fdec_bist_march.sv:190: the case match for 'PHASE_FENCE_OUT: begin' inverted, in the logic of u_mem_ctrl.u_march.march_done"

and after::

   1,all,survived,,rtl/top/fdec_scheduler.sv:147: u_scheduler.commit_load is never reset
   15,all,caught,fdec_extra_tb.test=bist_end,"rtl/top/fdec_mem_ctrl.sv:143: '&lane_bist_done_sample' stuck at 1, in the logic of u_mem_ctrl.done_next"
   95,control,survived,,"rtl/common/fdec_bist_march.sv:190: the case match for 'PHASE_FENCE_OUT: begin' stuck at 0, in the logic of u_lane3.u_bist.fill_pending"
   97,control,survived,,"rtl/lane/fdec_lane.sv:153: u_lane3.u_datapath.clear_at[2] inverted in 'filter_at[2] || clear_at[2]', in the logic of u_lane3.hist_write_load"
   111,control,survived,,"rtl/common/fdec_bist_march.sv:190: the case match for 'PHASE_FENCE_OUT: begin' inverted, in the logic of u_mem_ctrl.u_march.march_done"

The lane's lines before::

   1,all,survived,,"rtl/common/fdec_bist_march.sv:190: u_bist.phase[2] stuck at 1 in 'PHASE_FENCE_OUT: begin', in the logic of u_bist.march_mode (Yosys's $eq, pin A, bit 2 of 3)"
   14,all,survived,,rtl/lane/fdec_lane.sv:94: update_stage is never reset
   107,control,survived,,"rtl/lane/fdec_lane.sv:368: 'grad_enable_next && !memory_blocked' stuck at 1, in the logic of grad_enable"
   108,control,caught,fdec_lane_tb.test=bist,rtl/lane/fdec_lane.sv:606: bist_done stuck at 1

and after::

   1,all,caught,fdec_lane_extra_tb.test=bist_start,"rtl/common/fdec_bist_march.sv:190: u_bist.phase[2] stuck at 1 in 'PHASE_FENCE_OUT: begin', in the logic of u_bist.march_mode (Yosys's $eq, pin A, bit 2 of 3)"
   14,all,survived,,rtl/lane/fdec_lane.sv:94: update_stage is never reset
   107,control,caught,fdec_lane_extra_tb.test=fill_traffic,"rtl/lane/fdec_lane.sv:368: 'grad_enable_next && !memory_blocked' stuck at 1, in the logic of grad_enable"
   108,control,caught,fdec_lane_tb.test=bist,rtl/lane/fdec_lane.sv:606: bist_done stuck at 1

The check records one catching run for each mutant. For lane 108 the new bench was run by hand from the
sign-off's own build of it (``mutants/bench2/test=NAME.sh ... +signoff_mutant=108``, the command line of
``mutants/runs/108.log.cmd`` with the run changed), and each of its four runs gave BENCH FAIL with zeros and
with ones as the start state.

Survivors left
--------------

None of the five can change an output at the pins. The reasons are read from the RTL, and the sign-off's
proof left each of them undecided.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Why no port shows it
   * - top 1
     - The commit gate's enable is ``commit_load || reset_load``. ``reset_load`` is 1 from the assertion of
       the core reset until the first edge after its release, and the mutant's ``commit_load`` follows the
       reset frame counter from that edge on, so the enable and the gated clock are the same in every cycle.
   * - top 95
     - ``fill_pending`` is set only by a fill start while the engine is busy. Lane 3's fill start is its
       ``fill_request``, which is 1 only in reset and in the first cycle after it, when the engine is idle, so
       ``fill_pending`` is 0 in every reachable state and FENCE_OUT never has it to clear.
   * - top 97
     - ``hist_write_data`` then loads in every cycle except stage 3 of a CLEAR. It differs at a history write
       only when a FILTER comes one cycle before or after a CLEAR, which the lane's bin spacing forbids and
       the frame schedule never sends, since all window bins of a lane lie on one 4-cycle grid.
   * - top 111
     - The top engine's ``march_done`` rises early in the march instead of at its end. ``done_next`` also needs
       the engine idle, and ``engine_busy`` falls at the very edge at which the unmutated engine sets
       ``march_done``, so ``bist_done`` and everything after it are unchanged.
   * - lane 14
     - Without the reset the UPDATE stage flags keep shifting through a reset with the clock running, and keep
       their value through one with the clock stopped, so at most 13 cycles of an UPDATE run on after the
       release. Those cycles fall in the zero fill, which keeps every macro enable low for 260 cycles. The
       flags reach only macro address and write pins while the enables are low, and datapath registers
       without reset, each of which a later bin loads before it uses it. ``reset_stopped`` stops the clock 1
       to 13 cycles into an UPDATE, and the memories and every result match the model after the fill.

Commands and verdicts
---------------------

All runs were pinned to three cores, from the worktree of branch ``mutants21``. The base runs are on
90a48f4 without the benches, and the others on the benches and entries as committed with this record::

   taskset -c 12-14 signoff run signoff/fdec_lane.toml --only design,bench,coverage,mutants --out build/so-lane-base -j 3
   taskset -c 12-14 signoff run signoff/fdec.toml --only design,bench,coverage,mutants --out build/so-top-base -j 3
   taskset -c 12-14 signoff run signoff/fdec_lane.toml --only design,bench,coverage,mutants --out build/so-lane -j 3
   taskset -c 12-14 signoff run signoff/fdec.toml --only design,bench,coverage,mutants --out build/so-top -j 3

Each gave ``SIGNOFF PARTIAL`` with design, bench, coverage and mutants passing.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - Mutants, all draw
     - Mutants, control draw
     - Lines
     - Branches
   * - lane, before
     - 28 of 30
     - 19 of 20
     - 98.28% (515 of 524)
     - 97.28% (143 of 147)
   * - lane, after
     - 29 of 30
     - 20 of 20
     - 98.28% (515 of 524)
     - 97.28% (143 of 147)
   * - top, before
     - 28 of 30
     - 17 of 20
     - 97.08% (1,696 of 1,747)
     - 92.55% (571 of 617)
   * - top, after
     - 29 of 30
     - 17 of 20
     - 97.08% (1,696 of 1,747)
     - 92.55% (571 of 617)

The new benches reach no line or branch that the others missed. The four points left at the lane are all in
the BIST sequencer, among them the fill start while the engine is busy and its FENCE_OUT branch, the code of
top 95. By the top bench alone, which binds at a release, the lane stays at 28 of 30 and 18 of 20 with 97.1%
of lines and 93.9% of branches, and the top at 28 of 30 and 17 of 20 with 97.1% and 92.5%.

The lane's run took 3 min 38 s (mutants check 218 s) and the top's 6 min 23 s (mutants check 382 s), with
other jobs on the machine's remaining cores.

Bench run time
--------------

Wall times from the sign-off's logs of the unmutated runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench
     - Runs
     - Seconds together
   * - ``fdec_tb`` (both levels)
     - 12
     - 5.4 to 5.6
   * - ``fdec_lane_tb``
     - 4
     - 0.31
   * - ``fdec_lane_extra_tb``
     - 4
     - 0.39 (``bist_start`` 0.14, ``bist_faults`` 0.10, ``fill_traffic`` 0.05, ``reset_stopped`` 0.11)
   * - ``fdec_extra_tb``
     - 2
     - 1.00 (``bist_end`` 0.79, ``bist_result`` 0.21)

All runs of the lane's benches take about 6.3 s together and those of the top's about 6.4 s. No run prints
BENCH FAIL or fails an assertion on the unmutated RTL, which was also run with Verilator's ``--assert``
outside the sign-off.

Not run
-------

Gate simulation was not run with the new benches, so they have not been tried on the synthesized or final
netlists. Neither level was run with ``--release``. The extra benches do not count there, so lane 1, 107 and 108
and top 15 would stay survivors at a release, as in the release 2.0 sign-off. The compact configurations of the second outline, which appeared on
main during this work, have no entry for the new benches and were not run. No other seed was drawn.
