Power of release 1.1 by unit, kind and register group
=====================================================

Release 1.1 draws 169.95 mW at the workload, of which the top's own logic takes 78.15 mW and each lane
22.95 mW. Before any RTL change of release 1.2, the routed release 1.1 layout was broken down by unit and
kind, the load fraction of every register group was measured on the workload, and the light-load and idle
power were measured, so that the gating plan follows from the figures.

Runs
----

All three ran at a6c28cf on the release 1.1 build (top from the ECO database, lane from release 1.0's).

- ``make power-breakdown`` (``scripts/power/breakdown.py``) reads the sign-off's ``power/instances.tsv``
  and the pin activity of its gate-level workload run, with the final netlist. The flop clock-pin share
  comes from an OpenSTA session on the sign-off's own inputs in which every flop pin but the clock is set
  to zero toggle density. Hold multiplexers are the cells at most two levels ahead of a flop's D input that
  take the flop's own Q. A cell without a hierarchical name is split among the units of the flops,
  memories and named cells its output reaches first. The tables add up to the sign-off's power_mw within
  0.001%.
- ``make power-enables`` (``scripts/power/enables.py``) flattens the RTL with Yosys, groups the flops by
  clock and load enable, and counts each enable on the bench's workload run (32,138 clk cycles with rst_n
  high, BENCH PASS, 320 cycles a pair-block). A self-check fails the run if a flop changes at an edge where
  its counted enable was low.
- ``make power-loads`` (``scripts/power/loads.py``) runs the sign-off's own power check (``signoff run
  --only power``) at three loads: the workload, the bench's ``bursts`` run (light load), and an idle bench
  (``tests/cases/power/fdec_idle_tb.sv``: the workload's start-up, then 20,000 cycles without stream
  traffic). The lane runs first, and the top counts each lane at the lane's figure for the same load.

Power by unit and kind at the workload
--------------------------------------

Top, in mW::

    unit                  flops  flop clock pins  flop data  hold mux  clock tree  SRAM  combinational  lanes   total
    --------------------  -----  ---------------  ---------  --------  ----------  ----  -------------  -----  ------
    u_fft_core             3102            13.65      13.88      0.02        5.03                 9.35          41.92
    fdec                    950             4.34       1.56      0.04        1.72                 2.41          10.07
    u_spectrum_buffer      2664             1.99       2.92                  1.24                 0.68           6.82
    g_lane_bus              266             1.21       0.36                  0.44                 1.26           3.26
    u_tail_buffer          1034             0.06       2.44                  0.26                 0.34           3.10
    u_rcv_buf                                                                0.05  2.50           0.02           2.57
    u_error_unit            141             0.62       0.45      0.01        0.24                 0.42           1.74
    u_egress                221             1.05       0.03      0.00        0.38                 0.04           1.49
    u_ref_buf                                                                0.05  1.35           0.02           1.42
    u_rcv_control           160             0.82       0.03      0.01        0.27                 0.06           1.19
    u_grad_buffer           440             0.06       0.53                  0.15                 0.09           0.83
    u_transform_feed         84             0.38       0.12      0.01        0.14                 0.04           0.69
    u_reg_bank               64             0.36       0.00      0.00        0.11                 0.00           0.46
    u_scheduler              64             0.31       0.02      0.00        0.12                 0.00           0.45
    u_mem_ctrl               54             0.31       0.00      0.00        0.09                 0.04           0.44
    u_reg_port               81             0.30       0.00      0.00        0.10                 0.00           0.40
    u_ref_control            52             0.28       0.01      0.00        0.09                 0.00           0.38
    u_bin_router             41             0.20       0.03      0.00        0.07                 0.02           0.31
    u_rcv_ingress            36             0.16       0.02      0.00        0.07                 0.02           0.27
    u_ref_ingress            36             0.16       0.00      0.00        0.06                 0.01           0.23
    u_reset_ctrl              8             0.03       0.00                  0.01                 0.00           0.04
    u_reg_clock_mux                                                          0.03                                0.03
    u_tdr                    11             0.01       0.00      0.00        0.00                 0.00           0.02
    lanes (4 x 22.95 mW)                                                                                91.80   91.80
    total                  9509            26.28      22.39      0.11       10.71  3.85          14.81  91.80  169.95

