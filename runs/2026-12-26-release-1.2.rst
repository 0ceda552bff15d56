Release 1.2
===========

Release 1.2 is commit 7aa8a12. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
that commit with an empty build folder. It built both levels from synthesis to GDS with their views, ran
``signoff run --release`` on the lane and on the top, wrote the hand-off into ``build/handoff`` and ran the
own checks (``make checks``). It ended without error after 3,920 s (65 minutes) on eight threads.

::

   SIGNOFF PASS fdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fdec: 31 passed; not applicable: frozen, rebuilt, faults

The release bars count the top bench alone and leave no item open; ``signoff/pending`` is empty. The
``record`` check held every main figure of both levels within 2% of ``runs/signoff.csv``, which the record
run on the build of ba43b52 wrote, and the top's ``goals`` check held ``power_mw`` to the release's goal of
152.9 mW. The release build has the same content as that record build, and gave the same figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top
     - lane
   * - setup WNS, slow corner, worst mode
     - +0.144 ns (release 1.1: +0.486 ns)
     - +0.168 ns (release 1.1: +0.149 ns)
   * - hold WNS, fast corner, worst mode
     - +0.057 ns (release 1.1: +0.061 ns)
     - +0.041 ns (release 1.1: +0.061 ns)
   * - power at the workload
     - 147.03 mW, each lane counted at 18.77 mW (release 1.1: 169.95 mW)
     - 18.77 mW (release 1.1: 22.95 mW)
   * - static drop at the workload, worst rail
     - 0.592% (release 1.1: 0.667%)
     - 0.042% (release 1.1: 0.041%)
   * - clock slew at the typical corner, worst register or macro clock pin
     - 139.2 ps (release 1.1: 149.6 ps)
     - 121.2 ps (release 1.1: 116.1 ps)
   * - clock spread (sign-off's clock_skew_ns)
     - 0.348 ns (release 1.1: 0.772 ns)
     - 0.259 ns (release 1.1: 0.278 ns)
   * - port skew
     - 0.198 ns
     - 0.072 ns
   * - flops, clock gates, gated flops
     - 9,527, 135, 4,958
     - 1,811, 26, 1,081
   * - cells at synthesis, placed, cell area
     - 44,412, 47,057, 959,028 um2
     - 17,809, 20,404, 290,819 um2
   * - mutants caught, all and control draw (top bench alone)
     - 29 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - coverage of lines and branches (top bench alone)
     - 97.1%, 93.4%
     - 97.1%, 96.2%

Power before and after
----------------------

``make power-breakdown`` on the release 1.1 sign-off (run record *Power of release 1.1 by unit, kind and
register group*) and on a build of the release commit identical to the release run's. Each table adds up
to its sign-off's power_mw within 0.001%. The lanes line of the top is the four lanes at their own figure.

Top, by kind (mW)::

    kind                      1.1      1.2   change
    flop clock pins         26.28    21.29    -4.99
    flop data               22.39    22.48    +0.09
    hold multiplexers        0.11     0.10    -0.02
    clock tree              10.71     9.57    -1.15
    SRAM                     3.85     3.86    +0.00
    combinational           14.81    14.66    -0.15
    lanes                   91.80    75.08   -16.72
    total                  169.95   147.03   -22.92

Top, by unit (mW)::

    unit                  flops      1.1      1.2   change
    lanes                          91.80    75.08   -16.72
    u_fft_core             3102    41.92    42.05    +0.13
    fdec                    950    10.07     8.13    -1.93
    u_spectrum_buffer      2672     6.82     5.50    -1.32
    g_lane_bus              268     3.26     2.49    -0.77
    u_tail_buffer          1034     3.10     3.05    -0.04
    u_rcv_buf                       2.57     2.59    +0.01
    u_error_unit            141     1.74     1.61    -0.13
    u_egress                223     1.49     0.37    -1.12
    u_ref_buf                       1.42     1.42    -0.00
    u_rcv_control           163     1.19     0.79    -0.40
    u_grad_buffer           440     0.83     0.82    -0.01
    u_transform_feed         84     0.69     0.74    +0.05
    others                          3.05     2.38    -0.67
    total                  9527   169.95   147.03   -22.92

Lane, by kind (mW)::

    kind                      1.1      1.2   change
    flop clock pins          7.96     4.36    -3.60
    flop data                2.20     2.59    +0.38
    hold multiplexers        0.15     0.07    -0.08
    clock tree               3.31     2.32    -0.99
    SRAM                     5.61     5.61    -0.00
    combinational            3.71     3.82    +0.11
    total                   22.95    18.77    -4.18

Lane, by unit (mW)::

    unit                  flops      1.1      1.2   change
    u_datapath             1147    12.00    10.01    -1.99
    fdec_lane               649     5.09     2.81    -2.28
    u_coef0                         1.76     1.81    +0.05
    u_coef1                         1.75     1.75    +0.00
    u_hist                          1.67     1.67    -0.00
    u_grad                          0.57     0.56    -0.01
    u_bist                   15     0.11     0.05    -0.06
    u_gate_late                     0.00     0.02    +0.02
    others                          0.00     0.09    +0.09
    total                  1811    22.95    18.77    -4.18


The gates removed 5.0 mW of flop clock-pin power and 1.1 mW of clock tree in the top, 3.6 and 1.0 mW in each
lane. Flop data power is the same or slightly higher, since a gated flop's D pin still sees its shared bus.
The transform core (42 mW) is unchanged: it shifts in every cycle of a transform and is busy nearly all the
time at the workload.

``make power-loads`` ran the sign-off's power check at three loads on the same build, the lane first, and
the top with each lane at the lane's own figure for that load (mW)::

    level  load       1.1 total  1.2 total   change  1.2 clock  1.2 sequential  1.2 combinational  1.2 macro
    lane   workload      22.95      18.77    -4.18       2.33            6.95               3.89       5.61
    lane   bursts        17.55      12.31    -5.25       2.10            5.23               1.87       3.11
    lane   idle          13.71       6.19    -7.53       1.83            4.18               0.01       0.17
    top    workload     169.95     147.03   -22.92       9.57           43.77              14.76      78.94
    top    bursts       130.56     103.19   -27.37       9.43           34.07               8.32      51.37
    top    idle          99.32      61.79   -37.53       9.33           26.55               1.06      24.84

The top's lines include its four lanes, and its macro column the lanes at their own figure for the load.
Release 1.1's figures are from the run record *Power of release 1.1 by unit, kind and register group*.

Gates
-----

``make power-gates`` on the same build: each gate with the share of the workload's cycles in which its
enable is high (the duty of its ``GATE`` pin in the sign-off's gate-level workload run), and the arrival of
its registers against the level's free registers at the slow and fast corners, from the repair stage's table,
that is before sizing recovery. The reorder-buffer and tail-buffer words of the top are summed.

Lane::

    gate                                                 flops enable      slow (ns)      fast (ns)
    free registers                                         730          1.110- 1.220   0.520- 0.570
    u_bist.u_gate_sequencer.u_cell                          26  0.010   1.240- 1.270   0.550- 0.560  outside
    u_datapath.g_delay[1].u_gate_weight_delay.u_cell        48  0.573   1.150- 1.170   0.550- 0.560
    u_datapath.g_delay[2].u_gate_weight_delay.u_cell        48  0.573   1.120- 1.140   0.540- 0.550
    u_datapath.g_delay[3].u_gate_weight_delay.u_cell        48  0.573   1.140- 1.150   0.550- 0.550
    u_datapath.u_gate_accumulator_im.u_cell                 43  0.191   1.270- 1.310   0.560- 0.570  outside
    u_datapath.u_gate_accumulator_re.u_cell                 43  0.191   1.160- 1.210   0.520- 0.540
    u_datapath.u_gate_coef0_write.u_cell                    48  0.191   1.120- 1.140   0.510- 0.530  outside
    u_datapath.u_gate_coef1_write.u_cell                    48  0.191   1.150- 1.180   0.530- 0.540
    u_datapath.u_gate_correction.u_cell                     36  0.048   1.140- 1.170   0.550- 0.560
    u_datapath.u_gate_error.u_cell                          36  0.095   1.130- 1.140   0.530- 0.540
    u_datapath.u_gate_grad_capture.u_cell                   48  0.048   1.130- 1.140   0.520- 0.520
    u_datapath.u_gate_grad_write.u_cell                     48  0.048   1.350- 1.370   0.590- 0.600  outside
    u_datapath.u_gate_read.u_cell                           36  0.048   1.230- 1.280   0.540- 0.560  outside
    u_datapath.u_gate_slot_first.u_cell                     32  0.095   1.130- 1.150   0.540- 0.550
    u_datapath.u_gate_slot_second.u_cell                    32  0.095   1.110- 1.120   0.530- 0.540
    u_datapath.u_gate_step.u_cell                           60  0.382   1.190- 1.240   0.540- 0.560  outside
    u_datapath.u_gate_weight.u_cell                         48  0.573   1.160- 1.180   0.550- 0.570
    u_datapath.u_gate_weight_hold.u_cell                    48  0.143   1.140- 1.170   0.550- 0.560
    u_gate_coef0_read.u_cell                                48  0.215   1.140- 1.160   0.560- 0.590  outside
    u_gate_coef1_read.u_cell                                48  0.215   1.140- 1.170   0.520- 0.540
    u_gate_early.u_cell                                     45  0.143   1.240- 1.270   0.550- 0.560  outside
    u_gate_grad_read.u_cell                                 48  0.048   1.290- 1.300   0.560- 0.580  outside
    u_gate_hist_read.u_cell                                 64  0.191   1.120- 1.170   0.520- 0.580  outside
    u_gate_hist_write.u_cell                                34  0.048   1.090- 1.120   0.520- 0.540  outside
    u_gate_late.u_cell                                       9  0.143   1.180- 1.180   0.520- 0.520
    u_gate_middle.u_cell                                     9  0.143   1.180- 1.260   0.560- 0.590  outside
    26 gates, 1081 registers behind them, 12 groups outside the free range

Top, without the 108 word gates::

    gate                                                 flops enable      slow (ns)      fast (ns)
    free registers                                        4554          1.480- 2.350   0.630- 1.070
    g_lane_bus[0].u_lane_bus.u_gate_result.u_cell           36  0.097   2.110- 2.120   0.930- 0.940
    g_lane_bus[1].u_lane_bus.u_gate_result.u_cell           36  0.097   2.100- 2.130   0.930- 0.940
    g_lane_bus[2].u_lane_bus.u_gate_result.u_cell           36  0.097   2.120- 2.140   0.940- 0.950
    g_lane_bus[3].u_lane_bus.u_gate_result.u_cell           36  0.097   2.110- 2.130   0.930- 0.940
    u_bin_router.u_gate_result.u_cell                       36  0.415   2.140- 2.190   0.980- 1.020
    u_egress.g_buffer[0].u_gate_buffer.u_cell               64  0.024   2.110- 2.130   0.940- 0.950
    u_egress.g_buffer[1].u_gate_buffer.u_cell               64  0.024   2.110- 2.130   0.940- 0.950
    u_egress.u_gate_queue.u_cell                            64  0.003   2.090- 2.120   0.930- 0.940
    u_error_unit.u_gate_error_odd.u_cell                    32  0.087   2.120- 2.140   0.930- 0.940
    u_mem_ctrl.u_march.u_gate_sequencer.u_cell              26  0.010   2.140- 2.150   0.940- 0.950
    u_rcv_control.u_gate_read.u_cell                        64  0.191   2.140- 2.170   0.960- 0.980
    u_rcv_control.u_gate_stage.u_cell                       81  0.097   2.040- 2.140   0.900- 0.950
    u_rcv_control.u_gate_write_data.u_cell                  66  0.191   2.010- 2.100   0.890- 0.930
    u_ref_control.u_gate_read.u_cell                        64  0.095   2.070- 2.130   0.910- 0.980
    u_ref_control.u_gate_sample.u_cell                      32  0.095   2.040- 2.050   0.930- 0.940
    u_reg_bank.u_gate_access.u_cell                         77  0.002   2.020- 2.090   0.900- 0.930
    u_reg_bank.u_gate_blocks.u_cell                         32  0.005   2.050- 2.090   0.920- 0.930
    u_scheduler.u_gate_commit.u_cell                        43  0.005   2.120- 2.140   0.940- 0.960
    u_scheduler.u_gate_pick.u_cell                          21  0.008   2.110- 2.120   0.940- 0.940
    u_spectrum_buffer.g_decoded.g_group[0].u_gate_group.u_cell    36  0.271   2.090- 2.130   0.960- 0.970
    u_spectrum_buffer.g_decoded.g_group[1].u_gate_group.u_cell    36  0.267   2.090- 2.110   0.920- 0.930
    u_spectrum_buffer.g_decoded.g_group[2].u_gate_group.u_cell    36  0.267   2.060- 2.110   0.920- 0.930
    u_spectrum_buffer.g_decoded.g_group[3].u_gate_group.u_cell    36  0.267   2.090- 2.140   0.940- 0.960
    u_spectrum_buffer.g_decoded.g_group[4].u_gate_group.u_cell    36  0.267   2.060- 2.110   0.940- 0.970
    u_spectrum_buffer.g_decoded.g_group[5].u_gate_group.u_cell    36  0.267   2.120- 2.150   0.970- 0.980
    u_spectrum_buffer.g_decoded.g_group[6].u_gate_group.u_cell    36  0.267   2.060- 2.110   0.910- 0.940
    u_spectrum_buffer.g_decoded.g_group[7].u_gate_group.u_cell    36  0.267   2.080- 2.130   0.950- 0.970
    135 gates, 4958 registers behind them, 0 groups outside the free range

The word gates: 64 spectrum-buffer words (2,304 flops, enable 0.003, 2.04 to 2.16 ns slow, 0.92 to 0.99 ns
fast), 32 tail-buffer words (1,024 flops, 0.003, 2.09 to 2.23 ns, 0.94 to 1.00 ns) and 12 gradient-buffer
words (432 flops, 0.015 to 0.018, 2.10 to 2.17 ns, 0.93 to 0.98 ns).

Every top group lies within the free registers' range at both corners. Twelve lane groups do not: the free
range is 0.11 ns wide at the slow corner and 0.05 ns at the fast one, and the worst group
(``u_gate_grad_write``) arrives 0.15 ns after the latest free register at the slow corner. The tree stage's
alignment resizes a group's driver and leaves and adds a delay buffer before an early gate, one direction
for each group, but a gate's delay scales less from the fast to the slow corner than a buffer's, so a group
on time at one corner can be out at the other. The same table on the extracted layout, which the stage
after routing writes, has eleven lane groups out and none of the top's. Sign-off timing and clocks pass
with them, and none of them holds a port register or a worst-path register.

Sizing recovery and buffer removal
----------------------------------

In the release build, recovery was skipped at both levels::

    fdec_lane: sizing recovery skipped: setup WNS 0.321 ns at the slow corner, under the 0.42 ns margin
    fdec:      sizing recovery skipped: setup WNS 0.460 ns at the slow corner, under the 0.47 ns margin

The top's margin was 0.42 ns in the record build of acbeb2d, whose repair stage gave::

    buffer removal: 2 buffers removed, clock tree cells 1490 before and after
    sizing recovery: setup WNS 0.468 ns before, 0.250 ns after recovery, 0.422 ns at the end

That build signed off at +0.219 ns. The same margin at 8ade3f6, with the pins of release 1.1, signed off at
+0.053 ns, under the 0.10 ns that recovery must leave, and its release run failed the sign-off's record
check on that slack. The top's margin is therefore 0.47 ns, which this release's slack did not reach. In
the trial builds recovery itself never held to its own setup margin (the top went from +0.489 to +0.250 ns
against 0.42), which is why the last paths are sized up again, and an early version that took out repair
buffers of every kind by slack removed 434 of them and cost the top 1.6 ns, which is why only setup-repair
buffers are candidates now.

Clock trees
-----------

The hand-off wrote 36 timing reports, all met: the lane +0.168 and +0.041 ns, the top +0.144 and +0.057 ns,
flat +0.144 and +0.041 ns. ``make checks`` in the release run passed every check::

   outline: met                 (lane 52.3%, top)
   channels: every plain channel at most 40.0 um
   topmetal2_spacing: met
   hold_buffers: under 10.0%    (lane 396 cells, top 127 cells)
   flat, every sink               16710     1.290     2.549     <= 5.1 ok
   flat timing: met in every mode at the slow and fast corners (8 sessions)
   clock slew, worst register or macro clock pin, every mode:
     fdec_lane  slow 199.8 ps  typ 121.2 ps (limit 150)  fast 74.0 ps
     fdec       slow 224.4 ps  typ 139.2 ps (limit 150)  fast 86.2 ps
   ir flat: worst 0.592%, limit 1.6%
   scan shift: every chain shifts its pattern through, 2 chains / 16 chains
   scan shift: every gated flop shifts in a chain, 1081 flops / 9282 flops
   enter scan shift  0x03 written  scan enable 1  test mode 1  ok
   leave scan shift  0x02 written  0x12 read back (bits 3 and 4 are BIST status)  scan enable 0  test mode 1  ok
   four state: every control output known after reset
   bist: every one of the 18 macros passes
   bist: exactly the expected macros fail: u_lane2/u_coef1

Cells that drive only other cells of the tree are held to 0.3 ns at the slow corner, not to the typical
corner's limit less 10 ps. The worst such nets read up to about 0.2 ns in a lane and 0.33 ns in the top's
register-port subtree at the typical corner (the release 1.1 checks read 0.20 and 0.35 ns there too).

How the release came about
--------------------------

- Trial builds in a worktree showed that the lane's x operands behind their gate launched 0.26 ns after the
  registers that capture their products (repair WNS -0.043 ns), so they were ungated again; that balancing
  with the platform's clock wire values scattered the extracted arrivals by 0.37 ns, so clock nets are
  estimated with Metal4's values in every stage; that post-route recovery broke the incremental global
  route (GRT-0703), so recovery moved to the repair stage; and that removing buffers of every kind cost
  1.6 ns.
- A trial on the content-sized floorplan gave 146.36 mW but a die of 7.12 mm2, so the outline is fixed at
  release 1.1's. The record build of acbeb2d gave 146.78 mW with both levels passing.
- The release attempt at dc9971b was stopped when the scan-shift check failed on the record build
  (Verilator's line and print limits at 9,282 gated flops), and the one at bf3b150 when 84 lane pins and
  16 top pins were found off release 1.1's places. The pins are now set from a table.
- The attempt at 8ade3f6 passed the lane and failed the top's record check (setup +0.053 ns against the
  recorded +0.219 ns, excepted endpoints 4,301 against 4,304). The top's recovery margin became 0.47 ns,
  the top was rebuilt from its repair stage, both levels were recorded again at ba43b52, and 7aa8a12 holds
  that record.

Hot spots
---------

The drop regions of the release run's databases were added to ``runs/hotspots.csv`` as revision
``fdec-1.2`` (``make hotspots IR_REVISION=fdec-1.2`` in the release run's clone after the run). The top's
worst window is again the east end of the transform core's last stage, now 0.592% on VDD (release 1.1:
0.667%), since the core draws what it drew and the logic around it less. The lane's worst is a clock-tree
window at its south-east corner, 0.042%.

What failed or went unchecked
-----------------------------

- Twelve of the lane's 26 gated groups lie outside the free registers' range (above). The bar of the
  review finding P3 is met in the top only.
- Hold at the fast corner is +0.057 ns in the top and +0.041 ns in a lane, under the 0.06 ns that hold
  repair keeps; the route after the last repair took the difference.
- Sizing recovery did nothing in the release.
- ``make power-enables`` was not run on the gated RTL: the script stops on a gated register that has an
  enable of its own (``u_egress.queue``), so the gates' enable shares above come from the gate-level
  activity instead.
- ``make release-1.0`` was not run. Scan capture and ATPG were not simulated.
