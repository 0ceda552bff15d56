Function checks of release 1.3.1
================================

Release 1.3.1 is a metal change on the routed release 1.3 top. STATUS bit 4 becomes res_held, which is set
at a rising edge of ``clk`` with ``res_valid`` at 1 and ``res_ready`` at 0 and is cleared by ``rst_n`` alone,
and REVISION reads 1. ``eco/release-1.3.1.patch`` carries the RTL and the bench, and ``make eco-src``
applies it to a copy of b01fadd. The layout change is not part of this run.

The flag is the spare flip-flop of group 24 of the top (``g_spare[24].u_spare.u_flop``), chosen from the
placed release 1.3 top as the group nearest the residual port registers. The 36 output registers of the
residual port lie between x = 2104 and 2279 um, and their centre is at (2227.9, 1345.9) um.

.. list-table:: Grid groups near the residual port, placed release 1.3 top
   :header-rows: 1
   :widths: 10 25 25 20 20

   * - Group
     - Flip-flop at (um)
     - Distance to the registers' centre (um)
     - Path from ``res_valid_reg`` (um)
     - Path from the ``res_ready`` pin (um)
   * - 24
     - 2312.2, 1266.3
     - 115.9
     - 255
     - 416
   * - 23
     - 2112.0, 1266.3
     - 140.6
     - 126
     - 617
   * - 37
     - 2312.2, 1462.9
     - 144.2
     - 271
     - 425
   * - 25
     - 2512.3, 1266.3
     - 295.3
     - 456
     - 216
   * - 38
     - 2512.3, 1462.9
     - 307.5
     - 471
     - 225

Paths are Manhattan distances between cell origins. The group is the one localparam
``RESIDUAL_HELD_GROUP`` in ``rtl/top/fdec.sv`` of the patch. ``make eco-synth`` keeps the flip-flop as
``g_spare[24].u_spare.u_flop`` (``sg13g2_dfrbpq_1``) with its data input on the set logic and its output in
the STATUS read path, and the other 51 spare flip-flops keep their data input on the tie-low cell. The
synthesized top has the same 9,579 ``sg13g2_dfrbpq_1`` as release 1.3's.

Runs
----

``make check-ci-eco`` builds the copy and its ``design.json`` and runs
``signoff run signoff/fdec.toml --only design,bench,coverage,mutants -j 4`` in the copy. The base is the
same command with ``lock`` at the project's root on b01fadd, as ``check-ci-function`` runs it.

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 28 s
    PASS  mutants      2 of 2 items passed, 253 s
    SIGNOFF PARTIAL fdec (not signed off): 4 passed; not run: lock, gatesim, ...

.. list-table:: Function checks of the top, release 1.3 and the patched copy
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (b01fadd)
     - Release 1.3.1 (patched copy)
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - lines covered
     - 97.11% (1679 of 1729)
     - 97.11% (1681 of 1731)
   * - branches covered
     - 93.40% (594 of 636)
     - 93.43% (597 of 639)
   * - mutants caught, all draw
     - 29 of 30
     - 29 of 30
   * - mutants caught, control draw
     - 18 of 20
     - 18 of 20
   * - pair_block_cycles
     - 320
     - 320
   * - simulated seconds, all runs
     - 4.45
     - 5.11
   * - wall time at -j 4
     - 3 min 44 s
     - 4 min 14 s

Every new line and branch is covered. Two mutants of the draw fall in the new logic and both are caught:
24 (``res_valid`` stuck at 1 in the set term, by the held run) and 29 (the flag's data input stuck at 1,
by the clear run). The survivors are 1 (``u_scheduler.commit_load`` without reset), 98 (lane 3's
``clear_at[2]`` in the history write load) and 112 (the BIST sequencer's fence phase), which are the
survivors argued in the run record *Mutation runs of release 1.2*. The base run at b01fadd drew 96, the
same fence phase stuck at 0, in place of 112.

The patch also changes ``fdec_spare_group``, which the lane instances with the new ports open and
``FLOP_USED`` at 0. ``signoff run signoff/fdec_lane.toml --only design,bench,coverage,mutants -j 4`` in the
copy passed in 2 min 44 s: 97.1% of lines and 96.3% of branches by the lane's own bench, 27 of 30 and 19 of
20 mutants caught, with the survivors argued for release 1.2 (the fence phase, ``update_stage``,
``weight_at[5]`` and ``grad_enable``). This run is not part of ``make ci``.

Bench on bad designs
--------------------

The new bench checks were run once on copies of the patched project with a fault in the new logic, each
with the held, registers and workload runs only. Every fault failed the bench.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fault
     - First failure
   * - release 1.3 RTL with the patched bench
     - held and registers: REVISION reads 00000000, expected 00000001
   * - flag reset by ``reg_rst_n``
     - held: STATUS after reg_rst_n reads 00000001, expected 00000011
   * - no hold term (D = res_valid & ~res_ready)
     - held: STATUS after one refused residual reads 00000001, expected 00000011
   * - ``res_ready`` not inverted
     - held: STATUS while the sink never stalled reads 00000011; workload: STATUS when idle reads 00000011
   * - ``res_ready`` low alone sets the flag
     - held: STATUS after res_ready low with no residual reads 00000011
   * - REVISION bit 0 on its tie-low cell
     - held and registers: REVISION reads 00000000
   * - flag not reset
     - held: STATUS reads 00000010 just after rst_n

Not run or not checked
----------------------

- ``lock`` is not run in the copy, where there is no lock to compare and where the bench differs from the
  locked one by the patch. The lock of the project's own files is compared at the root.
- gatesim, the logic checks (equivalence with the layout, frozen) and every layout check wait for the
  layout change and its configuration ``signoff/fdec_eco.toml``, which are made separately.
- The model holds no register and is unchanged. The documents are not patched.
- The throughput of a sink that stalls is not measured. The flag only reports that a word was held off.