Lane, in mW::

    unit        flops  flop clock pins  flop data  hold mux  clock tree  SRAM  combinational  total
    ----------  -----  ---------------  ---------  --------  ----------  ----  -------------  -----
    u_datapath   1131             4.98       1.56      0.13        2.09                 3.25  12.00
    fdec_lane     643             2.90       0.65      0.03        1.13                 0.40   5.09
    u_coef0                                                        0.02  1.72           0.03   1.76
    u_coef1                                                        0.02  1.71           0.02   1.75
    u_hist                                                         0.02  1.64           0.01   1.67
    u_grad                                                         0.02  0.54           0.01   0.57
    u_bist         15             0.09       0.00      0.00        0.02                 0.00   0.11
    total        1789             7.96       2.20      0.15        3.31  5.61           3.71  22.95

In the top, 9,509 flops take 48.67 mW, of which 26.28 mW is their clock pins, and the tree 10.71 mW. An
ungated flop draws about 4.5 uW through its clock pin whether its data changes or not. The 3,760 flops of
the reorder-buffer and tail-buffer words, behind their gates, draw 0.1 mW through their clock pins. The
transform core's delay lines (about 1,900 flops) change at 0.46 a cycle, because the core has a transform
in flight nearly all the time at the workload.

Power at three loads
--------------------

In mW::

    level      load        total  internal  switching  leakage   clock  sequential  combinational   macro  window ns  run
    ---------  --------  -------  --------  ---------  -------  ------  ----------  -------------  ------  ---------  ------
    fdec_lane  workload   22.952    17.573      5.375    0.004   3.314      10.165          3.865   5.609     238393  /var/c
    fdec_eco   workload  169.954    57.878     20.263    0.013  10.712      48.667         14.922  95.652     238393  /var/c
    fdec_lane  bursts     17.554    13.742      3.808    0.004   3.314       9.264          1.867   3.110     224213  /var/c
    fdec_eco   bursts    130.562    45.706     14.643    0.012  10.685      39.156          8.390  72.331     224213  /var/c
    fdec_lane  idle       13.714    11.353      2.357    0.004   3.314      10.228          0.006   0.167     148139  /var/c
    fdec_eco   idle       99.324    36.114      8.357    0.012  10.654      32.696          1.050  54.924     148139  /var/c

At idle, the top's own logic takes 44.5 mW, of which 43.1 mW is flop clock pins and the tree, and the lane
13.7 mW, of which 13.5 mW is clock.

Register groups and the gating plan
-----------------------------------

