Mutation runs of release 1.2
============================

The clock gating of release 1.2 changed the RTL of both levels while the bench stayed locked, so the
survivors in the new logic are argued here and none is removed by a bench change. The figures come from
the sign-off's ``mutants`` and ``coverage`` checks of the gated RTL at 0486b3b (the same RTL as fc52c86),
which count the top bench alone, as a release does.

.. list-table::
   :header-rows: 1

   * - Level
     - All draw
     - Control draw
     - Lines, branches (top bench alone)
   * - top
     - 29 of 30 (release 1.1: 29 of 30)
     - 18 of 20 (release 1.1: 17 of 20)
     - 97.1%, 93.4%
   * - lane
     - 27 of 30 (release 1.1: 28 of 30)
     - 19 of 20 (release 1.1: 18 of 20)
     - 97.1%, 96.2%

Survivors in the gating logic
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mutant
     - Change
     - Why no port shows it
   * - top 1 (all)
     - ``u_scheduler.commit_load`` loses its reset.
     - The flop is ``frame_cycle == 317`` registered, and the commit gate also opens on ``reset_load``
       while ``rst_n`` is low and in the cycle after. Whatever the flop holds in reset can only open the
       gate in cycles where the gate is open anyway, and from the first cycle after reset it follows the
       frame counter, which is reset.
   * - top 98 (control)
     - In lane 3, ``clear_at[2]`` is inverted in the load enable of ``hist_write_data``.
     - The write-data register then loads in almost every cycle instead of only at stage 2 of a FILTER or a
       CLEAR, and misses the CLEAR's own load. Its next value outside those stages is the clear pattern of
       zeros, and a CLEAR's stage 3 never follows a FILTER's directly, so the register already holds zeros
       when the CLEAR writes it. This was argued from the RTL and not proved.
   * - lane 19 (all)
     - ``weight_at[5]`` stuck at 0 in the enable of the ``*_middle`` group.
     - The enable is ``weight_at[5] || modify_at[5]``, and the mutant changes it only when two bins arrive
       two or three cycles apart, which the lane's bin spacing forbids and ``bin_spacing_check`` asserts.
       This was argued from the RTL and not proved.

The other survivors (the BIST sequencer's fence phase in both levels, ``update_stage`` without reset,
``grad_enable`` stuck at 1) are those of release 1.1, argued in the run record *Mutation runs of the bench*.