Of the top's 9,568 flops (Yosys count), 4,665 load in every cycle with no enable, 3,760 are already gated,
and 769 in groups of eight or more share an enable. Of a lane's 1,796 flops, 876 load in every cycle and
900 in groups of eight or more share an enable. The plan takes the groups on clk with at least eight flops,
largest saving first. The estimate is the flops times the share of cycles without a load times 5.6 uW (4.5
uW of clock pin and the leaf buffers' share), less 5 uW a gate for its own clock pin, times four for a
lane's groups::

    level registers                                                              flops  loads est. mW
    lane  u_datapath.accumulator_im 43, u_datapath.accumulator_re 43                86  0.191    1.54
    lane  u_datapath.g_one.shared_sum 25, u_datapath.g_one.shared_im 24, u_datap    73  0.239    1.22
    lane  u_datapath.grad_write_data 48                                             48  0.048    1.00
    lane  u_datapath.grad_capture 48                                                48  0.048    1.00
    lane  u_datapath.weight_hold 48                                                 48  0.143    0.90
    lane  u_datapath.coef1_write_data 48                                            48  0.191    0.85
    lane  u_datapath.coef0_write_data 48                                            48  0.191    0.85
    lane  value_im 18, value_re 18, bin_early 4, pair_early 3, segment_early 2      45  0.143    0.84
    lane  u_datapath.step_im 29, u_datapath.step_re 29                              58  0.382    0.78
    lane  u_datapath.read_im 18, u_datapath.read_re 18                              36  0.048    0.75
    lane  u_datapath.correction_im 18, u_datapath.correction_re 18                  36  0.048    0.75
    lane  u_datapath.error_im 18, u_datapath.error_re 18                            36  0.096    0.71
    lane  bin_out_im 18, bin_out_re 18                                              36  0.096    0.71
    lane  hist_write_data[31:0] 32, hist_write_mask{2 of 64} 2                      34  0.048    0.71
    lane  u_datapath.x_difference 17, u_datapath.x_sum 17, u_datapath.x_re 16       50  0.382    0.67
    lane  u_datapath.slot_hold_second 32                                            32  0.096    0.63
    lane  u_datapath.slot_hold_first 32                                             32  0.096    0.63
    lane  u_datapath.weight 48                                                      48  0.574    0.44
    top   u_rcv_control.fill 40, u_rcv_control.stage_sample 32, u_rcv_control.st    81  0.096    0.41
    top   u_egress.buffer_word[1] 64                                                64  0.024    0.34
    top   u_egress.buffer_word[0] 64                                                64  0.024    0.34
    top   u_reg_port.access_write_data 32, u_reg_port.access_address 8, u_reg_po    41  0.000    0.22
    top   u_egress.res_i 16, u_egress.res_q 16, u_egress.load_count 5, u_egress.    43  0.096    0.21
    top   u_ref_ingress.spare_i 16, u_ref_ingress.spare_q 16, u_ref_ingress.spar    35  0.003    0.19
    top   u_reg_bank.scratch 32                                                     32  0.000    0.17
    top   u_reg_port.read_data 32                                                   32  0.000    0.17
    top   u_reg_bank.access_read_data 32                                            32  0.000    0.17
    top   u_reg_bank.blocks 32                                                      32  0.003    0.17
    top   u_ref_ingress.head_i 16, u_ref_ingress.head_q 16, u_ref_ingress.head_p    35  0.096    0.17
    top   u_rcv_ingress.spare_i 16, u_rcv_ingress.spare_q 16, u_rcv_ingress.spar    35  0.096    0.17
    top   u_rcv_ingress.head_i 16, u_rcv_ingress.head_q 16, u_rcv_ingress.head_p    35  0.096    0.17
    top   u_error_unit.error_odd 32                                                 32  0.086    0.16
    lane  u_bist.bist_address 8                                                      8  0.008    0.16
    top   u_transform_feed.reference_second 32                                      32  0.096    0.16
    lane  bin_middle 4, pair_middle 3, segment_middle 2                              9  0.143    0.15
    lane  bin_late 4, pair_late 3, segment_late 2                                    9  0.143    0.15
    lane  grad_address 8                                                             8  0.096    0.14
    top   u_scheduler.context_pair[5:0] 6, u_scheduler.context_segment{5 of 6} 5    24  0.003    0.13
    lane  hist_address 8                                                             8  0.239    0.12
    lane  coef1_address 8                                                            8  0.335    0.10
    lane  coef0_address 8                                                            8  0.335    0.10
    top   u_scheduler.segment 16                                                    16  0.003    0.08
    top   u_scheduler.candidate 8, u_scheduler.candidate_clear 8                    16  0.003    0.08
    top   u_reg_bank.adapt 8                                                         8  0.000    0.04
    top   u_rcv_control.fill_half 8                                                  8  0.003    0.04
    top   u_mem_ctrl.u_march.bist_address 8                                          8  0.008    0.04
    top   u_error_unit.error_even 32, u_error_unit.received_odd 32                  64  0.914    0.03

Gating all these groups saves an estimated 19.6 mW against the 17.05 mW needed. The lane multiplier's
operand registers (``shared_sum``, ``shared_re``, ``shared_im``, 1.22 mW) launch the lane's worst path and
stay ungated, which leaves 18.4 mW. The loads on the register port and the BIST registers read near zero
because the workload makes five register accesses and no BIST run. Registers that load in every cycle
need a new enable to be gated: the lanes' SRAM read-data registers (208 flops a lane, read in a third of
the cycles or less), the BIST compare data (128 flops in the top), and the transform core's stages when no
transform is in flight, which saves power at idle and light load but little at the workload.

What was not checked
--------------------

The per-group saving is an estimate, not a run. The idle bench has been through the sign-off's power check
but not its bench or design checks. The enable measurement runs on the Yosys netlist of the RTL rather
than on the RTL itself, and only the workload run with seed 1 was counted.
